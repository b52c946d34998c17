// Reference window refill in whole beats
module mdu_refill_pair #(
    parameter QUEUE_BEATS = 2
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        take,
    input  wire [63:0] port_data,
    output reg         ref_ready,

    input  wire        seq_start,
    input  wire [12:0] seq_mb_total,
    input  wire        cfg_p_picture,
    input  wire [13:0] column_limit,

    output wire        even_valid,
    input  wire        even_ready,
    output wire [2:0]  even_mem,
    output wire [8:0]  even_addr,
    output wire [31:0] even_data,

    output wire        odd_valid,
    input  wire        odd_ready,
    output wire [2:0]  odd_mem,
    output wire [8:0]  odd_addr,
    output wire [31:0] odd_data,

    output reg  [12:0] refill_cols
);

    localparam QUEUE_BITS = (QUEUE_BEATS > 2) ? 2 : 1;

    reg [20:0] beats_left;

    reg [63:0] beat_buffer [0:3];
    reg [1:0]  buffer_write;
    reg [1:0]  buffer_read;
    reg [2:0]  buffer_count;

    reg [12:0] column;
    reg [7:0]  beat;

    // Place the beat, luma line y in memory 2 y[1] + y[0] and chroma line y in memory 4 + y[0]
    wire [63:0] head = beat_buffer[buffer_read];
    wire [2:0]  slot = column[2:0];
    wire [5:0]  luma_line = beat[6:1];
    wire [4:0]  chroma_line = beat[4:0];
    wire [2:0]  beat_mem = beat[7] ? {2'b10, chroma_line[0]} : {1'b0, luma_line[1], luma_line[0]};
    wire [7:0]  beat_pair = beat[7] ? {slot, chroma_line[4:1], beat[5]} : {slot, luma_line[5:2], beat[0]};

    // Beats 190 and 191 end the column on the even and the odd channel
    wire        beat_last = (beat[7:1] == 7'd95);

    // Issue a beat to the channel of its line's parity when its column's slot is free
    wire [1:0] channel_space;
    wire       column_open = ({1'b0, column} <= column_limit);
    wire       issue = (buffer_count != 3'd0) && column_open && channel_space[beat_mem[0]];

    // Count free beat entries and beats left in the stripe
    wire [2:0]  buffer_count_next = buffer_count + {2'b00, take} - {2'b00, issue};
    wire [2:0]  buffer_space_next = 3'd4 - buffer_count_next;
    wire [20:0] beats_left_next = beats_left - {20'd0, take};
    wire [20:0] stripe_beats = {1'b0, seq_mb_total, 7'd0} + {2'b00, seq_mb_total, 6'd0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            beats_left <= 21'd0;
            ref_ready <= 1'b0;
        end else if (seq_start) begin
            beats_left <= cfg_p_picture ? stripe_beats : 21'd0;
            ref_ready <= 1'b0;
        end else begin
            beats_left <= beats_left_next;
            ref_ready <= (buffer_space_next > {2'b00, ref_ready}) && (beats_left_next > {20'd0, ref_ready});
        end
    end

    // Buffer the beats
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
        end else if (seq_start) begin
            buffer_write <= 2'd0;
            buffer_read <= 2'd0;
            buffer_count <= 3'd0;
        end else begin
            buffer_count <= buffer_count_next;
            if (take) begin
                buffer_write <= buffer_write + 2'd1;
            end
            if (issue) begin
                buffer_read <= buffer_read + 2'd1;
            end
        end
    end

    always @(posedge clk) begin
        if (take) begin
            beat_buffer[buffer_write] <= port_data;
        end
    end

    // Step through the 192 beats of a column
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            column <= 13'd0;
            beat <= 8'd0;
        end else if (seq_start) begin
            column <= 13'd0;
            beat <= 8'd0;
        end else if (issue) begin
            if (beat == 8'd191) begin
                beat <= 8'd0;
                column <= column + 13'd1;
            end else begin
                beat <= beat + 8'd1;
            end
        end
    end

    // Write channels, even lines and odd lines, each to its own three memories
    wire [1:0]  word_valid;
    wire [1:0]  word_ready = {odd_ready, even_ready};
    wire [5:0]  word_mem;
    wire [17:0] word_addr;
    wire [63:0] word_data;
    wire [1:0]  word_last;

    genvar c;
    generate
        for (c = 0; c < 2; c = c + 1) begin : g_channel
            reg [63:0]           queue_data [0:QUEUE_BEATS-1];
            reg [11:0]           queue_tag [0:QUEUE_BEATS-1];
            reg [QUEUE_BITS-1:0] queue_write;
            reg [QUEUE_BITS-1:0] queue_read;
            reg [QUEUE_BITS:0]   queue_count;
            reg                  word_high;
            reg                  out_valid;
            reg [2:0]            out_mem;
            reg [8:0]            out_addr;
            reg [31:0]           out_data;
            reg                  out_last;

            wire        push = issue && (beat_mem[0] == c);
            wire [63:0] queue_head = queue_data[queue_read];
            wire [11:0] head_tag = queue_tag[queue_read];
            wire        load = (queue_count != 0) && (!out_valid || word_ready[c]);
            wire        pop = load && word_high;

            assign channel_space[c] = (queue_count != QUEUE_BEATS);

            // Queue the beats of this channel's lines
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    queue_write <= {QUEUE_BITS{1'b0}};
                    queue_read <= {QUEUE_BITS{1'b0}};
                    queue_count <= {(QUEUE_BITS+1){1'b0}};
                    word_high <= 1'b0;
                end else if (seq_start) begin
                    queue_write <= {QUEUE_BITS{1'b0}};
                    queue_read <= {QUEUE_BITS{1'b0}};
                    queue_count <= {(QUEUE_BITS+1){1'b0}};
                    word_high <= 1'b0;
                end else begin
                    queue_count <= queue_count + {{QUEUE_BITS{1'b0}}, push} - {{QUEUE_BITS{1'b0}}, pop};
                    if (push) begin
                        queue_write <= queue_write + {{(QUEUE_BITS-1){1'b0}}, 1'b1};
                    end
                    if (pop) begin
                        queue_read <= queue_read + {{(QUEUE_BITS-1){1'b0}}, 1'b1};
                    end
                    if (load) begin
                        word_high <= !word_high;
                    end
                end
            end

            always @(posedge clk) begin
                if (push) begin
                    queue_data[queue_write] <= head;
                    queue_tag[queue_write] <= {beat_last, beat_mem, beat_pair};
                end
            end

            // Offer the head beat's words, low word first
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    out_valid <= 1'b0;
                    out_mem <= 3'd0;
                    out_addr <= 9'd0;
                    out_data <= 32'd0;
                    out_last <= 1'b0;
                end else if (load) begin
                    out_valid <= 1'b1;
                    out_mem <= head_tag[10:8];
                    out_addr <= {head_tag[7:0], word_high};
                    out_data <= word_high ? queue_head[63:32] : queue_head[31:0];
                    out_last <= word_high && head_tag[11];
                end else if (word_ready[c]) begin
                    out_valid <= 1'b0;
                end
            end

            assign word_valid[c] = out_valid;
            assign word_mem[3*c +: 3] = out_mem;
            assign word_addr[9*c +: 9] = out_addr;
            assign word_data[32*c +: 32] = out_data;
            assign word_last[c] = out_last;
        end
    endgenerate

    assign even_valid = word_valid[0];
    assign even_mem = word_mem[2:0];
    assign even_addr = word_addr[8:0];
    assign even_data = word_data[31:0];
    assign odd_valid = word_valid[1];
    assign odd_mem = word_mem[5:3];
    assign odd_addr = word_addr[17:9];
    assign odd_data = word_data[63:32];

    // Count a column once both channels have written its last word. The channels run apart by
    // a few words at most, so each keeps a small count of the column ends it has passed.
    wire [1:0] written = word_valid & word_ready & word_last;
    reg  [1:0] even_ends;
    reg  [1:0] odd_ends;
    wire       column_written = (even_ends != 2'd0) && (odd_ends != 2'd0);

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            even_ends <= 2'd0;
            odd_ends <= 2'd0;
            refill_cols <= 13'd0;
        end else if (seq_start) begin
            even_ends <= 2'd0;
            odd_ends <= 2'd0;
            refill_cols <= 13'd0;
        end else begin
            even_ends <= even_ends + {1'b0, written[0]} - {1'b0, column_written};
            odd_ends <= odd_ends + {1'b0, written[1]} - {1'b0, column_written};
            if (column_written) begin
                refill_cols <= refill_cols + 13'd1;
            end
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) !(even_ends == 2'd3 && written[0]))
        else $error("refill: even channel ran three column ends ahead");
    assert property (@(posedge clk) disable iff (!rst_n) !(odd_ends == 2'd3 && written[1]))
        else $error("refill: odd channel ran three column ends ahead");

endmodule
