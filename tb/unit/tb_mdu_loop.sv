// Rate-control loop testbench
module tb_mdu_loop;

    import mdu_loop_ref::*;

    parameter LANES = 4;
    localparam BEATS = 64 / LANES;
    localparam MAX_MBS = 48;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    // Register file and sequencer side, played by the testbench
    reg         busy = 1'b0;
    reg         pic_start = 1'b0;
    reg         cfg_p_picture = 1'b0;
    reg         cfg_alt_scan = 1'b0;
    reg         cfg_q_scale_type = 1'b0;
    reg         cfg_intra_vlc = 1'b0;
    reg  [3:0]  cfg_f_code_h = 4'd1;
    reg  [3:0]  cfg_f_code_v = 4'd1;
    reg  [15:0] cfg_rc_target = 16'd0;
    reg  [15:0] cfg_r_inv = 16'd0;
    reg  [15:0] cfg_avg_act = 16'd0;
    reg         rc_full_i_load = 1'b0;
    reg         rc_full_p_load = 1'b0;
    reg  [23:0] rc_full_wdata = 24'd0;
    wire [23:0] rc_full_i;
    wire [23:0] rc_full_p;
    wire [31:0] frame_cost;
    wire [31:0] field_cost;
    wire [31:0] act_sum;
    wire [15:0] mb_count;
    reg         qt_req = 1'b0;
    reg         qt_write = 1'b0;
    reg  [6:0]  qt_addr = 7'd0;
    reg  [31:0] qt_wdata = 32'd0;
    wire        qt_ack;
    wire [31:0] qt_rdata;

    reg         ctx_valid = 1'b0;
    wire        ctx_ready;
    reg  [6:0]  ctx_mb_x = 7'd0;
    reg  [6:0]  ctx_mb_y = 7'd0;
    reg         ctx_row_first = 1'b0;
    reg         ctx_stripe_last = 1'b0;
    reg  [7:0]  ctx_removed = 8'd0;
    reg  [62:0] ctx_mv = 63'd0;
    reg  [15:0] ctx_act = 16'd0;

    reg                 scan_valid = 1'b0;
    wire                scan_ready;
    reg  [12*LANES-1:0] scan_data = 0;
    reg  [3:0]          scan_block = 4'd0;
    reg  [1:0]          scan_mode = 2'd0;
    reg                 scan_last = 1'b0;
    reg                 scan_mb_last = 1'b0;

    wire        dec_valid;
    reg         dec_ready = 1'b1;
    wire [63:0] dec_data;
    wire        rec_moved;
    wire        rec_moved_last;

    // Nets between the loop units
    wire                scale_valid;
    wire                scale_ready;
    wire [16:0]         scale_recip;
    wire [1:0]          scale_passes;
    wire                lvl_valid;
    wire [12*LANES-1:0] lvl_data;
    wire [3:0]          lvl_block;
    wire [1:0]          lvl_mode;
    wire                lvl_last;
    wire                lvl_mb_last;
    wire [62:0]         hdr_mv;
    wire                hdr_row_first;
    wire                hdr_quant;
    wire [31:0]         hdr_pmv;
    wire [23:0]         hdr_dc_pred;
    wire                cost_valid;
    wire [1:0]          cost_mode;
    wire [15:0]         cost_frame;
    wire [15:0]         cost_field;
    wire [5:0]          cbp_frame;
    wire [5:0]          cbp_field;
    wire [31:0]         cost_dc;
    wire                cost_mb_last;
    wire                rec_valid;
    wire                rec_ready;
    wire [63:0]         rec_data;
    wire                quant_rw_en;
    wire                quant_rw_we;
    wire [3:0]          quant_rw_mask;
    wire [7:0]          quant_rw_addr;
    wire [31:0]         quant_rw_wdata;
    wire [31:0]         quant_rw_rdata;
    wire                quant_r_en;
    wire [7:0]          quant_r_addr;
    wire [31:0]         quant_r_rdata;

    mdu_quant #(
        .LANES (LANES)
    ) u_quant (
        .clk            (clk),
        .rst_n          (rst_n),
        .busy           (busy),
        .cfg_alt_scan   (cfg_alt_scan),
        .scan_valid     (scan_valid),
        .scan_ready     (scan_ready),
        .scan_data      (scan_data),
        .scan_block     (scan_block),
        .scan_mode      (scan_mode),
        .scan_last      (scan_last),
        .scan_mb_last   (scan_mb_last),
        .scale_valid    (scale_valid),
        .scale_ready    (scale_ready),
        .scale_recip    (scale_recip),
        .scale_passes   (scale_passes),
        .lvl_valid      (lvl_valid),
        .lvl_data       (lvl_data),
        .lvl_block      (lvl_block),
        .lvl_mode       (lvl_mode),
        .lvl_last       (lvl_last),
        .lvl_mb_last    (lvl_mb_last),
        .qt_req         (qt_req),
        .qt_write       (qt_write),
        .qt_addr        (qt_addr),
        .qt_wdata       (qt_wdata),
        .qt_ack         (qt_ack),
        .qt_rdata       (qt_rdata),
        .quant_rw_en    (quant_rw_en),
        .quant_rw_we    (quant_rw_we),
        .quant_rw_mask  (quant_rw_mask),
        .quant_rw_addr  (quant_rw_addr),
        .quant_rw_wdata (quant_rw_wdata),
        .quant_rw_rdata (quant_rw_rdata),
        .quant_r_en     (quant_r_en),
        .quant_r_addr   (quant_r_addr),
        .quant_r_rdata  (quant_r_rdata)
    );

    mdu_sram_256x32 u_quant_mem (
        .clk      (clk),
        .rw_en    (quant_rw_en),
        .rw_we    (quant_rw_we),
        .rw_mask  (quant_rw_mask),
        .rw_addr  (quant_rw_addr),
        .rw_wdata (quant_rw_wdata),
        .rw_rdata (quant_rw_rdata),
        .r_en     (quant_r_en),
        .r_addr   (quant_r_addr),
        .r_rdata  (quant_r_rdata)
    );

    mdu_bitcnt #(
        .LANES (LANES)
    ) u_bitcnt (
        .clk           (clk),
        .rst_n         (rst_n),
        .cfg_p_picture (cfg_p_picture),
        .cfg_intra_vlc (cfg_intra_vlc),
        .cfg_f_code_h  (cfg_f_code_h),
        .cfg_f_code_v  (cfg_f_code_v),
        .lvl_valid     (lvl_valid),
        .lvl_data      (lvl_data),
        .lvl_block     (lvl_block),
        .lvl_mode      (lvl_mode),
        .lvl_last      (lvl_last),
        .lvl_mb_last   (lvl_mb_last),
        .scale_valid   (scale_valid),
        .scale_ready   (scale_ready),
        .hdr_mv        (hdr_mv),
        .hdr_pmv       (hdr_pmv),
        .hdr_row_first (hdr_row_first),
        .hdr_quant     (hdr_quant),
        .hdr_dc_pred   (hdr_dc_pred),
        .cost_valid    (cost_valid),
        .cost_mode     (cost_mode),
        .cost_frame    (cost_frame),
        .cost_field    (cost_field),
        .cbp_frame     (cbp_frame),
        .cbp_field     (cbp_field),
        .cost_dc       (cost_dc),
        .cost_mb_last  (cost_mb_last)
    );

    mdu_decide #(
        .LANES (LANES)
    ) u_decide (
        .clk              (clk),
        .rst_n            (rst_n),
        .pic_start        (pic_start),
        .cfg_p_picture    (cfg_p_picture),
        .cfg_q_scale_type (cfg_q_scale_type),
        .cfg_rc_target    (cfg_rc_target),
        .cfg_r_inv        (cfg_r_inv),
        .cfg_avg_act      (cfg_avg_act),
        .rc_full_i_load   (rc_full_i_load),
        .rc_full_p_load   (rc_full_p_load),
        .rc_full_wdata    (rc_full_wdata),
        .rc_full_i        (rc_full_i),
        .rc_full_p        (rc_full_p),
        .frame_cost       (frame_cost),
        .field_cost       (field_cost),
        .act_sum          (act_sum),
        .mb_count         (mb_count),
        .ctx_valid        (ctx_valid),
        .ctx_ready        (ctx_ready),
        .ctx_mb_x         (ctx_mb_x),
        .ctx_mb_y         (ctx_mb_y),
        .ctx_row_first    (ctx_row_first),
        .ctx_stripe_last  (ctx_stripe_last),
        .ctx_removed      (ctx_removed),
        .ctx_mv           (ctx_mv),
        .ctx_act          (ctx_act),
        .cost_valid       (cost_valid),
        .cost_mode        (cost_mode),
        .cost_frame       (cost_frame),
        .cost_field       (cost_field),
        .cbp_frame        (cbp_frame),
        .cbp_field        (cbp_field),
        .cost_dc          (cost_dc),
        .cost_mb_last     (cost_mb_last),
        .scale_valid      (scale_valid),
        .scale_ready      (scale_ready),
        .scale_recip      (scale_recip),
        .scale_passes     (scale_passes),
        .hdr_mv           (hdr_mv),
        .hdr_row_first    (hdr_row_first),
        .hdr_quant        (hdr_quant),
        .hdr_pmv          (hdr_pmv),
        .hdr_dc_pred      (hdr_dc_pred),
        .rec_valid        (rec_valid),
        .rec_ready        (rec_ready),
        .rec_data         (rec_data),
        .rec_moved        (rec_moved),
        .lvl_valid        (lvl_valid),
        .lvl_mb_last      (lvl_mb_last)
    );

    mdu_out #(
        .LANES (LANES)
    ) u_out (
        .clk            (clk),
        .rst_n          (rst_n),
        .rec_valid      (rec_valid),
        .rec_ready      (rec_ready),
        .rec_data       (rec_data),
        .dec_valid      (dec_valid),
        .dec_ready      (dec_ready),
        .dec_data       (dec_data),
        .rec_moved      (rec_moved),
        .rec_moved_last (rec_moved_last)
    );

    // Picture under test
    int     weight[4][64];
    int     mb_total;
    int     mb_x[MAX_MBS];
    int     mb_y[MAX_MBS];
    bit     row_first[MAX_MBS];
    int     removed[MAX_MBS];
    longint mv[MAX_MBS];
    int     act[MAX_MBS];
    int     coef[MAX_MBS][4][10][64];

    // Reference results
    int     ref_code[MAX_MBS];
    longint ref_record[MAX_MBS];
    int     ref_full_i;
    int     ref_full_p;
    longint ref_frame_cost;
    longint ref_field_cost;
    longint ref_act_sum;

    typedef struct {
        int level[LANES];
    } beat_t;

    beat_t  expected_beats[$];
    longint expected_records[$];
    int     expected_costs[$];

    integer errors = 0;
    integer records_seen = 0;
    integer beats_seen = 0;

    // Checks on the level stream and the records
    always @(posedge clk) begin
        if (rst_n && lvl_valid) begin
            beat_t e;
            if (expected_beats.size() == 0) begin
                $display("FAIL: unexpected level beat");
                errors = errors + 1;
            end else begin
                e = expected_beats.pop_front();
                for (int k = 0; k < LANES; k++) begin
                    if ($signed(lvl_data[12*k +: 12]) !== e.level[k]) begin
                        if (errors < 10) $display("FAIL: level beat %0d lane %0d is %0d, expected %0d", beats_seen, k, $signed(lvl_data[12*k +: 12]), e.level[k]);
                        errors = errors + 1;
                    end
                end
            end
            beats_seen = beats_seen + 1;
        end
        if (rst_n && cost_valid) begin
            int mode;
            int frame;
            int field;
            if (expected_costs.size() < 3) begin
                $display("FAIL: unexpected cost report");
                errors = errors + 1;
            end else begin
                mode = expected_costs.pop_front();
                frame = expected_costs.pop_front();
                field = expected_costs.pop_front();
                if (cost_mode !== mode || cost_frame !== frame || cost_field !== field) begin
                    if (errors < 10) $display("FAIL: cost report mode %0d frame %0d field %0d, expected mode %0d frame %0d field %0d",
                                              cost_mode, cost_frame, cost_field, mode, frame, field);
                    errors = errors + 1;
                end
            end
        end
        if (rst_n && dec_valid && dec_ready) begin
            longint e;
            if (expected_records.size() == 0) begin
                $display("FAIL: unexpected record %h", dec_data);
                errors = errors + 1;
            end else begin
                e = expected_records.pop_front();
                if (dec_data !== e[63:0]) begin
                    $display("FAIL: record %0d is %h, expected %h", records_seen, dec_data, e);
                    errors = errors + 1;
                end
            end
            records_seen = records_seen + 1;
        end
    end

    // Loop time from the last level beat of a macroblock to the next scale taken,
    // and the quantizer's bubble between macroblocks while beats wait at its input
    integer cycle = 0;
    integer last_level_cycle = -1;
    integer loop_max = 0;
    integer last_take_cycle = -1;
    integer bubble_max = 0;
    bit     mb_ended = 1'b0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
        if (rst_n && lvl_valid && lvl_mb_last) begin
            last_level_cycle <= cycle;
        end
        if (rst_n && scale_valid && scale_ready && last_level_cycle >= 0) begin
            if (cycle - last_level_cycle > loop_max) loop_max = cycle - last_level_cycle;
            last_level_cycle <= -1;
        end
        if (rst_n && scan_valid && scan_ready) begin
            if (mb_ended && last_take_cycle >= 0 && cycle - last_take_cycle - 1 > bubble_max) begin
                bubble_max = cycle - last_take_cycle - 1;
            end
            mb_ended = scan_mb_last;
            last_take_cycle <= cycle;
        end
        if (pic_start) begin
            last_level_cycle <= -1;
            last_take_cycle <= -1;
            mb_ended = 1'b0;
        end
    end

    // Busy from the start to the last record of the stripe
    always @(posedge clk) begin
        if (pic_start) begin
            busy <= 1'b1;
        end else if (rec_moved_last) begin
            busy <= 1'b0;
        end
    end

    task automatic table_access(input bit write, input int address, input int data, output int read_data);
        int waited = 0;
        @(negedge clk);
        qt_req = 1'b1;
        qt_write = write;
        qt_addr = address;
        qt_wdata = data;
        @(posedge clk);
        while (!qt_ack && waited < 20) begin
            @(posedge clk);
            waited++;
        end
        if (!qt_ack) begin
            $display("FAIL: no acknowledge for table word %0d", address);
            errors = errors + 1;
        end
        read_data = qt_rdata;
        @(negedge clk);
        qt_req = 1'b0;
    endtask

    // Reciprocals of an intra matrix like the default and a flat non-intra one, round(2^18 / W)
    task automatic load_tables(bit flat);
        int word;
        int unused;
        int w;
        for (int t = 0; t < 4; t++) begin
            for (int i = 0; i < 64; i++) begin
                if (flat) begin
                    w = 16;
                end else if (t < 2) begin
                    w = 8 + (i * 75) / 63 + $urandom % 3;
                end else begin
                    w = 12 + $urandom % 12;
                end
                weight[t][i] = (262144 + w / 2) / w;
            end
            for (int j = 0; j < 32; j++) begin
                word = (weight[t][2 * j + 1] << 16) | weight[t][2 * j];
                table_access(1'b1, 32 * t + j, word, unused);
            end
        end
    endtask

    function automatic int random_vector(int width, int limit);
        int v = int'($urandom % (2 * limit + 1)) - limit;
        if (v >= (1 << (width - 1))) v = (1 << (width - 1)) - 1;
        if (v < -(1 << (width - 1))) v = -(1 << (width - 1));
        return v;
    endfunction

    // Macroblocks of a picture: intra energy, and residual energy for each prediction mode
    function automatic void make_picture(int count, int width, bit p_picture, int coef_scale);
        int energy;
        int magnitude;
        mb_total = count;
        for (int n = 0; n < count; n++) begin
            mb_x[n] = n % width;
            mb_y[n] = 3 + n / width;
            row_first[n] = (n % width) == 0;
            mv[n] = 0;
            mv[n] |= longint'(random_vector(8, 96) & 8'hFF);
            mv[n] |= longint'(random_vector(7, 48) & 7'h7F) << 8;
            mv[n] |= longint'(random_vector(8, 96) & 8'hFF) << 15;
            mv[n] |= longint'(random_vector(6, 24) & 6'h3F) << 23;
            mv[n] |= longint'($urandom % 2) << 29;
            mv[n] |= longint'(random_vector(8, 96) & 8'hFF) << 30;
            mv[n] |= longint'(random_vector(6, 24) & 6'h3F) << 38;
            mv[n] |= longint'($urandom % 2) << 44;
            mv[n] |= longint'(random_vector(8, 96) & 8'hFF) << 45;
            mv[n] |= longint'(random_vector(6, 24) & 6'h3F) << 53;
            mv[n] |= longint'(random_vector(2, 1) & 2'h3) << 59;
            mv[n] |= longint'(random_vector(2, 1) & 2'h3) << 61;
            if (n % 7 == 3) mv[n] = 0;
            if (!p_picture) begin
                removed[n] = 8'hFC;
                mv[n] = 0;
            end else begin
                removed[n] = 0;
                for (int m = 1; m < 4; m++) begin
                    if ($urandom % 5 == 0) removed[n] |= 3 << (2 * m);
                end
            end
            case ($urandom % 6)
                0: act[n] = 1;
                1: act[n] = 16257;
                default: act[n] = 1 + $urandom % 3000;
            endcase
            for (int m = 0; m < 4; m++) begin
                energy = (m == 0) ? coef_scale : coef_scale / (1 + $urandom % 6);
                for (int b = 0; b < 10; b++) begin
                    for (int i = 0; i < 64; i++) begin
                        magnitude = energy / (1 + i / 2);
                        coef[n][m][b][i] = (magnitude > 0 && $urandom % 3 != 0) ? int'($urandom % (2 * magnitude + 1)) - magnitude : 0;
                        if (coef[n][m][b][i] > 2047) coef[n][m][b][i] = 2047;
                        if (coef[n][m][b][i] < -2048) coef[n][m][b][i] = -2048;
                    end
                    if (m == 0) coef[n][m][b][0] = 300 + $urandom % 1700;
                    if (m != 0 && $urandom % 4 == 0) begin
                        for (int i = 0; i < 64; i++) coef[n][m][b][i] = 0;
                    end
                end
                // Identical frame and field luma now and then, for ties
                if ($urandom % 8 == 0) begin
                    for (int b = 0; b < 4; b++) coef[n][m][b + 4] = coef[n][m][b];
                end
            end
        end
    endfunction

    // The reference: the specification's formulas in macroblock order
    function automatic void reference(int full_loaded, int target, int r_inv, int avg_act, bit non_linear,
                                      bit p_picture, bit alt_scan, bit intra_vlc, int f_code_h, int f_code_v);
        int  d = full_loaded;
        int  pmv[4] = '{0, 0, 0, 0};
        int  dc_pred[3] = '{128, 128, 128};
        int  previous_code = 0;
        int  code;
        int  quant;
        int  levels[64];
        int  bits[10];
        bit  coded[10];
        int  cost[8];
        int  pattern[8];
        int  dc_end[4];
        int  eff_pmv[4];
        int  eff_dc[3];
        int  prev;
        int  best;
        int  frame_min;
        int  field_min;
        int  t;
        int  motion;
        int  mode_of_best;
        beat_t e;
        ref_frame_cost = 0;
        ref_field_cost = 0;
        ref_act_sum = 0;
        code = next_code(d, activity_factor(act[0], avg_act, r_inv), non_linear);
        for (int n = 0; n < mb_total; n++) begin
            ref_code[n] = code;
            quant = !row_first[n] && (code != previous_code);
            for (int i = 0; i < 4; i++) eff_pmv[i] = row_first[n] ? 0 : pmv[i];
            for (int i = 0; i < 3; i++) eff_dc[i] = row_first[n] ? 128 : dc_pred[i];
            for (int c = 0; c < 8; c++) cost[c] = -1;
            for (int m = 0; m < 4; m++) begin
                if (removed[n][2 * m]) continue;
                t = 2 * (m != 0) + alt_scan;
                for (int b = 0; b < 10; b++) begin
                    for (int i = 0; i < 64; i++) begin
                        levels[i] = quantize(coef[n][m][b][i], i, m == 0, weight[t][i], code, non_linear);
                    end
                    for (int beat = 0; beat < BEATS; beat++) begin
                        for (int k = 0; k < LANES; k++) e.level[k] = levels[LANES * beat + k];
                        expected_beats.push_back(e);
                    end
                    bits[b] = block_bits(levels, m == 0, (m == 0) && intra_vlc, coded[b]);
                    if (m == 0) begin
                        if (b == 0 || b == 4) prev = eff_dc[0];
                        if (b == 8) prev = eff_dc[1];
                        if (b == 9) prev = eff_dc[2];
                        bits[b] += dc_bits(levels[0] - prev, b >= 8);
                        prev = levels[0];
                        if (b == 3) dc_end[0] = levels[0];
                        if (b == 7) dc_end[1] = levels[0];
                        if (b == 8) dc_end[2] = levels[0];
                        if (b == 9) dc_end[3] = levels[0];
                    end
                end
                pattern[2 * m] = {coded[0], coded[1], coded[2], coded[3], coded[8], coded[9]};
                pattern[2 * m + 1] = {coded[4], coded[5], coded[6], coded[7], coded[8], coded[9]};
                motion = motion_bits(m, mv[n], eff_pmv, f_code_h, f_code_v);
                cost[2 * m] = header_bits(m, p_picture, quant, pattern[2 * m], motion)
                              + bits[0] + bits[1] + bits[2] + bits[3] + bits[8] + bits[9];
                cost[2 * m + 1] = header_bits(m, p_picture, quant, pattern[2 * m + 1], motion)
                                  + bits[4] + bits[5] + bits[6] + bits[7] + bits[8] + bits[9];
                expected_costs.push_back(m);
                expected_costs.push_back(cost[2 * m]);
                expected_costs.push_back(cost[2 * m + 1]);
            end

            // Decision and picture sums
            best = -1;
            for (int c = 0; c < 8; c++) begin
                if (cost[c] >= 0 && !removed[n][c] && (best < 0 || cost[c] < cost[best])) best = c;
            end
            frame_min = -1;
            for (int c = 0; c < 4; c++) begin
                if (cost[c] >= 0 && !removed[n][c] && (frame_min < 0 || cost[c] < frame_min)) frame_min = cost[c];
            end
            field_min = cost[1];
            if (cost[5] >= 0 && !removed[n][5] && cost[5] < field_min) field_min = cost[5];
            ref_frame_cost += frame_min;
            ref_field_cost += field_min;
            if (ref_frame_cost > 64'hFFFFFFFF) ref_frame_cost = 64'hFFFFFFFF;
            if (ref_field_cost > 64'hFFFFFFFF) ref_field_cost = 64'hFFFFFFFF;
            ref_act_sum += act[n];

            // Record
            mode_of_best = best / 2;
            ref_record[n] = longint'(mb_x[n]) | (longint'(mb_y[n]) << 7) | (longint'(best) << 14) | (longint'(code) << 17)
                            | (longint'((mode_of_best == 0) ? 63 : pattern[best]) << 22) | (longint'(cost[best]) << 28)
                            | (longint'(removed[n]) << 44)
                            | (longint'(quant && (mode_of_best == 0 || pattern[best] != 0)) << 52)
                            | (longint'(p_picture) << 53) | (longint'(n == mb_total - 1) << 54);
            expected_records.push_back(ref_record[n]);

            // Virtual buffer and predictors
            d = saturate24(longint'(d) + cost[best] - target);
            case (mode_of_best)
                0: begin
                    pmv[0] = 0;
                    pmv[1] = 0;
                    pmv[2] = 0;
                    pmv[3] = 0;
                end
                1: begin
                    pmv[0] = field(mv[n], 0, 8);
                    pmv[1] = field(mv[n], 8, 7);
                    pmv[2] = pmv[0];
                    pmv[3] = pmv[1];
                end
                2: begin
                    pmv[0] = field(mv[n], 15, 8);
                    pmv[1] = 2 * field(mv[n], 23, 6);
                    pmv[2] = field(mv[n], 30, 8);
                    pmv[3] = 2 * field(mv[n], 38, 6);
                end
                default: begin
                    pmv[0] = field(mv[n], 45, 8);
                    pmv[1] = 2 * field(mv[n], 53, 6);
                    pmv[2] = pmv[0];
                    pmv[3] = pmv[1];
                end
            endcase
            dc_pred[0] = (mode_of_best == 0) ? dc_end[best % 2] : 128;
            dc_pred[1] = (mode_of_best == 0) ? dc_end[2] : 128;
            dc_pred[2] = (mode_of_best == 0) ? dc_end[3] : 128;

            // Keep the last code sent in the row: the slice header's, or a macroblock's that sent quant
            if (row_first[n] || (quant && (mode_of_best == 0 || pattern[best] != 0))) previous_code = code;
            if (n + 1 < mb_total) code = next_code(d, activity_factor(act[n + 1], avg_act, r_inv), non_linear);
        end
        if (p_picture) ref_full_p = d;
        else ref_full_i = d;
    endfunction

    // Contexts go in as soon as the queue takes them; beats follow their context
    integer contexts_pushed;
    integer ctx_delay = 0;
    integer gap_percent = 0;
    integer ready_kind = 0;

    task automatic push_contexts();
        for (int n = 0; n < mb_total; n++) begin
            repeat (ctx_delay) @(negedge clk);
            @(negedge clk);
            ctx_valid = 1'b1;
            ctx_mb_x = mb_x[n];
            ctx_mb_y = mb_y[n];
            ctx_row_first = row_first[n];
            ctx_stripe_last = (n == mb_total - 1);
            ctx_removed = removed[n];
            ctx_mv = mv[n][62:0];
            ctx_act = act[n];
            @(posedge clk);
            while (!ctx_ready) @(posedge clk);
            contexts_pushed = n + 1;
            @(negedge clk);
            ctx_valid = 1'b0;
        end
    endtask

    task automatic drive_scan();
        int last_mode;
        for (int n = 0; n < mb_total; n++) begin
            while (contexts_pushed <= n) @(negedge clk);
            last_mode = 0;
            for (int m = 0; m < 4; m++) begin
                if (!removed[n][2 * m]) last_mode = m;
            end
            for (int m = 0; m < 4; m++) begin
                if (removed[n][2 * m]) continue;
                for (int b = 0; b < 10; b++) begin
                    for (int beat = 0; beat < BEATS; beat++) begin
                        while ($urandom % 100 < gap_percent) begin
                            @(negedge clk);
                            scan_valid = 1'b0;
                        end
                        @(negedge clk);
                        scan_valid = 1'b1;
                        for (int k = 0; k < LANES; k++) scan_data[12*k +: 12] = coef[n][m][b][LANES * beat + k];
                        scan_block = b;
                        scan_mode = m;
                        scan_last = (beat == BEATS - 1);
                        scan_mb_last = (m == last_mode) && (b == 9) && (beat == BEATS - 1);
                        @(posedge clk);
                        while (!scan_ready) @(posedge clk);
                    end
                end
            end
        end
        @(negedge clk);
        scan_valid = 1'b0;
    endtask

    // dec_ready by kind: 0 high, 1 random, 2 after valid only, 3 long stalls
    always @(negedge clk) begin
        case (ready_kind)
            0: dec_ready <= 1'b1;
            1: dec_ready <= $urandom % 2;
            2: dec_ready <= dec_valid && ($urandom % 2);
            default: dec_ready <= (cycle % 3000) > 2600;
        endcase
    end

    task automatic run_picture(string name, int count, int width, bit p_picture, int coef_scale,
                               int full_loaded, int target, int r_inv, int avg_act, bit non_linear,
                               bit alt_scan, bit intra_vlc);
        int f_code_h = 1 + $urandom % 4;
        int f_code_v = 1 + $urandom % 4;
        int waited = 0;
        make_picture(count, width, p_picture, coef_scale);
        reference(full_loaded, target, r_inv, avg_act, non_linear, p_picture, alt_scan, intra_vlc, f_code_h, f_code_v);

        // Load the fullness, then start
        @(negedge clk);
        rc_full_wdata = full_loaded;
        rc_full_i_load = !p_picture;
        rc_full_p_load = p_picture;
        @(negedge clk);
        rc_full_i_load = 1'b0;
        rc_full_p_load = 1'b0;
        cfg_p_picture = p_picture;
        cfg_alt_scan = alt_scan;
        cfg_q_scale_type = non_linear;
        cfg_intra_vlc = intra_vlc;
        cfg_f_code_h = f_code_h;
        cfg_f_code_v = f_code_v;
        cfg_rc_target = target;
        cfg_r_inv = r_inv;
        cfg_avg_act = avg_act;
        pic_start = 1'b1;
        @(negedge clk);
        pic_start = 1'b0;
        contexts_pushed = 0;
        loop_max = 0;
        bubble_max = 0;
        fork
            push_contexts();
            drive_scan();
        join
        while (busy && waited < 20000) begin
            @(negedge clk);
            waited++;
        end
        if (busy) begin
            $display("FAIL: %s did not finish", name);
            errors = errors + 1;
        end
        repeat (2) @(negedge clk);

        // Picture results
        if (rc_full_i !== ref_full_i[23:0] || rc_full_p !== ref_full_p[23:0] || frame_cost !== ref_frame_cost[31:0]
            || field_cost !== ref_field_cost[31:0] || act_sum !== ref_act_sum[31:0] || mb_count !== count) begin
            $display("FAIL: %s results: d %0d/%0d %0d/%0d, sums %0d/%0d %0d/%0d, act %0d/%0d, count %0d",
                     name, $signed(rc_full_i), ref_full_i, $signed(rc_full_p), ref_full_p, frame_cost, ref_frame_cost,
                     field_cost, ref_field_cost, act_sum, ref_act_sum, mb_count);
            errors = errors + 1;
        end
        $display("loop: %-26s %2d mbs, codes %2d..%2d, d %8d, loop %0d cycles, bubble %0d, %0d errors",
                 name, count, min_code(), max_code(), p_picture ? $signed(rc_full_p) : $signed(rc_full_i), loop_max, bubble_max, errors);
    endtask

    function automatic int min_code();
        int c = 31;
        for (int n = 0; n < mb_total; n++) if (ref_code[n] < c) c = ref_code[n];
        return c;
    endfunction

    function automatic int max_code();
        int c = 1;
        for (int n = 0; n < mb_total; n++) if (ref_code[n] > c) c = ref_code[n];
        return c;
    endfunction

    // Test pictures
    localparam TESTS = 13;
    string test_name[TESTS] = '{"I picture", "P picture", "P non-linear, alternate", "I Table B-15, non-linear",
                                "fullness to the top", "fullness to the bottom", "scale at 31", "scale at 1, zero r_inv",
                                "gaps, random ready", "ready after valid", "long output stalls", "late contexts",
                                "flat tables"};
    int test_count[TESTS]      = '{12, 16, 12, 10, 8, 8, 6, 6, 10, 10, 12, 6, 8};
    int test_width[TESTS]      = '{6, 5, 4, 5, 4, 4, 3, 3, 5, 5, 4, 3, 4};
    bit test_p[TESTS]          = '{0, 1, 1, 0, 1, 0, 1, 1, 1, 1, 0, 1, 1};
    int test_energy[TESTS]     = '{600, 400, 500, 800, 1500, 300, 1000, 200, 500, 500, 500, 500, 400};
    int test_full[TESTS]       = '{200000, 300000, 500000, 100000, 8388000, -8388000, 8000000, 4000000,
                                   400000, 400000, 400000, 400000, 100000};
    int test_target[TESTS]     = '{900, 600, 500, 2000, 0, 65535, 100, 100, 700, 700, 700, 700, 800};
    int test_r_inv[TESTS]      = '{2000, 3000, 1500, 4000, 65535, 65535, 65535, 0, 2500, 2500, 2500, 2500, 3000};
    int test_avg_act[TESTS]    = '{800, 1200, 600, 300, 100, 100, 0, 0, 900, 900, 900, 900, 500};
    bit test_non_linear[TESTS] = '{0, 0, 1, 1, 0, 1, 1, 0, 0, 1, 0, 0, 0};
    bit test_alt[TESTS]        = '{0, 0, 1, 0, 0, 0, 1, 0, 1, 0, 0, 0, 1};
    bit test_vlc[TESTS]        = '{0, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0, 0, 0};
    int test_gap[TESTS]        = '{0, 0, 0, 0, 0, 0, 0, 0, 20, 0, 0, 0, 0};
    int test_ready[TESTS]      = '{0, 0, 0, 0, 0, 0, 0, 0, 1, 2, 3, 0, 0};
    int test_ctx_delay[TESTS]  = '{0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 900, 0};

    integer loop_worst = 0;
    integer seed;
    integer bubble_worst = 0;

    task automatic note_worst();
        if (loop_max > loop_worst) loop_worst = loop_max;
        if (bubble_max > bubble_worst) bubble_worst = bubble_max;
    endtask

    initial begin
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        void'($urandom(seed));
        $display("loop: %0d lanes, seed %0d", LANES, seed);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        load_tables(1'b0);

        // Pictures: steady ones first, then saturation at both ends and the scale clipped
        // to 1 and 31, then back pressure, gaps and late contexts. The loop assertion holds
        // everywhere, but the last four wait on their inputs or outputs and do not count
        // toward the figures.
        for (int test = 0; test < TESTS; test++) begin
            if (test == TESTS - 1) load_tables(1'b1);
            gap_percent = test_gap[test];
            ready_kind = test_ready[test];
            ctx_delay = test_ctx_delay[test];
            run_picture(test_name[test], test_count[test], test_width[test], test_p[test], test_energy[test],
                        test_full[test], test_target[test], test_r_inv[test], test_avg_act[test],
                        test_non_linear[test], test_alt[test], test_vlc[test]);
            if (test_gap[test] == 0 && test_ready[test] == 0 && test_ctx_delay[test] == 0) note_worst();
        end

        $display("FIGURE loop_cycles %0d", loop_worst);
        $display("FIGURE quantizer_bubble_cycles %0d", bubble_worst);
        if (loop_worst > 11) begin
            $display("FAIL: the loop took %0d cycles, over 11", loop_worst);
            errors = errors + 1;
        end
        if (bubble_worst > 16) begin
            $display("FAIL: the quantizer waited %0d cycles between macroblocks, over 16", bubble_worst);
            errors = errors + 1;
        end
        if (expected_records.size() != 0 || expected_beats.size() != 0) begin
            $display("FAIL: %0d records and %0d level beats missing", expected_records.size(), expected_beats.size());
            errors = errors + 1;
        end
        $display("loop: %0d records, %0d level beats checked", records_seen, beats_seen);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
