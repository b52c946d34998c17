// Quantizer testbench
module tb_mdu_quant;

    import mdu_loop_ref::*;

    parameter LANES = 4;
    localparam BEATS = 64 / LANES;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    reg                 busy = 1'b0;
    reg                 cfg_alt_scan = 1'b0;
    reg                 scan_valid = 1'b0;
    wire                scan_ready;
    reg  [12*LANES-1:0] scan_data = 0;
    reg  [3:0]          scan_block = 4'd0;
    reg  [1:0]          scan_mode = 2'd0;
    reg                 scan_last = 1'b0;
    reg                 scan_mb_last = 1'b0;
    reg                 scale_valid = 1'b0;
    wire                scale_ready;
    reg  [16:0]         scale_recip = 17'd0;
    reg  [1:0]          scale_passes = 2'd0;
    wire                lvl_valid;
    wire [12*LANES-1:0] lvl_data;
    wire [3:0]          lvl_block;
    wire [1:0]          lvl_mode;
    wire                lvl_last;
    wire                lvl_mb_last;
    reg                 qt_req = 1'b0;
    reg                 qt_write = 1'b0;
    reg  [6:0]          qt_addr = 7'd0;
    reg  [31:0]         qt_wdata = 32'd0;
    wire                qt_ack;
    wire [31:0]         qt_rdata;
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

    // Reciprocal tables as firmware writes them: word 32 t + j holds positions 2j and 2j + 1
    int     weight[4][64];
    integer errors = 0;
    integer beats_checked = 0;
    integer levels_clipped = 0;

    typedef struct {
        int level[LANES];
        int block;
        int mode;
        bit last;
        bit mb_last;
    } beat_t;

    beat_t expected[$];

    always @(posedge clk) begin
        if (rst_n && lvl_valid) begin
            beat_t e;
            if (expected.size() == 0) begin
                $display("FAIL: unexpected level beat");
                errors = errors + 1;
            end else begin
                e = expected.pop_front();
                for (int k = 0; k < LANES; k++) begin
                    if ($signed(lvl_data[12*k +: 12]) !== e.level[k]) begin
                        if (errors < 20) begin
                            $display("FAIL: beat %0d lane %0d level %0d, expected %0d", beats_checked, k,
                                     $signed(lvl_data[12*k +: 12]), e.level[k]);
                        end
                        errors = errors + 1;
                    end
                    if (e.level[k] == 2047 || e.level[k] == -2047) levels_clipped = levels_clipped + 1;
                end
                if (lvl_block !== e.block || lvl_mode !== e.mode || lvl_last !== e.last || lvl_mb_last !== e.mb_last) begin
                    $display("FAIL: beat %0d tags %0d %0d %b %b", beats_checked, lvl_block, lvl_mode, lvl_last, lvl_mb_last);
                    errors = errors + 1;
                end
            end
            beats_checked = beats_checked + 1;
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

    task automatic load_tables();
        int word;
        int unused;
        for (int t = 0; t < 4; t++) begin
            for (int i = 0; i < 64; i++) begin
                case ($urandom % 8)
                    0: weight[t][i] = 65535;
                    1: weight[t][i] = 1 + $urandom % 64;
                    2: weight[t][i] = 16384;
                    default: weight[t][i] = $urandom % 65536;
                endcase
            end
            for (int j = 0; j < 32; j++) begin
                word = (weight[t][2 * j + 1] << 16) | weight[t][2 * j];
                table_access(1'b1, 32 * t + j, word, unused);
            end
        end
    endtask

    task automatic check_tables(int count);
        int address;
        int read_data;
        for (int n = 0; n < count; n++) begin
            address = $urandom % 128;
            table_access(1'b0, address, 0, read_data);
            if (read_data !== ((weight[address / 32][2 * (address % 32) + 1] << 16) | weight[address / 32][2 * (address % 32)])) begin
                $display("FAIL: table word %0d reads %h", address, read_data);
                errors = errors + 1;
            end
        end
    endtask

    // A product on the rounding edge: with |F| = 2048 and Rw = 2 m, (m1 >> 12) is m, and
    // m Rs + bias leaves 2^18 - 1 below the next step, where a negative level must not round up
    function automatic int rounding_edge(int code, bit non_linear, bit intra);
        longint recip = mdu_loop_ref::scale_recip(code, non_linear);
        longint bias = intra ? 131072 : 0;
        for (longint m = 1; m < 32768; m++) begin
            if (((m * recip + bias) % 262144) == 262143 && ((m * recip + bias) >> 18) < 2047) return int'(m);
        end
        return 0;
    endfunction

    task automatic load_edge_tables(output int edges);
        int m;
        int word;
        int unused;
        int position[4] = '{1, 1, 0, 0};
        edges = 0;
        for (int t = 0; t < 4; t++) begin
            for (int i = 0; i < 64; i++) weight[t][i] = 1 + $urandom % 65535;
        end
        for (int non_linear = 0; non_linear < 2; non_linear++) begin
            for (int code = 1; code <= 31; code++) begin
                for (int t = 0; t < 4; t++) begin
                    m = rounding_edge(code, non_linear, t < 2);
                    if (m != 0 && position[t] < 64) begin
                        weight[t][position[t]] = 2 * m;
                        position[t]++;
                        edges++;
                    end
                end
            end
        end
        for (int t = 0; t < 4; t++) begin
            for (int j = 0; j < 32; j++) begin
                word = (weight[t][2 * j + 1] << 16) | weight[t][2 * j];
                table_access(1'b1, 32 * t + j, word, unused);
            end
        end
    endtask

    // Coefficients: random, the clip limits, and values around the rounding and DC edges
    function automatic int coefficient(int position, int style);
        case (style)
            5: return -2048;
            0: return int'($urandom % 4096) - 2048;
            1: return ($urandom % 2) ? 2047 : -2048;
            2: return int'($urandom % 9) - 4;
            3: return (position == 0) ? (($urandom % 2) ? 2040 + $urandom % 8 : -5 + $urandom % 10) : int'($urandom % 64) - 32;
            default: return ($urandom % 4 == 0) ? int'($urandom % 4096) - 2048 : 0;
        endcase
    endfunction

    integer gap_percent = 0;
    bit     edge_run = 1'b0;
    integer edges;
    integer mb_ends_sent = 0;
    integer mb_ends_seen = 0;

    always @(posedge clk) begin
        if (rst_n && lvl_valid && lvl_mb_last) begin
            mb_ends_seen <= mb_ends_seen + 1;
        end
    end

    integer scale_delay = 0;

    task automatic drive_macroblock(int code, bit non_linear, int passes);
        int modes[$];
        int coef[64];
        int t;
        int style;
        beat_t e;
        modes.push_back(0);
        for (int m = 1; m <= 3; m++) begin
            if (passes >= m) modes.push_back(m);
        end

        // Scale, once the previous macroblock has left the lanes, after a random wait
        while (mb_ends_seen != mb_ends_sent) @(negedge clk);
        mb_ends_sent++;
        repeat (scale_delay) @(negedge clk);
        @(negedge clk);
        scale_valid = 1'b1;
        scale_recip = mdu_loop_ref::scale_recip(code, non_linear);
        scale_passes = passes;
        @(posedge clk);
        while (!scale_ready) @(posedge clk);
        @(negedge clk);
        scale_valid = 1'b0;

        foreach (modes[p]) begin
            for (int b = 0; b < 10; b++) begin
                style = edge_run ? 5 : $urandom % 5;
                for (int i = 0; i < 64; i++) coef[i] = coefficient(i, style);
                t = 2 * (modes[p] != 0) + cfg_alt_scan;
                for (int beat = 0; beat < BEATS; beat++) begin
                    for (int k = 0; k < LANES; k++) begin
                        e.level[k] = quantize(coef[LANES * beat + k], LANES * beat + k, modes[p] == 0, weight[t][LANES * beat + k], code, non_linear);
                    end
                    e.block = b;
                    e.mode = modes[p];
                    e.last = (beat == BEATS - 1);
                    e.mb_last = (p == modes.size() - 1) && (b == 9) && (beat == BEATS - 1);
                    expected.push_back(e);
                    while ($urandom % 100 < gap_percent) begin
                        @(negedge clk);
                        scan_valid = 1'b0;
                    end
                    @(negedge clk);
                    scan_valid = 1'b1;
                    for (int k = 0; k < LANES; k++) scan_data[12*k +: 12] = coef[LANES * beat + k];
                    scan_block = b;
                    scan_mode = modes[p];
                    scan_last = e.last;
                    scan_mb_last = e.mb_last;
                    @(posedge clk);
                    while (!scan_ready) @(posedge clk);
                end
            end
        end
        @(negedge clk);
        scan_valid = 1'b0;
    endtask

    integer picture;
    integer mb;
    integer code;
    integer stall_count = 0;

    initial begin
        $display("quantizer: %0d lanes", LANES);
        repeat (3) @(negedge clk);
        rst_n = 1'b1;
        repeat (3) @(negedge clk);
        load_tables();
        check_tables(32);
        $display("quantizer: tables written and read back, %0d errors", errors);
        code = 1;
        for (picture = 0; picture < 6; picture = picture + 1) begin
            @(negedge clk);
            cfg_alt_scan = picture % 2;
            gap_percent = (picture % 3 == 1) ? 25 : 0;
            busy = 1'b1;
            for (mb = 0; mb < 31; mb = mb + 1) begin
                scale_delay = (mb % 4 == 3) ? $urandom % 20 : 0;
                drive_macroblock(code, (picture / 2) % 2, (picture % 3 == 0) ? 0 : $urandom % 4);
                code = (code % 31) + 1;
            end
            repeat (12) @(negedge clk);
            busy = 1'b0;
            $display("quantizer: picture %0d (%s scan, %s scale), %0d beats checked, %0d stalls with a scale, %0d errors",
                     picture, cfg_alt_scan ? "alternate" : "zigzag", ((picture / 2) % 2) ? "non-linear" : "linear",
                     beats_checked, stall_count, errors);
            stall_count = 0;
            if (picture == 2) begin
                load_tables();
                check_tables(8);
            end
        end
        // Negative levels on the rounding edge, for every code of both scale types
        load_edge_tables(edges);
        edge_run = 1'b1;
        for (picture = 0; picture < 2; picture = picture + 1) begin
            @(negedge clk);
            cfg_alt_scan = 1'b0;
            busy = 1'b1;
            for (code = 1; code <= 31; code = code + 1) begin
                scale_delay = 0;
                drive_macroblock(code, picture, 1);
            end
            repeat (12) @(negedge clk);
            busy = 1'b0;
        end
        $display("quantizer: %0d rounding-edge products placed, %0d beats checked, %0d errors", edges, beats_checked, errors);

        if (expected.size() != 0) begin
            $display("FAIL: %0d beats missing", expected.size());
            errors = errors + 1;
        end
        $display("quantizer: %0d clipped levels seen", levels_clipped);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

    // Count cycles where the stream waits on a ready quantizer that holds a scale
    always @(posedge clk) begin
        if (rst_n && busy && scan_valid && !scan_ready && !scale_ready) begin
            stall_count = stall_count + 1;
        end
    end

endmodule
