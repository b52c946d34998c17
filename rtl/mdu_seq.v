// Front-end sequencer
module mdu_seq #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        pic_start,
    input  wire        cfg_p_picture,
    input  wire [6:0]  cfg_width_mb,
    input  wire [6:0]  cfg_first_row,
    input  wire [6:0]  cfg_row_count,
    output reg         busy,
    output reg         pic_done,
    input  wire        rec_moved_last,

    output reg         seq_start,
    output reg  [12:0] seq_mb_total,

    input  wire        cur_in_done,
    input  wire [15:0] cur_in_act,
    input  wire        mv_in_valid,
    input  wire [62:0] mv_in_record,
    input  wire [3:0]  mv_in_removed,
    output reg         seq_mv_pop,
    input  wire [12:0] refill_cols,

    output reg         ctx_valid,
    input  wire        ctx_ready,
    output reg  [6:0]  ctx_mb_x,
    output reg  [6:0]  ctx_mb_y,
    output reg         ctx_row_first,
    output reg         ctx_stripe_last,
    output reg  [7:0]  ctx_removed,
    output reg  [62:0] ctx_mv,
    output reg  [15:0] ctx_act,

    output reg         go_valid,
    input  wire        go_ready,
    output reg  [2:0]  go_slot,
    output reg         go_half,
    output reg  [3:0]  go_modes,
    output wire [62:0] go_mv,
    output wire        window_open,
    output wire        refill_first
);

    reg        sizing;
    reg        walking;
    reg        staged;
    reg [6:0]  mb_x;
    reg [6:0]  mb_y;
    reg [6:0]  width_last;
    reg [6:0]  rows_left;
    reg [12:0] cols_needed;
    reg [12:0] go_cols;
    reg        load_half;
    reg [2:0]  load_slot;
    reg        done_half;
    reg [1:0]  pels_ready;
    reg [15:0] act_half0;
    reg [15:0] act_half1;

    wire [13:0] stripe_product = cfg_width_mb * cfg_row_count;

    // Let a macroblock that streams for less time than the refill takes for a column (one pass at
    // 2 and 4 lanes, two at 8) wait for one more column, the one that the next macroblock needs.
    // That column can only start once the previous macroblock is done, so a longer macroblock after
    // a short one would otherwise wait for it and then run all of its own passes.
    localparam SHORT_PASSES = (LANES == 8) ? 2 : 1;

    wire [1:0] kept_modes = {1'b0, !mv_in_removed[1]} + {1'b0, !mv_in_removed[2]} + {1'b0, !mv_in_removed[3]};
    wire       short_mb = (kept_modes < SHORT_PASSES);

    wire record_in = !cfg_p_picture || mv_in_valid;
    wire load = walking && !staged && (pels_ready != 2'd0) && record_in;
    wire row_end = (mb_x == width_last);
    wire stripe_end = row_end && (rows_left == 7'd0);
    wire ctx_take = ctx_valid && ctx_ready;
    wire go_take = go_valid && go_ready;

    // Let macroblock k of the stripe wait for stripe columns 0 to k + 3 even where its reads end at
    // the row's end. The last macroblocks of a row are then paced by the refill like the others, and
    // the next row's first columns are written in time.
    wire stripe_written = (refill_cols == seq_mb_total);
    wire window_in = !cfg_p_picture || (refill_cols >= go_cols) || stripe_written;

    // At eight lanes a macroblock with an inter pass starts before its columns are in, and its
    // window reads wait for them instead. Its intra pass reads no window, so the refill can finish
    // a column that a window-bound pass of the macroblock before it has held up.
    wire go_early = (LANES == 8) && (go_modes[3:1] != 3'd0);

    // Track the picture in progress
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            pic_done <= 1'b0;
        end else begin
            pic_done <= 1'b0;
            if (pic_start) begin
                busy <= 1'b1;
            end else if (busy && rec_moved_last) begin
                busy <= 1'b0;
                pic_done <= 1'b1;
            end
        end
    end

    // Size the stripe, then start the input units
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sizing <= 1'b0;
            seq_start <= 1'b0;
            seq_mb_total <= 13'd0;
        end else begin
            sizing <= pic_start;
            seq_start <= sizing;
            if (pic_start) begin
                seq_mb_total <= stripe_product[12:0];
            end
        end
    end

    // Walk the stripe in raster order, one macroblock staged at a time
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            walking <= 1'b0;
            staged <= 1'b0;
            mb_x <= 7'd0;
            mb_y <= 7'd0;
            width_last <= 7'd0;
            rows_left <= 7'd0;
            cols_needed <= 13'd0;
            go_cols <= 13'd0;
            load_half <= 1'b0;
            load_slot <= 3'd0;
        end else if (pic_start) begin
            walking <= 1'b1;
            staged <= 1'b0;
            mb_x <= 7'd0;
            mb_y <= cfg_first_row;
            width_last <= cfg_width_mb - 7'd1;
            rows_left <= cfg_row_count - 7'd1;
            cols_needed <= 13'd4;
            load_half <= 1'b0;
            load_slot <= 3'd0;
        end else if (load) begin
            staged <= 1'b1;
            walking <= !stripe_end;
            go_cols <= cols_needed + {12'd0, short_mb};
            cols_needed <= cols_needed + 13'd1;
            load_half <= !load_half;
            load_slot <= load_slot + 3'd1;
            if (row_end) begin
                mb_x <= 7'd0;
                mb_y <= mb_y + 7'd1;
                rows_left <= rows_left - 7'd1;
            end else begin
                mb_x <= mb_x + 7'd1;
            end
        end else if (go_take) begin
            staged <= 1'b0;
        end
    end

    // Keep the activity of each cur half until its macroblock is loaded
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_half <= 1'b0;
            pels_ready <= 2'd0;
            act_half0 <= 16'd0;
            act_half1 <= 16'd0;
        end else if (pic_start) begin
            done_half <= 1'b0;
            pels_ready <= 2'd0;
        end else begin
            if (cur_in_done) begin
                done_half <= !done_half;
                if (done_half) begin
                    act_half1 <= cur_in_act;
                end else begin
                    act_half0 <= cur_in_act;
                end
            end
            pels_ready <= pels_ready + {1'b0, cur_in_done} - {1'b0, load};
        end
    end

    // Share the record register, which holds until the start is taken
    assign go_mv = ctx_mv;

    // Offer the context, then the start once the window is in
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_mv_pop <= 1'b0;
            ctx_valid <= 1'b0;
            ctx_mb_x <= 7'd0;
            ctx_mb_y <= 7'd0;
            ctx_row_first <= 1'b0;
            ctx_stripe_last <= 1'b0;
            ctx_removed <= 8'd0;
            ctx_mv <= 63'd0;
            ctx_act <= 16'd0;
            go_valid <= 1'b0;
            go_slot <= 3'd0;
            go_half <= 1'b0;
            go_modes <= 4'd0;
        end else begin
            seq_mv_pop <= load && cfg_p_picture;

            if (load) begin
                ctx_valid <= 1'b1;
                ctx_mb_x <= mb_x;
                ctx_mb_y <= mb_y;
                ctx_row_first <= (mb_x == 7'd0);
                ctx_stripe_last <= stripe_end;
                ctx_act <= load_half ? act_half1 : act_half0;
                go_slot <= load_slot;
                go_half <= load_half;
                if (cfg_p_picture) begin
                    ctx_removed <= {{2{mv_in_removed[3]}}, {2{mv_in_removed[2]}}, {2{mv_in_removed[1]}}, 2'b00};
                    ctx_mv <= mv_in_record;
                    go_modes <= {~mv_in_removed[3:1], 1'b1};
                end else begin
                    ctx_removed <= 8'hFC;
                    ctx_mv <= 63'd0;
                    go_modes <= 4'b0001;
                end
            end else if (ctx_take) begin
                ctx_valid <= 1'b0;
            end

            if (go_take) begin
                go_valid <= 1'b0;
            end else if (staged && !ctx_valid && (window_in || go_early)) begin
                go_valid <= 1'b1;
            end
        end
    end

    // Columns that the macroblock in the prediction former needs, checked before its window reads
    generate
        if (LANES == 8) begin : g_reads
            reg [12:0] read_cols;
            reg        read_yields;
            reg        first_go;

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    read_cols <= 13'd0;
                    read_yields <= 1'b0;
                    first_go <= 1'b0;
                end else if (pic_start) begin
                    first_go <= 1'b1;
                end else if (go_take) begin
                    read_cols <= go_cols;
                    read_yields <= first_go || (go_modes[3:1] == 3'b011) || (go_modes[3:1] == 3'b101)
                                || (go_modes[3:1] == 3'b110);
                    first_go <= 1'b0;
                end
            end

            assign window_open = !cfg_p_picture || (refill_cols >= read_cols) || stripe_written;

            // While a macroblock of three passes reads the window, let the refill words of the column
            // after its own go ahead of its reads. That column is the last that the next macroblock
            // needs, and three window-bound passes can hold the refill past the end of the stream.
            // The first macroblock of a picture does the same whatever its passes, since no interval
            // ends at its record and its intra pass ran while its own columns were written.
            assign refill_first = cfg_p_picture && read_yields && (refill_cols == read_cols);
        end else begin : g_start
            assign window_open = 1'b1;
            assign refill_first = 1'b0;
        end
    endgenerate

endmodule
