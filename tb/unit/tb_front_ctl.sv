// Front-end control testbench
`timescale 1ns/1ps
module tb_front_ctl;

    parameter int LANES = 4;

    localparam int MAX_MB = 256;
    localparam int PASS_CYCLES = 640 / LANES;
    localparam int SHORT_PASSES = (LANES == 8) ? 2 : 1;

    logic clk = 1'b0;
    logic rst_n = 1'b0;
    always #5 clk = ~clk;

    // Settings and loop-side inputs
    logic       pic_start = 1'b0;
    logic       cfg_p_picture = 1'b0;
    logic [6:0] cfg_width_mb = 7'd1;
    logic [6:0] cfg_height_mb = 7'd1;
    logic [6:0] cfg_first_row = 7'd0;
    logic [6:0] cfg_row_count = 7'd1;
    logic       rec_moved_last;

    // Ports
    logic        cur_valid;
    logic        cur_ready;
    logic [31:0] cur_data;
    logic        mv_valid;
    logic        mv_ready;
    logic [63:0] mv_data;
    logic        ref_valid;
    logic        ref_ready;
    logic [63:0] ref_data;

    // Nets between the units and to their neighbours
    logic        busy;
    logic        pic_done;
    logic        vec_err;
    logic        seq_start;
    logic [12:0] seq_mb_total;
    logic        cur_in_done;
    logic [15:0] cur_in_act;
    logic        mv_in_valid;
    logic [62:0] mv_in_record;
    logic [3:0]  mv_in_removed;
    logic        seq_mv_pop;
    logic [12:0] refill_cols;
    logic        ctx_valid;
    logic        ctx_ready;
    logic [6:0]  ctx_mb_x;
    logic [6:0]  ctx_mb_y;
    logic        ctx_row_first;
    logic        ctx_stripe_last;
    logic [7:0]  ctx_removed;
    logic [62:0] ctx_mv;
    logic [15:0] ctx_act;
    logic        go_valid;
    logic        go_ready;
    logic [2:0]  go_slot;
    logic        go_half;
    logic [3:0]  go_modes;
    logic [62:0] go_mv;
    logic        window_open;
    logic        refill_first;
    logic        front_done;
    logic        win_wr_valid;
    logic        win_wr_ready;
    logic [2:0]  win_wr_mem;
    logic [8:0]  win_wr_addr;
    logic [31:0] win_wr_data;
    logic        win_wr_odd_valid;
    logic        win_wr_odd_ready;
    logic [2:0]  win_wr_odd_mem;
    logic [8:0]  win_wr_odd_addr;
    logic [31:0] win_wr_odd_data;
    logic        cur_rw_en;
    logic        cur_rw_we;
    logic [3:0]  cur_rw_mask;
    logic [7:0]  cur_rw_addr;
    logic [31:0] cur_rw_wdata;
    logic [31:0] cur_rw_rdata;
    logic [31:0] cur_r_rdata;

    mdu_seq #(
        .LANES (LANES)
    ) u_seq (
        .clk             (clk),
        .rst_n           (rst_n),
        .pic_start       (pic_start),
        .cfg_p_picture   (cfg_p_picture),
        .cfg_width_mb    (cfg_width_mb),
        .cfg_first_row   (cfg_first_row),
        .cfg_row_count   (cfg_row_count),
        .busy            (busy),
        .pic_done        (pic_done),
        .rec_moved_last  (rec_moved_last),
        .seq_start       (seq_start),
        .seq_mb_total    (seq_mb_total),
        .cur_in_done     (cur_in_done),
        .cur_in_act      (cur_in_act),
        .mv_in_valid     (mv_in_valid),
        .mv_in_record    (mv_in_record),
        .mv_in_removed   (mv_in_removed),
        .seq_mv_pop      (seq_mv_pop),
        .refill_cols     (refill_cols),
        .ctx_valid       (ctx_valid),
        .ctx_ready       (ctx_ready),
        .ctx_mb_x        (ctx_mb_x),
        .ctx_mb_y        (ctx_mb_y),
        .ctx_row_first   (ctx_row_first),
        .ctx_stripe_last (ctx_stripe_last),
        .ctx_removed     (ctx_removed),
        .ctx_mv          (ctx_mv),
        .ctx_act         (ctx_act),
        .go_valid        (go_valid),
        .go_ready        (go_ready),
        .go_slot         (go_slot),
        .go_half         (go_half),
        .go_modes        (go_modes),
        .go_mv           (go_mv),
        .window_open     (window_open),
        .refill_first    (refill_first)
    );

    mdu_cur_in #(
        .LANES (LANES)
    ) u_cur_in (
        .clk          (clk),
        .rst_n        (rst_n),
        .cur_valid    (cur_valid),
        .cur_ready    (cur_ready),
        .cur_data     (cur_data),
        .cur_rw_en    (cur_rw_en),
        .cur_rw_we    (cur_rw_we),
        .cur_rw_mask  (cur_rw_mask),
        .cur_rw_addr  (cur_rw_addr),
        .cur_rw_wdata (cur_rw_wdata),
        .seq_start    (seq_start),
        .seq_mb_total (seq_mb_total),
        .front_done   (front_done),
        .cur_in_done  (cur_in_done),
        .cur_in_act   (cur_in_act)
    );

    mdu_mv_in #(
        .LANES (LANES)
    ) u_mv_in (
        .clk           (clk),
        .rst_n         (rst_n),
        .mv_valid      (mv_valid),
        .mv_ready      (mv_ready),
        .mv_data       (mv_data),
        .seq_start     (seq_start),
        .seq_mb_total  (seq_mb_total),
        .cfg_p_picture (cfg_p_picture),
        .cfg_width_mb  (cfg_width_mb),
        .cfg_height_mb (cfg_height_mb),
        .cfg_first_row (cfg_first_row),
        .vec_err       (vec_err),
        .mv_in_valid   (mv_in_valid),
        .mv_in_record  (mv_in_record),
        .mv_in_removed (mv_in_removed),
        .seq_mv_pop    (seq_mv_pop)
    );

    mdu_refill #(
        .LANES (LANES)
    ) u_refill (
        .clk              (clk),
        .rst_n            (rst_n),
        .ref_valid        (ref_valid),
        .ref_ready        (ref_ready),
        .ref_data         (ref_data),
        .seq_start        (seq_start),
        .seq_mb_total     (seq_mb_total),
        .cfg_p_picture    (cfg_p_picture),
        .cfg_width_mb     (cfg_width_mb),
        .front_done       (front_done),
        .win_wr_valid     (win_wr_valid),
        .win_wr_ready     (win_wr_ready),
        .win_wr_mem       (win_wr_mem),
        .win_wr_addr      (win_wr_addr),
        .win_wr_data      (win_wr_data),
        .win_wr_odd_valid (win_wr_odd_valid),
        .win_wr_odd_ready (win_wr_odd_ready),
        .win_wr_odd_mem   (win_wr_odd_mem),
        .win_wr_odd_addr  (win_wr_odd_addr),
        .win_wr_odd_data  (win_wr_odd_data),
        .refill_cols      (refill_cols)
    );

    mdu_sram_256x32 u_cur_mem (
        .clk      (clk),
        .rw_en    (cur_rw_en),
        .rw_we    (cur_rw_we),
        .rw_mask  (cur_rw_mask),
        .rw_addr  (cur_rw_addr),
        .rw_wdata (cur_rw_wdata),
        .rw_rdata (cur_rw_rdata),
        .r_en     (1'b0),
        .r_addr   (8'd0),
        .r_rdata  (cur_r_rdata)
    );

    // Picture under test
    int pic_id = 0;
    bit sending = 1'b0;
    bit between = 1'b1;
    bit pic_p = 1'b0;
    int width = 1;
    int height = 1;
    int first_row = 0;
    int row_count = 1;
    int total = 1;

    logic [31:0] cur_word [MAX_MB][96];
    logic [63:0] mv_record [MAX_MB];
    logic [3:0]  exp_removed [MAX_MB];
    int          exp_act [MAX_MB];
    int          exp_slot [MAX_MB];
    int          exp_errors = 0;

    // Knobs, in percent or cycles
    int cur_gap = 0;
    int mv_gap = 0;
    int ref_gap = 0;
    int ctx_pct = 100;
    int grant_pct = 100;
    int pred_min = 640;
    int pred_max = 640;
    int pred_idle = 0;
    int pred_per_pass = 0;
    int directed_pct = 50;

    // Tallies
    int errors = 0;
    int cycle = 0;
    int cur_taken = 0;
    int mv_taken = 0;
    int ref_taken = 0;
    int ctx_count = 0;
    int go_count = 0;
    int done_count = 0;
    int vec_err_count = 0;
    int max_go_wait = 0;
    int max_go_late = 0;
    int first_go_cycle = 0;
    int start_cycle = 0;
    int last_done_cycle = 0;
    int grant_count = 0;
    int removed_tally [4];
    int kept_tally [4];
    int prime_off_tally = 0;
    int vec_err_records = 0;

    // Arrival of each macroblock's inputs and of each stripe column
    int pel_in_cycle [MAX_MB];
    int rec_in_cycle [MAX_MB];
    int ctx_cycle [MAX_MB];
    int col_words [MAX_MB];
    int col_done_cycle [MAX_MB];
    int short_mbs = 0;
    int short_waits = 0;

    // Eight-lane starts ahead of the window, and the refill going first
    int early_mbs = 0;
    int early_starts = 0;
    int max_read_late = 0;
    int first_high_cycles = 0;
    int first_high_first = 0;
    int first_high_total = 0;
    int first_high_first_total = 0;

    always @(posedge clk) begin
        cycle <= cycle + 1;
    end

    // Stop a run that hangs
    always @(posedge clk) begin
        if (cycle > 3000000) begin
            $fatal(1, "FAIL tb_front_ctl: no end after %0d cycles, %0d errors", cycle, errors);
        end
    end

    task automatic fail(string message);
        errors++;
        if (errors <= 20) begin
            $display("ERROR at cycle %0d: %s", cycle, message);
        end
    endtask

    // Reference pels of the window, distinct for every picture
    function automatic logic [7:0] ref_pel(int plane, int line, int x);
        logic [31:0] h;
        h = pic_id * 32'd1000003 + plane * 32'd7919 + (line + 64) * 32'd131 + (x + 16) * 32'd17;
        h = h ^ (h >> 13);
        h = h * 32'h5bd1e995;
        h = h ^ (h >> 15);
        return h[7:0];
    endfunction

    function automatic logic [63:0] ref_beat(int index);
        int column;
        int beat;
        int row;
        int c;
        int y;
        int line;
        logic [63:0] value;
        column = index / 192;
        beat = index % 192;
        row = column / width;
        c = column % width;
        y = first_row + row;
        for (int j = 0; j < 8; j++) begin
            if (beat < 128) begin
                line = 16 * y - 24 + beat / 2;
                value[8*j +: 8] = ref_pel(0, line, 16 * c + 8 * (beat % 2) + j);
            end else if (beat < 160) begin
                line = 8 * y - 12 + beat - 128;
                value[8*j +: 8] = ref_pel(1, line, 8 * c + j);
            end else begin
                line = 8 * y - 12 + beat - 160;
                value[8*j +: 8] = ref_pel(2, line, 8 * c + j);
            end
        end
        return value;
    endfunction

    // Activity of one macroblock, straight from the definition
    function automatic int act_of(int m);
        int s1;
        int s2;
        int v;
        int least;
        int line;
        int x;
        int p;
        least = 1 << 30;
        for (int b = 0; b < 8; b++) begin
            s1 = 0;
            s2 = 0;
            for (int r = 0; r < 8; r++) begin
                for (int c = 0; c < 8; c++) begin
                    if (b < 4) begin
                        line = (b / 2) * 8 + r;
                    end else begin
                        line = 2 * r + (b - 4) / 2;
                    end
                    x = (b % 2) * 8 + c;
                    p = cur_word[m][4 * line + x / 4][8 * (x % 4) +: 8];
                    s1 += p;
                    s2 += p * p;
                end
            end
            v = (64 * s2 - s1 * s1) >>> 12;
            if (v < least) begin
                least = v;
            end
        end
        return least + 1;
    endfunction

    // Pels of one macroblock in one of several shapes
    task automatic make_pels(int m);
        int kind;
        int base;
        logic [7:0] p;
        kind = (m * 7 + pic_id * 3) % 8;
        base = $urandom_range(0, 255);
        for (int i = 0; i < 96; i++) begin
            for (int k = 0; k < 4; k++) begin
                int line;
                int x;
                line = i / 4;
                x = 4 * (i % 4) + k;
                p = 8'($urandom_range(0, 255));
                if (i < 64) begin
                    case (kind)
                        1: p = 8'(base);
                        2: p = ((line + x) % 2 == 1) ? 8'd255 : 8'd0;
                        3: if (line % 2 == 0 && x >= 8) p = 8'(base);
                        4: p = 8'($urandom_range(100, 110));
                        5: p = (line % 2 == 1) ? 8'd255 : 8'd0;
                        6: if (line >= 8 && x < 8) p = 8'(base + (line & 1));
                        default: ;
                    endcase
                end
                cur_word[m][i][8*k +: 8] = p;
            end
        end
    endtask

    // Vector checks, straight from the specification
    function automatic bit frame_ok(int vx, int vy, int mb_x, int mb_y, int w, int h);
        int x0;
        int y0;
        x0 = 16 * mb_x;
        y0 = 16 * mb_y;
        if (vx < -96 || vx > 95 || vy < -48 || vy > 47) return 1'b0;
        if (x0 + (vx >>> 1) < 0) return 1'b0;
        if (x0 + 15 + ((vx + 1) >>> 1) > 16 * w - 1) return 1'b0;
        if (y0 + (vy >>> 1) < 0) return 1'b0;
        if (y0 + 15 + ((vy + 1) >>> 1) > 16 * h - 1) return 1'b0;
        return 1'b1;
    endfunction

    function automatic bit field_ok(int vx, int vy, int mb_x, int mb_y, int w, int h);
        int x0;
        int y0;
        x0 = 16 * mb_x;
        y0 = 8 * mb_y;
        if (vx < -96 || vx > 95 || vy < -24 || vy > 23) return 1'b0;
        if (x0 + (vx >>> 1) < 0) return 1'b0;
        if (x0 + 15 + ((vx + 1) >>> 1) > 16 * w - 1) return 1'b0;
        if (y0 + (vy >>> 1) < 0) return 1'b0;
        if (y0 + 7 + ((vy + 1) >>> 1) > 8 * h - 1) return 1'b0;
        return 1'b1;
    endfunction

    function automatic int derive(int v, int m, int offset);
        return ((v * m + ((v > 0) ? 1 : 0)) >>> 1) + offset;
    endfunction

    function automatic int clamp(int v, int low, int high);
        if (v < low) return low;
        if (v > high) return high;
        return v;
    endfunction

    // Pick vector components at and around every limit
    function automatic int pick_x(int mb_x, bit prime);
        int r;
        int right;
        right = 32 * (width - 1 - mb_x);
        r = $urandom_range(0, prime ? 19 : 15);
        case (r)
            0: return -97;
            1: return -96;
            2: return -95;
            3: return 94;
            4: return 95;
            5: return 96;
            6: return clamp(-32 * mb_x - 1, -128, 127);
            7: return clamp(-32 * mb_x, -128, 127);
            8: return clamp(-32 * mb_x + 1, -128, 127);
            9: return clamp(right - 1, -128, 127);
            10: return clamp(right, -128, 127);
            11: return clamp(right + 1, -128, 127);
            12, 13: return int'($urandom_range(0, 40)) - 20;
            16: return int'($urandom_range(0, 6)) + 61;
            17: return -int'($urandom_range(0, 6)) - 61;
            18: return int'($urandom_range(0, 6)) + 29;
            19: return -int'($urandom_range(0, 6)) - 29;
            default: return int'($urandom_range(0, 255)) - 128;
        endcase
    endfunction

    function automatic int pick_frame_y(int mb_y);
        int r;
        int below;
        below = 32 * (height - 1 - mb_y);
        r = $urandom_range(0, 15);
        case (r)
            0: return -49;
            1: return -48;
            2: return -47;
            3: return 46;
            4: return 47;
            5: return 48;
            6: return clamp(-32 * mb_y - 1, -64, 63);
            7: return clamp(-32 * mb_y, -64, 63);
            8: return clamp(-32 * mb_y + 1, -64, 63);
            9: return clamp(below - 1, -64, 63);
            10: return clamp(below, -64, 63);
            11: return clamp(below + 1, -64, 63);
            12, 13: return int'($urandom_range(0, 20)) - 10;
            default: return int'($urandom_range(0, 127)) - 64;
        endcase
    endfunction

    function automatic int pick_field_y(int mb_y, bit prime);
        int r;
        int below;
        below = 16 * (height - 1 - mb_y);
        r = $urandom_range(0, prime ? 17 : 15);
        case (r)
            0: return -25;
            1: return -24;
            2: return -23;
            3: return 22;
            4: return 23;
            5: return 24;
            6: return clamp(-16 * mb_y - 1, -32, 31);
            7: return clamp(-16 * mb_y, -32, 31);
            8: return clamp(-16 * mb_y + 1, -32, 31);
            9: return clamp(below - 1, -32, 31);
            10: return clamp(below, -32, 31);
            11: return clamp(below + 1, -32, 31);
            12, 13: return int'($urandom_range(0, 10)) - 5;
            16: return int'($urandom_range(0, 3)) + 14;
            17: return -int'($urandom_range(0, 3)) - 15;
            default: return int'($urandom_range(0, 63)) - 32;
        endcase
    endfunction

    function automatic int pick_dm();
        int r;
        r = $urandom_range(0, 9);
        if (r < 4) return 0;
        if (r < 6) return 1;
        if (r < 8) return -1;
        if (r == 8) return -2;
        return int'($urandom_range(0, 3)) - 2;
    endfunction

    // Outcome of the mode that holds component j, the others taken from base
    int base [10];

    function automatic bit single_ok(int j, int v, int mb_x, int mb_y, int w, int h);
        int c [10];
        for (int i = 0; i < 10; i++) begin
            c[i] = base[i];
        end
        c[j] = v;
        case (j)
            0, 1: return frame_ok(c[0], c[1], mb_x, mb_y, w, h);
            2, 3: return field_ok(c[2], c[3], mb_x, mb_y, w, h);
            4, 5: return field_ok(c[4], c[5], mb_x, mb_y, w, h);
            default: begin
                if (c[8] == -2 || c[9] == -2) return 1'b0;
                return field_ok(c[6], c[7], mb_x, mb_y, w, h)
                    && field_ok(derive(c[6], 1, c[8]), derive(c[7], 1, -1 + c[9]), mb_x, mb_y, w, h)
                    && field_ok(derive(c[6], 3, c[8]), derive(c[7], 3, 1 + c[9]), mb_x, mb_y, w, h);
            end
        endcase
    endfunction

    // Tally a value that sits on a limit: side (low, high), inside or outside, window range or picture edge
    int limit_hits [10][2][2][2];
    string component_name [8] = '{"fr_x", "fr_y", "f0_x", "f0_y", "f1_x", "f1_y", "dp_x", "dp_y"};

    task automatic tally_limit(int j, int v, int mb_x, int mb_y);
        bit here;
        bit above;
        bit below;
        bit free_here;
        bit free_above;
        bit free_below;
        here = single_ok(j, v, mb_x, mb_y, width, height);
        above = single_ok(j, v + 1, mb_x, mb_y, width, height);
        below = single_ok(j, v - 1, mb_x, mb_y, width, height);
        free_here = single_ok(j, v, 60, 34, 120, 68);
        free_above = single_ok(j, v + 1, 60, 34, 120, 68);
        free_below = single_ok(j, v - 1, 60, 34, 120, 68);
        if (here && !above) limit_hits[j][1][0][(free_here && !free_above) ? 0 : 1]++;
        if (!here && below) limit_hits[j][1][1][(!free_here && free_below) ? 0 : 1]++;
        if (here && !below) limit_hits[j][0][0][(free_here && !free_below) ? 0 : 1]++;
        if (!here && above) limit_hits[j][0][1][(!free_here && free_above) ? 0 : 1]++;
    endtask

    // Find where the outcome of one component flips and take a value on either side
    function automatic int pick_limit(int j, int mb_x, int mb_y);
        int low;
        int high;
        int count;
        int flips [16];
        int edges;
        int edge_flips [16];
        case (j)
            0, 2, 4, 6: begin
                low = -128;
                high = 127;
            end
            1: begin
                low = -64;
                high = 63;
            end
            3, 5, 7: begin
                low = -32;
                high = 31;
            end
            default: begin
                low = -1;
                high = 1;
            end
        endcase
        count = 0;
        edges = 0;
        for (int v = low; v < high; v++) begin
            if (count < 16 && single_ok(j, v, mb_x, mb_y, width, height) != single_ok(j, v + 1, mb_x, mb_y, width, height)) begin
                flips[count] = v;
                count++;
                if (single_ok(j, v, 60, 34, 120, 68) == single_ok(j, v + 1, 60, 34, 120, 68)) begin
                    edge_flips[edges] = v;
                    edges++;
                end
            end
        end
        if (count == 0) begin
            return low + int'($urandom_range(0, high - low));
        end
        if (edges > 0 && $urandom_range(0, 9) < 7) begin
            return edge_flips[$urandom_range(0, edges - 1)] + int'($urandom_range(0, 1));
        end
        return flips[$urandom_range(0, count - 1)] + int'($urandom_range(0, 1));
    endfunction

    // Build one record and the modes it removes
    task automatic make_record(int m, int mb_x, int mb_y);
        int fr_x;
        int fr_y;
        int f0_x;
        int f0_y;
        int f1_x;
        int f1_y;
        int dp_x;
        int dp_y;
        int dm_x;
        int dm_y;
        bit near_zero;
        bit directed;
        int component;
        int value;
        bit frame_bad;
        bit field_bad;
        bit prime_bad;
        bit prime_off;
        logic [63:0] r;
        near_zero = ($urandom_range(0, 3) == 0);
        directed = ($urandom_range(0, 99) < directed_pct);
        fr_x = near_zero ? int'($urandom_range(0, 16)) - 8 : pick_x(mb_x, 1'b0);
        fr_y = near_zero ? int'($urandom_range(0, 8)) - 4 : pick_frame_y(mb_y);
        f0_x = near_zero ? int'($urandom_range(0, 16)) - 8 : pick_x(mb_x, 1'b0);
        f0_y = near_zero ? int'($urandom_range(0, 8)) - 4 : pick_field_y(mb_y, 1'b0);
        f1_x = near_zero ? int'($urandom_range(0, 16)) - 8 : pick_x(mb_x, 1'b0);
        f1_y = near_zero ? int'($urandom_range(0, 8)) - 4 : pick_field_y(mb_y, 1'b0);
        dp_x = near_zero ? int'($urandom_range(0, 16)) - 8 : pick_x(mb_x, 1'b1);
        dp_y = near_zero ? int'($urandom_range(0, 8)) - 4 : pick_field_y(mb_y, 1'b1);
        dm_x = pick_dm();
        dm_y = pick_dm();

        // Some records vary one component alone, to hit each limit exactly
        if (directed) begin
            // Dual-prime limits are reached less often, so they are drawn twice as often
            component = $urandom_range(0, 11);
            if (component >= 10) begin
                component = component - 4;
            end
            for (int i = 0; i < 10; i++) begin
                base[i] = 0;
            end
            if (component >= 6 && $urandom_range(0, 1) == 1) begin
                base[8] = int'($urandom_range(0, 2)) - 1;
                base[9] = int'($urandom_range(0, 2)) - 1;
                base[6] = int'($urandom_range(0, 6)) - 3;
                base[7] = int'($urandom_range(0, 6)) - 3;
            end
            value = pick_limit(component, mb_x, mb_y);
            fr_x = (component == 0) ? value : base[0];
            fr_y = (component == 1) ? value : base[1];
            f0_x = (component == 2) ? value : base[2];
            f0_y = (component == 3) ? value : base[3];
            f1_x = (component == 4) ? value : base[4];
            f1_y = (component == 5) ? value : base[5];
            dp_x = (component == 6) ? value : base[6];
            dp_y = (component == 7) ? value : base[7];
            dm_x = (component == 8) ? value : base[8];
            dm_y = (component == 9) ? value : base[9];
            tally_limit(component, value, mb_x, mb_y);
        end

        r = 64'd0;
        r[7:0] = 8'(fr_x);
        r[14:8] = 7'(fr_y);
        r[22:15] = 8'(f0_x);
        r[28:23] = 6'(f0_y);
        r[29] = $urandom_range(0, 1);
        r[37:30] = 8'(f1_x);
        r[43:38] = 6'(f1_y);
        r[44] = $urandom_range(0, 1);
        r[52:45] = 8'(dp_x);
        r[58:53] = 6'(dp_y);
        r[60:59] = 2'(dm_x);
        r[62:61] = 2'(dm_y);
        mv_record[m] = r;

        frame_bad = !frame_ok(fr_x, fr_y, mb_x, mb_y, width, height);
        field_bad = !(field_ok(f0_x, f0_y, mb_x, mb_y, width, height) && field_ok(f1_x, f1_y, mb_x, mb_y, width, height));
        prime_off = (dm_x == -2) || (dm_y == -2);
        prime_bad = !(field_ok(dp_x, dp_y, mb_x, mb_y, width, height)
            && field_ok(derive(dp_x, 1, dm_x), derive(dp_y, 1, -1 + dm_y), mb_x, mb_y, width, height)
            && field_ok(derive(dp_x, 3, dm_x), derive(dp_y, 3, 1 + dm_y), mb_x, mb_y, width, height));
        exp_removed[m] = {prime_bad || prime_off, field_bad, frame_bad, 1'b0};
        if (frame_bad || field_bad || (prime_bad && !prime_off)) begin
            exp_errors++;
            vec_err_records++;
        end
        if (prime_off) begin
            prime_off_tally++;
        end
        for (int mode = 1; mode < 4; mode++) begin
            if (exp_removed[m][mode]) begin
                removed_tally[mode]++;
            end else begin
                kept_tally[mode]++;
            end
        end
    endtask

    // Current-pel sender
    int cur_index = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cur_valid <= 1'b0;
            cur_data <= 32'd0;
            cur_index <= 0;
        end else begin
            int index;
            bit hold;
            index = cur_index;
            hold = cur_valid && !cur_ready;
            if (cur_valid && cur_ready) begin
                if (!sending || cur_index >= 96 * total) begin
                    fail("cur_* took a word outside the stripe");
                end else begin
                    cur_taken++;
                    index = cur_index + 1;
                    if (index % 96 == 0) begin
                        pel_in_cycle[index / 96 - 1] = cycle;
                    end
                end
            end
            if (pic_start) begin
                index = 0;
                hold = 1'b1;
            end
            cur_index <= index;
            if (pic_start) begin
                cur_valid <= 1'b0;
            end else if (!hold) begin
                if (sending && !pic_start && index < 96 * total) begin
                    cur_valid <= ($urandom_range(0, 99) >= cur_gap);
                    cur_data <= cur_word[index / 96][index % 96];
                end else begin
                    cur_valid <= ($urandom_range(0, 99) < 30);
                    cur_data <= $urandom;
                end
            end
        end
    end

    // Record sender
    int mv_index = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            mv_valid <= 1'b0;
            mv_data <= 64'd0;
            mv_index <= 0;
        end else begin
            int index;
            bit hold;
            index = mv_index;
            hold = mv_valid && !mv_ready;
            if (mv_valid && mv_ready) begin
                if (!sending || !pic_p || mv_index >= total) begin
                    fail("mv_* took a record outside a P stripe");
                end else begin
                    mv_taken++;
                    rec_in_cycle[mv_index] = cycle;
                    index = mv_index + 1;
                end
            end
            if (pic_start) begin
                index = 0;
                hold = 1'b1;
            end
            mv_index <= index;
            if (pic_start) begin
                mv_valid <= 1'b0;
            end else if (!hold) begin
                if (sending && pic_p && !pic_start && index < total) begin
                    mv_valid <= ($urandom_range(0, 99) >= mv_gap);
                    mv_data <= mv_record[index];
                end else begin
                    mv_valid <= ($urandom_range(0, 99) < 30);
                    mv_data <= {$urandom, $urandom};
                end
            end
        end
    end

    // Refill sender
    int ref_index = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ref_valid <= 1'b0;
            ref_data <= 64'd0;
            ref_index <= 0;
        end else begin
            int index;
            bit hold;
            index = ref_index;
            hold = ref_valid && !ref_ready;
            if (ref_valid && ref_ready) begin
                if (!sending || !pic_p || ref_index >= 192 * total) begin
                    fail("ref_* took a beat outside a P stripe");
                end else begin
                    ref_taken++;
                    index = ref_index + 1;
                end
            end
            if (pic_start) begin
                index = 0;
                hold = 1'b1;
            end
            ref_index <= index;
            if (pic_start) begin
                ref_valid <= 1'b0;
            end else if (!hold) begin
                if (sending && pic_p && !pic_start && index < 192 * total) begin
                    ref_valid <= ($urandom_range(0, 99) >= ref_gap);
                    ref_data <= ref_beat(index);
                end else begin
                    ref_valid <= ($urandom_range(0, 99) < 30);
                    ref_data <= {$urandom, $urandom};
                end
            end
        end
    end

    // Readies stay low after reset, between pictures, and for records and refill in I pictures
    always @(posedge clk) begin
        if ((!rst_n || between) && (cur_ready || mv_ready || ref_ready)) begin
            fail("a stream ready is high with no picture in progress");
        end
        if (!pic_p && (mv_ready || ref_ready)) begin
            fail("mv_ready or ref_ready is high in an I picture");
        end
        if (!rst_n && (busy || ctx_valid || go_valid || win_wr_valid || cur_rw_en)) begin
            fail("an output is active during reset");
        end
        if (rst_n && $isunknown({cur_ready, mv_ready, ref_ready, busy, pic_done, vec_err, ctx_valid, go_valid,
                win_wr_valid, cur_rw_en, seq_start, cur_in_done, mv_in_valid, seq_mv_pop, refill_cols})) begin
            fail("a control output is unknown after reset");
        end
    end

    // Context sink of the decision unit
    logic        ctx_hold;
    logic [6:0]  ctx_hold_x;
    logic [62:0] ctx_hold_mv;
    logic [15:0] ctx_hold_act;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            ctx_ready <= 1'b0;
            ctx_hold <= 1'b0;
        end else begin
            ctx_ready <= ($urandom_range(0, 99) < ctx_pct);
            if (ctx_hold && (!ctx_valid || ctx_mb_x != ctx_hold_x || ctx_mv != ctx_hold_mv || ctx_act != ctx_hold_act)) begin
                fail("ctx_* changed before it was taken");
            end
            ctx_hold <= ctx_valid && !ctx_ready;
            ctx_hold_x <= ctx_mb_x;
            ctx_hold_mv <= ctx_mv;
            ctx_hold_act <= ctx_act;
            if (ctx_valid && ctx_ready) begin
                int m;
                int x;
                int y;
                logic [7:0] removed;
                m = ctx_count;
                x = m % width;
                y = first_row + m / width;
                removed = pic_p ? {{2{exp_removed[m][3]}}, {2{exp_removed[m][2]}}, {2{exp_removed[m][1]}}, 2'b00} : 8'hFC;
                if (m >= total) begin
                    fail("context beyond the stripe");
                end else begin
                    if (ctx_mb_x != 7'(x) || ctx_mb_y != 7'(y)) begin
                        fail($sformatf("ctx %0d at (%0d, %0d), expected (%0d, %0d)", m, ctx_mb_x, ctx_mb_y, x, y));
                    end
                    if (ctx_row_first != (x == 0) || ctx_stripe_last != (m == total - 1)) begin
                        fail($sformatf("ctx %0d row_first %0d stripe_last %0d", m, ctx_row_first, ctx_stripe_last));
                    end
                    if (ctx_removed != removed) begin
                        fail($sformatf("ctx %0d removed %02x, expected %02x", m, ctx_removed, removed));
                    end
                    if (ctx_mv != (pic_p ? mv_record[m][62:0] : 63'd0)) begin
                        fail($sformatf("ctx %0d carries the wrong record", m));
                    end
                    if (int'(ctx_act) != exp_act[m]) begin
                        fail($sformatf("ctx %0d act %0d, expected %0d", m, ctx_act, exp_act[m]));
                    end
                    ctx_cycle[m] = cycle;
                end
                ctx_count++;
            end
        end
    end

    // Prediction former: takes go, checks what it would read, answers with front_done. At 8 lanes a
    // macroblock with an inter pass runs its intra pass first and holds its first window read for
    // window_open; it counts as reading its slots from that read on.
    logic [31:0] window [6][512];
    bit  pred_active = 1'b0;
    bit  pred_reading = 1'b0;
    int  pred_m = 0;
    int  pred_modes = 0;
    int  pred_left = 0;
    int  pred_intra_left = 0;
    int  pred_intra_end = 0;
    int  pred_wait = 0;
    int  pred_slot = 0;
    int  pred_half = 0;
    int  wr_wait = 0;
    int  wr_odd_wait = 0;
    logic       go_hold;
    logic [2:0] go_hold_slot;
    logic [3:0] go_hold_modes;
    logic       win_hold;
    logic [8:0] win_hold_addr;
    logic [31:0] win_hold_data;
    logic       win_odd_hold;
    logic [8:0] win_odd_hold_addr;
    logic [31:0] win_odd_hold_data;

    // Count a refill word into the oldest unfinished stripe column of its slot
    task automatic count_column_word(int slot);
        for (int c = slot; c < total; c += 8) begin
            if (col_words[c] < 384) begin
                col_words[c]++;
                if (col_words[c] == 384) begin
                    col_done_cycle[c] = cycle;
                end
                return;
            end
        end
        fail($sformatf("refill word to slot %0d beyond the stripe's columns", slot));
    endtask

    function automatic int pass_count(logic [3:0] modes);
        return int'(modes[0]) + int'(modes[1]) + int'(modes[2]) + int'(modes[3]);
    endfunction

    // Last stripe column that macroblock m must find written at its start
    function automatic int needed_column_unclamped(int m, logic [3:0] modes);
        return (pass_count(modes) <= SHORT_PASSES) ? m + 4 : m + 3;
    endfunction

    function automatic int needed_column(int m, logic [3:0] modes);
        int column;
        column = needed_column_unclamped(m, modes);
        return (column < total) ? column : total - 1;
    endfunction

    task automatic check_pels(int m, int half, string when);
        for (int i = 0; i < 96; i++) begin
            if (u_cur_mem.u_macro.mem[128 * half + i] !== cur_word[m][i]) begin
                fail($sformatf("mb %0d %s: cur word %0d is %08x, expected %08x", m, when, i,
                    u_cur_mem.u_macro.mem[128 * half + i], cur_word[m][i]));
                return;
            end
        end
    endtask

    task automatic check_window(int m, int slot, string when);
        int x;
        int y;
        int s;
        logic [31:0] expected;
        x = m % width;
        y = first_row + m / width;
        for (int c = (x > 3 ? x - 3 : 0); c <= (x + 3 < width ? x + 3 : width - 1); c++) begin
            s = (slot + c - x + 8) % 8;
            for (int line = 0; line < 64; line++) begin
                for (int w = 0; w < 4; w++) begin
                    for (int k = 0; k < 4; k++) begin
                        expected[8*k +: 8] = ref_pel(0, 16 * y - 24 + line, 16 * c + 4 * w + k);
                    end
                    if (window[2 * ((line >> 1) & 1) + (line & 1)][64 * s + 4 * (line >> 2) + w] !== expected) begin
                        fail($sformatf("mb %0d %s: luma column %0d line %0d word %0d wrong in slot %0d", m, when, c, line, w, s));
                        return;
                    end
                end
            end
            for (int component = 0; component < 2; component++) begin
                for (int line = 0; line < 32; line++) begin
                    for (int w = 0; w < 2; w++) begin
                        for (int k = 0; k < 4; k++) begin
                            expected[8*k +: 8] = ref_pel(1 + component, 8 * y - 12 + line, 8 * c + 4 * w + k);
                        end
                        if (window[4 + (line & 1)][64 * s + 4 * (line >> 1) + 2 * component + w] !== expected) begin
                            fail($sformatf("mb %0d %s: chroma %0d column %0d line %0d wrong in slot %0d", m, when, component, c, line, s));
                            return;
                        end
                    end
                end
            end
        end
    endtask

    function automatic bit slot_in_use(int slot);
        int x;
        int s;
        if (!pred_active || !pred_reading || !pic_p) return 1'b0;
        x = pred_m % width;
        for (int c = (x > 3 ? x - 3 : 0); c <= (x + 3 < width ? x + 3 : width - 1); c++) begin
            s = (pred_slot + c - x + 8) % 8;
            if (s == slot) return 1'b1;
        end
        return 1'b0;
    endfunction

    // Compare refill_first with the rule while a macroblock is in the former. It is high while a
    // three-pass or first macroblock k runs and the refill writes the column after k's own last one,
    // k + 4 (k + 5 where k waits for k + 4 too). The column count lags a column's last word by up to
    // three cycles. Where that column is the stripe's end, no refill word is left once the stripe is
    // written, so refill_first is free from then on.
    task automatic check_refill_first();
        int k;
        int passes;
        int column;
        bit yields;
        bit expected;
        bit settled;
        string state;
        string level;
        k = pred_m;
        passes = pass_count(4'(pred_modes));
        yields = pic_p && (passes == 3 || k == 0);
        column = needed_column_unclamped(k, 4'(pred_modes)) + 1;
        if (refill_first) begin
            if (k == 0) begin
                first_high_first++;
            end else begin
                first_high_cycles++;
            end
        end
        if (!yields || column > total) begin
            expected = 1'b0;
            settled = 1'b1;
        end else if (col_words[column - 1] != 384) begin
            expected = 1'b0;
            settled = 1'b1;
        end else if (column == total) begin
            expected = refill_first;
            settled = 1'b1;
        end else if (col_words[column] != 384) begin
            expected = 1'b1;
            settled = (cycle >= col_done_cycle[column - 1] + 3);
        end else begin
            expected = 1'b0;
            settled = (cycle >= col_done_cycle[column] + 3);
        end
        if (refill_first && !yields) begin
            fail($sformatf("refill_first high while mb %0d of %0d passes runs", k, passes));
        end else if (refill_first != expected && settled) begin
            if (column > total) begin
                state = "beyond the stripe";
            end else if (col_words[column - 1] != 384) begin
                state = "not begun";
            end else if (col_words[column] != 384) begin
                state = "being written";
            end else begin
                state = "written";
            end
            level = refill_first ? "high" : "low";
            fail($sformatf("refill_first %s while mb %0d of %0d passes runs and stripe column %0d is %s",
                level, k, passes, column, state));
        end
    endtask

    // First window read of an early macroblock: its columns must be in, and the window right
    task automatic first_window_read();
        int need;
        int late;
        need = needed_column(pred_m, 4'(pred_modes));
        for (int c = 0; c <= need; c++) begin
            if (col_words[c] != 384) begin
                fail($sformatf("mb %0d (%0d passes) read the window before stripe column %0d was written", pred_m,
                    pass_count(4'(pred_modes)), c));
                break;
            end
        end
        check_window(pred_m, pred_slot, "at its first window read");

        // Measure the read against its columns and the end of the intra pass
        late = cycle - ((col_done_cycle[need] + 3 > pred_intra_end) ? col_done_cycle[need] + 3 : pred_intra_end);
        if (late > max_read_late) max_read_late = late;
        if (need == pred_m + 4 && cycle > pred_intra_end && col_done_cycle[need] > pred_intra_end) begin
            short_waits++;
        end
    endtask

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            go_ready <= 1'b0;
            front_done <= 1'b0;
            win_wr_ready <= 1'b0;
            win_wr_odd_ready <= 1'b0;
            go_hold <= 1'b0;
            win_hold <= 1'b0;
            win_odd_hold <= 1'b0;
            pred_active = 1'b0;
            pred_reading = 1'b0;
            pred_wait = 0;
            wr_wait = 0;
            wr_odd_wait = 0;
        end else begin
            front_done <= 1'b0;

            // Grant refill words at random, and within three cycles while the refill goes first
            wr_wait = (win_wr_valid && !win_wr_ready) ? wr_wait + 1 : 0;
            wr_odd_wait = (win_wr_odd_valid && !win_wr_odd_ready) ? wr_odd_wait + 1 : 0;
            win_wr_ready <= ($urandom_range(0, 99) < grant_pct) || (LANES == 8 && refill_first && wr_wait >= 2);
            win_wr_odd_ready <= ($urandom_range(0, 99) < grant_pct) || (LANES == 8 && refill_first && wr_odd_wait >= 2);

            // Refill first only at 8 lanes in P pictures, and there as the rule says while a macroblock runs
            if (refill_first && LANES != 8) begin
                fail($sformatf("refill_first high at %0d lanes", LANES));
            end else if (refill_first && !cfg_p_picture) begin
                fail("refill_first high in an I picture");
            end else if (LANES == 8 && pred_active) begin
                check_refill_first();
            end

            // Hold rules on both handshakes
            if (go_hold && (!go_valid || go_slot != go_hold_slot || go_modes != go_hold_modes)) begin
                fail("go_* changed before it was taken");
            end
            go_hold <= go_valid && !go_ready;
            go_hold_slot <= go_slot;
            go_hold_modes <= go_modes;
            if (win_hold && (!win_wr_valid || win_wr_addr != win_hold_addr || win_wr_data != win_hold_data)) begin
                fail("win_wr_* changed before it was written");
            end
            win_hold <= win_wr_valid && !win_wr_ready;
            win_hold_addr <= win_wr_addr;
            win_hold_data <= win_wr_data;
            if (win_odd_hold && (!win_wr_odd_valid || win_wr_odd_addr != win_odd_hold_addr || win_wr_odd_data != win_odd_hold_data)) begin
                fail("win_wr_odd_* changed before it was written");
            end
            win_odd_hold <= win_wr_odd_valid && !win_wr_odd_ready;
            win_odd_hold_addr <= win_wr_odd_addr;
            win_odd_hold_data <= win_wr_odd_data;

            // Write the window, never into a slot that the running macroblock reads
            if (win_wr_valid && win_wr_ready) begin
                grant_count++;
                if (win_wr_mem > 3'd5 || (LANES > 2 && win_wr_mem[0])) begin
                    fail($sformatf("refill word to memory %0d on the even-line channel", win_wr_mem));
                end else begin
                    if (slot_in_use(int'(win_wr_addr[8:6]))) begin
                        fail($sformatf("refill wrote slot %0d while mb %0d reads it", win_wr_addr[8:6], pred_m));
                    end
                    window[win_wr_mem][win_wr_addr] <= win_wr_data;
                    count_column_word(int'(win_wr_addr[8:6]));
                end
            end

            // Take odd window lines on the second channel, which two lanes leave idle
            if (LANES == 2 && win_wr_odd_valid) begin
                fail("second refill channel active at 2 lanes");
            end else if (win_wr_odd_valid && win_wr_odd_ready) begin
                grant_count++;
                if (win_wr_odd_mem > 3'd5 || !win_wr_odd_mem[0]) begin
                    fail($sformatf("refill word to memory %0d on the odd-line channel", win_wr_odd_mem));
                end else if (win_wr_valid && win_wr_ready && win_wr_mem == win_wr_odd_mem) begin
                    fail("both refill channels wrote one memory in one cycle");
                end else begin
                    if (slot_in_use(int'(win_wr_odd_addr[8:6]))) begin
                        fail($sformatf("refill wrote slot %0d while mb %0d reads it", win_wr_odd_addr[8:6], pred_m));
                    end
                    window[win_wr_odd_mem][win_wr_odd_addr] <= win_wr_odd_data;
                    count_column_word(int'(win_wr_odd_addr[8:6]));
                end
            end

            if (go_valid && go_ready) begin
                int m;
                int need;
                int ready_cycle;
                int column_cycle;
                int late;
                bit early;
                logic [3:0] modes;
                m = go_count;
                modes = pic_p ? {~exp_removed[m][3:1], 1'b1} : 4'b0001;
                early = (LANES == 8) && pic_p && (modes[3:1] != 3'b000);
                if (m >= total) begin
                    fail("go beyond the stripe");
                end else begin
                    if (ctx_count <= m) begin
                        fail($sformatf("go %0d before its context was taken", m));
                    end
                    if (int'(go_slot) != exp_slot[m]) begin
                        fail($sformatf("go %0d slot %0d, expected %0d", m, go_slot, exp_slot[m]));
                    end
                    if (go_modes != modes) begin
                        fail($sformatf("go %0d modes %b, expected %b", m, go_modes, modes));
                    end
                    if (go_mv != (pic_p ? mv_record[m][62:0] : 63'd0)) begin
                        fail($sformatf("go %0d carries the wrong record", m));
                    end
                    check_pels(m, go_half, "at go");
                    if (pic_p && !early) begin
                        check_window(m, go_slot, "at go");
                    end

                    // Start rule: columns 0 to k + 3 written, k + 4 as well for a short macroblock. At
                    // 8 lanes a macroblock with an inter pass needs its pels and record alone.
                    ready_cycle = last_done_cycle;
                    column_cycle = 0;
                    if (pic_p) begin
                        need = needed_column(m, modes);
                        if (need == m + 4) begin
                            short_mbs++;
                        end
                        if (early) begin
                            early_mbs++;
                            if (col_words[need] != 384) begin
                                early_starts++;
                            end
                        end else begin
                            for (int c = 0; c <= need; c++) begin
                                if (col_words[c] != 384) begin
                                    fail($sformatf("go %0d (%0d passes) before stripe column %0d was written", m,
                                        pass_count(modes), c));
                                    break;
                                end
                            end
                            column_cycle = col_done_cycle[need];
                            if (m > 0 && need == m + 4 && column_cycle > last_done_cycle) begin
                                short_waits++;
                            end
                        end
                        if (rec_in_cycle[m] > ready_cycle) ready_cycle = rec_in_cycle[m];
                    end
                    if (pel_in_cycle[m] > ready_cycle) ready_cycle = pel_in_cycle[m];
                    if (ctx_cycle[m] > ready_cycle) ready_cycle = ctx_cycle[m];

                    // Allow the column count one register stage more than front_done
                    late = cycle - ((column_cycle + 3 > ready_cycle + 2) ? column_cycle + 3 : ready_cycle + 2);
                    if (m == 0) begin
                        first_go_cycle = cycle - start_cycle;
                    end else begin
                        if (cycle - last_done_cycle > max_go_wait) max_go_wait = cycle - last_done_cycle;
                        if (late > max_go_late) max_go_late = late;
                    end
                end
                go_count++;
                go_ready <= 1'b0;
                pred_active = 1'b1;
                pred_reading = !early;
                pred_m = m;
                pred_modes = int'(modes);
                pred_slot = go_slot;
                pred_half = go_half;
                if (pred_per_pass != 0) begin
                    pred_left = pred_per_pass * pass_count(modes);
                end else begin
                    pred_left = $urandom_range(pred_min, pred_max);
                end

                // Give an early macroblock's intra pass its share of the time, and leave some for its reads
                if (early) begin
                    pred_intra_left = (pred_per_pass != 0) ? pred_per_pass : pred_left / pass_count(modes);
                    if (pred_intra_left < 1) pred_intra_left = 1;
                    if (pred_left <= pred_intra_left) pred_left = pred_intra_left + 1;
                end
            end else if (pred_active && !pred_reading) begin
                // Run the intra pass, then hold the first window read until the window is open
                if (pred_intra_left > 0) begin
                    pred_intra_left--;
                    pred_left--;
                    if (pred_intra_left == 0) begin
                        pred_intra_end = cycle + 1;
                    end
                end else if (window_open) begin
                    first_window_read();
                    pred_reading = 1'b1;
                    pred_left--;
                end
            end else if (pred_active) begin
                pred_left--;
                if (pred_left <= 0) begin
                    check_pels(pred_m, pred_half, "at front_done");
                    if (pic_p) begin
                        check_window(pred_m, pred_slot, "at front_done");
                    end
                    pred_active = 1'b0;
                    pred_reading = 1'b0;
                    front_done <= 1'b1;
                    done_count++;
                    last_done_cycle = cycle;
                    pred_wait = $urandom_range(0, pred_idle);
                end
            end else if (pred_wait > 0) begin
                pred_wait--;
            end else begin
                go_ready <= 1'b1;
            end
        end
    end

    // Record output: the last record moves some cycles after the last macroblock is read
    int out_delay = 0;

    always @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            rec_moved_last <= 1'b0;
            out_delay = 0;
        end else begin
            rec_moved_last <= 1'b0;
            if (front_done && done_count == total && sending) begin
                out_delay = $urandom_range(3, 60);
            end else if (out_delay > 0) begin
                out_delay--;
                if (out_delay == 0) begin
                    rec_moved_last <= 1'b1;
                end
            end
        end
    end

    always @(posedge clk) begin
        if (rst_n && vec_err) begin
            vec_err_count++;
        end
    end

    // Set up and start one picture
    task automatic start_picture(bit p, int w, int h, int first, int rows);
        int b;
        pic_id++;
        pic_p = p;
        width = w;
        height = h;
        first_row = first;
        row_count = rows;
        total = w * rows;
        exp_errors = 0;
        b = 0;
        for (int m = 0; m < total; m++) begin
            int x;
            int y;
            x = m % w;
            y = first + m / w;
            if (m > 0 && x == 0) begin
                b = (b + w) % 8;
            end
            exp_slot[m] = (x + b) % 8;
            make_pels(m);
            exp_act[m] = act_of(m);
            if (p) begin
                make_record(m, x, y);
            end
        end
        cur_taken = 0;
        mv_taken = 0;
        ref_taken = 0;
        ctx_count = 0;
        go_count = 0;
        done_count = 0;
        vec_err_count = 0;
        max_go_wait = 0;
        max_go_late = -1000000;
        first_go_cycle = 0;
        grant_count = 0;
        short_mbs = 0;
        short_waits = 0;
        early_mbs = 0;
        early_starts = 0;
        max_read_late = -1000000;
        first_high_cycles = 0;
        first_high_first = 0;
        for (int m = 0; m < MAX_MB; m++) begin
            pel_in_cycle[m] = 0;
            rec_in_cycle[m] = 0;
            ctx_cycle[m] = 0;
            col_words[m] = 0;
            col_done_cycle[m] = 0;
        end

        @(posedge clk);
        #1;
        cfg_p_picture = p;
        cfg_width_mb = 7'(w);
        cfg_height_mb = 7'(h);
        cfg_first_row = 7'(first);
        cfg_row_count = 7'(rows);
        rst_n = 1'b1;
        pic_start = 1'b1;
        sending = 1'b1;
        between = 1'b0;
        start_cycle = cycle;
        @(posedge clk);
        #1;
        pic_start = 1'b0;
        if (!busy) begin
            fail("busy did not rise after START");
        end
    endtask

    // Wait for the picture to end and check what moved
    task automatic finish_picture(string name);
        int limit;
        int done_pulses;
        limit = 4000 * total + 20000;
        done_pulses = 0;
        while (busy && limit > 0) begin
            @(posedge clk);
            #1;
            limit--;
        end
        if (busy) begin
            fail($sformatf("%s: timed out, %0d of %0d macroblocks started, %0d contexts, %0d columns",
                name, go_count, total, ctx_count, refill_cols));
        end
        if (pic_done) begin
            done_pulses++;
        end
        for (int i = 0; i < 5; i++) begin
            @(posedge clk);
            #1;
            if (pic_done) begin
                done_pulses++;
            end
        end
        between = 1'b1;
        sending = 1'b0;
        if (done_pulses != 1) begin
            fail($sformatf("%s: %0d pic_done pulses", name, done_pulses));
        end
        if (cur_taken != 96 * total || mv_taken != (pic_p ? total : 0) || ref_taken != (pic_p ? 192 * total : 0)) begin
            fail($sformatf("%s: took %0d words, %0d records, %0d beats", name, cur_taken, mv_taken, ref_taken));
        end
        if (ctx_count != total || go_count != total || done_count != total) begin
            fail($sformatf("%s: %0d contexts, %0d starts, %0d done", name, ctx_count, go_count, done_count));
        end
        if (vec_err_count != exp_errors) begin
            fail($sformatf("%s: %0d vec_err pulses, expected %0d", name, vec_err_count, exp_errors));
        end
        if (pic_p && grant_count != 384 * total) begin
            fail($sformatf("%s: %0d window words written", name, grant_count));
        end
        $display("%s: %0s %0dx%0d rows %0d..%0d, %0d macroblocks, first go after %0d cycles, worst go wait %0d (%0d beyond the start rule), %0d short, %0d waited for column k + 4, vec_err %0d, errors so far %0d",
            name, pic_p ? "P" : "I", width, height, first_row, first_row + row_count - 1, total,
            first_go_cycle, max_go_wait, max_go_late, short_mbs, short_waits, vec_err_count, errors);
        if (LANES == 8 && pic_p) begin
            $display("%s: %0d of %0d macroblocks with an inter pass started before their columns, first window read at most %0d cycles beyond its columns, refill first for %0d cycles under mb 0 and %0d under three-pass ones",
                name, early_starts, early_mbs, max_read_late, first_high_first, first_high_cycles);
        end
        first_high_total += first_high_cycles;
        first_high_first_total += first_high_first;
    endtask

    // At 8 lanes the early start must happen, and a first window read must follow its columns at once
    task automatic check_early_rate();
        if (LANES != 8) return;
        if (early_starts == 0) begin
            fail("no macroblock with an inter pass started before its columns were written");
        end
        if (max_read_late > 0) begin
            fail($sformatf("first window read waited %0d cycles beyond its columns", max_read_late));
        end
    endtask

    task automatic run_picture(string name, bit p, int w, int h, int first, int rows);
        start_picture(p, w, h, first, rows);
        finish_picture(name);
    endtask

    task automatic set_knobs(int gap, int ctx, int grant, int low, int high, int idle);
        cur_gap = gap;
        mv_gap = gap;
        ref_gap = gap;
        ctx_pct = ctx;
        grant_pct = grant;
        pred_min = low;
        pred_max = high;
        pred_idle = idle;
    endtask

    // Assert the core reset; with hold set, the next start_picture releases it with START
    task automatic core_reset(int cycles, bit hold);
        @(posedge clk);
        #3;
        rst_n = 1'b0;
        between = 1'b1;
        sending = 1'b0;
        repeat (cycles) @(posedge clk);
        #1;
        if (!hold) begin
            rst_n = 1'b1;
        end
    endtask

    initial begin
        for (int mode = 0; mode < 4; mode++) begin
            removed_tally[mode] = 0;
            kept_tally[mode] = 0;
        end
        for (int j = 0; j < 10; j++) begin
            for (int k = 0; k < 8; k++) begin
                limit_hits[j][k / 4][(k / 2) % 2][k % 2] = 0;
            end
        end

        // Reset, then hold the readies low with senders offering words
        $display("reset");
        repeat (6) @(posedge clk);
        #1;
        rst_n = 1'b1;
        repeat (40) @(posedge clk);

        // First picture after reset is an I picture
        set_knobs(20, 70, 60, 150, 500, 5);
        run_picture("I first", 1'b0, 5, 9, 0, 3);

        // P pictures at the top and bottom rows, widths that are and are not multiples of 8
        run_picture("P top", 1'b1, 5, 9, 0, 3);
        run_picture("P bottom", 1'b1, 8, 6, 3, 3);
        run_picture("P whole", 1'b1, 11, 4, 0, 4);
        run_picture("P width 1", 1'b1, 1, 4, 0, 4);
        run_picture("P width 2", 1'b1, 2, 3, 0, 3);
        run_picture("P width 3", 1'b1, 3, 2, 0, 2);
        run_picture("P width 4", 1'b1, 4, 3, 0, 3);
        run_picture("P width 16", 1'b1, 16, 3, 1, 2);
        run_picture("I after P", 1'b0, 6, 5, 2, 2);

        // Slow consumers and bursty senders
        set_knobs(60, 20, 30, 20, 900, 30);
        run_picture("P stalls", 1'b1, 9, 5, 1, 3);
        set_knobs(0, 100, 100, 30, 60, 0);
        run_picture("P fast former", 1'b1, 7, 3, 0, 3);
        run_picture("I fast former", 1'b0, 7, 3, 0, 3);

        // Mostly single-component records over the top and bottom halves of a picture
        set_knobs(0, 100, 100, 20, 60, 0);
        directed_pct = 90;
        run_picture("P vectors top", 1'b1, 24, 20, 0, 10);
        run_picture("P vectors bottom", 1'b1, 24, 20, 10, 10);
        for (int i = 0; i < 12; i++) begin
            run_picture($sformatf("P vectors edges %0d", i), 1'b1, 5, 4, 0, 4);
        end
        directed_pct = 50;

        // Widest stripe, on the last row of the tallest picture
        set_knobs(0, 100, 100, 200, 400, 0);
        run_picture("P widest", 1'b1, 120, 68, 67, 1);

        // Core reset in mid-picture, during refill and pel traffic
        set_knobs(10, 80, 70, 100, 400, 3);
        start_picture(1'b1, 9, 5, 1, 3);
        for (int i = 0; i < 100000 && go_count < 5; i++) begin
            @(posedge clk);
        end
        $display("core reset in mid-picture after %0d starts, %0d words, %0d beats", go_count, cur_taken, ref_taken);
        core_reset(4, 1'b0);
        repeat (40) @(posedge clk);
        if (busy || ctx_valid || go_valid || win_wr_valid) begin
            fail("state survived the core reset");
        end
        run_picture("P after reset", 1'b1, 9, 5, 1, 3);

        // START in the first cycle after a reset ends
        core_reset(3, 1'b1);
        run_picture("I right after reset", 1'b0, 3, 3, 0, 3);
        core_reset(3, 1'b1);
        run_picture("P right after reset", 1'b1, 6, 4, 0, 4);

        // Throughput with every input offered without gaps, the former streaming each pass in 640 / LANES cycles
        // Each start is timed from the last of the previous front_done, its inputs and the columns that
        // the start rule asks for, so that a short macroblock's wait for column k + 4 is no stall. At 8
        // lanes the first window read of an early macroblock is timed from its columns instead.
        set_knobs(0, 100, 100, 0, 0, 0);
        pred_per_pass = PASS_CYCLES;
        run_picture("rate mixed passes", 1'b1, 12, 3, 0, 3);
        if (max_go_late > 0) fail($sformatf("go waited %0d cycles beyond the start rule", max_go_late));
        if (short_mbs == 0 || short_waits == 0) fail("no short macroblock waited for column k + 4");
        check_early_rate();
        run_picture("rate row ends", 1'b1, 5, 4, 0, 4);
        if (max_go_late > 0) fail($sformatf("go waited %0d cycles beyond the start rule", max_go_late));
        check_early_rate();
        directed_pct = 0;
        pred_per_pass = 0;
        set_knobs(0, 100, 100, 2560 / LANES, 2560 / LANES, 0);
        run_picture("rate fixed time", 1'b1, 12, 3, 0, 3);
        if (max_go_late > 0) fail($sformatf("go waited %0d cycles beyond the start rule", max_go_late));
        check_early_rate();
        directed_pct = 50;
        set_knobs(0, 100, 100, 2560 / LANES, 2560 / LANES, 0);
        run_picture("rate I", 1'b0, 12, 3, 0, 3);
        if (max_go_late > 0) fail($sformatf("I go waited %0d cycles beyond front_done and its pels", max_go_late));

        if (LANES == 8 && first_high_total == 0) begin
            fail("refill_first never rose under a three-pass macroblock");
        end
        if (LANES == 8 && first_high_first_total == 0) begin
            fail("refill_first never rose under the first macroblock of a picture");
        end

        $display("modes removed by the checks: frame %0d, field %0d, dual-prime %0d (%0d by dm = -2)",
            removed_tally[1], removed_tally[2], removed_tally[3], prime_off_tally);
        $display("modes kept: frame %0d, field %0d, dual-prime %0d; records with a vector error %0d",
            kept_tally[1], kept_tally[2], kept_tally[3], vec_err_records);
        for (int mode = 1; mode < 4; mode++) begin
            if (removed_tally[mode] == 0 || kept_tally[mode] == 0) begin
                fail($sformatf("mode %0d was never both kept and removed", mode));
            end
        end

        // Every limit of every vector component seen from both sides
        $display("limit hits (low in/out, high in/out) as window range | picture edge:");
        for (int j = 0; j < 8; j++) begin
            $display("  %s %4d %4d %4d %4d | %4d %4d %4d %4d", component_name[j],
                limit_hits[j][0][0][0], limit_hits[j][0][1][0], limit_hits[j][1][0][0], limit_hits[j][1][1][0],
                limit_hits[j][0][0][1], limit_hits[j][0][1][1], limit_hits[j][1][0][1], limit_hits[j][1][1][1]);
            for (int side = 0; side < 2; side++) begin
                for (int outside = 0; outside < 2; outside++) begin
                    for (int kind = 0; kind < 2; kind++) begin
                        if (limit_hits[j][side][outside][kind] == 0) begin
                            fail($sformatf("%s: a %s limit of the %s was never hit from %s", component_name[j],
                                side ? "high" : "low", kind ? "picture" : "window", outside ? "outside" : "inside"));
                        end
                    end
                end
            end
        end

        if (errors == 0) begin
            $display("PASS tb_front_ctl");
            $finish;
        end else begin
            $fatal(1, "FAIL tb_front_ctl: %0d errors", errors);
        end
    end

endmodule
