// Prediction former residual output
module mdu_pred_out #(
    parameter LANES = 4,
    parameter RING_LINES = 16,
    parameter INDEX_BITS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  go_valid,
    output reg                   go_ready,
    input  wire                  go_half,
    input  wire [3:0]            go_modes,
    output reg                   front_done,

    output reg                   cur_r_en,
    output reg  [7:0]            cur_r_addr,
    input  wire [31:0]           cur_r_rdata,
    input  wire                  cur_rw_en,
    input  wire                  cur_rw_we,
    input  wire [7:0]            cur_rw_addr,
    input  wire [31:0]           cur_rw_wdata,

    output wire                  ring_claim,
    output wire                  ring_retire,
    input  wire                  ring_available,
    output reg  [INDEX_BITS-1:0] ring_index,
    input  wire [63:0]           ring_line,

    output reg                   res_valid,
    input  wire                  res_ready,
    output wire [9*LANES-1:0]    res_data,
    output wire [3:0]            res_block,
    output wire [1:0]            res_mode,
    output wire                  res_last,
    output wire                  res_mb_last
);

    localparam BEATS = 64 / LANES;
    localparam LANE_BITS = (LANES == 2) ? 1 : (LANES == 4) ? 2 : 3;
    localparam BEAT_BITS = 6 - LANE_BITS;
    localparam DEPTH = 4;
    localparam ENTRY = 9 * LANES + 8;

    reg                  mb_active;
    reg                  half;
    reg [3:1]            modes;
    reg [1:0]            pass;
    reg [3:0]            block;
    reg [BEAT_BITS-1:0]  beat;
    reg [INDEX_BITS-1:0] ring_pointer;

    // Beat to issue, taken from go in the cycle in which a macroblock is accepted
    wire                 starting = go_valid && go_ready;
    wire [1:0]           now_pass = starting ? 2'd0 : pass;
    wire [3:0]           now_block = starting ? 4'd0 : block;
    wire [BEAT_BITS-1:0] now_beat = starting ? {BEAT_BITS{1'b0}} : beat;
    wire                 now_half = starting ? go_half : half;
    wire                 now_intra = (now_pass == 2'd0);

    wire [5:0] raster = {now_beat, {LANE_BITS{1'b0}}};
    wire [2:0] row = raster[5:3];
    wire [2:0] column = raster[2:0];
    wire       line_first = (column == 3'd0);
    wire       line_last = ({29'd0, column} == 8 - LANES);
    wire       block_last = ({{(32-BEAT_BITS){1'b0}}, now_beat} == BEATS - 1);
    wire       pass_last = (now_block == 4'd9);

    reg [1:0] following_pass;
    reg       more_passes;

    always @* begin
        following_pass = 2'd3;
        more_passes = 1'b1;
        if (now_pass == 2'd0 && modes[1]) begin
            following_pass = 2'd1;
        end else if (now_pass <= 2'd1 && modes[2]) begin
            following_pass = 2'd2;
        end else if (now_pass <= 2'd2 && modes[3]) begin
            following_pass = 2'd3;
        end else begin
            more_passes = 1'b0;
        end
    end

    wire mb_last = block_last && pass_last && !more_passes;

    // Word pair of the current macroblock holding this row of the block
    reg [5:0] pair;

    always @* begin
        if (now_block[3]) begin
            pair = {2'b10, now_block[0], row};
        end else if (now_block[2]) begin
            pair = {1'b0, row, now_block[1], now_block[0]};
        end else begin
            pair = {1'b0, now_block[1], row, now_block[0]};
        end
    end

    // Space in the output queue for every beat in flight, counting the one leaving now
    reg  [2:0] count;
    reg        t1_valid;
    reg        t2_valid;
    reg        t3_valid;
    wire       leaving = res_valid && res_ready;
    wire [2:0] in_flight = {2'b00, t1_valid} + {2'b00, t2_valid} + {2'b00, t3_valid};
    wire       space = ((count + in_flight - {2'b00, leaving}) < DEPTH);

    wire issue = (starting || mb_active) && space && (now_intra || !line_first || ring_available);

    assign ring_claim = issue && !now_intra && line_first;

    wire [INDEX_BITS-1:0] ring_next = ({{(32-INDEX_BITS){1'b0}}, ring_pointer} == RING_LINES - 1)
                                    ? {INDEX_BITS{1'b0}} : ring_pointer + {{(INDEX_BITS-1){1'b0}}, 1'b1};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mb_active <= 1'b0;
            go_ready <= 1'b0;
            front_done <= 1'b0;
            half <= 1'b0;
            modes <= 3'd0;
            pass <= 2'd0;
            block <= 4'd0;
            beat <= {BEAT_BITS{1'b0}};
            ring_pointer <= {INDEX_BITS{1'b0}};
            cur_r_en <= 1'b0;
            cur_r_addr <= 8'd0;
        end else begin
            // Raise front_done while the macroblock's last read is on the memory pins. A write
            // that the front end issues in response reaches the memory at a later edge, so the
            // next macroblock can be taken in the same cycle.
            front_done <= issue && mb_last;
            if (starting) begin
                half <= go_half;
                modes <= go_modes[3:1];
            end
            if (issue) begin
                if (block_last) begin
                    beat <= {BEAT_BITS{1'b0}};
                    if (pass_last) begin
                        block <= 4'd0;
                        pass <= following_pass;
                    end else begin
                        block <= now_block + 4'd1;
                        pass <= now_pass;
                    end
                end else begin
                    beat <= now_beat + {{(BEAT_BITS-1){1'b0}}, 1'b1};
                    block <= now_block;
                    pass <= now_pass;
                end
                if (!now_intra && line_last) begin
                    ring_pointer <= ring_next;
                end
            end else if (starting) begin
                beat <= {BEAT_BITS{1'b0}};
                block <= 4'd0;
                pass <= 2'd0;
            end
            mb_active <= issue ? !mb_last : (mb_active || starting);
            go_ready <= issue ? mb_last : !(mb_active || starting);

            // Current pels come from the memory's read port, except at eight lanes
            cur_r_en <= issue && (LANES != 8);
            if (issue && LANES != 8) begin
                cur_r_addr <= {now_half, pair, column[2]};
            end
        end
    end

    // Beat tags while the read is in flight
    reg                  t1_intra;
    reg [INDEX_BITS-1:0] t1_ring;
    reg [2:0]            t1_column;
    reg                  t1_line_last;
    reg [3:0]            t1_block;
    reg [1:0]            t1_mode;
    reg                  t1_block_last;
    reg                  t1_mb_last;
    reg                  t1_half;
    reg [5:0]            t1_pair;

    reg                  t2_intra;
    reg [2:0]            t2_column;
    reg                  t2_line_last;
    reg [3:0]            t2_block;
    reg [1:0]            t2_mode;
    reg                  t2_block_last;
    reg                  t2_mb_last;
    reg                  t2_half;
    reg [5:0]            t2_pair;

    reg                  t3_intra;
    reg [2:0]            t3_column;
    reg [3:0]            t3_block;
    reg [1:0]            t3_mode;
    reg                  t3_block_last;
    reg                  t3_mb_last;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            t1_valid <= 1'b0;
            t2_valid <= 1'b0;
            t3_valid <= 1'b0;
            t1_intra <= 1'b0;
            t1_ring <= {INDEX_BITS{1'b0}};
            t1_column <= 3'd0;
            t1_line_last <= 1'b0;
            t1_block <= 4'd0;
            t1_mode <= 2'd0;
            t1_block_last <= 1'b0;
            t1_mb_last <= 1'b0;
            t1_half <= 1'b0;
            t1_pair <= 6'd0;
            t2_intra <= 1'b0;
            ring_index <= {INDEX_BITS{1'b0}};
            t2_column <= 3'd0;
            t2_line_last <= 1'b0;
            t2_block <= 4'd0;
            t2_mode <= 2'd0;
            t2_block_last <= 1'b0;
            t2_mb_last <= 1'b0;
            t2_half <= 1'b0;
            t2_pair <= 6'd0;
            t3_intra <= 1'b0;
            t3_column <= 3'd0;
            t3_block <= 4'd0;
            t3_mode <= 2'd0;
            t3_block_last <= 1'b0;
            t3_mb_last <= 1'b0;
        end else begin
            t1_valid <= issue;
            t1_intra <= now_intra;
            t1_ring <= ring_pointer;
            t1_column <= column;
            t1_line_last <= line_last;
            t1_block <= now_block;
            t1_mode <= now_pass;
            t1_block_last <= block_last;
            t1_mb_last <= mb_last;
            t1_half <= now_half;
            t1_pair <= pair;

            t2_valid <= t1_valid;
            t2_intra <= t1_intra;
            ring_index <= t1_ring;
            t2_column <= t1_column;
            t2_line_last <= t1_line_last;
            t2_block <= t1_block;
            t2_mode <= t1_mode;
            t2_block_last <= t1_block_last;
            t2_mb_last <= t1_mb_last;
            t2_half <= t1_half;
            t2_pair <= t1_pair;

            t3_valid <= t2_valid;
            t3_intra <= t2_intra;
            t3_column <= t2_column;
            t3_block <= t2_block;
            t3_mode <= t2_mode;
            t3_block_last <= t2_block_last;
            t3_mb_last <= t2_mb_last;
        end
    end

    assign ring_retire = t2_valid && !t2_intra && t2_line_last;

    // Take the prediction pels of the beat from its ring line
    reg [8*LANES-1:0] prediction;
    wire [63:0]       ring_shifted = ring_line >> {t2_column, 3'b000};

    always @(posedge clk) begin
        prediction <= ring_shifted[8*LANES-1:0];
    end

    // Current pels of the beat
    wire [8*LANES-1:0] current;

    generate
        if (LANES == 8) begin : g_copy
            // Eight lanes: keep a copy of both halves, written as the current input writes the memory
            reg  [63:0]   copy_pair;
            wire [8191:0] copy_flat;

            genvar h;
            genvar w;
            for (h = 0; h < 2; h = h + 1) begin : g_half
                for (w = 0; w < 128; w = w + 1) begin : g_word
                    if (w < 96) begin : g_used
                        reg [31:0] data;
                        always @(posedge clk) begin
                            if (cur_rw_en && cur_rw_we && cur_rw_addr == 128 * h + w) begin
                                data <= cur_rw_wdata;
                            end
                        end
                        assign copy_flat[32*(128*h + w) +: 32] = data;
                    end else begin : g_unused
                        assign copy_flat[32*(128*h + w) +: 32] = 32'd0;
                    end
                end
            end

            always @(posedge clk) begin
                copy_pair <= copy_flat[64*{t2_half, t2_pair} +: 64];
            end

            assign current = copy_pair;
        end else begin : g_read
            wire [31:0] shifted = cur_r_rdata >> {t3_column[1:0], 3'b000};
            assign current = shifted[8*LANES-1:0];
        end
    endgenerate

    // Residual is current minus prediction
    reg [9*LANES-1:0] residual;
    integer           lane;

    always @* begin
        for (lane = 0; lane < LANES; lane = lane + 1) begin
            if (t3_intra) begin
                residual[9*lane +: 9] = {1'b0, current[8*lane +: 8]};
            end else begin
                residual[9*lane +: 9] = {1'b0, current[8*lane +: 8]} - {1'b0, prediction[8*lane +: 8]};
            end
        end
    end

    // Queue the beats, entry 0 driving the stream
    reg  [ENTRY*DEPTH-1:0] queue;
    wire [ENTRY-1:0]       incoming = {t3_mb_last, t3_block_last, t3_mode, t3_block, residual};
    wire                   pop = leaving;
    wire                   push = t3_valid;
    wire [2:0]             count_next = count + {2'b00, push} - {2'b00, pop};
    wire [ENTRY*(DEPTH+1)-1:0] queue_above = {{ENTRY{1'b0}}, queue};
    integer                slot;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            count <= 3'd0;
            res_valid <= 1'b0;
            queue <= {(ENTRY*DEPTH){1'b0}};
        end else begin
            count <= count_next;
            res_valid <= (count_next != 3'd0);
            for (slot = 0; slot < DEPTH; slot = slot + 1) begin
                if (pop) begin
                    if (slot + 1 < {29'd0, count}) begin
                        queue[ENTRY*slot +: ENTRY] <= queue_above[ENTRY*(slot+1) +: ENTRY];
                    end else if (push && slot + 1 == {29'd0, count}) begin
                        queue[ENTRY*slot +: ENTRY] <= incoming;
                    end
                end else if (push && slot == {29'd0, count}) begin
                    queue[ENTRY*slot +: ENTRY] <= incoming;
                end
            end
        end
    end

    assign res_data = queue[9*LANES-1:0];
    assign res_block = queue[9*LANES +: 4];
    assign res_mode = queue[9*LANES + 4 +: 2];
    assign res_last = queue[9*LANES + 6];
    assign res_mb_last = queue[9*LANES + 7];

endmodule
