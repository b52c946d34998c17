// Current-macroblock input
module mdu_cur_in #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        cur_valid,
    output reg         cur_ready,
    input  wire [31:0] cur_data,

    output reg         cur_rw_en,
    output wire        cur_rw_we,
    output wire [3:0]  cur_rw_mask,
    output reg  [7:0]  cur_rw_addr,
    output reg  [31:0] cur_rw_wdata,

    input  wire        seq_start,
    input  wire [12:0] seq_mb_total,
    input  wire        front_done,
    output reg         cur_in_done,
    output reg  [15:0] cur_in_act
);

    reg        port_valid;
    reg        port_ready;
    reg [31:0] port_data;
    reg [7:0]  space;
    reg [19:0] words_left;
    reg [6:0]  word;
    reg        half;
    reg        words_complete;

    reg        square_valid;
    reg [15:0] square0;
    reg [15:0] square1;
    reg [15:0] square2;
    reg [15:0] square3;
    reg [9:0]  square_s1;
    reg [1:0]  square_frame_block;
    reg [1:0]  square_field_block;
    reg        square_frame_first;
    reg        square_field_first;
    reg        square_last;

    reg        sum_valid;
    reg [17:0] sum_s2;
    reg [9:0]  sum_s1;
    reg [1:0]  sum_frame_block;
    reg [1:0]  sum_field_block;
    reg        sum_frame_first;
    reg        sum_field_first;
    reg        sum_last;

    reg [13:0] acc_s1 [0:7];
    reg [21:0] acc_s2 [0:7];
    reg        acc_complete;

    reg        var_run;
    reg [2:0]  var_block;
    reg        select_valid;
    reg        select_first;
    reg        select_last;
    reg [13:0] select_s1;
    reg [21:0] select_s2;
    reg        product_valid;
    reg        product_first;
    reg        product_last;
    reg [20:0] product_high;
    reg [20:0] product_low;
    reg [21:0] product_s2;
    reg        var_valid;
    reg        var_first;
    reg        var_last;
    reg [15:0] var_value;
    reg [15:0] var_min;
    reg        act_complete;

    integer block;

    // Capture the port without logic in front of the registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= cur_valid;
            port_ready <= cur_ready;
        end
    end

    always @(posedge clk) begin
        port_data <= cur_data;
    end

    wire take = port_valid && port_ready;

    // Count free words of both halves and words left in the stripe
    wire [7:0]  space_next = space - {7'd0, take} + (front_done ? 8'd96 : 8'd0);
    wire [19:0] words_left_next = words_left - {19'd0, take};
    wire [19:0] stripe_words = {1'b0, seq_mb_total, 6'd0} + {2'b00, seq_mb_total, 5'd0};

    // Raise ready only when a word in flight and one more still fit
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            space <= 8'd0;
            words_left <= 20'd0;
            cur_ready <= 1'b0;
        end else if (seq_start) begin
            space <= 8'd192;
            words_left <= stripe_words;
            cur_ready <= 1'b0;
        end else begin
            space <= space_next;
            words_left <= words_left_next;
            cur_ready <= (space_next > {7'd0, cur_ready}) && (words_left_next > {19'd0, cur_ready});
        end
    end

    // Write each word into its half of the memory
    assign cur_rw_we = cur_rw_en;
    assign cur_rw_mask = 4'b1111;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word <= 7'd0;
            half <= 1'b0;
            words_complete <= 1'b0;
            cur_rw_en <= 1'b0;
            cur_rw_addr <= 8'd0;
            cur_rw_wdata <= 32'd0;
        end else begin
            cur_rw_en <= take;
            if (take) begin
                cur_rw_addr <= {half, word};
                cur_rw_wdata <= port_data;
            end

            if (seq_start) begin
                word <= 7'd0;
                half <= 1'b0;
            end else if (take) begin
                if (word == 7'd95) begin
                    word <= 7'd0;
                    half <= !half;
                end else begin
                    word <= word + 7'd1;
                end
            end

            if (seq_start || cur_in_done) begin
                words_complete <= 1'b0;
            end else if (take && word == 7'd95) begin
                words_complete <= 1'b1;
            end
        end
    end

    // Square the four pels of a luma word
    wire luma_take = take && !word[6];
    wire [7:0] pel0 = port_data[7:0];
    wire [7:0] pel1 = port_data[15:8];
    wire [7:0] pel2 = port_data[23:16];
    wire [7:0] pel3 = port_data[31:24];

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            square_valid <= 1'b0;
        end else begin
            square_valid <= luma_take;
        end
    end

    // Find the blocks of word w of line y, frame block {y[3], w[1]} and field block {y[0], w[1]}
    always @(posedge clk) begin
        if (luma_take) begin
            square0 <= pel0 * pel0;
            square1 <= pel1 * pel1;
            square2 <= pel2 * pel2;
            square3 <= pel3 * pel3;
            square_s1 <= {2'b00, pel0} + {2'b00, pel1} + {2'b00, pel2} + {2'b00, pel3};
            square_frame_block <= {word[5], word[1]};
            square_field_block <= {word[2], word[1]};
            square_frame_first <= (word[4:2] == 3'd0) && !word[0];
            square_field_first <= (word[5:3] == 3'd0) && !word[0];
            square_last <= (word[5:0] == 6'd63);
        end
    end

    // Sum the squares
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_valid <= 1'b0;
        end else begin
            sum_valid <= square_valid;
        end
    end

    always @(posedge clk) begin
        if (square_valid) begin
            sum_s2 <= {2'b00, square0} + {2'b00, square1} + {2'b00, square2} + {2'b00, square3};
            sum_s1 <= square_s1;
            sum_frame_block <= square_frame_block;
            sum_field_block <= square_field_block;
            sum_frame_first <= square_frame_first;
            sum_field_first <= square_field_first;
            sum_last <= square_last;
        end
    end

    // Accumulate both block sums, starting over at a block's first word
    wire [13:0] frame_s1_base = sum_frame_first ? 14'd0 : acc_s1[{1'b0, sum_frame_block}];
    wire [21:0] frame_s2_base = sum_frame_first ? 22'd0 : acc_s2[{1'b0, sum_frame_block}];
    wire [13:0] field_s1_base = sum_field_first ? 14'd0 : acc_s1[{1'b1, sum_field_block}];
    wire [21:0] field_s2_base = sum_field_first ? 22'd0 : acc_s2[{1'b1, sum_field_block}];
    wire [13:0] frame_s1_new = frame_s1_base + {4'd0, sum_s1};
    wire [21:0] frame_s2_new = frame_s2_base + {4'd0, sum_s2};
    wire [13:0] field_s1_new = field_s1_base + {4'd0, sum_s1};
    wire [21:0] field_s2_new = field_s2_base + {4'd0, sum_s2};

    always @(posedge clk) begin
        for (block = 0; block < 4; block = block + 1) begin
            if (sum_valid && sum_frame_block == block[1:0]) begin
                acc_s1[block] <= frame_s1_new;
                acc_s2[block] <= frame_s2_new;
            end
            if (sum_valid && sum_field_block == block[1:0]) begin
                acc_s1[block + 4] <= field_s1_new;
                acc_s2[block + 4] <= field_s2_new;
            end
        end
    end

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            acc_complete <= 1'b0;
        end else begin
            acc_complete <= sum_valid && sum_last;
        end
    end

    // Step through the eight blocks once the last luma word is in
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            var_run <= 1'b0;
            var_block <= 3'd0;
            select_valid <= 1'b0;
            select_first <= 1'b0;
            select_last <= 1'b0;
        end else begin
            if (acc_complete) begin
                var_run <= 1'b1;
                var_block <= 3'd0;
            end else if (var_run) begin
                var_block <= var_block + 3'd1;
                if (var_block == 3'd7) begin
                    var_run <= 1'b0;
                end
            end
            select_valid <= var_run;
            select_first <= var_run && (var_block == 3'd0);
            select_last <= var_run && (var_block == 3'd7);
        end
    end

    always @(posedge clk) begin
        if (var_run) begin
            select_s1 <= acc_s1[var_block];
            select_s2 <= acc_s2[var_block];
        end
    end

    // Square s1 as two half products
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            product_valid <= 1'b0;
            product_first <= 1'b0;
            product_last <= 1'b0;
        end else begin
            product_valid <= select_valid;
            product_first <= select_first;
            product_last <= select_last;
        end
    end

    always @(posedge clk) begin
        if (select_valid) begin
            product_high <= select_s1 * select_s1[13:7];
            product_low <= select_s1 * select_s1[6:0];
            product_s2 <= select_s2;
        end
    end

    // Form var = (64 s2 - s1 * s1) >> 12, which is never negative
    wire [27:0] var_difference = {product_s2, 6'd0} - {product_high, 7'd0} - {7'd0, product_low};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            var_valid <= 1'b0;
            var_first <= 1'b0;
            var_last <= 1'b0;
            var_value <= 16'd0;
        end else begin
            var_valid <= product_valid;
            var_first <= product_first;
            var_last <= product_last;
            var_value <= var_difference[27:12];
        end
    end

    // Keep the least variance of the macroblock
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            var_min <= 16'd0;
            act_complete <= 1'b0;
        end else begin
            if (var_valid && (var_first || var_value < var_min)) begin
                var_min <= var_value;
            end

            if (seq_start || cur_in_done) begin
                act_complete <= 1'b0;
            end else if (var_valid && var_last) begin
                act_complete <= 1'b1;
            end
        end
    end

    // Report the macroblock once its words are written and its activity is known
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_in_done <= 1'b0;
            cur_in_act <= 16'd0;
        end else begin
            cur_in_done <= words_complete && act_complete && !cur_in_done;
            if (words_complete && act_complete && !cur_in_done) begin
                cur_in_act <= var_min + 16'd1;
            end
        end
    end

endmodule
