// Reference window refill
module mdu_refill #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        ref_valid,
    output reg         ref_ready,
    input  wire [63:0] ref_data,

    input  wire        seq_start,
    input  wire [12:0] seq_mb_total,
    input  wire        cfg_p_picture,
    input  wire [6:0]  cfg_width_mb,
    input  wire        front_done,

    output reg         win_wr_valid,
    input  wire        win_wr_ready,
    output reg  [2:0]  win_wr_mem,
    output reg  [8:0]  win_wr_addr,
    output reg  [31:0] win_wr_data,

    output wire        win_wr_odd_valid,
    input  wire        win_wr_odd_ready,
    output wire [2:0]  win_wr_odd_mem,
    output wire [8:0]  win_wr_odd_addr,
    output wire [31:0] win_wr_odd_data,

    output reg  [12:0] refill_cols
);

    reg        port_valid;
    reg        port_ready;
    reg [63:0] port_data;

    reg [6:0]  done_x;
    reg [12:0] done_row_base;
    reg [13:0] column_limit;

    // Word path, up to four lanes
    reg [20:0] beats_left;

    reg [63:0] beat_buffer [0:1];
    reg        buffer_write;
    reg        buffer_read;
    reg [1:0]  buffer_count;

    reg [12:0] column;
    reg [7:0]  beat;
    reg        word_high;
    reg        write_last;

    // Capture the port without logic in front of the registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= ref_valid;
            port_ready <= ref_ready;
        end
    end

    always @(posedge clk) begin
        port_data <= ref_data;
    end

    wire take = port_valid && port_ready;

    // Allow a column once the column it replaces in its slot is older than any that an unfinished macroblock reads
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_x <= 7'd0;
            done_row_base <= 13'd0;
            column_limit <= 14'd0;
        end else if (seq_start) begin
            done_x <= 7'd0;
            done_row_base <= 13'd0;
            column_limit <= 14'd7;
        end else begin
            if (front_done) begin
                if (done_x == cfg_width_mb - 7'd1) begin
                    done_x <= 7'd0;
                    done_row_base <= done_row_base + {6'd0, cfg_width_mb};
                end else begin
                    done_x <= done_x + 7'd1;
                end
            end
            column_limit <= {1'b0, done_row_base} + ((done_x > 7'd3) ? {7'd0, done_x} + 14'd4 : 14'd7);
        end
    end

    generate
        if (LANES == 2) begin : g_word
            // Two lanes: one word a cycle on one channel
            // Issue a word when the slot of its column is free
            wire write_free = !win_wr_valid || win_wr_ready;
            wire column_open = ({1'b0, column} <= column_limit);
            wire issue = write_free && (buffer_count != 2'd0) && column_open;
            wire pop = issue && word_high;

            // Count free beat entries and beats left in the stripe
            wire [1:0]  buffer_count_next = buffer_count + {1'b0, take} - {1'b0, pop};
            wire [1:0]  buffer_space_next = 2'd2 - buffer_count_next;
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
                    ref_ready <= (buffer_space_next > {1'b0, ref_ready}) && (beats_left_next > {20'd0, ref_ready});
                end
            end

            // Buffer the beats
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    buffer_write <= 1'b0;
                    buffer_read <= 1'b0;
                    buffer_count <= 2'd0;
                end else if (seq_start) begin
                    buffer_write <= 1'b0;
                    buffer_read <= 1'b0;
                    buffer_count <= 2'd0;
                end else begin
                    buffer_count <= buffer_count_next;
                    if (take) begin
                        buffer_write <= !buffer_write;
                    end
                    if (pop) begin
                        buffer_read <= !buffer_read;
                    end
                end
            end

            always @(posedge clk) begin
                if (take) begin
                    beat_buffer[buffer_write] <= port_data;
                end
            end

            // Place the word, luma line y in memory 2 y[1] + y[0] and chroma line y in memory 4 + y[0]
            wire [63:0] head = beat_buffer[buffer_read];
            wire [2:0]  slot = column[2:0];
            wire [5:0]  luma_line = beat[6:1];
            wire [4:0]  chroma_line = beat[4:0];
            wire [2:0]  word_mem = beat[7] ? {2'b10, chroma_line[0]} : {1'b0, luma_line[1], luma_line[0]};
            wire [8:0]  word_addr = beat[7] ? {slot, chroma_line[4:1], beat[5], word_high} : {slot, luma_line[5:2], beat[0], word_high};

            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    win_wr_valid <= 1'b0;
                    win_wr_mem <= 3'd0;
                    win_wr_addr <= 9'd0;
                    win_wr_data <= 32'd0;
                    write_last <= 1'b0;
                end else if (issue) begin
                    win_wr_valid <= 1'b1;
                    win_wr_mem <= word_mem;
                    win_wr_addr <= word_addr;
                    win_wr_data <= word_high ? head[63:32] : head[31:0];
                    write_last <= word_high && (beat == 8'd191);
                end else if (win_wr_ready) begin
                    win_wr_valid <= 1'b0;
                end
            end

            // Step through the two words of a beat and the 192 beats of a column
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    column <= 13'd0;
                    beat <= 8'd0;
                    word_high <= 1'b0;
                end else if (seq_start) begin
                    column <= 13'd0;
                    beat <= 8'd0;
                    word_high <= 1'b0;
                end else if (issue) begin
                    word_high <= !word_high;
                    if (word_high) begin
                        if (beat == 8'd191) begin
                            beat <= 8'd0;
                            column <= column + 13'd1;
                        end else begin
                            beat <= beat + 8'd1;
                        end
                    end
                end
            end

            // Count the columns whose last word is written
            always @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    refill_cols <= 13'd0;
                end else if (seq_start) begin
                    refill_cols <= 13'd0;
                end else if (win_wr_valid && win_wr_ready && write_last) begin
                    refill_cols <= refill_cols + 13'd1;
                end
            end

            // Leave the odd channel idle
            assign win_wr_odd_valid = 1'b0;
            assign win_wr_odd_mem = 3'd0;
            assign win_wr_odd_addr = 9'd0;
            assign win_wr_odd_data = 32'd0;
        end else begin : g_pair
            // Four and eight lanes: a beat a cycle, written as two words on the channel of its line's parity
            wire        pair_ready;
            wire        even_valid;
            wire [2:0]  even_mem;
            wire [8:0]  even_addr;
            wire [31:0] even_data;
            wire [12:0] pair_cols;

            mdu_refill_pair u_pair (
                .clk           (clk),
                .rst_n         (rst_n),
                .take          (take),
                .port_data     (port_data),
                .ref_ready     (pair_ready),
                .seq_start     (seq_start),
                .seq_mb_total  (seq_mb_total),
                .cfg_p_picture (cfg_p_picture),
                .column_limit  (column_limit),
                .even_valid    (even_valid),
                .even_ready    (win_wr_ready),
                .even_mem      (even_mem),
                .even_addr     (even_addr),
                .even_data     (even_data),
                .odd_valid     (win_wr_odd_valid),
                .odd_ready     (win_wr_odd_ready),
                .odd_mem       (win_wr_odd_mem),
                .odd_addr      (win_wr_odd_addr),
                .odd_data      (win_wr_odd_data),
                .refill_cols   (pair_cols)
            );

            always @* begin
                ref_ready = pair_ready;
                win_wr_valid = even_valid;
                win_wr_mem = even_mem;
                win_wr_addr = even_addr;
                win_wr_data = even_data;
                refill_cols = pair_cols;
            end
        end
    endgenerate

endmodule
