// Loop reference formulas
package mdu_loop_ref;

    typedef int int_list_t[$];

    // Quantizer
    function automatic int quantiser_scale(int code, bit non_linear);
        int table76[31] = '{1, 2, 3, 4, 5, 6, 7, 8, 10, 12, 14, 16, 18, 20, 22, 24,
                            28, 32, 36, 40, 44, 48, 52, 56, 64, 72, 80, 88, 96, 104, 112};
        if (non_linear) begin
            return table76[code - 1];
        end
        return 2 * code;
    endfunction

    function automatic int scale_recip(int code, bit non_linear);
        int qs = quantiser_scale(code, non_linear);
        return (65536 + (qs >> 1)) / qs;
    endfunction

    function automatic int quantize(int coef, int position, bit intra, int weight_recip, int code, bit non_linear);
        longint magnitude;
        longint m1;
        longint m2;
        longint level;
        int dc;
        if (intra && position == 0) begin
            dc = (coef + 4) >>> 3;
            if (dc < 0) dc = 0;
            if (dc > 255) dc = 255;
            return dc;
        end
        magnitude = (coef < 0) ? -coef : coef;
        m1 = magnitude * weight_recip;
        m2 = (m1 >> 12) * scale_recip(code, non_linear);
        level = (m2 + (intra ? 131072 : 0)) >> 18;
        if (level > 2047) level = 2047;
        return (coef < 0) ? -int'(level) : int'(level);
    endfunction

    // Table B-14 and Table B-15 lengths by run, for |level| = 1, 2, ...
    function automatic int_list_t b14_row(int run);
        case (run)
            0: return '{3, 5, 6, 8, 9, 9, 11, 13, 13, 13, 13, 14, 14, 14, 14, 15, 15, 15, 15, 15, 15, 15, 15, 15,
                        15, 15, 15, 15, 15, 15, 15, 16, 16, 16, 16, 16, 16, 16, 16, 16};
            1: return '{4, 7, 9, 11, 13, 14, 14, 16, 16, 16, 16, 16, 16, 16, 17, 17, 17, 17};
            2: return '{5, 8, 11, 13, 14};
            3: return '{6, 9, 13, 14};
            4: return '{6, 11, 13};
            5: return '{7, 11, 14};
            6: return '{7, 13, 17};
            7: return '{7, 13};
            8: return '{8, 13};
            9: return '{8, 14};
            10: return '{9, 14};
            11, 12, 13: return '{9, 17};
            14, 15, 16: return '{11, 17};
            17, 18, 19, 20, 21: return '{13};
            22, 23, 24, 25, 26: return '{14};
            27, 28, 29, 30, 31: return '{17};
            default: return '{};
        endcase
    endfunction

    function automatic int_list_t b15_row(int run);
        case (run)
            0: return '{3, 4, 5, 6, 6, 7, 7, 8, 8, 9, 9, 9, 9, 9, 9, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15, 15,
                        15, 15, 15, 15, 16, 16, 16, 16, 16, 16, 16, 16, 16};
            1: return '{4, 6, 8, 9, 9, 14, 14, 16, 16, 16, 16, 16, 16, 16, 17, 17, 17, 17};
            2: return '{6, 8, 9, 11, 14};
            4: return '{7, 9, 13};
            5: return '{7, 10, 14};
            6: return '{8, 13, 17};
            7: return '{8, 13};
            8: return '{8, 13};
            10: return '{8, 14};
            14: return '{10, 17};
            15: return '{10, 17};
            default: return b14_row(run);
        endcase
    endfunction

    function automatic int pair_length(int run, int level, bit b15);
        int_list_t row = b15 ? b15_row(run) : b14_row(run);
        if (level >= 1 && level <= row.size()) begin
            return row[level - 1];
        end
        return 24;
    endfunction

    // Run-level bits of a block of levels in scan order, end of block included
    function automatic int block_bits(int levels[64], bit intra, bit b15, output bit coded);
        int bits = 0;
        int run = 0;
        int magnitude;
        coded = intra;
        for (int i = intra ? 1 : 0; i < 64; i++) begin
            if (levels[i] == 0) begin
                run++;
            end else begin
                magnitude = (levels[i] < 0) ? -levels[i] : levels[i];
                if (!intra && i == 0 && magnitude == 1) begin
                    bits += 2;
                end else begin
                    bits += pair_length(run, magnitude, b15);
                end
                run = 0;
                coded = 1;
            end
        end
        if (coded) begin
            bits += b15 ? 4 : 2;
        end
        return bits;
    endfunction

    function automatic int dc_bits(int difference, bit chroma);
        int b12[12] = '{3, 2, 2, 3, 3, 4, 5, 6, 7, 8, 9, 9};
        int b13[12] = '{2, 2, 2, 3, 4, 5, 6, 7, 8, 9, 10, 10};
        int magnitude = (difference < 0) ? -difference : difference;
        int size = 0;
        while (magnitude > 0) begin
            size++;
            magnitude = magnitude >> 1;
        end
        return (chroma ? b13[size] : b12[size]) + size;
    endfunction

    // Motion vector component against its predictor
    function automatic int vector_bits(int vector, int predictor, int f_code);
        int b10[16] = '{3, 4, 5, 7, 8, 8, 8, 10, 10, 10, 11, 11, 11, 11, 11, 11};
        int r = f_code - 1;
        int f = 1 << r;
        int d = vector - predictor;
        int magnitude;
        while (d < -16 * f) d += 32 * f;
        while (d > 16 * f - 1) d -= 32 * f;
        if (d == 0) begin
            return 1;
        end
        magnitude = (d < 0) ? -d : d;
        return b10[((magnitude - 1) >> r)] + r;
    endfunction

    function automatic int cbp_bits(int pattern);
        int lengths[64];
        int_list_t l3 = '{60};
        int_list_t l4 = '{4, 8, 16, 32};
        int_list_t l5 = '{12, 48, 20, 40, 28, 44, 52, 56, 1, 61, 2, 62};
        int_list_t l6 = '{24, 36, 3, 63};
        int_list_t l7 = '{5, 9, 17, 33, 6, 10, 18, 34};
        int_list_t l8 = '{7, 11, 19, 35, 13, 49, 21, 41, 14, 50, 22, 42, 15, 51, 23, 43, 25, 37,
                          26, 38, 29, 45, 53, 57, 30, 46, 54, 58};
        int_list_t l9 = '{31, 47, 55, 59, 27, 39, 0};
        foreach (l3[i]) lengths[l3[i]] = 3;
        foreach (l4[i]) lengths[l4[i]] = 4;
        foreach (l5[i]) lengths[l5[i]] = 5;
        foreach (l6[i]) lengths[l6[i]] = 6;
        foreach (l7[i]) lengths[l7[i]] = 7;
        foreach (l8[i]) lengths[l8[i]] = 8;
        foreach (l9[i]) lengths[l9[i]] = 9;
        return lengths[pattern];
    endfunction

    // Sign extension of a record field
    function automatic int field(longint word, int low, int width);
        longint value = (word >> low) & ((64'd1 << width) - 1);
        if (value[width - 1]) begin
            value = value - (64'd1 << width);
        end
        return int'(value);
    endfunction

    // Motion vector bits of a mode; pmv holds PMV[0].x, PMV[0].y, PMV[1].x, PMV[1].y in frame units
    function automatic int motion_bits(int mode, longint mv, int pmv[4], int f_code_h, int f_code_v);
        int bits = 0;
        case (mode)
            1: begin
                bits = vector_bits(field(mv, 0, 8), pmv[0], f_code_h) + vector_bits(field(mv, 8, 7), pmv[1], f_code_v);
            end
            2: begin
                bits = 1 + vector_bits(field(mv, 15, 8), pmv[0], f_code_h) + vector_bits(field(mv, 23, 6), pmv[1] >>> 1, f_code_v);
                bits += 1 + vector_bits(field(mv, 30, 8), pmv[2], f_code_h) + vector_bits(field(mv, 38, 6), pmv[3] >>> 1, f_code_v);
            end
            3: begin
                bits = vector_bits(field(mv, 45, 8), pmv[0], f_code_h) + vector_bits(field(mv, 53, 6), pmv[1] >>> 1, f_code_v);
                bits += (field(mv, 59, 2) == 0) ? 1 : 2;
                bits += (field(mv, 61, 2) == 0) ? 1 : 2;
            end
            default: bits = 0;
        endcase
        return bits;
    endfunction

    // Macroblock header of one candidate
    function automatic int header_bits(int mode, bit p_picture, bit quant, int pattern, int motion);
        if (mode == 0) begin
            return 1 + (p_picture ? (quant ? 6 : 5) : (quant ? 2 : 1)) + (quant ? 5 : 0) + 1;
        end
        if (pattern == 0) begin
            return 1 + 3 + 2 + motion;
        end
        return 1 + (quant ? 5 : 1) + (quant ? 5 : 0) + 2 + 1 + motion + cbp_bits(pattern);
    endfunction

    // Rate control
    function automatic int activity_factor(int act, int avg_act, int r_inv);
        longint nact = (256 * (2 * longint'(act) + avg_act)) / (longint'(act) + 2 * avg_act);
        return int'((31 * nact * longint'(r_inv)) >> 16);
    endfunction

    function automatic int saturate24(longint value);
        if (value > 8388607) return 8388607;
        if (value < -8388608) return -8388608;
        return int'(value);
    endfunction

    function automatic int next_code(int fullness, int factor, bit non_linear);
        longint qs = (fullness < 0) ? 0 : ((longint'(fullness) * factor) >> 24);
        int qc = (qs < 1) ? 1 : ((qs > 31) ? 31 : int'(qs));
        if (!non_linear) begin
            return qc;
        end
        for (int c = 1; c <= 31; c++) begin
            if (quantiser_scale(c, 1) >= 2 * qc) begin
                return c;
            end
        end
        return 31;
    endfunction

endpackage
