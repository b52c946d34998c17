// Prediction former unit testbench
`timescale 1ns/1ps

module mdu_pred_tb;

    parameter LANES = 4;
    localparam BEATS = 64 / LANES;
    localparam MAX_MBS = 200;

    // Run settings
    string       test_name;
    int          seed;
    int          mb_total;
    int          mb_row;
    int          first_column;
    bit          rolling;
    bit          stalls;
    bit          gaps;
    int unsigned rng_state;

    function automatic int unsigned random_word();
        rng_state = rng_state * 32'd1664525 + 32'd1013904223;
        return rng_state ^ (rng_state >> 15);
    endfunction

    function automatic int random_range(int low, int high);
        return low + int'(random_word() % (high - low + 1));
    endfunction

    // Clock and reset
    reg clk = 1'b0;
    reg rst_n = 1'b0;
    always #5 clk = ~clk;

    int cycle = 0;
    always @(posedge clk) cycle <= cycle + 1;

    // Device under test
    reg         go_valid = 1'b0;
    wire        go_ready;
    reg  [2:0]  go_slot = 3'd0;
    reg         go_half = 1'b0;
    reg  [3:0]  go_modes = 4'd1;
    reg  [62:0] go_mv = 63'd0;
    wire        window_open;
    reg         refill_first = 1'b0;
    wire        front_done;
    reg         win_wr_valid = 1'b0;
    wire        win_wr_ready;
    reg  [2:0]  win_wr_mem = 3'd0;
    reg  [8:0]  win_wr_addr = 9'd0;
    reg  [31:0] win_wr_data = 32'd0;
    reg         win_wr_odd_valid = 1'b0;
    wire        win_wr_odd_ready;
    reg  [2:0]  win_wr_odd_mem = 3'd0;
    reg  [8:0]  win_wr_odd_addr = 9'd0;
    reg  [31:0] win_wr_odd_data = 32'd0;
    reg         cur_rw_en = 1'b0;
    reg  [7:0]  cur_rw_addr = 8'd0;
    reg  [31:0] cur_rw_wdata = 32'd0;
    wire        cur_rw_we = 1'b1;
    wire        cur_r_en;
    wire [7:0]  cur_r_addr;
    wire [31:0] cur_r_rdata;
    wire [31:0] cur_rw_rdata;
    wire        res_valid;
    reg         res_ready = 1'b0;
    wire [9*LANES-1:0] res_data;
    wire [3:0]  res_block;
    wire [1:0]  res_mode;
    wire        res_last;
    wire        res_mb_last;

    wire [5:0]   rw_en;
    wire [5:0]   rw_we;
    wire [23:0]  rw_mask;
    wire [53:0]  rw_addr;
    wire [191:0] rw_wdata;
    wire [191:0] rw_rdata;
    wire [5:0]   r_en;
    wire [53:0]  r_addr;
    wire [191:0] r_rdata;

    mdu_pred #(
        .LANES (LANES)
    ) dut (
        .clk              (clk),
        .rst_n            (rst_n),
        .go_valid         (go_valid),
        .go_ready         (go_ready),
        .go_slot          (go_slot),
        .go_half          (go_half),
        .go_modes         (go_modes),
        .go_mv            (go_mv),
        .window_open      (window_open),
        .refill_first     (refill_first),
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
        .luma0_rw_en      (rw_en[0]),
        .luma0_rw_we      (rw_we[0]),
        .luma0_rw_mask    (rw_mask[3:0]),
        .luma0_rw_addr    (rw_addr[8:0]),
        .luma0_rw_wdata   (rw_wdata[31:0]),
        .luma0_rw_rdata   (rw_rdata[31:0]),
        .luma0_r_en       (r_en[0]),
        .luma0_r_addr     (r_addr[8:0]),
        .luma0_r_rdata    (r_rdata[31:0]),
        .luma1_rw_en      (rw_en[1]),
        .luma1_rw_we      (rw_we[1]),
        .luma1_rw_mask    (rw_mask[7:4]),
        .luma1_rw_addr    (rw_addr[17:9]),
        .luma1_rw_wdata   (rw_wdata[63:32]),
        .luma1_rw_rdata   (rw_rdata[63:32]),
        .luma1_r_en       (r_en[1]),
        .luma1_r_addr     (r_addr[17:9]),
        .luma1_r_rdata    (r_rdata[63:32]),
        .luma2_rw_en      (rw_en[2]),
        .luma2_rw_we      (rw_we[2]),
        .luma2_rw_mask    (rw_mask[11:8]),
        .luma2_rw_addr    (rw_addr[26:18]),
        .luma2_rw_wdata   (rw_wdata[95:64]),
        .luma2_rw_rdata   (rw_rdata[95:64]),
        .luma2_r_en       (r_en[2]),
        .luma2_r_addr     (r_addr[26:18]),
        .luma2_r_rdata    (r_rdata[95:64]),
        .luma3_rw_en      (rw_en[3]),
        .luma3_rw_we      (rw_we[3]),
        .luma3_rw_mask    (rw_mask[15:12]),
        .luma3_rw_addr    (rw_addr[35:27]),
        .luma3_rw_wdata   (rw_wdata[127:96]),
        .luma3_rw_rdata   (rw_rdata[127:96]),
        .luma3_r_en       (r_en[3]),
        .luma3_r_addr     (r_addr[35:27]),
        .luma3_r_rdata    (r_rdata[127:96]),
        .chroma0_rw_en    (rw_en[4]),
        .chroma0_rw_we    (rw_we[4]),
        .chroma0_rw_mask  (rw_mask[19:16]),
        .chroma0_rw_addr  (rw_addr[44:36]),
        .chroma0_rw_wdata (rw_wdata[159:128]),
        .chroma0_rw_rdata (rw_rdata[159:128]),
        .chroma0_r_en     (r_en[4]),
        .chroma0_r_addr   (r_addr[44:36]),
        .chroma0_r_rdata  (r_rdata[159:128]),
        .chroma1_rw_en    (rw_en[5]),
        .chroma1_rw_we    (rw_we[5]),
        .chroma1_rw_mask  (rw_mask[23:20]),
        .chroma1_rw_addr  (rw_addr[53:45]),
        .chroma1_rw_wdata (rw_wdata[191:160]),
        .chroma1_rw_rdata (rw_rdata[191:160]),
        .chroma1_r_en     (r_en[5]),
        .chroma1_r_addr   (r_addr[53:45]),
        .chroma1_r_rdata  (r_rdata[191:160]),
        .cur_r_en         (cur_r_en),
        .cur_r_addr       (cur_r_addr),
        .cur_r_rdata      (cur_r_rdata),
        .cur_rw_en        (cur_rw_en),
        .cur_rw_we        (cur_rw_we),
        .cur_rw_addr      (cur_rw_addr),
        .cur_rw_wdata     (cur_rw_wdata),
        .res_valid        (res_valid),
        .res_ready        (res_ready),
        .res_data         (res_data),
        .res_block        (res_block),
        .res_mode         (res_mode),
        .res_last         (res_last),
        .res_mb_last      (res_mb_last)
    );

    // Window memories and the current-macroblock memory
    genvar m;
    generate
        for (m = 0; m < 6; m = m + 1) begin : g_window
            mdu_sram_512x32 u_mem (
                .clk      (clk),
                .rw_en    (rw_en[m]),
                .rw_we    (rw_we[m]),
                .rw_mask  (rw_mask[4*m +: 4]),
                .rw_addr  (rw_addr[9*m +: 9]),
                .rw_wdata (rw_wdata[32*m +: 32]),
                .rw_rdata (rw_rdata[32*m +: 32]),
                .r_en     (r_en[m]),
                .r_addr   (r_addr[9*m +: 9]),
                .r_rdata  (r_rdata[32*m +: 32])
            );
        end
    endgenerate

    mdu_sram_256x32 u_cur_mem (
        .clk      (clk),
        .rw_en    (cur_rw_en),
        .rw_we    (cur_rw_we),
        .rw_mask  (4'hF),
        .rw_addr  (cur_rw_addr),
        .rw_wdata (cur_rw_wdata),
        .rw_rdata (cur_rw_rdata),
        .r_en     (cur_r_en),
        .r_addr   (cur_r_addr),
        .r_rdata  (cur_r_rdata)
    );

    // Reference picture, defined everywhere by a hash of the position
    function automatic int luma_pel(int x, int y);
        int unsigned h;
        h = 32'(x) * 32'd73856093 ^ 32'(y) * 32'd19349663 ^ 32'(seed) * 32'd83492791;
        h = h ^ (h >> 13);
        h = h * 32'd1274126177;
        return int'((h >> 16) & 32'hFF);
    endfunction

    function automatic int chroma_pel(int comp, int x, int y);
        return luma_pel(x + 100000 * (comp + 1), y - 7777 * (comp + 1));
    endfunction

    function automatic int plane_pel(bit chroma, int comp, bit field, int select, int x, int line);
        int frame_line;
        frame_line = field ? 2 * line + select : line;
        return chroma ? chroma_pel(comp, x, frame_line) : luma_pel(x, frame_line);
    endfunction

    // Half-pel prediction of one pel
    function automatic int half_pel(bit chroma, int comp, bit field, int select, int x, int line, int vx, int vy);
        int ix;
        int iy;
        int a;
        int b;
        int c;
        int d;
        ix = x + (vx >>> 1);
        iy = line + (vy >>> 1);
        a = plane_pel(chroma, comp, field, select, ix, iy);
        b = plane_pel(chroma, comp, field, select, ix + 1, iy);
        c = plane_pel(chroma, comp, field, select, ix, iy + 1);
        d = plane_pel(chroma, comp, field, select, ix + 1, iy + 1);
        if ((vx & 1) == 0 && (vy & 1) == 0) return a;
        if ((vx & 1) == 1 && (vy & 1) == 0) return (a + b + 1) >> 1;
        if ((vx & 1) == 0 && (vy & 1) == 1) return (a + c + 1) >> 1;
        return (a + b + c + d + 2) >> 2;
    endfunction

    function automatic int halve(int v);
        return v / 2;
    endfunction

    // Macroblock list
    int mb_x [MAX_MBS];
    int modes [MAX_MBS];
    int fr_x [MAX_MBS];
    int fr_y [MAX_MBS];
    int f0_x [MAX_MBS];
    int f0_y [MAX_MBS];
    int f0_s [MAX_MBS];
    int f1_x [MAX_MBS];
    int f1_y [MAX_MBS];
    int f1_s [MAX_MBS];
    int dp_x [MAX_MBS];
    int dp_y [MAX_MBS];
    int dm_x [MAX_MBS];
    int dm_y [MAX_MBS];
    int dv_x [MAX_MBS][2];
    int dv_y [MAX_MBS][2];
    byte unsigned current [MAX_MBS][384];

    // Dual-prime derived vectors
    task automatic derive(int k);
        for (int p = 0; p < 2; p++) begin
            int mult;
            int e;
            mult = (p == 0) ? 1 : 3;
            e = (p == 0) ? -1 : 1;
            dv_x[k][p] = ((dp_x[k] * mult + (dp_x[k] > 0 ? 1 : 0)) >>> 1) + dm_x[k];
            dv_y[k][p] = ((dp_y[k] * mult + (dp_y[k] > 0 ? 1 : 0)) >>> 1) + e + dm_y[k];
        end
    endtask

    function automatic bit field_ok(int vx, int vy);
        return vx >= -96 && vx <= 95 && vy >= -24 && vy <= 23;
    endfunction

    // Prediction of one pel of macroblock k in mode m
    function automatic int predict(int k, int mode, bit chroma, int comp, int x, int y);
        int size;
        int px;
        int frame_line;
        int field_line;
        int parity;
        int vx;
        int vy;
        int same;
        int other;
        size = chroma ? 8 : 16;
        px = size * mb_x[k] + x;
        frame_line = size * mb_row + y;
        parity = y & 1;
        field_line = size / 2 * mb_row + (y >> 1);
        if (mode == 1) begin
            vx = chroma ? halve(fr_x[k]) : fr_x[k];
            vy = chroma ? halve(fr_y[k]) : fr_y[k];
            return half_pel(chroma, comp, 1'b0, 0, px, frame_line, vx, vy);
        end
        if (mode == 2) begin
            vx = parity ? f1_x[k] : f0_x[k];
            vy = parity ? f1_y[k] : f0_y[k];
            if (chroma) begin
                vx = halve(vx);
                vy = halve(vy);
            end
            return half_pel(chroma, comp, 1'b1, parity ? f1_s[k] : f0_s[k], px, field_line, vx, vy);
        end
        vx = chroma ? halve(dp_x[k]) : dp_x[k];
        vy = chroma ? halve(dp_y[k]) : dp_y[k];
        same = half_pel(chroma, comp, 1'b1, parity, px, field_line, vx, vy);
        vx = chroma ? halve(dv_x[k][parity]) : dv_x[k][parity];
        vy = chroma ? halve(dv_y[k][parity]) : dv_y[k][parity];
        other = half_pel(chroma, comp, 1'b1, 1 - parity, px, field_line, vx, vy);
        return (same + other + 1) >> 1;
    endfunction

    // Current pel of block b at raster index i, and the position it predicts
    function automatic int current_pel(int k, int b, int i);
        int r;
        int c;
        r = i >> 3;
        c = i & 7;
        if (b < 4) return current[k][16 * (8 * (b >> 1) + r) + 8 * (b & 1) + c];
        if (b < 8) return current[k][16 * (2 * r + ((b >> 1) & 1)) + 8 * (b & 1) + c];
        return current[k][256 + 64 * (b - 8) + 8 * r + c];
    endfunction

    function automatic int predict_block(int k, int mode, int b, int i);
        int r;
        int c;
        if (mode == 0) return 0;
        r = i >> 3;
        c = i & 7;
        if (b < 4) return predict(k, mode, 1'b0, 0, 8 * (b & 1) + c, 8 * (b >> 1) + r);
        if (b < 8) return predict(k, mode, 1'b0, 0, 8 * (b & 1) + c, 2 * r + ((b >> 1) & 1));
        return predict(k, mode, 1'b1, b - 8, c, r);
    endfunction

    function automatic logic [62:0] pack_record(int k);
        logic [62:0] v;
        v = '0;
        v[7:0] = 8'(fr_x[k]);
        v[14:8] = 7'(fr_y[k]);
        v[22:15] = 8'(f0_x[k]);
        v[28:23] = 6'(f0_y[k]);
        v[29] = f0_s[k][0];
        v[37:30] = 8'(f1_x[k]);
        v[43:38] = 6'(f1_y[k]);
        v[44] = f1_s[k][0];
        v[52:45] = 8'(dp_x[k]);
        v[58:53] = 6'(dp_y[k]);
        v[60:59] = 2'(dm_x[k]);
        v[62:61] = 2'(dm_y[k]);
        return v;
    endfunction

    // Directed records: both field selects on one parity, misaligned odd chroma vectors,
    // dual-prime with every differential and both signs
    int directed_count;

    task automatic directed(int k, int index);
        modes[k] = 15;
        fr_x[k] = 95;
        fr_y[k] = -47;
        f0_s[k] = 0;
        f1_s[k] = 0;
        case (index % 6)
            0: begin
                f0_x[k] = 7;
                f0_y[k] = -10;
                f1_x[k] = -7;
                f1_y[k] = 14;
            end
            1: begin
                f0_x[k] = 5;
                f0_y[k] = -11;
                f1_x[k] = -5;
                f1_y[k] = 13;
                f0_s[k] = 1;
                f1_s[k] = 1;
            end
            2: begin
                f0_x[k] = -96;
                f0_y[k] = 23;
                f1_x[k] = 95;
                f1_y[k] = -24;
                f0_s[k] = 1;
            end
            3: begin
                f0_x[k] = -3;
                f0_y[k] = -1;
                f1_x[k] = 3;
                f1_y[k] = 1;
                f1_s[k] = 1;
            end
            4: begin
                fr_x[k] = -1;
                fr_y[k] = 1;
                f0_x[k] = 2;
                f0_y[k] = -2;
                f1_x[k] = -6;
                f1_y[k] = 6;
            end
            default: begin
                fr_x[k] = -96;
                fr_y[k] = 47;
                f0_x[k] = 23;
                f0_y[k] = -23;
                f1_x[k] = 23;
                f1_y[k] = -19;
                f1_s[k] = 0;
            end
        endcase
        dp_x[k] = (index % 3 == 0) ? -13 : (index % 3 == 1) ? 15 : 0;
        dp_y[k] = (index % 2 == 0) ? 7 : -7;
        dm_x[k] = (index % 9) % 3 - 1;
        dm_y[k] = (index % 9) / 3 - 1;
        derive(k);
        if (!(field_ok(dv_x[k][0], dv_y[k][0]) && field_ok(dv_x[k][1], dv_y[k][1]))) begin
            modes[k] = 7;
        end
    endtask

    task automatic random_record(int k);
        int choice;
        choice = random_range(0, 9);
        modes[k] = 1;
        if (choice == 0) begin
            modes[k] = 1;
        end else if (choice < 7) begin
            modes[k] = 15;
        end else begin
            modes[k] = 1 | (random_range(0, 7) << 1);
        end
        fr_x[k] = random_range(-96, 95);
        fr_y[k] = random_range(-48, 47);
        f0_x[k] = random_range(-96, 95);
        f0_y[k] = random_range(-24, 23);
        f0_s[k] = random_range(0, 1);
        f1_x[k] = random_range(-96, 95);
        f1_y[k] = random_range(-24, 23);
        f1_s[k] = random_range(0, 1);
        dp_x[k] = random_range(-60, 60);
        dp_y[k] = random_range(-14, 14);
        dm_x[k] = random_range(-1, 1);
        dm_y[k] = random_range(-1, 1);
        derive(k);
        if (!(field_ok(dp_x[k], dp_y[k]) && field_ok(dv_x[k][0], dv_y[k][0]) && field_ok(dv_x[k][1], dv_y[k][1]))) begin
            modes[k] = modes[k] & 7;
        end
    endtask

    // Expected beats, in the order the stream must give them
    typedef struct {
        logic [9*LANES-1:0] data;
        int                 block;
        int                 mode;
        bit                 last;
        bit                 mb_last;
        int                 mb;
    } beat_t;

    beat_t expected [$];

    task automatic expect_mb(int k);
        int last_mode;
        last_mode = 0;
        for (int mode = 0; mode < 4; mode++) begin
            if (modes[k][mode]) last_mode = mode;
        end
        for (int mode = 0; mode < 4; mode++) begin
            if (!modes[k][mode]) continue;
            for (int b = 0; b < 10; b++) begin
                for (int j = 0; j < BEATS; j++) begin
                    beat_t beat;
                    beat.data = '0;
                    for (int lane = 0; lane < LANES; lane++) begin
                        int i;
                        int value;
                        i = LANES * j + lane;
                        value = current_pel(k, b, i) - predict_block(k, mode, b, i);
                        beat.data[9*lane +: 9] = 9'(value);
                    end
                    beat.block = b;
                    beat.mode = mode;
                    beat.last = (j == BEATS - 1);
                    beat.mb_last = (j == BEATS - 1) && (b == 9) && (mode == last_mode);
                    beat.mb = k;
                    expected.push_back(beat);
                end
            end
        end
    endtask

    // Progress shared by the drivers
    int done_count = 0;
    int columns_written = -1000;
    bit refill_done = 1'b0;
    int cur_written = -1;
    int accepted = 0;
    int received_mbs = 0;
    int errors = 0;
    int beats_checked = 0;
    bit ignore_beats = 1'b0;

    // Count front_done pulses
    always @(negedge clk) begin
        if (rst_n && front_done) begin
            done_count <= done_count + 1;
        end
    end

    // Refill a window column through win_wr_*. At 4 and 8 lanes the words of odd window lines go on
    // the second channel (memories 1, 3 and 5), and each channel holds a few words ahead, as the
    // refill's beat buffer does, so that the two channels run side by side.
    localparam CHANNELS = (LANES == 2) ? 1 : 2;
    localparam QUEUE_WORDS = 4;

    typedef struct {
        int          mem;
        int          address;
        logic [31:0] data;
    } word_t;

    // One queue for both channels, because the simulator pops a copy of a queue held in an array
    word_t refill_words [$];
    int    channel_words [2];
    bit    channel_busy [2];
    int    words_queued = 0;

    function automatic int channel_of(int mem);
        return (CHANNELS == 2) ? mem % 2 : 0;
    endfunction

    task automatic send_word(int channel, word_t word);
        if (gaps) begin
            repeat (random_range(0, 1) == 0 ? 0 : random_range(1, 3)) @(negedge clk);
        end
        if (channel == 0) begin
            win_wr_valid = 1'b1;
            win_wr_mem = 3'(word.mem);
            win_wr_addr = 9'(word.address);
            win_wr_data = word.data;
        end else begin
            win_wr_odd_valid = 1'b1;
            win_wr_odd_mem = 3'(word.mem);
            win_wr_odd_addr = 9'(word.address);
            win_wr_odd_data = word.data;
        end
        forever begin
            #1;
            if (channel == 0 ? win_wr_ready : win_wr_odd_ready) break;
            @(negedge clk);
        end
        @(negedge clk);
        if (channel == 0) begin
            win_wr_valid = 1'b0;
        end else begin
            win_wr_odd_valid = 1'b0;
        end
    endtask

    task automatic queue_word(int mem, int address, logic [31:0] data);
        word_t word;
        word.mem = mem;
        word.address = address;
        word.data = data;
        while (channel_words[channel_of(mem)] >= QUEUE_WORDS) @(negedge clk);
        refill_words.push_back(word);
        channel_words[channel_of(mem)]++;
        words_queued++;
    endtask

    // Drive each channel with the oldest word of its own
    for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
        initial begin
            word_t word;
            channel_busy[channel] = 1'b0;
            forever begin
                while (channel_words[channel] == 0) @(negedge clk);
                channel_busy[channel] = 1'b1;
                for (int i = 0; i < refill_words.size(); i++) begin
                    if (channel_of(refill_words[i].mem) == channel) begin
                        word = refill_words[i];
                        refill_words.delete(i);
                        break;
                    end
                end
                channel_words[channel]--;
                send_word(channel, word);
                channel_busy[channel] = 1'b0;
            end
        end
    end

    task automatic write_column(int column);
        int slot;
        slot = ((column % 8) + 8) % 8;
        for (int y = 0; y < 64; y++) begin
            for (int w = 0; w < 4; w++) begin
                logic [31:0] data;
                for (int k = 0; k < 4; k++) begin
                    data[8*k +: 8] = 8'(luma_pel(16 * column + 4 * w + k, 16 * mb_row - 24 + y));
                end
                queue_word(y % 4, 64 * slot + 4 * (y >> 2) + w, data);
            end
        end
        for (int comp = 0; comp < 2; comp++) begin
            for (int y = 0; y < 32; y++) begin
                for (int w = 0; w < 2; w++) begin
                    logic [31:0] data;
                    for (int k = 0; k < 4; k++) begin
                        data[8*k +: 8] = 8'(chroma_pel(comp, 8 * column + 4 * w + k, 8 * mb_row - 12 + y));
                    end
                    queue_word(4 + (y & 1), 64 * slot + 4 * (y >> 1) + 2 * comp + w, data);
                end
            end
        end

        // The column is written once both channels have written their last word of it
        while (refill_words.size() != 0 || channel_busy[0] || channel_busy[1]) begin
            @(negedge clk);
        end
    endtask

    // Column c replaces column c - 8, which macroblocks up to column c - 5 read
    initial begin : refill
        int last_column;
        wait (rst_n);
        if (test_name == "reset") disable refill;
        @(negedge clk);
        last_column = rolling ? first_column + mb_total + 3 : first_column + 3;
        for (int column = first_column - 3; column <= last_column; column++) begin
            if (rolling) begin
                while (done_count < column - 5 - first_column + 1) @(negedge clk);
            end
            write_column(column);
            columns_written = column;
        end
        refill_done = 1'b1;
    end

    // Current pels: macroblock k goes to half k % 2 once macroblock k - 2 is done
    initial begin : cur_writer
        wait (rst_n);
        if (test_name == "reset") disable cur_writer;
        @(negedge clk);
        for (int k = 0; k < mb_total; k++) begin
            while (done_count < k - 1) @(negedge clk);
            for (int i = 0; i < 96; i++) begin
                logic [31:0] data;
                for (int p = 0; p < 4; p++) begin
                    int index;
                    if (i < 64) index = 16 * (i >> 2) + 4 * (i & 3) + p;
                    else index = 256 + 64 * ((i - 64) >> 4) + 4 * ((i - 64) & 15) + p;
                    data[8*p +: 8] = current[k][index];
                end
                if (gaps && random_range(0, 3) == 0) @(negedge clk);
                cur_rw_en = 1'b1;
                cur_rw_addr = 8'(128 * (k % 2) + i);
                cur_rw_wdata = data;
                @(negedge clk);
                cur_rw_en = 1'b0;
            end
            cur_written = k;
        end
    end

    // Window gate as the sequencer drives it at 8 lanes: shut until the columns of the macroblock last
    // taken are in, and at random stretches. The top ties it open at 2 and 4 lanes.
    int open_column = -1000;
    int hold_left = 0;
    bit window_holds;

    assign window_open = (LANES != 8) || (hold_left == 0 && columns_written >= open_column);

    always @(negedge clk) begin
        if (LANES == 8 && rst_n) begin
            if (hold_left > 0) begin
                hold_left--;
            end else if (window_holds && random_range(0, 149) == 0) begin
                hold_left = random_range(1, 60);
            end
        end
    end

    // Gate a macroblock's window, sometimes with a hold from its start
    task automatic open_for(int k, int low, int high);
        open_column = mb_x[k] + 3;
        if (LANES == 8 && window_holds && random_range(0, 2) == 0) begin
            hold_left = random_range(low, high);
        end
    endtask

    // Let the refill go first at random stretches at 8 lanes; the top ties it low at 2 and 4 lanes
    int first_left = 0;
    bit first_stretches;

    always @(negedge clk) begin
        if (LANES == 8 && rst_n && first_stretches) begin
            if (first_left > 0) begin
                first_left--;
            end else if (random_range(0, 99) == 0) begin
                first_left = random_range(10, 200);
            end
            refill_first = (first_left > 0);
        end
    end

    // Start macroblocks in order once their pels are in, and at 2 and 4 lanes, or without an inter
    // pass, once their window columns are in too
    int go_wait_cycles = 0;

    function automatic bit starts_early(int k);
        return (LANES == 8) && (modes[k] != 1);
    endfunction

    initial begin : go_driver
        wait (rst_n);
        if (test_name == "reset") disable go_driver;
        @(negedge clk);
        for (int k = 0; k < mb_total; k++) begin
            while (cur_written < k || (!starts_early(k) && columns_written < mb_x[k] + 3)) @(negedge clk);
            go_valid = 1'b1;
            go_slot = 3'(mb_x[k] % 8);
            go_half = 1'(k % 2);
            go_modes = 4'(modes[k]);
            go_mv = pack_record(k);
            forever begin
                #1;
                if (go_ready) break;
                @(negedge clk);
                go_wait_cycles++;
            end
            open_for(k, 20, 250);
            expect_mb(k);
            accepted = k + 1;
            @(negedge clk);
            go_valid = 1'b0;
            go_mv = {63{1'bx}};
            go_slot = 3'bx;
            go_half = 1'bx;
        end
    end

    // Sink and checker
    int last_beat_cycle [MAX_MBS];
    int bubbles = 0;
    int stream_started = 0;
    int previous_beat_cycle = 0;
    bit previous_hold = 1'b0;
    logic [9*LANES+7:0] held;

    always @(negedge clk) begin
        if (rst_n) begin
            res_ready <= stalls ? (random_range(0, 3) != 0) : 1'b1;
        end
    end

    always @(negedge clk) begin
        #2;
        if (rst_n) begin
            // A beat offered and not taken stays unchanged
            if (previous_hold && !(res_valid && {res_mb_last, res_last, res_mode, res_block, res_data} == held)) begin
                $display("ERROR cycle %0d: residual stream changed a beat that was not taken", cycle);
                errors++;
            end
            previous_hold = res_valid && !res_ready;
            held = {res_mb_last, res_last, res_mode, res_block, res_data};

            if (res_valid && res_ready && !ignore_beats) begin
                beat_t want;
                if (expected.size() == 0) begin
                    $display("ERROR cycle %0d: beat with nothing expected", cycle);
                    errors++;
                end else begin
                    want = expected.pop_front();
                    if (res_data !== want.data || res_block !== 4'(want.block) || res_mode !== 2'(want.mode)
                        || res_last !== want.last || res_mb_last !== want.mb_last) begin
                        if (errors < 20) begin
                            $display("ERROR cycle %0d: mb %0d mode %0d block %0d: got %h blk %0d mode %0d last %b/%b, want %h last %b/%b",
                                     cycle, want.mb, want.mode, want.block, res_data, res_block, res_mode,
                                     res_last, res_mb_last, want.data, want.last, want.mb_last);
                        end
                        errors++;
                    end
                    beats_checked++;
                    if (stream_started != 0 && cycle - previous_beat_cycle > 1) begin
                        bubbles += cycle - previous_beat_cycle - 1;
                    end
                    stream_started = 1;
                    previous_beat_cycle = cycle;
                    if (want.mb_last) begin
                        last_beat_cycle[want.mb] = cycle;
                        received_mbs++;
                        $display("cycle %0d: macroblock %0d streamed, modes %b, %0d errors so far",
                                 cycle, want.mb, modes[want.mb][3:0], errors);
                    end
                end
            end
        end
    end

    // A refill write never meets a read of the same word
    always @(posedge clk) begin
        for (int mem = 0; mem < 6; mem++) begin
            if (rw_en[mem] && rw_we[mem] && r_en[mem] && rw_addr[9*mem +: 9] == r_addr[9*mem +: 9]) begin
                $display("ERROR cycle %0d: memory %0d read and written at word %0d in one cycle", cycle, mem, r_addr[9*mem +: 9]);
                errors++;
            end
        end
    end

    // Every granted refill word is written at the next edge into its own memory and word, in the
    // order of the grants, and is in the memory after that edge
    word_t granted [$];
    word_t landed [$];
    int    words_landed = 0;
    int    odd_words_landed = 0;

    always @(posedge clk) begin
        word_t want;
        word_t word;
        int found;
        if (!rst_n) begin
            granted.delete();
        end else begin
            for (int mem = 0; mem < 6; mem++) begin
                if (rw_en[mem] && rw_we[mem]) begin
                    found = -1;
                    for (int i = 0; i < granted.size(); i++) begin
                        if (granted[i].mem == mem) begin
                            found = i;
                            break;
                        end
                    end
                    if (found < 0) begin
                        $display("ERROR cycle %0d: memory %0d written at word %0d with no refill word granted",
                                 cycle, mem, rw_addr[9*mem +: 9]);
                        errors++;
                    end else begin
                        want = granted[found];
                        granted.delete(found);
                        if (rw_addr[9*mem +: 9] !== 9'(want.address) || rw_wdata[32*mem +: 32] !== want.data
                            || rw_mask[4*mem +: 4] !== 4'hF) begin
                            if (errors < 20) begin
                                $display("ERROR cycle %0d: memory %0d written at word %0d with %h mask %h, refill word is %h for word %0d",
                                         cycle, mem, rw_addr[9*mem +: 9], rw_wdata[32*mem +: 32], rw_mask[4*mem +: 4],
                                         want.data, want.address);
                            end
                            errors++;
                        end
                        landed.push_back(want);
                        words_landed++;
                        if (mem % 2 == 1) odd_words_landed++;
                    end
                end
            end
            if (win_wr_valid && win_wr_ready) begin
                word.mem = win_wr_mem;
                word.address = win_wr_addr;
                word.data = win_wr_data;
                granted.push_back(word);
            end
            if (win_wr_odd_valid && win_wr_odd_ready) begin
                word.mem = win_wr_odd_mem;
                word.address = win_wr_odd_addr;
                word.data = win_wr_odd_data;
                granted.push_back(word);
            end
        end
    end

    function automatic logic [31:0] window_word(int mem, int address);
        case (mem)
            0: return g_window[0].u_mem.u_macro.mem[address];
            1: return g_window[1].u_mem.u_macro.mem[address];
            2: return g_window[2].u_mem.u_macro.mem[address];
            3: return g_window[3].u_mem.u_macro.mem[address];
            4: return g_window[4].u_mem.u_macro.mem[address];
            default: return g_window[5].u_mem.u_macro.mem[address];
        endcase
    endfunction

    always @(negedge clk) begin
        word_t word;
        while (landed.size() != 0) begin
            word = landed.pop_front();
            if (window_word(word.mem, word.address) !== word.data) begin
                if (errors < 20) begin
                    $display("ERROR cycle %0d: memory %0d word %0d holds %h after its refill write of %h", cycle, word.mem,
                             word.address, window_word(word.mem, word.address), word.data);
                end
                errors++;
            end
        end
    end

    // Busiest memory: words read in any 16 consecutive cycles, and read-write port reads
    int window_reads [6][16];
    int window_max [6];
    int rw_reads [6];

    initial begin
        for (int mem = 0; mem < 6; mem++) begin
            window_max[mem] = 0;
            rw_reads[mem] = 0;
            for (int i = 0; i < 16; i++) window_reads[mem][i] = 0;
        end
    end

    always @(posedge clk) begin
        for (int mem = 0; mem < 6; mem++) begin
            int total;
            window_reads[mem][cycle % 16] = int'(r_en[mem]) + int'(rw_en[mem] && !rw_we[mem]);
            if (rw_en[mem] && !rw_we[mem]) rw_reads[mem]++;
            total = 0;
            for (int i = 0; i < 16; i++) total += window_reads[mem][i];
            if (total > window_max[mem]) window_max[mem] = total;
        end
    end

    // Longest wait for a refill grant
    int refill_wait = 0;
    int refill_wait_max = 0;
    int refill_odd_wait = 0;

    always @(negedge clk) begin
        #1;
        if (win_wr_valid && !win_wr_ready) begin
            refill_wait++;
        end else begin
            refill_wait = 0;
        end
        if (win_wr_odd_valid && !win_wr_odd_ready) begin
            refill_odd_wait++;
        end else begin
            refill_odd_wait = 0;
        end
        if (refill_wait > refill_wait_max) refill_wait_max = refill_wait;
        if (refill_odd_wait > refill_wait_max) refill_wait_max = refill_odd_wait;
    end

    // A macroblock reads no window word until window_open has been high since its go, and a read
    // reaches the pins two edges after its line is placed. Once window_open falls, only lines already
    // placed may finish: three words behind the line and address registers, four cycles in all.
    int open_since_go = -1;
    int closed_cycles = 0;
    int go_taken = 0;
    int held_mbs = 0;
    int shut_cycles = 0;

    always @(posedge clk) begin
        if (!rst_n) begin
            open_since_go = -1;
            closed_cycles = 0;
        end else if (LANES == 8) begin
            bit reading;
            reading = (|r_en) || (|(rw_en & ~rw_we));
            closed_cycles = window_open ? 0 : closed_cycles + 1;
            if (reading && (open_since_go < 0 || cycle < open_since_go + 2)) begin
                if (errors < 20) begin
                    $display("ERROR cycle %0d: window read of macroblock %0d before window_open rose", cycle, go_taken - 1);
                end
                errors++;
            end
            if (reading && closed_cycles > 4) begin
                if (errors < 20) begin
                    $display("ERROR cycle %0d: window read %0d cycles after window_open fell", cycle, closed_cycles);
                end
                errors++;
            end
            if (!window_open && accepted > received_mbs) begin
                shut_cycles++;
            end
            if (window_open && open_since_go < 0) begin
                open_since_go = cycle;
            end
            if (go_valid && go_ready) begin
                go_taken++;
                open_since_go = window_open ? cycle : -1;
                if (!window_open && go_modes != 4'd1) begin
                    held_mbs++;
                end
            end
        end
    end

    // While refill_first is high a refill word that waits for its memory is written within three
    // cycles, on either channel
    int first_wait = 0;
    int first_wait_max = 0;
    int first_waits = 0;
    int first_odd_wait = 0;
    int first_odd_waits = 0;

    always @(negedge clk) begin
        #1;
        if (rst_n && LANES == 8 && refill_first && win_wr_odd_valid && !win_wr_odd_ready) begin
            first_odd_wait++;
            if (first_odd_wait == 2) begin
                first_odd_waits++;
            end
            if (first_odd_wait == 4) begin
                if (errors < 20) begin
                    $display("ERROR cycle %0d: refill word for memory %0d on the odd channel waits over three cycles with refill_first high",
                             cycle, win_wr_odd_mem);
                end
                errors++;
            end
        end else begin
            first_odd_wait = 0;
        end
        if (first_odd_wait > first_wait_max) first_wait_max = first_odd_wait;
    end

    always @(negedge clk) begin
        #1;
        if (rst_n && LANES == 8 && refill_first && win_wr_valid && !win_wr_ready) begin
            first_wait++;
            if (first_wait == 2) begin
                first_waits++;
            end
            if (first_wait == 4) begin
                if (errors < 20) begin
                    $display("ERROR cycle %0d: refill word for memory %0d waits over three cycles with refill_first high",
                             cycle, win_wr_mem);
                end
                errors++;
            end
        end else begin
            first_wait = 0;
        end
        if (first_wait > first_wait_max) first_wait_max = first_wait;
    end

    // Reset in mid-stream: outputs go quiet, and a macroblock offered in the first cycle after
    // the reset ends streams correctly
    task automatic write_current(int k);
        for (int i = 0; i < 96; i++) begin
            logic [31:0] data;
            for (int p = 0; p < 4; p++) begin
                int index;
                if (i < 64) index = 16 * (i >> 2) + 4 * (i & 3) + p;
                else index = 256 + 64 * ((i - 64) >> 4) + 4 * ((i - 64) & 15) + p;
                data[8*p +: 8] = current[k][index];
            end
            cur_rw_en = 1'b1;
            cur_rw_addr = 8'(128 * (k % 2) + i);
            cur_rw_wdata = data;
            @(negedge clk);
            cur_rw_en = 1'b0;
        end
    endtask

    task automatic offer(int k, bit record);
        go_valid = 1'b1;
        go_slot = 3'(mb_x[k] % 8);
        go_half = 1'(k % 2);
        go_modes = 4'(modes[k]);
        go_mv = pack_record(k);
        forever begin
            #1;
            if (go_ready) break;
            @(negedge clk);
        end
        open_for(k, 5, 100);
        if (record) expect_mb(k);
        @(negedge clk);
        go_valid = 1'b0;
    endtask

    initial begin : reset_sequence
        int quiet_errors;
        wait (rst_n);
        if (test_name != "reset") disable reset_sequence;
        @(negedge clk);
        for (int column = first_column - 3; column <= first_column + 3; column++) write_column(column);
        columns_written = first_column + 3;
        write_current(0);
        write_current(1);

        // First macroblock, cut by the reset part-way through its second pass
        ignore_beats = 1'b1;
        offer(0, 1'b0);
        repeat (64 * 10 / LANES * 3 / 2) @(negedge clk);
        rst_n = 1'b0;
        quiet_errors = 0;
        repeat (3) begin
            #1;
            if (res_valid || go_ready || front_done || win_wr_ready || win_wr_odd_ready || (|r_en) || (|rw_en) || cur_r_en) quiet_errors++;
            @(negedge clk);
        end
        expected.delete();
        ignore_beats = 1'b0;
        if (LANES == 8) hold_left = random_range(5, 100);
        rst_n = 1'b1;

        // Offer the next macroblock at once
        go_valid = 1'b1;
        #1;
        if (res_valid || front_done) quiet_errors++;
        if (quiet_errors != 0) begin
            $display("ERROR: outputs active during or just after reset (%0d cycles)", quiet_errors);
            errors++;
        end
        offer(1, 1'b1);
        received_mbs = mb_total - 1;
    end

    // Run
    initial begin
        int k;
        if (!$value$plusargs("test=%s", test_name)) test_name = "random";
        if (!$value$plusargs("seed=%d", seed)) seed = 1;
        if (!$value$plusargs("mbs=%d", mb_total)) mb_total = 24;
        rng_state = 32'(seed) * 32'd2654435761 + 32'd12345;
        mb_row = 3 + seed % 5;
        first_column = 3 + seed % 8;
        rolling = (test_name != "static" && test_name != "reset");
        stalls = (test_name == "random");
        gaps = (test_name == "random");
        window_holds = (test_name != "worst");
        first_stretches = (test_name != "reset");
        if (mb_total > MAX_MBS) mb_total = MAX_MBS;

        for (k = 0; k < mb_total; k++) begin
            mb_x[k] = rolling ? first_column + k : first_column;
            last_beat_cycle[k] = 0;
            if (test_name == "worst" || (test_name == "static" && k % 2 == 0)) begin
                directed(k, k);
            end else begin
                random_record(k);
            end
            for (int i = 0; i < 384; i++) begin
                current[k][i] = 8'(random_word() >> 3);
            end
        end
        $display("mdu_pred_tb: test %s, seed %0d, lanes %0d, %0d macroblocks in row %0d from column %0d",
                 test_name, seed, LANES, mb_total, mb_row, first_column);

        repeat (4) @(negedge clk);
        rst_n = 1'b1;
    end

    // Finish when every macroblock has streamed and the refill has written its last column, or on the watchdog
    initial begin
        int limit;
        int interval;
        int longest;
        int shortest;
        int full_mbs;
        int k;
        limit = 40000 + mb_total * (rolling ? 4000 : 2000) * (8 / LANES);
        wait (rst_n);
        while ((received_mbs < mb_total || !(refill_done || test_name == "reset")) && cycle < limit) @(negedge clk);
        repeat (20) @(negedge clk);
        if (received_mbs < mb_total) begin
            $display("ERROR: watchdog at cycle %0d with %0d of %0d macroblocks", cycle, received_mbs, mb_total);
            errors++;
        end
        if (expected.size() != 0) begin
            $display("ERROR: %0d beats expected but not seen", expected.size());
            errors++;
        end

        // Time of each four-pass macroblock from the last beat of the one before. Its first beat can
        // come long before its window reads at 8 lanes, so the last beats are compared.
        longest = 0;
        shortest = 1 << 30;
        full_mbs = 0;
        for (k = 1; k < mb_total; k++) begin
            if (test_name != "reset" && modes[k] == 15 && last_beat_cycle[k] != 0 && last_beat_cycle[k - 1] != 0) begin
                interval = last_beat_cycle[k] - last_beat_cycle[k - 1];
                if (interval > longest) longest = interval;
                if (interval < shortest) shortest = interval;
                full_mbs++;
            end
        end
        $display("beats checked %0d, bubbles %0d, go waits %0d, longest refill wait %0d cycles",
                 beats_checked, bubbles, go_wait_cycles, refill_wait_max);
        $display("refill words queued %0d, written %0d (%0d into memories 1, 3 and 5)", words_queued, words_landed,
                 odd_words_landed);
        if (granted.size() != 0) begin
            $display("ERROR: %0d granted refill words were never written, the first for memory %0d", granted.size(),
                     granted[0].mem);
            errors++;
        end
        if (words_landed != words_queued || words_queued == 0) begin
            $display("ERROR: %0d refill words queued, %0d written", words_queued, words_landed);
            errors++;
        end
        $display("most words read from one memory in 16 cycles: luma %0d %0d %0d %0d, chroma %0d %0d",
                 window_max[0], window_max[1], window_max[2], window_max[3], window_max[4], window_max[5]);
        $display("read-write port reads per macroblock: luma %0d %0d %0d %0d, chroma %0d %0d",
                 rw_reads[0] / mb_total, rw_reads[1] / mb_total, rw_reads[2] / mb_total,
                 rw_reads[3] / mb_total, rw_reads[4] / mb_total, rw_reads[5] / mb_total);
        if (LANES == 8) begin
            $display("window shut at go for %0d macroblocks, shut for %0d cycles with a macroblock running",
                     held_mbs, shut_cycles);
            $display("refill first: %0d words waited behind a line on the even channel, %0d on the odd one, longest wait %0d cycles",
                     first_waits, first_odd_waits, first_wait_max);

            // Each rule must have been tried
            if (held_mbs == 0) begin
                $display("ERROR: no macroblock with an inter pass started with window_open low");
                errors++;
            end
            if (rolling && first_waits == 0) begin
                $display("ERROR: no refill word waited while refill_first was high");
                errors++;
            end
            if (rolling && first_odd_waits == 0) begin
                $display("ERROR: no refill word on the odd channel waited while refill_first was high");
                errors++;
            end
        end
        if (full_mbs != 0) begin
            $display("FIGURE mb_cycles_four_pass_max %0d", longest);
            $display("FIGURE mb_cycles_four_pass_min %0d", shortest);
            $display("limit 2560/L + 80 = %0d cycles", 2560 / LANES + 80);
        end
        if (errors == 0) begin
            $display("BENCH PASS");
        end else begin
            $display("%0d errors", errors);
            $display("BENCH FAIL");
        end
        $finish;
    end

endmodule
