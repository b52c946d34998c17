// Scan shift through every chain of the netlist
`timescale 1ns/1ps
module scan_shift_tb;

    localparam integer CHAINS = 8;
    localparam integer MAX_LENGTH = 4096;
    localparam real PERIOD_NS = 40.0;

    reg        tester_clk;
    reg        rst_n;
    reg        presetn;
    reg        test_mode;
    reg        scan_en;
    reg  [7:0] scan_in;
    wire [7:0] scan_out;

    integer expected_length [0:CHAINS-1];
    integer shift_cycles;
    integer errors;
    integer cycle;
    integer chain;
    integer position;
    integer seed;

    reg [CHAINS-1:0] sent [0:3*MAX_LENGTH-1];
    reg [CHAINS-1:0] seen [0:3*MAX_LENGTH-1];

    // Both clock ports carry the one tester clock in shift
    mdu dut (
        .clk       (tester_clk),
        .rst_n     (rst_n),
        .mv_valid  (1'b0),
        .mv_ready  (),
        .mv_data   (64'd0),
        .cur_valid (1'b0),
        .cur_ready (),
        .cur_data  (32'd0),
        .ref_valid (1'b0),
        .ref_ready (),
        .ref_data  (64'd0),
        .dec_valid (),
        .dec_ready (1'b0),
        .dec_data  (),
        .pclk      (tester_clk),
        .presetn   (presetn),
        .psel      (1'b0),
        .penable   (1'b0),
        .pwrite    (1'b0),
        .paddr     (12'd0),
        .pwdata    (32'd0),
        .prdata    (),
        .pready    (),
        .pslverr   (),
        .irq       (),
        .test_mode (test_mode),
        .scan_en   (scan_en),
        .scan_in   (scan_in),
        .scan_out  (scan_out)
    );

    initial begin
        tester_clk = 1'b0;
        forever #(PERIOD_NS / 2.0) tester_clk = ~tester_clk;
    end

    initial begin
        errors = 0;
        seed = 1;
        void'($value$plusargs("seed=%d", seed));

        // Read the chain lengths that the layout reports
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            expected_length[chain] = 0;
        end
        if (!$value$plusargs("length0=%d", expected_length[0])) begin
            $display("SCAN FAIL: no chain lengths given (+length0=.. to +length7=..)");
            $finish;
        end
        void'($value$plusargs("length1=%d", expected_length[1]));
        void'($value$plusargs("length2=%d", expected_length[2]));
        void'($value$plusargs("length3=%d", expected_length[3]));
        void'($value$plusargs("length4=%d", expected_length[4]));
        void'($value$plusargs("length5=%d", expected_length[5]));
        void'($value$plusargs("length6=%d", expected_length[6]));
        void'($value$plusargs("length7=%d", expected_length[7]));
        shift_cycles = 0;
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            if (expected_length[chain] < 1 || expected_length[chain] > MAX_LENGTH) begin
                $display("SCAN FAIL: chain %0d length %0d out of range", chain, expected_length[chain]);
                $finish;
            end
            if (expected_length[chain] > shift_cycles) begin
                shift_cycles = expected_length[chain];
            end
        end

        // Enter test mode with the tester's resets released
        test_mode = 1'b1;
        scan_en = 1'b1;
        rst_n = 1'b1;
        presetn = 1'b1;
        scan_in = 8'h00;

        // Shift three chain lengths of random bits and record what comes out
        $display("scan: shifting %0d cycles through %0d chains", 3 * shift_cycles, CHAINS);
        for (cycle = 0; cycle < 3 * shift_cycles; cycle = cycle + 1) begin
            @(negedge tester_clk);
            scan_in = $random(seed);
            sent[cycle] = scan_in;
            @(posedge tester_clk);
            #1;
            seen[cycle] = scan_out;
        end

        // A bit taken at one edge leaves the last of L flip-flops L - 1 edges later; the lockup
        // latch passes it in the low phase and adds no edge
        for (chain = 0; chain < CHAINS; chain = chain + 1) begin
            for (cycle = expected_length[chain] - 1; cycle < 3 * shift_cycles; cycle = cycle + 1) begin
                position = cycle - (expected_length[chain] - 1);
                if (seen[cycle][chain] !== sent[position][chain]) begin
                    if (errors < 10) begin
                        $display("scan: chain %0d cycle %0d: out %b, in %0d cycles earlier %b", chain, cycle,
                                 seen[cycle][chain], expected_length[chain], sent[position][chain]);
                    end
                    errors = errors + 1;
                end
            end
            $display("scan: chain %0d, %0d flip-flops, checked over %0d cycles", chain, expected_length[chain],
                     3 * shift_cycles - expected_length[chain] + 1);
        end

        if (errors == 0) begin
            $display("SCAN PASS");
        end else begin
            $display("SCAN FAIL: %0d mismatches", errors);
        end
        $finish;
    end

endmodule
