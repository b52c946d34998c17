// Motion-vector record input
module mdu_mv_in #(
    parameter LANES = 4
) (
    input  wire        clk,
    input  wire        rst_n,

    input  wire        mv_valid,
    output reg         mv_ready,
    input  wire [63:0] mv_data,

    input  wire        seq_start,
    input  wire [12:0] seq_mb_total,
    input  wire        cfg_p_picture,
    input  wire [6:0]  cfg_width_mb,
    input  wire [6:0]  cfg_height_mb,
    input  wire [6:0]  cfg_first_row,
    output reg         vec_err,

    output reg         mv_in_valid,
    output reg  [62:0] mv_in_record,
    output reg  [3:0]  mv_in_removed,
    input  wire        seq_mv_pop
);

    reg        port_valid;
    reg        port_ready;
    reg [62:0] port_record;
    reg [1:0]  credit;
    reg [12:0] records_left;

    reg [6:0]  pos_x;
    reg [6:0]  pos_right;
    reg [6:0]  pos_y;
    reg [6:0]  pos_below;

    reg        derive_valid;
    reg [62:0] derive_record;
    reg [1:0]  derive_left;
    reg [1:0]  derive_right;
    reg [1:0]  derive_top;
    reg [1:0]  derive_bottom;
    reg [9:0]  derive_top_x;
    reg [9:0]  derive_top_y;
    reg [9:0]  derive_bottom_x;
    reg [9:0]  derive_bottom_y;

    reg        tail_valid;
    reg [62:0] tail_record;
    reg [3:0]  tail_removed;

    // Capture the port without logic in front of the registers
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            port_valid <= 1'b0;
            port_ready <= 1'b0;
        end else begin
            port_valid <= mv_valid;
            port_ready <= mv_ready;
        end
    end

    always @(posedge clk) begin
        port_record <= mv_data[62:0];
    end

    wire take = port_valid && port_ready;

    // Hold two records in all, from the port to the head
    wire [1:0]  credit_next = credit - {1'b0, take} + {1'b0, seq_mv_pop};
    wire [12:0] records_left_next = records_left - {12'd0, take};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            credit <= 2'd0;
            records_left <= 13'd0;
            mv_ready <= 1'b0;
        end else if (seq_start) begin
            credit <= 2'd2;
            records_left <= cfg_p_picture ? seq_mb_total : 13'd0;
            mv_ready <= 1'b0;
        end else begin
            credit <= credit_next;
            records_left <= records_left_next;
            mv_ready <= (credit_next > {1'b0, mv_ready}) && (records_left_next > {12'd0, mv_ready});
        end
    end

    // Track the position of the record at the port
    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            pos_x <= 7'd0;
            pos_right <= 7'd0;
            pos_y <= 7'd0;
            pos_below <= 7'd0;
        end else if (seq_start) begin
            pos_x <= 7'd0;
            pos_right <= cfg_width_mb - 7'd1;
            pos_y <= cfg_first_row;
            pos_below <= cfg_height_mb - 7'd1 - cfg_first_row;
        end else if (take) begin
            if (pos_right == 7'd0) begin
                pos_x <= 7'd0;
                pos_right <= cfg_width_mb - 7'd1;
                pos_y <= pos_y + 7'd1;
                pos_below <= pos_below - 7'd1;
            end else begin
                pos_x <= pos_x + 7'd1;
                pos_right <= pos_right - 7'd1;
            end
        end
    end

    // Derive the dual-prime vectors of both field parities
    wire signed [9:0] dp_x = {{2{port_record[52]}}, port_record[52:45]};
    wire signed [9:0] dp_y = {{4{port_record[58]}}, port_record[58:53]};
    wire signed [9:0] dm_x = {{8{port_record[60]}}, port_record[60:59]};
    wire signed [9:0] dm_y = {{8{port_record[62]}}, port_record[62:61]};
    wire signed [9:0] dp_x_up = {9'd0, (dp_x > 10'sd0)};
    wire signed [9:0] dp_y_up = {9'd0, (dp_y > 10'sd0)};
    wire signed [9:0] top_x_sum = dp_x + dp_x_up;
    wire signed [9:0] top_y_sum = dp_y + dp_y_up;
    wire signed [9:0] bottom_x_sum = dp_x + (dp_x <<< 1) + dp_x_up;
    wire signed [9:0] bottom_y_sum = dp_y + (dp_y <<< 1) + dp_y_up;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            derive_valid <= 1'b0;
        end else begin
            derive_valid <= take;
        end
    end

    always @(posedge clk) begin
        if (take) begin
            derive_record <= port_record;
            derive_left <= (pos_x > 7'd3) ? 2'd3 : pos_x[1:0];
            derive_right <= (pos_right > 7'd3) ? 2'd3 : pos_right[1:0];
            derive_top <= (pos_y > 7'd2) ? 2'd2 : pos_y[1:0];
            derive_bottom <= (pos_below > 7'd2) ? 2'd2 : pos_below[1:0];
            derive_top_x <= (top_x_sum >>> 1) + dm_x;
            derive_top_y <= (top_y_sum >>> 1) - 10'sd1 + dm_y;
            derive_bottom_x <= (bottom_x_sum >>> 1) + dm_x;
            derive_bottom_y <= (bottom_y_sum >>> 1) + 10'sd1 + dm_y;
        end
    end

    // Check a horizontal component against the window range and the picture edges
    function x_in;
        input signed [9:0] v;
        input [1:0] left;
        input [1:0] right;
        reg low_ok;
        reg high_ok;
        begin
            case (left)
                2'd0: low_ok = (v >= 10'sd0);
                2'd1: low_ok = (v >= -10'sd32);
                2'd2: low_ok = (v >= -10'sd64);
                default: low_ok = (v >= -10'sd96);
            endcase
            case (right)
                2'd0: high_ok = (v <= 10'sd0);
                2'd1: high_ok = (v <= 10'sd32);
                2'd2: high_ok = (v <= 10'sd64);
                default: high_ok = (v <= 10'sd95);
            endcase
            x_in = low_ok && high_ok;
        end
    endfunction

    // Check the vertical component of a frame vector
    function frame_y_in;
        input signed [9:0] v;
        input [1:0] top;
        input [1:0] bottom;
        reg low_ok;
        reg high_ok;
        begin
            case (top)
                2'd0: low_ok = (v >= 10'sd0);
                2'd1: low_ok = (v >= -10'sd32);
                default: low_ok = (v >= -10'sd48);
            endcase
            case (bottom)
                2'd0: high_ok = (v <= 10'sd0);
                2'd1: high_ok = (v <= 10'sd32);
                default: high_ok = (v <= 10'sd47);
            endcase
            frame_y_in = low_ok && high_ok;
        end
    endfunction

    // Check the vertical component of a field vector, in field lines
    function field_y_in;
        input signed [9:0] v;
        input [1:0] top;
        input [1:0] bottom;
        reg low_ok;
        reg high_ok;
        begin
            case (top)
                2'd0: low_ok = (v >= 10'sd0);
                2'd1: low_ok = (v >= -10'sd16);
                default: low_ok = (v >= -10'sd24);
            endcase
            case (bottom)
                2'd0: high_ok = (v <= 10'sd0);
                2'd1: high_ok = (v <= 10'sd16);
                default: high_ok = (v <= 10'sd23);
            endcase
            field_y_in = low_ok && high_ok;
        end
    endfunction

    // Check every vector of each mode
    wire signed [9:0] frame_x = {{2{derive_record[7]}}, derive_record[7:0]};
    wire signed [9:0] frame_y = {{3{derive_record[14]}}, derive_record[14:8]};
    wire signed [9:0] field0_x = {{2{derive_record[22]}}, derive_record[22:15]};
    wire signed [9:0] field0_y = {{4{derive_record[28]}}, derive_record[28:23]};
    wire signed [9:0] field1_x = {{2{derive_record[37]}}, derive_record[37:30]};
    wire signed [9:0] field1_y = {{4{derive_record[43]}}, derive_record[43:38]};
    wire signed [9:0] prime_x = {{2{derive_record[52]}}, derive_record[52:45]};
    wire signed [9:0] prime_y = {{4{derive_record[58]}}, derive_record[58:53]};

    wire frame_fail = !(x_in(frame_x, derive_left, derive_right)
        && frame_y_in(frame_y, derive_top, derive_bottom));
    wire field_fail = !(x_in(field0_x, derive_left, derive_right)
        && field_y_in(field0_y, derive_top, derive_bottom)
        && x_in(field1_x, derive_left, derive_right)
        && field_y_in(field1_y, derive_top, derive_bottom));
    wire prime_fail = !(x_in(prime_x, derive_left, derive_right)
        && field_y_in(prime_y, derive_top, derive_bottom)
        && x_in(derive_top_x, derive_left, derive_right)
        && field_y_in(derive_top_y, derive_top, derive_bottom)
        && x_in(derive_bottom_x, derive_left, derive_right)
        && field_y_in(derive_bottom_y, derive_top, derive_bottom));

    // A differential of -2 means that dual-prime is not offered, so it removes the mode without a vector error.
    wire prime_off = (derive_record[60:59] == 2'b10) || (derive_record[62:61] == 2'b10);

    wire [3:0] derive_removed = {prime_fail || prime_off, field_fail, frame_fail, 1'b0};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            vec_err <= 1'b0;
        end else begin
            vec_err <= derive_valid && (frame_fail || field_fail || (prime_fail && !prime_off));
        end
    end

    // Queue the checked records, head first
    wire head_free = !mv_in_valid || seq_mv_pop;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mv_in_valid <= 1'b0;
            mv_in_record <= 63'd0;
            mv_in_removed <= 4'd0;
            tail_valid <= 1'b0;
        end else if (seq_start) begin
            mv_in_valid <= 1'b0;
            tail_valid <= 1'b0;
        end else if (head_free) begin
            if (tail_valid) begin
                mv_in_valid <= 1'b1;
                mv_in_record <= tail_record;
                mv_in_removed <= tail_removed;
                tail_valid <= derive_valid;
            end else begin
                mv_in_valid <= derive_valid;
                if (derive_valid) begin
                    mv_in_record <= derive_record;
                    mv_in_removed <= derive_removed;
                end
            end
        end else if (derive_valid) begin
            tail_valid <= 1'b1;
        end
    end

    always @(posedge clk) begin
        if (derive_valid && (tail_valid || !head_free)) begin
            tail_record <= derive_record;
            tail_removed <= derive_removed;
        end
    end

endmodule
