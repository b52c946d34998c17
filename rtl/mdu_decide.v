// Decision and rate control
module mdu_decide #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pic_start,
    input  wire        cfg_p_picture,
    input  wire        cfg_q_scale_type,
    input  wire [15:0] cfg_rc_target,
    input  wire [15:0] cfg_r_inv,
    input  wire [15:0] cfg_avg_act,
    input  wire        cfg_fixed_enable,
    input  wire [4:0]  cfg_fixed_code,
    input  wire        rc_full_i_load,
    input  wire        rc_full_p_load,
    input  wire [23:0] rc_full_wdata,
    output reg  [23:0] rc_full_i,
    output reg  [23:0] rc_full_p,
    output reg  [31:0] frame_cost,
    output reg  [31:0] field_cost,
    output reg  [31:0] act_sum,
    output reg  [15:0] mb_count,

    input  wire        ctx_valid,
    output reg         ctx_ready,
    input  wire [6:0]  ctx_mb_x,
    input  wire [6:0]  ctx_mb_y,
    input  wire        ctx_row_first,
    input  wire        ctx_stripe_last,
    input  wire [7:0]  ctx_removed,
    input  wire [62:0] ctx_mv,
    input  wire [15:0] ctx_act,

    input  wire        cost_valid,
    input  wire [1:0]  cost_mode,
    input  wire [15:0] cost_frame,
    input  wire [15:0] cost_field,
    input  wire [5:0]  cbp_frame,
    input  wire [5:0]  cbp_field,
    input  wire [31:0] cost_dc,
    input  wire        cost_mb_last,

    output reg         scale_valid,
    input  wire        scale_ready,
    output reg  [16:0] scale_recip,
    output reg  [1:0]  scale_passes,

    output wire [62:0] hdr_mv,
    output wire        hdr_row_first,
    output reg         hdr_quant,
    output reg  [31:0] hdr_pmv,
    output reg  [23:0] hdr_dc_pred,

    output reg         rec_valid,
    input  wire        rec_ready,
    output reg  [63:0] rec_data,
    input  wire        rec_moved,

    input  wire        lvl_valid,
    input  wire        lvl_mb_last
);

    // Scale tables: quantiser_scale of a code (H.262 Table 7-6 when non-linear),
    // its 17-bit reciprocal, and the least non-linear code whose scale reaches 2 qc
    function [6:0] quantiser_scale;
        input       non_linear;
        input [4:0] code;
        begin
            if (!non_linear) begin
                quantiser_scale = {1'b0, code, 1'b0};
            end else if (code <= 5'd8) begin
                quantiser_scale = {2'd0, code};
            end else if (code <= 5'd16) begin
                quantiser_scale = {1'b0, code, 1'b0} - 7'd8;
            end else if (code <= 5'd24) begin
                quantiser_scale = {code, 2'd0} - 7'd40;
            end else begin
                quantiser_scale = {code[3:0], 3'd0} - 7'd8;
            end
        end
    endfunction

    function [16:0] scale_reciprocal;
        input [6:0] scale;
        begin
            scale_reciprocal = (17'd65536 + {11'd0, scale[6:1]}) / {10'd0, scale};
        end
    endfunction

    function [4:0] non_linear_code;
        input [4:0] clipped;
        integer candidate;
        begin
            non_linear_code = 5'd31;
            for (candidate = 31; candidate >= 1; candidate = candidate - 1) begin
                if (quantiser_scale(1'b1, candidate[4:0]) >= {1'b0, clipped, 1'b0}) begin
                    non_linear_code = candidate[4:0];
                end
            end
        end
    endfunction

    wire [16:0] recip_table [0:63];
    wire [4:0]  code_table [0:31];

    genvar entry;
    generate
        for (entry = 0; entry < 64; entry = entry + 1) begin : g_recip
            localparam [5:0] INDEX = entry;
            assign recip_table[entry] = (INDEX[4:0] == 5'd0) ? 17'd0 : scale_reciprocal(quantiser_scale(INDEX[5], INDEX[4:0]));
        end
        for (entry = 0; entry < 32; entry = entry + 1) begin : g_code
            localparam [4:0] CLIPPED = entry;
            assign code_table[entry] = non_linear_code(CLIPPED);
        end
    endgenerate

    // Context queue: entry 0 is the macroblock being counted, entry 1 the next
    reg        e0_valid;
    reg [6:0]  e0_mb_x;
    reg [6:0]  e0_mb_y;
    reg        e0_row_first;
    reg        e0_stripe_last;
    reg [7:0]  e0_removed;
    reg [62:0] e0_mv;
    reg [15:0] e0_act;
    reg        e1_valid;
    reg [6:0]  e1_mb_x;
    reg [6:0]  e1_mb_y;
    reg        e1_row_first;
    reg        e1_stripe_last;
    reg [7:0]  e1_removed;
    reg [62:0] e1_mv;
    reg [15:0] e1_act;

    wire       push = ctx_valid && ctx_ready;
    reg        decided;
    wire       pop = decided;
    wire       fill0 = push && (!e0_valid || (pop && !e1_valid));
    wire       fill1 = push && !fill0;
    wire [1:0] queue_count = {1'b0, e0_valid} + {1'b0, e1_valid};
    wire [1:0] queue_next = queue_count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            e0_valid <= 1'b0;
            e1_valid <= 1'b0;
            ctx_ready <= 1'b0;
        end else begin
            e0_valid <= fill0 || (pop ? e1_valid : e0_valid);
            e1_valid <= fill1 || (e1_valid && !pop);
            ctx_ready <= (queue_next != 2'd2);
        end
    end

    always @(posedge clk) begin
        if (fill0) begin
            e0_mb_x <= ctx_mb_x;
            e0_mb_y <= ctx_mb_y;
            e0_row_first <= ctx_row_first;
            e0_stripe_last <= ctx_stripe_last;
            e0_removed <= ctx_removed;
            e0_mv <= ctx_mv;
            e0_act <= ctx_act;
        end else if (pop) begin
            e0_mb_x <= e1_mb_x;
            e0_mb_y <= e1_mb_y;
            e0_row_first <= e1_row_first;
            e0_stripe_last <= e1_stripe_last;
            e0_removed <= e1_removed;
            e0_mv <= e1_mv;
            e0_act <= e1_act;
        end
        if (fill1) begin
            e1_mb_x <= ctx_mb_x;
            e1_mb_y <= ctx_mb_y;
            e1_row_first <= ctx_row_first;
            e1_stripe_last <= ctx_stripe_last;
            e1_removed <= ctx_removed;
            e1_mv <= ctx_mv;
            e1_act <= ctx_act;
        end
    end

    assign hdr_mv = e0_mv;
    assign hdr_row_first = e0_row_first;

    // Activity factor k of the next macroblock to get a scale
    reg  issued0;
    wire target_valid = issued0 ? e1_valid : e0_valid;
    wire [15:0] target_act = issued0 ? e1_act : e0_act;
    wire scale_taken = scale_valid && scale_ready;
    wire factor_ready;
    wire [13:0] factor;

    mdu_decide_factor u_factor (
        .clk     (clk),
        .rst_n   (rst_n),
        .clear   (pic_start),
        .start   (target_valid),
        .consume (scale_taken),
        .act     (target_act),
        .avg_act (cfg_avg_act),
        .r_inv   (cfg_r_inv),
        .ready   (factor_ready),
        .factor  (factor)
    );

    // Stage 4: compare the pass with the best so far; ties keep the lower candidate
    wire [2:0]  cand_frame = {cost_mode, 1'b0};
    wire [2:0]  cand_field = {cost_mode, 1'b1};
    wire        use_frame = !e0_removed[cand_frame];
    wire        use_field = !e0_removed[cand_field];
    wire        pick_field = use_field && (!use_frame || (cost_field < cost_frame));
    wire [15:0] pass_cost = pick_field ? cost_field : cost_frame;
    wire [5:0]  pass_cbp = pick_field ? cbp_field : cbp_frame;
    wire        pass_any = use_frame || use_field;

    reg         best_valid;
    reg [15:0]  best_cost;
    reg [2:0]   best_cand;
    reg [5:0]   best_cbp;
    reg         frame_min_valid;
    reg [15:0]  frame_min;
    reg         field_min_valid;
    reg [15:0]  field_min;
    reg [31:0]  intra_dc;

    wire        take_pass = pass_any && (!best_valid || (pass_cost < best_cost));
    wire [15:0] next_cost = take_pass ? pass_cost : best_cost;
    wire [2:0]  next_cand = take_pass ? (pick_field ? cand_field : cand_frame) : best_cand;
    wire [5:0]  next_cbp = take_pass ? pass_cbp : best_cbp;

    // Picture sums take candidates 0 to 3 for the frame sum, and 1 and 5 for the field sum
    wire        frame_pass = (cost_mode <= 2'd1) && pass_any;
    wire        take_frame_min = frame_pass && (!frame_min_valid || (pass_cost < frame_min));
    wire [15:0] next_frame_min = take_frame_min ? pass_cost : frame_min;
    wire        field_pass = ((cost_mode == 2'd0) || (cost_mode == 2'd2)) && use_field;
    wire        take_field_min = field_pass && (!field_min_valid || (cost_field < field_min));
    wire [15:0] next_field_min = take_field_min ? cost_field : field_min;

    reg  [15:0] decided_cost;
    reg  [2:0]  decided_cand;
    reg  [5:0]  decided_cbp;
    reg  [15:0] decided_frame;
    reg  [15:0] decided_field;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            best_valid <= 1'b0;
            frame_min_valid <= 1'b0;
            field_min_valid <= 1'b0;
            decided <= 1'b0;
        end else if (pic_start) begin
            best_valid <= 1'b0;
            frame_min_valid <= 1'b0;
            field_min_valid <= 1'b0;
            decided <= 1'b0;
        end else begin
            decided <= cost_valid && cost_mb_last;
            if (cost_valid) begin
                best_valid <= !cost_mb_last && (best_valid || take_pass);
                frame_min_valid <= !cost_mb_last && (frame_min_valid || take_frame_min);
                field_min_valid <= !cost_mb_last && (field_min_valid || take_field_min);
            end
        end
    end

    always @(posedge clk) begin
        if (cost_valid) begin
            best_cost <= next_cost;
            best_cand <= next_cand;
            best_cbp <= next_cbp;
            frame_min <= next_frame_min;
            field_min <= next_field_min;
            if (cost_mode == 2'd0) begin
                intra_dc <= cost_dc;
            end
        end
        if (cost_valid && cost_mb_last) begin
            decided_cost <= next_cost;
            decided_cand <= next_cand;
            decided_cbp <= next_cbp;
            decided_frame <= next_frame_min;
            decided_field <= next_field_min;
        end
    end

    // Record credit: the record register and the two output entries hold three records,
    // so a scale is given only while at most two given ones have not moved out
    reg  [1:0] records_out;
    wire       credit = (records_out != 2'd3);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            records_out <= 2'd0;
        end else begin
            records_out <= records_out + {1'b0, scale_taken} - {1'b0, rec_moved};
        end
    end

    // Start of the loop's second half
    reg  scale_owed;
    reg  first_owed;
    reg  loop6;
    reg  loop7;
    reg  loop8;
    wire loop_busy = loop6 || loop7 || loop8 || scale_valid;
    wire loop_free = factor_ready && credit;
    wire loop_start = (scale_owed || first_owed) && loop_free && !loop_busy;

    // Stage 5: virtual buffer, picture sums, predictors and the record
    wire [23:0] fullness = cfg_p_picture ? rc_full_p : rc_full_i;
    wire [25:0] fullness_sum = {{2{fullness[23]}}, fullness} + {10'd0, decided_cost} - {10'd0, cfg_rc_target};
    wire        fullness_high = !fullness_sum[25] && (fullness_sum[24:23] != 2'b00);
    wire        fullness_low = fullness_sum[25] && (fullness_sum[24:23] != 2'b11);
    wire [23:0] fullness_next = fullness_high ? 24'h7FFFFF : (fullness_low ? 24'h800000 : fullness_sum[23:0]);

    wire [32:0] frame_total = {1'b0, frame_cost} + {17'd0, decided_frame};
    wire [32:0] field_total = {1'b0, field_cost} + {17'd0, decided_field};

    wire        decided_intra = (decided_cand[2:1] == 2'd0);
    wire        decided_coded = decided_intra || (decided_cbp != 6'd0);

    // Vectors of the chosen candidate, field lines doubled to frame units
    wire [7:0] frame_x = e0_mv[7:0];
    wire [7:0] frame_y = {e0_mv[14], e0_mv[14:8]};
    wire [7:0] field0_x = e0_mv[22:15];
    wire [7:0] field0_y = {e0_mv[28], e0_mv[28:23], 1'b0};
    wire [7:0] field1_x = e0_mv[37:30];
    wire [7:0] field1_y = {e0_mv[43], e0_mv[43:38], 1'b0};
    wire [7:0] dual_x = e0_mv[52:45];
    wire [7:0] dual_y = {e0_mv[58], e0_mv[58:53], 1'b0};

    reg [31:0] pmv_next;

    always @(*) begin
        case (decided_cand[2:1])
            2'd1: pmv_next = {frame_y, frame_x, frame_y, frame_x};
            2'd2: pmv_next = {field1_y, field1_x, field0_y, field0_x};
            2'd3: pmv_next = {dual_y, dual_x, dual_y, dual_x};
            default: pmv_next = 32'd0;
        endcase
    end

    wire [7:0] luma_end = decided_cand[0] ? intra_dc[15:8] : intra_dc[7:0];

    reg [4:0] code;
    reg [4:0] sent_code;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rc_full_i <= 24'd0;
            rc_full_p <= 24'd0;
            frame_cost <= 32'd0;
            field_cost <= 32'd0;
            act_sum <= 32'd0;
            mb_count <= 16'd0;
            hdr_pmv <= 32'd0;
            hdr_dc_pred <= {3{8'd128}};
            rec_valid <= 1'b0;
            rec_data <= 64'd0;
            scale_owed <= 1'b0;
        end else begin
            if (rc_full_i_load) begin
                rc_full_i <= rc_full_wdata;
            end
            if (rc_full_p_load) begin
                rc_full_p <= rc_full_wdata;
            end
            if (pic_start) begin
                frame_cost <= 32'd0;
                field_cost <= 32'd0;
                act_sum <= 32'd0;
                mb_count <= 16'd0;
                scale_owed <= 1'b0;
            end else if (decided) begin
                if (cfg_p_picture) begin
                    rc_full_p <= fullness_next;
                end else begin
                    rc_full_i <= fullness_next;
                end
                frame_cost <= frame_total[32] ? 32'hFFFFFFFF : frame_total[31:0];
                field_cost <= field_total[32] ? 32'hFFFFFFFF : field_total[31:0];
                act_sum <= act_sum + {16'd0, e0_act};
                mb_count <= mb_count + 16'd1;
                hdr_pmv <= pmv_next;
                hdr_dc_pred <= decided_intra ? {intra_dc[31:16], luma_end} : {3{8'd128}};
                scale_owed <= !e0_stripe_last;
            end else if (loop_start) begin
                scale_owed <= 1'b0;
            end

            // Record of the decided macroblock
            if (decided) begin
                rec_valid <= 1'b1;
                rec_data <= {9'd0, e0_stripe_last, cfg_p_picture, hdr_quant && decided_coded, e0_removed, decided_cost,
                             decided_intra ? 6'd63 : decided_cbp, code, decided_cand, e0_mb_y, e0_mb_x};
            end else if (rec_ready) begin
                rec_valid <= 1'b0;
            end
        end
    end

    // Stages 6 to 9: scale of the next macroblock
    reg  [29:0] product_low;
    reg  [29:0] product_high;
    reg         negative6;
    reg  [12:0] scale7;

    wire [36:0] product = {7'd0, product_low} + {product_high, 7'd0};
    wire [4:0]  clipped = (scale7 == 13'd0) ? 5'd1 : ((scale7[12:5] != 8'd0) ? 5'd31 : scale7[4:0]);
    reg  [4:0]  code8;
    wire [1:0]  passes = {1'b0, !e0_removed[2]} + {1'b0, !e0_removed[4]} + {1'b0, !e0_removed[6]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            first_owed <= 1'b0;
            issued0 <= 1'b0;
            loop6 <= 1'b0;
            loop7 <= 1'b0;
            loop8 <= 1'b0;
            scale_valid <= 1'b0;
            scale_recip <= 17'd0;
            scale_passes <= 2'd0;
            hdr_quant <= 1'b0;
            code <= 5'd0;
            sent_code <= 5'd0;
        end else if (pic_start) begin
            first_owed <= 1'b1;
            issued0 <= 1'b0;
            loop6 <= 1'b0;
            loop7 <= 1'b0;
            loop8 <= 1'b0;
            scale_valid <= 1'b0;
        end else begin
            if (loop_start) begin
                first_owed <= 1'b0;
            end
            loop6 <= loop_start;
            loop7 <= loop6;
            loop8 <= loop7;
            if (loop8) begin
                scale_valid <= 1'b1;
                scale_recip <= recip_table[{cfg_q_scale_type, code8}];
                scale_passes <= passes;
                hdr_quant <= !e0_row_first && (code8 != sent_code);
                code <= code8;
            end else if (scale_taken) begin
                scale_valid <= 1'b0;
            end

            // Keep the last code sent in the row
            // The slice header sends the first macroblock's code, and a later one sends its
            // own only with quant and a coded block. The next scale comes after this decision.
            if (decided && (e0_row_first || (hdr_quant && decided_coded))) begin
                sent_code <= code;
            end

            if (scale_taken) begin
                issued0 <= 1'b1;
            end else if (pop) begin
                issued0 <= 1'b0;
            end
        end
    end

    always @(posedge clk) begin
        product_low <= fullness[22:0] * factor[6:0];
        product_high <= fullness[22:0] * factor[13:7];
        negative6 <= fullness[23];
        scale7 <= negative6 ? 13'd0 : product[36:24];
        code8 <= cfg_fixed_enable ? cfg_fixed_code : (cfg_q_scale_type ? code_table[clipped] : clipped);
    end

    // The record register must be free when a decision lands
    assert property (@(posedge clk) disable iff (!rst_n) decided |-> (!rec_valid || rec_ready))
        else $error("decision: record register still full");

    // Rate-control loop bound: the scale of macroblock n + 1 is taken by the quantizer
    // within 11 cycles of the last level beat of macroblock n. The count starts at that
    // beat, or later at the cycle from which k of macroblock n + 1 had been prepared and
    // the record credit allowed it, whichever is last. The picture's first scale has no
    // previous macroblock and is not bound.
    assert property (@(posedge clk) disable iff (!rst_n)
        (scale_taken && !$past(first_owed, 4)
            && $past(loop_free, 1) && $past(loop_free, 2) && $past(loop_free, 3) && $past(loop_free, 4)
            && $past(loop_free, 5) && $past(loop_free, 6) && $past(loop_free, 7) && $past(loop_free, 8)
            && $past(loop_free, 9) && $past(loop_free, 10) && $past(loop_free, 11))
        |-> ($past(lvl_valid && lvl_mb_last, 1) || $past(lvl_valid && lvl_mb_last, 2)
            || $past(lvl_valid && lvl_mb_last, 3) || $past(lvl_valid && lvl_mb_last, 4)
            || $past(lvl_valid && lvl_mb_last, 5) || $past(lvl_valid && lvl_mb_last, 6)
            || $past(lvl_valid && lvl_mb_last, 7) || $past(lvl_valid && lvl_mb_last, 8)
            || $past(lvl_valid && lvl_mb_last, 9) || $past(lvl_valid && lvl_mb_last, 10)
            || $past(lvl_valid && lvl_mb_last, 11)))
        else $error("decision: scale reached the quantizer more than 11 cycles after the last level");

endmodule
