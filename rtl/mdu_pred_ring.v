// Prediction line ring
module mdu_pred_ring #(
    parameter LINES = 16,
    parameter INDEX_BITS = 4
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  in_unit,
    input  wire [1:0]            in_emit,
    input  wire [1:0]            in_combine,
    input  wire                  in_second,
    input  wire [79:0]           in_value0,
    input  wire [79:0]           in_value1,

    input  wire [1:0]            reserve,
    output reg  [INDEX_BITS:0]   free,

    input  wire                  claim,
    input  wire                  retire,
    output wire                  available,
    input  wire [INDEX_BITS-1:0] read_index,
    output wire [63:0]           read_line
);

    localparam COMBINE_SUM = 2'd0;
    localparam COMBINE_AVERAGE = 2'd1;
    localparam [INDEX_BITS:0] ALL_FREE = LINES;

    // Round both values, adding the second processor's value to a sum when it has a line
    reg        sum_unit;
    reg [1:0]  sum_emit;
    reg [1:0]  sum_combine;
    reg [87:0] sum0;
    reg [87:0] sum1;
    integer    pel;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sum_unit <= 1'b0;
            sum_emit <= 2'd0;
            sum_combine <= 2'd0;
        end else begin
            sum_unit <= in_unit;
            sum_emit <= in_emit;
            sum_combine <= in_combine;
        end
    end

    always @(posedge clk) begin
        for (pel = 0; pel < 8; pel = pel + 1) begin
            if (in_combine == COMBINE_SUM && in_second) begin
                sum0[11*pel +: 11] <= {1'b0, in_value0[10*pel +: 10]} + {1'b0, in_value1[10*pel +: 10]} + 11'd2;
            end else begin
                sum0[11*pel +: 11] <= {1'b0, in_value0[10*pel +: 10]} + 11'd2;
            end
            sum1[11*pel +: 11] <= {1'b0, in_value1[10*pel +: 10]} + 11'd2;
        end
    end

    // Form the prediction lines
    reg [63:0] line0;
    reg [63:0] line1;
    reg [8:0]  mean;
    integer    column;

    always @* begin
        mean = 9'd0;
        for (column = 0; column < 8; column = column + 1) begin
            mean = {1'b0, sum0[11*column + 2 +: 8]} + {1'b0, sum1[11*column + 2 +: 8]} + 9'd1;
            if (sum_combine == COMBINE_AVERAGE) begin
                line0[8*column +: 8] = mean[8:1];
            end else begin
                line0[8*column +: 8] = sum0[11*column + 2 +: 8];
            end
            line1[8*column +: 8] = sum1[11*column + 2 +: 8];
        end
    end

    // Store lines in order. A split unit writes an even line and the odd one after it,
    // so even entries always take the first line and odd entries pick one.
    reg  [INDEX_BITS-1:0] write_index;
    wire [1:0]            written = sum_unit ? sum_emit : 2'd0;
    wire [63:0]           odd_line = write_index[0] ? line0 : line1;
    wire [64*(1<<INDEX_BITS)-1:0] lines;

    genvar entry;
    generate
        for (entry = 0; entry < LINES; entry = entry + 1) begin : g_line
            reg  [63:0] data;
            wire        first = (written != 2'd0) && ({{(32-INDEX_BITS){1'b0}}, write_index} == entry);
            wire        second = (written == 2'd2) && ({{(32-INDEX_BITS){1'b0}}, write_index} + 1 == entry);
            always @(posedge clk) begin
                if (first || second) begin
                    data <= (entry % 2 == 0) ? line0 : odd_line;
                end
            end
            assign lines[64*entry +: 64] = data;
        end
    endgenerate

    generate
        if (LINES < (1 << INDEX_BITS)) begin : g_pad
            assign lines[64*(1<<INDEX_BITS)-1:64*LINES] = {(64*((1<<INDEX_BITS)-LINES)){1'b0}};
        end
    endgenerate

    assign read_line = lines[64*read_index +: 64];

    // Advance the write index around the ring
    wire [INDEX_BITS:0] write_sum = {1'b0, write_index} + {{(INDEX_BITS-1){1'b0}}, written};
    wire [INDEX_BITS:0] write_wrap = write_sum - ALL_FREE;
    wire [INDEX_BITS-1:0] write_next = (write_sum >= ALL_FREE) ? write_wrap[INDEX_BITS-1:0] : write_sum[INDEX_BITS-1:0];

    // Count lines written but not claimed, and entries not reserved
    reg [INDEX_BITS:0] filled;
    assign available = (filled != {(INDEX_BITS+1){1'b0}});

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_index <= {INDEX_BITS{1'b0}};
            filled <= {(INDEX_BITS+1){1'b0}};
            free <= ALL_FREE;
        end else begin
            write_index <= write_next;
            filled <= filled + {{(INDEX_BITS-1){1'b0}}, written} - {{INDEX_BITS{1'b0}}, claim};
            free <= free - {{(INDEX_BITS-1){1'b0}}, reserve} + {{INDEX_BITS{1'b0}}, retire};
        end
    end

endmodule
