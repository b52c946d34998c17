// Motion vector component length
module mdu_bitcnt_mv (
    input  wire       clk,
    input  wire [8:0] vector,
    input  wire [8:0] predictor,
    input  wire [3:0] f_code,
    output reg  [4:0] length
);

    // Stage 1: difference wrapped into -16 f .. 16 f - 1, and its magnitude
    wire [9:0] difference = {vector[8], vector} - {predictor[8], predictor};
    wire [3:0] r_size = f_code - 4'd1;

    reg [9:0] wrapped;

    always @(*) begin
        case (r_size)
            4'd0: wrapped = {{5{difference[4]}}, difference[4:0]};
            4'd1: wrapped = {{4{difference[5]}}, difference[5:0]};
            4'd2: wrapped = {{3{difference[6]}}, difference[6:0]};
            4'd3: wrapped = {{2{difference[7]}}, difference[7:0]};
            4'd4: wrapped = {difference[8], difference[8:0]};
            default: wrapped = difference;
        endcase
    end

    // The difference of two 8-bit components stays within -255 .. 255, so the
    // magnitude fits 8 bits whatever the wrap
    wire [9:0] wrapped_magnitude = wrapped[9] ? (~wrapped + 10'd1) : wrapped;

    reg [7:0] magnitude;
    reg [3:0] r_held;

    always @(posedge clk) begin
        magnitude <= wrapped_magnitude[7:0];
        r_held <= r_size;
    end

    // Stage 2: motion_code and its length in H.262 Table B-10, plus the residual bits
    wire [7:0] magnitude_less = magnitude - 8'd1;
    wire [7:0] code_less = magnitude_less >> r_held;

    reg [3:0] code_length;

    always @(*) begin
        case (code_less[3:0])
            4'd0: code_length = 4'd3;
            4'd1: code_length = 4'd4;
            4'd2: code_length = 4'd5;
            4'd3: code_length = 4'd7;
            4'd4, 4'd5, 4'd6: code_length = 4'd8;
            4'd7, 4'd8, 4'd9: code_length = 4'd10;
            default: code_length = 4'd11;
        endcase
    end

    always @(posedge clk) begin
        if (magnitude == 8'd0) begin
            length <= 5'd1;
        end else begin
            length <= {1'b0, code_length} + {1'b0, r_held};
        end
    end

endmodule
