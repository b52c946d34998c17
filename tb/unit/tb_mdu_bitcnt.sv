// Bit counter testbench
module tb_mdu_bitcnt;

    import mdu_loop_ref::*;

    parameter LANES = 4;
    localparam BEATS = 64 / LANES;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    reg                 cfg_p_picture = 1'b0;
    reg                 cfg_intra_vlc = 1'b0;
    reg  [3:0]          cfg_f_code_h = 4'd1;
    reg  [3:0]          cfg_f_code_v = 4'd1;
    reg                 lvl_valid = 1'b0;
    reg  [12*LANES-1:0] lvl_data = 0;
    reg  [3:0]          lvl_block = 4'd0;
    reg  [1:0]          lvl_mode = 2'd0;
    reg                 lvl_last = 1'b0;
    reg                 lvl_mb_last = 1'b0;
    reg                 scale_valid = 1'b0;
    reg                 scale_ready = 1'b0;
    reg  [62:0]         hdr_mv = 63'd0;
    reg  [31:0]         hdr_pmv = 32'd0;
    reg                 hdr_row_first = 1'b0;
    reg                 hdr_quant = 1'b0;
    reg  [23:0]         hdr_dc_pred = 24'd0;
    wire                cost_valid;
    wire [1:0]          cost_mode;
    wire [15:0]         cost_frame;
    wire [15:0]         cost_field;
    wire [5:0]          cbp_frame;
    wire [5:0]          cbp_field;
    wire [31:0]         cost_dc;
    wire                cost_mb_last;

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

    // Expected reports in order
    typedef struct {
        int mode;
        int frame;
        int field;
        int pattern_frame;
        int pattern_field;
        int dc[4];
        bit mb_last;
    } report_t;

    report_t expected[$];
    integer  errors = 0;
    integer  reports = 0;
    integer  gap_percent = 0;

    always @(posedge clk) begin
        if (rst_n && cost_valid) begin
            report_t e;
            if (expected.size() == 0) begin
                $display("FAIL: unexpected cost report");
                errors = errors + 1;
            end else begin
                e = expected.pop_front();
                if (cost_mode !== e.mode || cost_frame !== e.frame || cost_field !== e.field
                    || cbp_frame !== e.pattern_frame || cbp_field !== e.pattern_field || cost_mb_last !== e.mb_last
                    || (e.mode == 0 && (cost_dc[7:0] !== e.dc[0] || cost_dc[15:8] !== e.dc[1]
                                        || cost_dc[23:16] !== e.dc[2] || cost_dc[31:24] !== e.dc[3]))) begin
                    $display("FAIL: report %0d mode %0d: frame %0d/%0d field %0d/%0d cbp %0d/%0d %0d/%0d dc %h",
                             reports, e.mode, cost_frame, e.frame, cost_field, e.field,
                             cbp_frame, e.pattern_frame, cbp_field, e.pattern_field, cost_dc);
                    errors = errors + 1;
                end
            end
            reports = reports + 1;
        end
    end

    // Level profiles
    localparam SPARSE = 0;
    localparam DENSE = 1;
    localparam ESCAPES = 2;
    localparam LONG_RUN = 3;
    localparam EMPTY = 4;
    localparam BOUNDARY = 5;
    localparam FIRST_ONE = 6;

    int levels[10][64];

    function automatic int signed_level(int magnitude);
        return ($urandom % 2) ? -magnitude : magnitude;
    endfunction

    // Levels at the edges of the tables: the last entry of a run and the one after it
    function automatic void boundary_block(ref int block[64], input bit b15);
        int position = 0;
        int run;
        int_list_t row;
        while (position < 64) begin
            run = $urandom % 34;
            row = b15 ? b15_row(run) : b14_row(run);
            position = position + run;
            if (position >= 64) break;
            block[position] = signed_level(row.size() + ($urandom % 2));
            if (block[position] == 0) block[position] = 1;
            position = position + 1;
        end
    endfunction

    function automatic void fill_block(int b, int profile, bit intra, bit b15);
        int start = intra ? 1 : 0;
        for (int i = 0; i < 64; i++) levels[b][i] = 0;
        case (profile)
            SPARSE: begin
                for (int i = start; i < 64; i++) begin
                    if ($urandom % 100 < 80 / (1 + i / 4)) levels[b][i] = signed_level(1 + $urandom % 4);
                end
            end
            DENSE: begin
                for (int i = start; i < 64; i++) begin
                    if ($urandom % 3 != 0) levels[b][i] = signed_level(1 + $urandom % (i < 8 ? 60 : 6));
                end
            end
            ESCAPES: begin
                for (int i = start; i < 64; i++) begin
                    if ($urandom % 4 == 0) levels[b][i] = signed_level(($urandom % 2) ? 2047 : 1 + $urandom % 2047);
                end
            end
            LONG_RUN: begin
                levels[b][63 - ($urandom % 3)] = signed_level(1 + $urandom % 3);
                if ($urandom % 2) levels[b][start] = signed_level(1);
            end
            BOUNDARY: begin
                boundary_block(levels[b], b15);
            end
            FIRST_ONE: begin
                levels[b][0] = signed_level(1);
                if ($urandom % 2) levels[b][1 + $urandom % 62] = signed_level(1 + $urandom % 3);
            end
            default: begin
            end
        endcase
        if (intra) levels[b][0] = $urandom % 256;
        if (intra && profile == EMPTY && ($urandom % 2)) levels[b][0] = ($urandom % 2) ? 0 : 255;
    endfunction

    // Stream one pass, then queue its expected report
    task automatic drive_pass(int mode, bit mb_last, int pmv[4], int dc_pred[3]);
        report_t e;
        bit      intra = (mode == 0);
        bit      b15 = intra && cfg_intra_vlc;
        int      bits[10];
        bit      coded[10];
        int      prev;
        int      header_frame;
        int      header_field;
        int      motion;
        int      profile;

        // Levels and block bits
        for (int b = 0; b < 10; b++) begin
            profile = $urandom % 7;
            fill_block(b, profile, intra, b15);
            bits[b] = block_bits(levels[b], intra, b15, coded[b]);
        end
        if (intra) begin
            prev = dc_pred[0];
            for (int b = 0; b < 4; b++) begin
                bits[b] += dc_bits(levels[b][0] - prev, 0);
                prev = levels[b][0];
            end
            prev = dc_pred[0];
            for (int b = 4; b < 8; b++) begin
                bits[b] += dc_bits(levels[b][0] - prev, 0);
                prev = levels[b][0];
            end
            bits[8] += dc_bits(levels[8][0] - dc_pred[1], 1);
            bits[9] += dc_bits(levels[9][0] - dc_pred[2], 1);
        end
        e.mode = mode;
        e.pattern_frame = {coded[0], coded[1], coded[2], coded[3], coded[8], coded[9]};
        e.pattern_field = {coded[4], coded[5], coded[6], coded[7], coded[8], coded[9]};
        motion = motion_bits(mode, longint'(hdr_mv), pmv, cfg_f_code_h, cfg_f_code_v);
        header_frame = header_bits(mode, cfg_p_picture, hdr_quant, e.pattern_frame, motion);
        header_field = header_bits(mode, cfg_p_picture, hdr_quant, e.pattern_field, motion);
        e.frame = header_frame + bits[0] + bits[1] + bits[2] + bits[3] + bits[8] + bits[9];
        e.field = header_field + bits[4] + bits[5] + bits[6] + bits[7] + bits[8] + bits[9];
        e.dc[0] = levels[3][0];
        e.dc[1] = levels[7][0];
        e.dc[2] = levels[8][0];
        e.dc[3] = levels[9][0];
        e.mb_last = mb_last;
        expected.push_back(e);

        // Beats
        for (int b = 0; b < 10; b++) begin
            for (int beat = 0; beat < BEATS; beat++) begin
                while ($urandom % 100 < gap_percent) begin
                    @(negedge clk);
                    lvl_valid = 1'b0;
                end
                @(negedge clk);
                lvl_valid = 1'b1;
                for (int k = 0; k < LANES; k++) begin
                    lvl_data[12*k +: 12] = levels[b][LANES * beat + k];
                end
                lvl_block = b;
                lvl_mode = mode;
                lvl_last = (beat == BEATS - 1);
                lvl_mb_last = mb_last && (b == 9) && (beat == BEATS - 1);
            end
        end
        @(negedge clk);
        lvl_valid = 1'b0;
    endtask

    function automatic int random_vector(int width);
        return int'($urandom % (1 << width)) - (1 << (width - 1));
    endfunction

    // One macroblock with its context and passes
    task automatic drive_macroblock(bit row_first, int modes);
        int pmv[4];
        int pmv_field[4];
        int dc_pred[3];
        longint mv;
        int last_mode;
        mv = 0;
        mv |= longint'(random_vector(8) & 8'hFF);
        mv |= longint'(random_vector(7) & 7'h7F) << 8;
        mv |= longint'(random_vector(8) & 8'hFF) << 15;
        mv |= longint'(random_vector(6) & 6'h3F) << 23;
        mv |= longint'($urandom % 2) << 29;
        mv |= longint'(random_vector(8) & 8'hFF) << 30;
        mv |= longint'(random_vector(6) & 6'h3F) << 38;
        mv |= longint'($urandom % 2) << 44;
        mv |= longint'(random_vector(8) & 8'hFF) << 45;
        mv |= longint'(random_vector(6) & 6'h3F) << 53;
        mv |= longint'(($urandom % 3) == 0 ? 0 : (($urandom % 2) ? 1 : 3)) << 59;
        mv |= longint'(($urandom % 3) == 0 ? 0 : (($urandom % 2) ? 1 : 3)) << 61;
        @(negedge clk);
        hdr_mv = mv[62:0];
        hdr_pmv = $urandom;
        hdr_pmv[15] = hdr_pmv[14];
        hdr_pmv[31] = hdr_pmv[30];
        hdr_row_first = row_first;
        hdr_quant = $urandom % 2;
        hdr_dc_pred = $urandom;
        scale_valid = 1'b1;
        scale_ready = 1'b1;
        @(negedge clk);
        scale_valid = 1'b0;
        scale_ready = 1'b0;
        for (int i = 0; i < 4; i++) pmv[i] = row_first ? 0 : field(longint'(hdr_pmv), 8 * i, 8);
        for (int i = 0; i < 3; i++) dc_pred[i] = row_first ? 128 : hdr_dc_pred[8 * i +: 8];
        last_mode = 0;
        for (int m = 0; m < 4; m++) begin
            if (modes[m]) last_mode = m;
        end
        for (int m = 0; m < 4; m++) begin
            if (modes[m]) drive_pass(m, m == last_mode, pmv, dc_pred);
        end
    endtask

    integer mb;
    integer picture;

    initial begin
        $display("bit counter: %0d lanes", LANES);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        for (picture = 0; picture < 18; picture = picture + 1) begin
            @(negedge clk);
            cfg_p_picture = (picture % 4) != 0;
            cfg_intra_vlc = (picture % 8) >= 4;
            cfg_f_code_h = 1 + picture % 9;
            cfg_f_code_v = 1 + (picture * 4) % 9;
            gap_percent = (picture % 2) ? 30 : 0;
            for (mb = 0; mb < 12; mb = mb + 1) begin
                if (cfg_p_picture) begin
                    drive_macroblock(mb % 5 == 0, 1 | ($urandom % 16));
                end else begin
                    drive_macroblock(mb % 5 == 0, 1);
                end
            end
            repeat (8) @(negedge clk);
            $display("bit counter: picture %0d (%s, Table %s, f_code %0d/%0d), %0d reports, %0d errors",
                     picture, cfg_p_picture ? "P" : "I", cfg_intra_vlc ? "B-15" : "B-14",
                     cfg_f_code_h, cfg_f_code_v, reports, errors);
        end
        if (expected.size() != 0) begin
            $display("FAIL: %0d reports missing", expected.size());
            errors = errors + 1;
        end
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
