// Forward DCT, one 8-point pass
module mdu_dct_engine #(
    parameter LANES      = 4,
    parameter PHASE_BITS = (LANES == 2) ? 2 : 1,
    parameter IN_WIDTH   = 9,
    parameter OUT_WIDTH  = 13,
    parameter SHIFT      = 10
) (
    input  wire                       clk,
    input  wire [8*IN_WIDTH-1:0]      vector,
    input  wire                       vector_load,
    input  wire                       sum_load,
    input  wire [PHASE_BITS-1:0]      sum_phase,
    output wire [LANES*OUT_WIDTH-1:0] result
);

    // The largest sum of |C| over a row is 11584, under 2^14
    localparam SUM_WIDTH = IN_WIDTH + 14;
    localparam RAW_WIDTH = SUM_WIDTH - SHIFT;
    localparam ROUND     = 1 << (SHIFT - 1);

    // Multiply by the matrix constants in canonical signed digits
    function automatic signed [SUM_WIDTH-1:0] times_1448;
        input signed [SUM_WIDTH-1:0] value;
        begin
            times_1448 = (value <<< 11) - (value <<< 9) - (value <<< 7) + (value <<< 5) + (value <<< 3);
        end
    endfunction

    function automatic signed [SUM_WIDTH-1:0] times_1892;
        input signed [SUM_WIDTH-1:0] value;
        begin
            times_1892 = (value <<< 11) - (value <<< 7) - (value <<< 5) + (value <<< 2);
        end
    endfunction

    function automatic signed [SUM_WIDTH-1:0] times_784;
        input signed [SUM_WIDTH-1:0] value;
        begin
            times_784 = (value <<< 10) - (value <<< 8) + (value <<< 4);
        end
    endfunction

    function automatic signed [SUM_WIDTH-1:0] times_2009;
        input signed [SUM_WIDTH-1:0] value;
        begin
            times_2009 = (value <<< 11) - (value <<< 5) - (value <<< 3) + value;
        end
    endfunction

    function automatic signed [SUM_WIDTH-1:0] times_1703;
        input signed [SUM_WIDTH-1:0] value;
        begin
            times_1703 = (value <<< 11) - (value <<< 9) + (value <<< 7) + (value <<< 5) + (value <<< 3) - value;
        end
    endfunction

    function automatic signed [SUM_WIDTH-1:0] times_1138;
        input signed [SUM_WIDTH-1:0] value;
        begin
            times_1138 = (value <<< 10) + (value <<< 7) - (value <<< 4) + (value <<< 1);
        end
    endfunction

    function automatic signed [SUM_WIDTH-1:0] times_400;
        input signed [SUM_WIDTH-1:0] value;
        begin
            times_400 = (value <<< 9) - (value <<< 7) + (value <<< 4);
        end
    endfunction

    // Fold the vector about its centre
    wire signed [IN_WIDTH-1:0] pel [0:7];
    wire signed [IN_WIDTH:0]   fold_sum [0:3];
    wire signed [IN_WIDTH:0]   fold_diff [0:3];

    genvar i;
    for (i = 0; i < 8; i = i + 1) begin : unpack
        assign pel[i] = vector[i*IN_WIDTH +: IN_WIDTH];
    end

    for (i = 0; i < 4; i = i + 1) begin : fold
        assign fold_sum[i] = pel[i] + pel[7-i];
        assign fold_diff[i] = pel[i] - pel[7-i];
    end

    wire signed [IN_WIDTH+1:0] even_sum0 = fold_sum[0] + fold_sum[3];
    wire signed [IN_WIDTH+1:0] even_sum1 = fold_sum[1] + fold_sum[2];
    wire signed [IN_WIDTH+1:0] even_diff0 = fold_sum[0] - fold_sum[3];
    wire signed [IN_WIDTH+1:0] even_diff1 = fold_sum[1] - fold_sum[2];

    // Hold the folded terms for every phase of the vector
    reg signed [IN_WIDTH:0]   odd_term0;
    reg signed [IN_WIDTH:0]   odd_term1;
    reg signed [IN_WIDTH:0]   odd_term2;
    reg signed [IN_WIDTH:0]   odd_term3;
    reg signed [IN_WIDTH+1:0] even_term0;
    reg signed [IN_WIDTH+1:0] even_term1;
    reg signed [IN_WIDTH+2:0] dc_sum;
    reg signed [IN_WIDTH+2:0] dc_diff;

    always @(posedge clk) begin
        if (vector_load) begin
            odd_term0 <= fold_diff[0];
            odd_term1 <= fold_diff[1];
            odd_term2 <= fold_diff[2];
            odd_term3 <= fold_diff[3];
            even_term0 <= even_diff0;
            even_term1 <= even_diff1;
            dc_sum <= even_sum0 + even_sum1;
            dc_diff <= even_sum0 - even_sum1;
        end
    end

    // Sign-extend the held terms to the sum width
    wire signed [SUM_WIDTH-1:0] odd_wide0 = {{(SUM_WIDTH-IN_WIDTH-1){odd_term0[IN_WIDTH]}}, odd_term0};
    wire signed [SUM_WIDTH-1:0] odd_wide1 = {{(SUM_WIDTH-IN_WIDTH-1){odd_term1[IN_WIDTH]}}, odd_term1};
    wire signed [SUM_WIDTH-1:0] odd_wide2 = {{(SUM_WIDTH-IN_WIDTH-1){odd_term2[IN_WIDTH]}}, odd_term2};
    wire signed [SUM_WIDTH-1:0] odd_wide3 = {{(SUM_WIDTH-IN_WIDTH-1){odd_term3[IN_WIDTH]}}, odd_term3};
    wire signed [SUM_WIDTH-1:0] even_wide0 = {{(SUM_WIDTH-IN_WIDTH-2){even_term0[IN_WIDTH+1]}}, even_term0};
    wire signed [SUM_WIDTH-1:0] even_wide1 = {{(SUM_WIDTH-IN_WIDTH-2){even_term1[IN_WIDTH+1]}}, even_term1};
    wire signed [SUM_WIDTH-1:0] dc_sum_wide = {{(SUM_WIDTH-IN_WIDTH-3){dc_sum[IN_WIDTH+2]}}, dc_sum};
    wire signed [SUM_WIDTH-1:0] dc_diff_wide = {{(SUM_WIDTH-IN_WIDTH-3){dc_diff[IN_WIDTH+2]}}, dc_diff};

    // Lane k gives output LANES * phase + k. An operand that the matrix row
    // negates is inverted instead, and its constant is added back with the
    // rounding term, because K * (-x) = K * ~x + K.
    genvar k;
    for (k = 0; k < LANES; k = k + 1) begin : lane
        reg signed [SUM_WIDTH-1:0] offset;
        wire [RAW_WIDTH-1:0]       shifted;

        // Add back the inverted operands' constants and the rounding term
        always @(*) begin
            case (sum_phase * LANES + k)
                3: offset = ROUND + 2009 + 1138 + 400;
                5: offset = ROUND + 2009;
                6: offset = ROUND + 1892;
                7: offset = ROUND + 2009 + 1138;
                default: offset = ROUND;
            endcase
        end

        if (k % 2 == 0) begin : even
            reg signed [SUM_WIDTH-1:0] operand_1448;
            reg signed [SUM_WIDTH-1:0] operand_1892;
            reg signed [SUM_WIDTH-1:0] operand_784;
            reg signed [SUM_WIDTH-1:0] sum_next;
            reg        [RAW_WIDTH-1:0] sum;

            // Select the even row's operands
            always @(*) begin
                operand_1448 = {SUM_WIDTH{1'b0}};
                operand_1892 = {SUM_WIDTH{1'b0}};
                operand_784 = {SUM_WIDTH{1'b0}};
                case (sum_phase * LANES + k)
                    0: begin
                        operand_1448 = dc_sum_wide;
                    end
                    2: begin
                        operand_1892 = even_wide0;
                        operand_784 = even_wide1;
                    end
                    4: begin
                        operand_1448 = dc_diff_wide;
                    end
                    6: begin
                        operand_1892 = ~even_wide1;
                        operand_784 = even_wide0;
                    end
                    default: begin
                    end
                endcase
                sum_next = times_1448(operand_1448) + times_1892(operand_1892) + times_784(operand_784) + offset;
            end

            // Keep only the bits that the rounding shift leaves
            always @(posedge clk) begin
                if (sum_load) begin
                    sum <= sum_next[SUM_WIDTH-1:SHIFT];
                end
            end

            assign shifted = sum;
        end else begin : odd
            // Bounds: 2009 + 1703 < 2^12 and 1138 + 400 < 2^11
            localparam HIGH_WIDTH = IN_WIDTH + 13;
            localparam LOW_WIDTH  = IN_WIDTH + 12;

            reg signed [SUM_WIDTH-1:0]  operand_2009;
            reg signed [SUM_WIDTH-1:0]  operand_1703;
            reg signed [SUM_WIDTH-1:0]  operand_1138;
            reg signed [SUM_WIDTH-1:0]  operand_400;
            reg signed [SUM_WIDTH-1:0]  high_next;
            reg signed [SUM_WIDTH-1:0]  low_next;
            reg signed [HIGH_WIDTH-1:0] high_sum;
            reg signed [LOW_WIDTH-2:0]  low_sum;

            // Select the odd row's operands
            always @(*) begin
                operand_2009 = odd_wide0;
                operand_1703 = odd_wide1;
                operand_1138 = odd_wide2;
                operand_400 = odd_wide3;
                case (sum_phase * LANES + k)
                    3: begin
                        operand_2009 = ~odd_wide2;
                        operand_1703 = odd_wide0;
                        operand_1138 = ~odd_wide3;
                        operand_400 = ~odd_wide1;
                    end
                    5: begin
                        operand_2009 = ~odd_wide1;
                        operand_1703 = odd_wide3;
                        operand_1138 = odd_wide0;
                        operand_400 = odd_wide2;
                    end
                    7: begin
                        operand_2009 = ~odd_wide3;
                        operand_1703 = odd_wide2;
                        operand_1138 = ~odd_wide1;
                        operand_400 = odd_wide0;
                    end
                    default: begin
                    end
                endcase
                high_next = times_2009(operand_2009) + times_1703(operand_1703) + offset;
                low_next = times_1138(operand_1138) + times_400(operand_400);
            end

            // Hold both halves at their own widths. The low half is even, so
            // its bit 0 is not kept.
            always @(posedge clk) begin
                if (sum_load) begin
                    high_sum <= high_next[HIGH_WIDTH-1:0];
                    low_sum <= low_next[LOW_WIDTH-1:1];
                end
            end

            wire signed [SUM_WIDTH-1:0] high_wide = {{(SUM_WIDTH-HIGH_WIDTH){high_sum[HIGH_WIDTH-1]}}, high_sum};
            wire signed [SUM_WIDTH-1:0] low_wide = {{(SUM_WIDTH-LOW_WIDTH){low_sum[LOW_WIDTH-2]}}, low_sum, 1'b0};
            wire signed [SUM_WIDTH-1:0] total = high_wide + low_wide;

            assign shifted = total[SUM_WIDTH-1:SHIFT];
        end

        // Saturate to the output width
        wire in_range = shifted[RAW_WIDTH-1:OUT_WIDTH-1] == {(RAW_WIDTH-OUT_WIDTH+1){shifted[RAW_WIDTH-1]}};
        wire [OUT_WIDTH-1:0] limit = {shifted[RAW_WIDTH-1], {(OUT_WIDTH-1){~shifted[RAW_WIDTH-1]}}};

        assign result[k*OUT_WIDTH +: OUT_WIDTH] = in_range ? shifted[OUT_WIDTH-1:0] : limit;
    end

endmodule
