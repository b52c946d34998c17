// Activity factor
module mdu_decide_factor (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        clear,
    input  wire        start,
    input  wire        consume,
    input  wire [15:0] act,
    input  wire [15:0] avg_act,
    input  wire [15:0] r_inv,
    output reg         ready,
    output reg  [13:0] factor
);

    // Phases
    localparam [1:0] DIVIDE = 2'd0;
    localparam [1:0] MULTIPLY = 2'd1;
    localparam [1:0] FINISH = 2'd2;

    reg        busy;
    reg [1:0]  phase;
    reg [3:0]  step;
    reg [26:0] accumulator;
    reg [26:0] operand;
    reg [9:0]  quotient;

    wire [17:0] numerator_sum = {1'b0, act, 1'b0} + {2'd0, avg_act};
    wire [17:0] denominator = {2'd0, act} + {1'b0, avg_act, 1'b0};
    wire [27:0] difference = {1'b0, accumulator} - {1'b0, operand};
    wire [26:0] sum = accumulator + operand;
    wire [31:0] times_31 = {accumulator[26:0], 5'd0} - {5'd0, accumulator[26:0]};

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            busy <= 1'b0;
            ready <= 1'b0;
            phase <= DIVIDE;
            step <= 4'd0;
            factor <= 14'd0;
        end else if (clear) begin
            busy <= 1'b0;
            ready <= 1'b0;
            phase <= DIVIDE;
            step <= 4'd0;
        end else if (start && !busy && !ready) begin
            busy <= 1'b1;
            phase <= DIVIDE;
            step <= 4'd0;
        end else if (busy) begin
            case (phase)
                DIVIDE: begin
                    step <= (step == 4'd9) ? 4'd0 : step + 4'd1;
                    if (step == 4'd9) begin
                        phase <= MULTIPLY;
                    end
                end
                MULTIPLY: begin
                    step <= (step == 4'd9) ? 4'd0 : step + 4'd1;
                    if (step == 4'd9) begin
                        phase <= FINISH;
                    end
                end
                default: begin
                    busy <= 1'b0;
                    ready <= 1'b1;
                    factor <= times_31[29:16];
                end
            endcase
        end else if (consume) begin
            ready <= 1'b0;
        end
    end

    // nact = 256 (2 act + avg_act) / (act + 2 avg_act) by restoring division, ten
    // quotient bits since nact is at most 512; then nact r_inv by shift and add
    always @(posedge clk) begin
        if (start && !busy && !ready) begin
            accumulator <= {1'b0, numerator_sum, 8'd0};
            operand <= {denominator, 9'd0};
            quotient <= 10'd0;
        end else if (busy) begin
            case (phase)
                DIVIDE: begin
                    quotient <= {quotient[8:0], !difference[27]};
                    if (step == 4'd9) begin
                        accumulator <= 27'd0;
                        operand <= {11'd0, r_inv};
                    end else begin
                        if (!difference[27]) begin
                            accumulator <= difference[26:0];
                        end
                        operand <= {1'b0, operand[26:1]};
                    end
                end
                MULTIPLY: begin
                    if (quotient[0]) begin
                        accumulator <= sum;
                    end
                    quotient <= {1'b0, quotient[9:1]};
                    operand <= {operand[25:0], 1'b0};
                end
            endcase
        end
    end

endmodule
