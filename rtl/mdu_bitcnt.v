// Bit counter
module mdu_bitcnt #(
    parameter LANES = 4
) (
    input  wire                clk,
    input  wire                rst_n,
    input  wire                cfg_p_picture,
    input  wire                cfg_intra_vlc,
    input  wire [3:0]          cfg_f_code_h,
    input  wire [3:0]          cfg_f_code_v,

    input  wire                lvl_valid,
    input  wire [12*LANES-1:0] lvl_data,
    input  wire [3:0]          lvl_block,
    input  wire [1:0]          lvl_mode,
    input  wire                lvl_last,
    input  wire                lvl_mb_last,

    input  wire                scale_valid,
    input  wire                scale_ready,
    input  wire [62:0]         hdr_mv,
    input  wire [31:0]         hdr_pmv,
    input  wire                hdr_row_first,
    input  wire                hdr_quant,
    input  wire [23:0]         hdr_dc_pred,

    output reg                 cost_valid,
    output reg  [1:0]          cost_mode,
    output reg  [15:0]         cost_frame,
    output reg  [15:0]         cost_field,
    output reg  [5:0]          cbp_frame,
    output reg  [5:0]          cbp_field,
    output reg  [31:0]         cost_dc,
    output reg                 cost_mb_last
);

    localparam [3:0] LANE_COUNT = LANES;

    // Stage 1: runs and magnitudes
    reg block_start;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            block_start <= 1'b1;
        end else if (lvl_valid) begin
            block_start <= lvl_last;
        end
    end

    wire intra = (lvl_mode == 2'd0);
    wire dc_beat = intra && block_start;

    reg  [LANES-1:0]    nonzero;
    reg  [11*LANES-1:0] magnitude;

    integer lane;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            magnitude[11*lane +: 11] = lvl_data[12*lane + 11] ? (~lvl_data[12*lane +: 11] + 11'd1) : lvl_data[12*lane +: 11];
            nonzero[lane] = (lvl_data[12*lane +: 12] != 12'd0) && !((lane == 0) && dc_beat);
        end
    end

    // The run of lane k counts the zeros since the last nonzero level, across beats
    reg [5:0]        run_carry;
    reg [5:0]        run_base;
    reg [6*LANES-1:0] run;
    reg [5:0]        run_carry_next;
    reg              seen;
    reg [3:0]        last_nonzero;

    always @(*) begin
        run_base = block_start ? 6'd0 : run_carry;
        seen = 1'b0;
        last_nonzero = 4'd0;
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (seen) begin
                run[6*lane +: 6] = lane[5:0] - 6'd1 - {2'd0, last_nonzero};
            end else begin
                run[6*lane +: 6] = run_base + lane[5:0] - {5'd0, dc_beat};
            end
            if (nonzero[lane]) begin
                seen = 1'b1;
                last_nonzero = lane[3:0];
            end
        end
        if (seen) begin
            run_carry_next = {2'd0, LANE_COUNT} - 6'd1 - {2'd0, last_nonzero};
        end else begin
            run_carry_next = run_base + {2'd0, LANE_COUNT} - {5'd0, dc_beat};
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            run_carry <= 6'd0;
        end else if (lvl_valid) begin
            run_carry <= run_carry_next;
        end
    end

    // Intra DC difference against its predictor chain
    wire [7:0] luma_start = hdr_row_first ? 8'd128 : hdr_dc_pred[7:0];
    wire [7:0] cb_start = hdr_row_first ? 8'd128 : hdr_dc_pred[15:8];
    wire [7:0] cr_start = hdr_row_first ? 8'd128 : hdr_dc_pred[23:16];

    reg [7:0] chain_dc;
    reg [7:0] end_frame;
    reg [7:0] end_field;
    reg [7:0] end_cb;
    reg [7:0] end_cr;
    reg [7:0] dc_predictor;

    always @(*) begin
        case (lvl_block)
            4'd0, 4'd4: dc_predictor = luma_start;
            4'd8: dc_predictor = cb_start;
            4'd9: dc_predictor = cr_start;
            default: dc_predictor = chain_dc;
        endcase
    end

    wire [7:0] dc_value = lvl_data[7:0];
    wire [8:0] dc_difference = {1'b0, dc_value} - {1'b0, dc_predictor};

    always @(posedge clk) begin
        if (lvl_valid && dc_beat) begin
            chain_dc <= dc_value;
            if (lvl_block == 4'd3) begin
                end_frame <= dc_value;
            end
            if (lvl_block == 4'd7) begin
                end_field <= dc_value;
            end
            if (lvl_block == 4'd8) begin
                end_cb <= dc_value;
            end
            if (lvl_block == 4'd9) begin
                end_cr <= dc_value;
            end
        end
    end

    reg                 valid1;
    reg [6*LANES-1:0]   run1;
    reg [11*LANES-1:0]  magnitude1;
    reg [LANES-1:0]     nonzero1;
    reg                 start1;
    reg                 dc_beat1;
    reg [8:0]           dc_difference1;
    reg                 b15_1;
    reg                 intra1;
    reg [3:0]           block1;
    reg [1:0]           mode1;
    reg                 last1;
    reg                 mb_last1;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid1 <= 1'b0;
        end else begin
            valid1 <= lvl_valid;
        end
    end

    always @(posedge clk) begin
        if (lvl_valid) begin
            run1 <= run;
            magnitude1 <= magnitude;
            nonzero1 <= nonzero;
            start1 <= block_start;
            dc_beat1 <= dc_beat;
            dc_difference1 <= dc_difference;
            b15_1 <= intra && cfg_intra_vlc;
            intra1 <= intra;
            block1 <= lvl_block;
            mode1 <= lvl_mode;
            last1 <= lvl_last;
            mb_last1 <= lvl_mb_last;
        end
    end

    // Stage 2: code lengths
    wire [5*LANES-1:0] vlc_length;

    genvar k;
    generate
        for (k = 0; k < LANES; k = k + 1) begin : g_vlc
            mdu_bitcnt_vlc u_vlc (
                .run       (run1[6*k +: 6]),
                .magnitude (magnitude1[11*k +: 11]),
                .table_b15 (b15_1),
                .first     ((k == 0) && start1 && !intra1),
                .length    (vlc_length[5*k +: 5])
            );
        end
    endgenerate

    // DC size, then its length in Table B-12 or B-13 plus the size bits
    wire [7:0] dc_abs = dc_difference1[8] ? (~dc_difference1[7:0] + 8'd1) : dc_difference1[7:0];
    wire       dc_chroma = block1[3];

    reg [4:0] dc_length;

    always @(*) begin
        if (dc_abs[7]) dc_length = dc_chroma ? 5'd16 : 5'd15;
        else if (dc_abs[6]) dc_length = dc_chroma ? 5'd14 : 5'd13;
        else if (dc_abs[5]) dc_length = dc_chroma ? 5'd12 : 5'd11;
        else if (dc_abs[4]) dc_length = dc_chroma ? 5'd10 : 5'd9;
        else if (dc_abs[3]) dc_length = dc_chroma ? 5'd8 : 5'd7;
        else if (dc_abs[2]) dc_length = 5'd6;
        else if (dc_abs[1]) dc_length = 5'd4;
        else if (dc_abs[0]) dc_length = 5'd3;
        else dc_length = dc_chroma ? 5'd2 : 5'd3;
    end

    reg  [5*LANES-1:0] lane_length;

    always @(*) begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            lane_length[5*lane +: 5] = nonzero1[lane] ? vlc_length[5*lane +: 5] : 5'd0;
        end
        if (dc_beat1) begin
            lane_length[4:0] = dc_length;
        end
    end

    // Coded block and end of block
    reg  coded_so_far;
    wire coded_now = (!start1 && coded_so_far) || (nonzero1 != {LANES{1'b0}});
    wire block_coded = intra1 || coded_now;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            coded_so_far <= 1'b0;
        end else if (valid1) begin
            coded_so_far <= coded_now;
        end
    end

    reg                valid2;
    reg [5*LANES-1:0]  length2;
    reg [1:0]          eob_half2;
    reg                coded2;
    reg [3:0]          block2;
    reg [1:0]          mode2;
    reg                last2;
    reg                mb_last2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            valid2 <= 1'b0;
        end else begin
            valid2 <= valid1;
        end
    end

    always @(posedge clk) begin
        if (valid1) begin
            length2 <= lane_length;
            if (last1 && block_coded) begin
                eob_half2 <= b15_1 ? 2'd2 : 2'd1;
            end else begin
                eob_half2 <= 2'd0;
            end
            coded2 <= block_coded;
            block2 <= block1;
            mode2 <= mode1;
            last2 <= last1;
            mb_last2 <= mb_last1;
        end
    end

    // Motion vector lengths of the macroblock, from its start
    wire mb_start = scale_valid && scale_ready;

    wire [7:0] pmv0_x = hdr_row_first ? 8'd0 : hdr_pmv[7:0];
    wire [7:0] pmv0_y = hdr_row_first ? 8'd0 : hdr_pmv[15:8];
    wire [7:0] pmv1_x = hdr_row_first ? 8'd0 : hdr_pmv[23:16];
    wire [7:0] pmv1_y = hdr_row_first ? 8'd0 : hdr_pmv[31:24];

    reg [3:0] mv_step;
    reg [8:0] mv_vector;
    reg [8:0] mv_predictor;
    reg       mv_vertical;

    always @(*) begin
        case (mv_step[2:0])
            3'd0: begin
                mv_vector = {hdr_mv[7], hdr_mv[7:0]};
                mv_predictor = {pmv0_x[7], pmv0_x};
                mv_vertical = 1'b0;
            end
            3'd1: begin
                mv_vector = {{2{hdr_mv[14]}}, hdr_mv[14:8]};
                mv_predictor = {pmv0_y[7], pmv0_y};
                mv_vertical = 1'b1;
            end
            3'd2: begin
                mv_vector = {hdr_mv[22], hdr_mv[22:15]};
                mv_predictor = {pmv0_x[7], pmv0_x};
                mv_vertical = 1'b0;
            end
            3'd3: begin
                mv_vector = {{3{hdr_mv[28]}}, hdr_mv[28:23]};
                mv_predictor = {{2{pmv0_y[7]}}, pmv0_y[7:1]};
                mv_vertical = 1'b1;
            end
            3'd4: begin
                mv_vector = {hdr_mv[37], hdr_mv[37:30]};
                mv_predictor = {pmv1_x[7], pmv1_x};
                mv_vertical = 1'b0;
            end
            3'd5: begin
                mv_vector = {{3{hdr_mv[43]}}, hdr_mv[43:38]};
                mv_predictor = {{2{pmv1_y[7]}}, pmv1_y[7:1]};
                mv_vertical = 1'b1;
            end
            3'd6: begin
                mv_vector = {hdr_mv[52], hdr_mv[52:45]};
                mv_predictor = {pmv0_x[7], pmv0_x};
                mv_vertical = 1'b0;
            end
            default: begin
                mv_vector = {{3{hdr_mv[58]}}, hdr_mv[58:53]};
                mv_predictor = {{2{pmv0_y[7]}}, pmv0_y[7:1]};
                mv_vertical = 1'b1;
            end
        endcase
    end

    wire [4:0] mv_length;

    mdu_bitcnt_mv u_mv (
        .clk       (clk),
        .vector    (mv_vector),
        .predictor (mv_predictor),
        .f_code    (mv_vertical ? cfg_f_code_v : cfg_f_code_h),
        .length    (mv_length)
    );

    reg       mv_feed;
    reg       mv_valid1;
    reg       mv_valid2;
    reg [2:0] mv_index1;
    reg [2:0] mv_index2;
    reg [7:0] mv_frame;
    reg [7:0] mv_field;
    reg [7:0] mv_dual;

    // Field selects of the field mode; the dual-prime vector has none, and each of its
    // differentials costs one bit for zero or two otherwise (Table B-11)
    wire [1:0] dm_x_length = (hdr_mv[60:59] == 2'd0) ? 2'd1 : 2'd2;
    wire [1:0] dm_y_length = (hdr_mv[62:61] == 2'd0) ? 2'd1 : 2'd2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mv_step <= 4'd0;
            mv_feed <= 1'b0;
            mv_valid1 <= 1'b0;
            mv_valid2 <= 1'b0;
        end else begin
            if (mb_start) begin
                mv_step <= 4'd0;
                mv_feed <= 1'b1;
            end else if (mv_feed) begin
                mv_step <= mv_step + 4'd1;
                mv_feed <= (mv_step != 4'd7);
            end
            mv_valid1 <= mv_feed;
            mv_valid2 <= mv_valid1;
        end
    end

    always @(posedge clk) begin
        mv_index1 <= mv_step[2:0];
        mv_index2 <= mv_index1;
        if (mb_start) begin
            mv_frame <= 8'd0;
            mv_field <= 8'd2;
            mv_dual <= {6'd0, dm_x_length} + {6'd0, dm_y_length};
        end else if (mv_valid2) begin
            if (mv_index2 <= 3'd1) begin
                mv_frame <= mv_frame + {3'd0, mv_length};
            end else if (mv_index2 <= 3'd5) begin
                mv_field <= mv_field + {3'd0, mv_length};
            end else begin
                mv_dual <= mv_dual + {3'd0, mv_length};
            end
        end
    end

    // Header of each candidate, once block 8 of a pass is counted
    reg  [9:0] coded_blocks;
    reg        header_step1;
    reg        header_step2;
    reg        header_step3;
    reg [1:0]  header_mode;

    wire block_end = valid2 && last2;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            header_step1 <= 1'b0;
            header_step2 <= 1'b0;
            header_step3 <= 1'b0;
        end else begin
            header_step1 <= block_end && (block2 == 4'd8);
            header_step2 <= header_step1;
            header_step3 <= header_step2;
        end
    end

    always @(posedge clk) begin
        if (block_end) begin
            coded_blocks[block2] <= coded2;
        end
        if (block_end && (block2 == 4'd8)) begin
            header_mode <= mode2;
        end
    end

    // Lengths of Table B-9 for a coded block pattern
    function [3:0] cbp_length;
        input [5:0] pattern;
        begin
            case (pattern)
                6'd60: cbp_length = 4'd3;
                6'd4, 6'd8, 6'd16, 6'd32: cbp_length = 4'd4;
                6'd12, 6'd48, 6'd20, 6'd40, 6'd28, 6'd44, 6'd52, 6'd56, 6'd1, 6'd61, 6'd2, 6'd62: cbp_length = 4'd5;
                6'd24, 6'd36, 6'd3, 6'd63: cbp_length = 4'd6;
                6'd5, 6'd9, 6'd17, 6'd33, 6'd6, 6'd10, 6'd18, 6'd34: cbp_length = 4'd7;
                6'd31, 6'd47, 6'd55, 6'd59, 6'd27, 6'd39, 6'd0: cbp_length = 4'd9;
                default: cbp_length = 4'd8;
            endcase
        end
    endfunction

    wire [4:0] frame_pattern = {coded_blocks[0], coded_blocks[1], coded_blocks[2], coded_blocks[3], coded_blocks[8]};
    wire [4:0] field_pattern = {coded_blocks[4], coded_blocks[5], coded_blocks[6], coded_blocks[7], coded_blocks[8]};

    reg [3:0] frame_cbp0;
    reg [3:0] frame_cbp1;
    reg [3:0] field_cbp0;
    reg [3:0] field_cbp1;
    reg       frame_any;
    reg       field_any;

    always @(posedge clk) begin
        if (header_step1) begin
            frame_cbp0 <= cbp_length({frame_pattern, 1'b0});
            frame_cbp1 <= cbp_length({frame_pattern, 1'b1});
            field_cbp0 <= cbp_length({field_pattern, 1'b0});
            field_cbp1 <= cbp_length({field_pattern, 1'b1});
            frame_any <= (frame_pattern != 5'd0);
            field_any <= (field_pattern != 5'd0);
        end
    end

    // Header bits: address increment, macroblock_type, quantiser_scale_code,
    // frame_motion_type, dct_type, motion vectors and coded_block_pattern
    wire [7:0] intra_header = (cfg_p_picture ? 8'd7 : 8'd3) + (hdr_quant ? 8'd6 : 8'd0);
    wire [7:0] motion_length = (header_mode == 2'd1) ? mv_frame : ((header_mode == 2'd2) ? mv_field : mv_dual);
    wire [7:0] coded_base = 8'd5 + (hdr_quant ? 8'd9 : 8'd0) + motion_length;
    wire [7:0] uncoded_header = 8'd6 + motion_length;

    reg [7:0] frame_header0;
    reg [7:0] frame_header1;
    reg [7:0] field_header0;
    reg [7:0] field_header1;

    always @(posedge clk) begin
        if (header_step2) begin
            if (header_mode == 2'd0) begin
                frame_header0 <= intra_header;
                frame_header1 <= intra_header;
                field_header0 <= intra_header;
                field_header1 <= intra_header;
            end else begin
                frame_header0 <= frame_any ? (coded_base + {4'd0, frame_cbp0}) : uncoded_header;
                frame_header1 <= coded_base + {4'd0, frame_cbp1};
                field_header0 <= field_any ? (coded_base + {4'd0, field_cbp0}) : uncoded_header;
                field_header1 <= coded_base + {4'd0, field_cbp1};
            end
        end
    end

    // Stage 3: beat sums into the candidate totals
    reg [8:0] beat_sum;

    always @(*) begin
        beat_sum = {6'd0, eob_half2, 1'b0};
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            beat_sum = beat_sum + {4'd0, length2[5*lane +: 5]};
        end
    end

    reg [15:0] frame_sum;
    reg [15:0] field_sum;
    reg [15:0] cr_sum;
    reg [15:0] frame_alt0;
    reg [15:0] frame_alt1;
    reg [15:0] field_alt0;
    reg [15:0] field_alt1;

    always @(posedge clk) begin
        if (header_step3) begin
            frame_alt0 <= frame_sum + {8'd0, frame_header0};
            frame_alt1 <= frame_sum + {8'd0, frame_header1};
            field_alt0 <= field_sum + {8'd0, field_header0};
            field_alt1 <= field_sum + {8'd0, field_header1};
        end
    end

    // Block 9 closes the pass: its total goes straight into both candidates
    wire [15:0] cr_total = cr_sum + {7'd0, beat_sum};
    wire        pass_end = block_end && (block2 == 4'd9);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            frame_sum <= 16'd0;
            field_sum <= 16'd0;
            cr_sum <= 16'd0;
        end else if (valid2) begin
            if (pass_end) begin
                frame_sum <= 16'd0;
                field_sum <= 16'd0;
                cr_sum <= 16'd0;
            end else begin
                if ((block2 <= 4'd3) || (block2 == 4'd8)) begin
                    frame_sum <= frame_sum + {7'd0, beat_sum};
                end
                if (((block2 >= 4'd4) && (block2 <= 4'd7)) || (block2 == 4'd8)) begin
                    field_sum <= field_sum + {7'd0, beat_sum};
                end
                if (block2 == 4'd9) begin
                    cr_sum <= cr_total;
                end
            end
        end
    end

    // Cost report
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cost_valid <= 1'b0;
            cost_mode <= 2'd0;
            cost_frame <= 16'd0;
            cost_field <= 16'd0;
            cbp_frame <= 6'd0;
            cbp_field <= 6'd0;
            cost_dc <= 32'd0;
            cost_mb_last <= 1'b0;
        end else begin
            cost_valid <= pass_end;
            if (pass_end) begin
                cost_mode <= mode2;
                cost_frame <= (coded2 ? frame_alt1 : frame_alt0) + cr_total;
                cost_field <= (coded2 ? field_alt1 : field_alt0) + cr_total;
                cbp_frame <= {frame_pattern, coded2};
                cbp_field <= {field_pattern, coded2};
                cost_dc <= {end_cr, end_cb, end_field, end_frame};
                cost_mb_last <= mb_last2;
            end
        end
    end

endmodule
