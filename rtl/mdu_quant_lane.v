// Quantizer lane
module mdu_quant_lane #(
    parameter DC_LANE = 0
) (
    input  wire        clk,
    input  wire        accept,
    input  wire [11:0] coef,
    input  wire [15:0] weight_recip,
    input  wire        dc_beat,
    input  wire        intra,
    input  wire [16:0] scale_recip,
    output reg  [11:0] level
);

    // Stage 1: magnitude, or the intra DC routed through the multipliers
    wire        is_dc = (DC_LANE != 0) && dc_beat;
    wire [11:0] magnitude = coef[11] ? (~coef + 12'd1) : coef;
    wire [12:0] dc_sum = {coef[11], coef} + 13'd4;
    wire [9:0]  dc_shifted = dc_sum[12:3];
    wire [7:0]  dc_value = dc_shifted[9] ? 8'd0 : (dc_shifted[8] ? 8'd255 : dc_shifted[7:0]);

    reg  [11:0] s1_magnitude;
    reg  [15:0] s1_recip;
    reg         s1_sign;
    reg         s1_dc;
    reg         s1_intra;

    // A DC passes as dc x 4096, so that the first product shifted by 12 gives it back.
    always @(posedge clk) begin
        if (accept) begin
            s1_magnitude <= is_dc ? {4'd0, dc_value} : magnitude;
            s1_recip <= is_dc ? 16'd4096 : weight_recip;
            s1_sign <= coef[11] && !is_dc;
            s1_dc <= is_dc;
            s1_intra <= intra;
        end
    end

    // Stage 2: weight products, two halves
    reg [19:0] s2_low;
    reg [19:0] s2_high;
    reg        s2_sign;
    reg        s2_dc;
    reg        s2_intra;

    always @(posedge clk) begin
        s2_low <= s1_magnitude * s1_recip[7:0];
        s2_high <= s1_magnitude * s1_recip[15:8];
        s2_sign <= s1_sign;
        s2_dc <= s1_dc;
        s2_intra <= s1_intra;
    end

    // Stage 3: first product, shifted by 12
    wire [27:0] weight_product = {8'd0, s2_low} + {s2_high, 8'd0};

    reg [14:0] s3_scaled;
    reg        s3_sign;
    reg        s3_dc;
    reg        s3_intra;

    always @(posedge clk) begin
        s3_scaled <= weight_product[26:12];
        s3_sign <= s2_sign;
        s3_dc <= s2_dc;
        s3_intra <= s2_intra;
    end

    // Stage 4: scale products, inverted for a negative coefficient
    wire [23:0] scale_low = s3_scaled * scale_recip[8:0];
    wire [22:0] scale_high = s3_scaled * scale_recip[16:9];

    reg [23:0] s4_low;
    reg [22:0] s4_high;
    reg        s4_sign;
    reg        s4_intra;

    always @(posedge clk) begin
        s4_low <= s3_dc ? 24'd0 : (scale_low ^ {24{s3_sign}});
        s4_high <= s3_dc ? {6'd0, s3_scaled[7:0], 9'd0} : (scale_high ^ {23{s3_sign}});
        s4_sign <= s3_sign;
        s4_intra <= s3_intra;
    end

    // Stage 5: round, shift and clip
    // A negative level is formed in the same adder: -((p + bias) >> 18) equals
    // (~low + ~high + 2^18 + 1 - bias) >> 18, so no negation follows the sum.
    wire [33:0] round_term = s4_sign ? (s4_intra ? 34'h0_0002_0001 : 34'h0_0004_0001) : (s4_intra ? 34'h0_0002_0000 : 34'h0_0000_0000);
    wire [33:0] low_term = {{10{s4_sign}}, s4_low};
    wire [33:0] high_term = {{2{s4_sign}}, s4_high, {9{s4_sign}}};
    wire [33:0] level_sum = low_term + high_term + round_term;
    wire [15:0] level_full = level_sum[33:18];
    wire        over = !s4_sign && (level_full[15:11] != 5'd0);
    wire        under = s4_sign && (level_full != 16'd0) && ((level_full[15:11] != 5'h1F) || (level_full[10:0] == 11'd0));

    always @(posedge clk) begin
        if (over) begin
            level <= 12'h7FF;
        end else if (under) begin
            level <= 12'h801;
        end else begin
            level <= level_full[11:0];
        end
    end

endmodule
