// Transform and scan buffer testbench
module mdu_transform_tb;

    parameter int LANES = 4;

    localparam int BEATS = 64 / LANES;
    localparam int PHASES = 8 / LANES;

    // Clock and reset
    logic clk = 1'b0;
    logic rst_n = 1'b0;

    always #5 clk = ~clk;

    // Streams
    logic                res_valid = 1'b0;
    logic                res_ready;
    logic [9*LANES-1:0]  res_data = '0;
    logic [3:0]          res_block = '0;
    logic [1:0]          res_mode = '0;
    logic                res_last = 1'b0;
    logic                res_mb_last = 1'b0;
    logic                coef_valid;
    logic                coef_ready;
    logic [12*LANES-1:0] coef_data;
    logic [3:0]          coef_block;
    logic [1:0]          coef_mode;
    logic                coef_last;
    logic                coef_mb_last;
    logic                scan_valid;
    logic                scan_ready = 1'b0;
    logic [12*LANES-1:0] scan_data;
    logic [3:0]          scan_block;
    logic [1:0]          scan_mode;
    logic                scan_last;
    logic                scan_mb_last;
    logic                cfg_alt_scan = 1'b0;

    mdu_dct #(.LANES(LANES)) u_dct (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (1'b0),
        .res_valid    (res_valid),
        .res_ready    (res_ready),
        .res_data     (res_data),
        .res_block    (res_block),
        .res_mode     (res_mode),
        .res_last     (res_last),
        .res_mb_last  (res_mb_last),
        .coef_valid   (coef_valid),
        .coef_ready   (coef_ready),
        .coef_data    (coef_data),
        .coef_block   (coef_block),
        .coef_mode    (coef_mode),
        .coef_last    (coef_last),
        .coef_mb_last (coef_mb_last)
    );

    mdu_scan #(.LANES(LANES)) u_scan (
        .clk          (clk),
        .rst_n        (rst_n),
        .scan_enable  (1'b0),
        .cfg_alt_scan (cfg_alt_scan),
        .coef_valid   (coef_valid),
        .coef_ready   (coef_ready),
        .coef_data    (coef_data),
        .coef_block   (coef_block),
        .coef_mode    (coef_mode),
        .coef_last    (coef_last),
        .coef_mb_last (coef_mb_last),
        .scan_valid   (scan_valid),
        .scan_ready   (scan_ready),
        .scan_data    (scan_data),
        .scan_block   (scan_block),
        .scan_mode    (scan_mode),
        .scan_last    (scan_last),
        .scan_mb_last (scan_mb_last)
    );

    // Reference model from the specification's formulas. A class keeps the
    // simulator from expanding these loops at every call.
    class transform_reference;
        static int matrix [8][8];
        static int zigzag_entry [64];
        static int alternate_entry [64];
        static int t_peak = 0;
        static int f_peak = 0;
        static int clip_count = 0;

        static function void build();
            // Alternate scan, the specification's table (position at row v, column u)
            int alternate_table [64] = '{
                0,  4,  6,  20, 22, 36, 38, 52,
                1,  5,  7,  21, 23, 37, 39, 53,
                2,  8,  19, 24, 34, 40, 50, 54,
                3,  9,  18, 25, 35, 41, 51, 55,
                10, 17, 26, 30, 42, 46, 56, 60,
                11, 16, 27, 31, 43, 47, 57, 61,
                12, 15, 28, 32, 44, 48, 58, 62,
                13, 14, 29, 33, 45, 49, 59, 63
            };
            int position;

            // Matrix from its defining formula
            for (int u = 0; u < 8; u++) begin
                for (int x = 0; x < 8; x++) begin
                    real scale = (u == 0) ? 1.0 / $sqrt(2.0) : 1.0;
                    matrix[u][x] = int'($floor(4096.0 * scale / 2.0 * $cos((2 * x + 1) * u * 3.14159265358979 / 16.0) + 0.5));
                end
            end

            // Zigzag: walk the anti-diagonals, turning at the edges
            position = 0;
            for (int diagonal = 0; diagonal < 15; diagonal++) begin
                for (int step = 0; step < 8; step++) begin
                    int v = (diagonal % 2 == 0) ? diagonal - step : step;
                    int u = diagonal - v;
                    if (v >= 0 && v < 8 && u >= 0 && u < 8) begin
                        zigzag_entry[position] = 8 * v + u;
                        position++;
                    end
                end
            end

            for (int entry = 0; entry < 64; entry++) begin
                alternate_entry[alternate_table[entry]] = entry;
            end
        endfunction

        static function void transform(input int pels [64], output int coefficients [64]);
            int t [64];
            for (int r = 0; r < 8; r++) begin
                for (int u = 0; u < 8; u++) begin
                    int sum = 0;
                    for (int x = 0; x < 8; x++) begin
                        sum += matrix[u][x] * pels[8 * r + x];
                    end
                    t[8 * r + u] = (sum + 512) >>> 10;
                    if (t[8 * r + u] > 4095 || t[8 * r + u] < -4096) begin
                        $error("reference T out of 13 bits");
                    end
                    if ((t[8 * r + u] < 0 ? -t[8 * r + u] : t[8 * r + u]) > t_peak) begin
                        t_peak = (t[8 * r + u] < 0) ? -t[8 * r + u] : t[8 * r + u];
                    end
                end
            end
            for (int v = 0; v < 8; v++) begin
                for (int u = 0; u < 8; u++) begin
                    int sum = 0;
                    int value;
                    for (int r = 0; r < 8; r++) begin
                        sum += matrix[v][r] * t[8 * r + u];
                    end
                    value = (sum + 8192) >>> 14;
                    if ((value < 0 ? -value : value) > f_peak) begin
                        f_peak = (value < 0) ? -value : value;
                    end
                    if (value > 2047 || value < -2048) begin
                        clip_count++;
                    end
                    coefficients[8 * v + u] = (value > 2047) ? 2047 : (value < -2048) ? -2048 : value;
                end
            end
        endfunction

        // Extreme block number n: patterns 0 to 255 give the largest magnitude
        // of each coefficient, every pel at the extreme whose sign matches the
        // basis function, in four polarities; then flat, checkerboard and zero
        static function void extreme(input int n, output int pels [64]);
            int high [4] = '{255, -255, 255, -256};
            int low [4] = '{-255, 255, -256, 255};
            for (int i = 0; i < 64; i++) begin
                if (n < 256) begin
                    int v = n / 32;
                    int u = (n / 4) % 8;
                    int r = i / 8;
                    int x = i % 8;
                    pels[i] = (matrix[v][r] * matrix[u][x] > 0) ? high[n % 4] : low[n % 4];
                end else if (n == 256) begin
                    pels[i] = 255;
                end else if (n == 257) begin
                    pels[i] = -256;
                end else if (n == 258) begin
                    pels[i] = ((i / 8 + i) % 2 == 0) ? 255 : -256;
                end else begin
                    pels[i] = 0;
                end
            end
        endfunction
    endclass

    localparam int EXTREMES = 260;

    // Blocks on their way through
    typedef struct {
        int pels [64];
        int coefficients [64];
        int block;
        int mode;
        bit mb_last;
    } block_t;

    block_t send_queue [$];
    block_t coef_queue [$];
    block_t scan_queue [$];

    int errors = 0;
    int blocks_in = 0;
    int blocks_coef = 0;
    int blocks_out = 0;

    function automatic void push_block(input int pels [64], input bit mb_last);
        block_t item;
        item.pels = pels;
        transform_reference::transform(pels, item.coefficients);
        item.block = $urandom_range(9);
        item.mode = $urandom_range(3);
        item.mb_last = mb_last;
        send_queue.push_back(item);
        coef_queue.push_back(item);
        scan_queue.push_back(item);
    endfunction

    function automatic void push_random(input int low, input int high);
        int pels [64];
        for (int i = 0; i < 64; i++) begin
            pels[i] = $urandom_range(high - low) + low;
        end
        push_block(pels, $urandom_range(9) == 0);
    endfunction

    // Queue the extreme blocks
    function automatic void push_extremes();
        int pels [64];
        for (int n = 0; n < EXTREMES; n++) begin
            transform_reference::extreme(n, pels);
            push_block(pels, n == 256 || n == 259);
        end
    endfunction

    // Input driver: a beat stays offered until it moves
    int input_gap_percent = 0;
    int input_beat = 0;
    bit input_moves = 1'b0;
    int input_stalls = 0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (input_moves) begin
                input_beat++;
                if (input_beat == BEATS) begin
                    input_beat = 0;
                    void'(send_queue.pop_front());
                    blocks_in++;
                end
                res_valid = 1'b0;
            end
            if (!res_valid && send_queue.size() > 0 && $urandom_range(99) >= input_gap_percent) begin
                automatic block_t item = send_queue[0];
                for (int k = 0; k < LANES; k++) begin
                    res_data[9 * k +: 9] = 9'(item.pels[LANES * input_beat + k]);
                end
                res_block = 4'(item.block);
                res_mode = 2'(item.mode);
                res_last = (input_beat == BEATS - 1);
                res_mb_last = (input_beat == BEATS - 1) && item.mb_last;
                res_valid = 1'b1;
            end
            if (res_valid && !res_ready) begin
                input_stalls++;
            end
            input_moves = res_valid && res_ready;
        end
    end

    // Output pacing: random stalls, bursts like the quantizer's loop bubble
    int output_mode = 0;
    int output_stall_percent = 0;
    int burst_left = 0;

    always @(negedge clk) begin
        if (output_mode == 0) begin
            scan_ready = 1'b1;
        end else if (output_mode == 1) begin
            scan_ready = ($urandom_range(99) >= output_stall_percent);
        end else if (output_mode == 2) begin
            if (burst_left > 0) begin
                burst_left--;
                scan_ready = 1'b0;
            end else if ($urandom_range(199) == 0) begin
                burst_left = 15;
                scan_ready = 1'b0;
            end else begin
                scan_ready = ($urandom_range(99) >= output_stall_percent);
            end
        end else begin
            scan_ready = 1'b0;
        end
    end

    // Coefficient stream check, column order: beat PHASES u + p, lane k is F[LANES p + k][u]
    int coef_beat = 0;
    bit coef_held = 1'b0;
    logic [12*LANES+7:0] coef_held_word;

    always @(negedge clk) begin
        if (rst_n) begin
            if (coef_held && (!coef_valid || {coef_data, coef_block, coef_mode, coef_last, coef_mb_last} !== coef_held_word)) begin
                $error("coef stream changed while stalled");
                errors++;
            end
            coef_held = coef_valid && !coef_ready;
            coef_held_word = {coef_data, coef_block, coef_mode, coef_last, coef_mb_last};
            if (coef_valid && coef_ready) begin
                automatic block_t item = coef_queue[0];
                automatic int u = coef_beat / PHASES;
                automatic int p = coef_beat % PHASES;
                for (int k = 0; k < LANES; k++) begin
                    automatic int expected = item.coefficients[8 * (LANES * p + k) + u];
                    automatic int seen = int'($signed(coef_data[12 * k +: 12]));
                    if (seen != expected) begin
                        if (errors < 20) $error("coef block %0d beat %0d lane %0d: %0d, expected %0d", blocks_coef, coef_beat, k, seen, expected);
                        errors++;
                    end
                end
                if (coef_block != 4'(item.block) || coef_mode != 2'(item.mode) || coef_last != (coef_beat == BEATS - 1)
                    || coef_mb_last != (coef_beat == BEATS - 1 && item.mb_last)) begin
                    if (errors < 20) $error("coef block %0d beat %0d: tags wrong", blocks_coef, coef_beat);
                    errors++;
                end
                coef_beat++;
                if (coef_beat == BEATS) begin
                    coef_beat = 0;
                    void'(coef_queue.pop_front());
                    blocks_coef++;
                end
            end
        end
    end

    // Scan stream check
    int scan_beat = 0;
    bit scan_held = 1'b0;
    logic [12*LANES+7:0] scan_held_word;
    int scan_gaps = 0;
    bit scan_started = 1'b0;

    always @(negedge clk) begin
        if (rst_n) begin
            if (scan_held && (!scan_valid || {scan_data, scan_block, scan_mode, scan_last, scan_mb_last} !== scan_held_word)) begin
                $error("scan stream changed while stalled");
                errors++;
            end
            scan_held = scan_valid && !scan_ready;
            scan_held_word = {scan_data, scan_block, scan_mode, scan_last, scan_mb_last};
            if (scan_started && !scan_valid && scan_queue.size() > 0) begin
                scan_gaps++;
            end
            if (scan_valid && scan_ready) begin
                automatic block_t item = scan_queue[0];
                scan_started = 1'b1;
                for (int k = 0; k < LANES; k++) begin
                    automatic int position = LANES * scan_beat + k;
                    automatic int entry = cfg_alt_scan ? transform_reference::alternate_entry[position] : transform_reference::zigzag_entry[position];
                    automatic int expected = item.coefficients[entry];
                    automatic int seen = int'($signed(scan_data[12 * k +: 12]));
                    if (seen != expected) begin
                        if (errors < 20) $error("scan block %0d beat %0d lane %0d: %0d, expected %0d", blocks_out, scan_beat, k, seen, expected);
                        errors++;
                    end
                end
                if (scan_block != 4'(item.block) || scan_mode != 2'(item.mode) || scan_last != (scan_beat == BEATS - 1)
                    || scan_mb_last != (scan_beat == BEATS - 1 && item.mb_last)) begin
                    if (errors < 20) $error("scan block %0d beat %0d: tags wrong", blocks_out, scan_beat);
                    errors++;
                end
                scan_beat++;
                if (scan_beat == BEATS) begin
                    scan_beat = 0;
                    void'(scan_queue.pop_front());
                    blocks_out++;
                end
            end
        end
    end

    // Wait until every queued block has left the scan buffer
    task automatic drain(input int limit);
        int cycles = 0;
        while (scan_queue.size() > 0 && cycles < limit) begin
            @(posedge clk);
            cycles++;
        end
        if (scan_queue.size() > 0) begin
            $error("drain timed out with %0d blocks left", scan_queue.size());
            errors++;
        end
        repeat (4) @(posedge clk);
    endtask

    // Reset in mid-traffic: blocks in flight are lost, nothing moves during
    // the reset, and the next blocks pass as after power-up
    task automatic reset_in_traffic();
        for (int i = 0; i < 20; i++) push_random(-256, 255);
        output_mode = 1;
        output_stall_percent = 30;
        input_gap_percent = 10;
        repeat (7 * BEATS + 3) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b0;
        res_valid = 1'b0;
        send_queue.delete();
        coef_queue.delete();
        scan_queue.delete();
        input_beat = 0;
        input_moves = 1'b0;
        coef_beat = 0;
        coef_held = 1'b0;
        scan_beat = 0;
        scan_held = 1'b0;
        repeat (3) begin
            @(negedge clk);
            if (res_ready || coef_valid || coef_ready || scan_valid) begin
                $error("a handshake signal is high during reset");
                errors++;
            end
        end
        rst_n = 1'b1;
        for (int i = 0; i < 20; i++) push_random(-256, 255);
        drain(20000);
        $display("reset in traffic: %0d errors", errors);
    endtask

    initial begin
        int accepted;
        int cycles;
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        transform_reference::build();
        $display("transform bench: LANES %0d, seed %0d", LANES, seed);

        repeat (5) @(posedge clk);
        @(negedge clk);
        rst_n = 1'b1;

        // Extreme blocks, zigzag, random stalls both sides
        push_extremes();
        input_gap_percent = 20;
        output_mode = 1;
        output_stall_percent = 30;
        drain(200000);
        $display("extreme blocks, zigzag: %0d blocks, %0d errors", blocks_out, errors);

        // Random blocks, alternate order, quantizer-like bursts
        cfg_alt_scan = 1'b1;
        for (int i = 0; i < 300; i++) push_random(-256, 255);
        for (int i = 0; i < 100; i++) push_random(-8, 7);
        output_mode = 2;
        output_stall_percent = 10;
        input_gap_percent = 5;
        drain(200000);
        $display("random blocks, alternate: %0d blocks, %0d errors", blocks_out, errors);

        // Extreme blocks again in alternate order
        push_extremes();
        output_mode = 1;
        output_stall_percent = 50;
        input_gap_percent = 0;
        drain(200000);
        $display("extreme blocks, alternate: %0d blocks, %0d errors", blocks_out, errors);

        // Sustained rate: no gaps, downstream always ready
        cfg_alt_scan = 1'b0;
        repeat (4) @(posedge clk);
        output_mode = 0;
        input_gap_percent = 0;
        input_stalls = 0;
        scan_gaps = 0;
        scan_started = 1'b0;
        cycles = 0;
        for (int i = 0; i < 40; i++) push_random(-256, 255);
        while (scan_queue.size() > 0) begin
            @(posedge clk);
            cycles++;
        end
        $display("sustained: 40 blocks in %0d cycles, %0d input stalls, %0d output gaps", cycles, input_stalls, scan_gaps);
        if (input_stalls != 0 || scan_gaps != 0) begin
            $error("sustained rate not met");
            errors++;
        end
        drain(1000);

        // A 16-cycle output stall in full flow must not reach the input
        for (int i = 0; i < 30; i++) push_random(-256, 255);
        repeat (10 * BEATS) @(posedge clk);
        input_stalls = 0;
        output_mode = 3;
        repeat (16) @(posedge clk);
        output_mode = 0;
        // At 8 lanes the double buffers hold less than 16 beats of slack
        $display("16-cycle stall in full flow: %0d input stalls", input_stalls);
        if ((LANES <= 4) ? (input_stalls != 0) : (input_stalls > 16 - BEATS)) begin
            $error("a 16-cycle output stall stopped the input too long");
            errors++;
        end
        drain(10000);

        // Capacity: beats taken in with the output stopped
        output_mode = 3;
        for (int i = 0; i < 12; i++) push_random(-256, 255);
        accepted = 0;
        repeat (400) begin
            @(negedge clk);
            if (res_valid && res_ready) accepted++;
        end
        $display("output stopped: %0d beats (%0d blocks) taken in", accepted, accepted / BEATS);
        output_mode = 1;
        output_stall_percent = 20;
        drain(20000);

        reset_in_traffic();

        $display("blocks: %0d in, %0d coefficient, %0d scan; peak |T| %0d, peak |F| %0d, clipped %0d",
                 blocks_in, blocks_coef, blocks_out, transform_reference::t_peak, transform_reference::f_peak, transform_reference::clip_count);
        if (errors == 0) begin
            $display("PASS transform LANES %0d", LANES);
            $finish;
        end else begin
            $display("FAIL transform LANES %0d: %0d errors", LANES, errors);
            $fatal(1);
        end
    end

endmodule
