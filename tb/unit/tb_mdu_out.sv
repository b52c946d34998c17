// Record output testbench
module tb_mdu_out;

    parameter LANES = 4;

    reg clk = 1'b0;
    reg rst_n = 1'b0;

    always #5 clk = ~clk;

    reg         rec_valid = 1'b0;
    wire        rec_ready;
    reg  [63:0] rec_data = 64'd0;
    wire        dec_valid;
    reg         dec_ready = 1'b0;
    wire [63:0] dec_data;
    wire        rec_moved;
    wire        rec_moved_last;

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

    integer sent = 0;
    integer received = 0;
    integer moved_pulses = 0;
    integer last_pulses = 0;
    integer last_sent = 0;
    integer errors = 0;
    integer pattern;
    integer cycle;
    integer wait_cycles;
    reg     expect_last_pulse = 1'b0;

    // Record n carries n, and every seventh record has its last bit set
    function automatic [63:0] record(input integer n);
        record = {9'd0, (n % 7) == 6, 22'd0, n[31:0]};
    endfunction

    // Sender: a new record goes up only after the previous one moved
    always @(posedge clk) begin
        if (rst_n) begin
            if (rec_valid && rec_ready) begin
                sent <= sent + 1;
                rec_valid <= 1'b0;
            end
        end
    end

    // Receiver: check order, count pulses
    always @(posedge clk) begin
        if (rst_n) begin
            if (dec_valid && dec_ready) begin
                if (dec_data !== record(received)) begin
                    $display("FAIL: record %0d arrived as %h", received, dec_data);
                    errors = errors + 1;
                end
                received <= received + 1;
            end
            if (rec_moved) begin
                moved_pulses <= moved_pulses + 1;
            end
            if (rec_moved_last) begin
                last_pulses <= last_pulses + 1;
            end
            if (rec_moved_last !== expect_last_pulse) begin
                $display("FAIL: rec_moved_last is %b, expected %b", rec_moved_last, expect_last_pulse);
                errors = errors + 1;
            end
            expect_last_pulse <= dec_valid && dec_ready && dec_data[54];
        end
    end

    // Drive dec_ready by pattern: 0 always high, 1 random, 2 only after seeing valid,
    // 3 long stalls, 4 toggling, 5 low while the queue fills then high
    task automatic run_pattern(input integer kind, input integer count);
        integer start = sent;
        integer offered = sent;
        cycle = 0;
        while (received < start + count) begin
            @(negedge clk);
            cycle = cycle + 1;
            if (!rec_valid && offered < start + count && ($urandom % 4 != 0 || kind == 0)) begin
                rec_data = record(offered);
                rec_valid = 1'b1;
                offered = offered + 1;
            end
            case (kind)
                0: dec_ready = 1'b1;
                1: dec_ready = $urandom % 2;
                2: dec_ready = dec_valid && ($urandom % 3 != 0);
                3: dec_ready = (cycle % 23) > 17;
                4: dec_ready = cycle % 2;
                default: dec_ready = cycle > 12;
            endcase
            if (cycle > 20000) begin
                $display("FAIL: pattern %0d hangs after %0d of %0d records", kind, received - start, count);
                errors = errors + 1;
                return;
            end
        end
        @(negedge clk);
        dec_ready = 1'b0;
    endtask

    initial begin
        $display("record output: reset");
        repeat (3) @(negedge clk);
        if (dec_valid !== 1'b0) begin
            $display("FAIL: dec_valid not low in reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        repeat (2) @(negedge clk);
        for (pattern = 0; pattern <= 5; pattern = pattern + 1) begin
            run_pattern(pattern, 300);
            $display("record output: ready pattern %0d, %0d records so far", pattern, received);
        end

        // Every dec_ready sequence of eight cycles against a steady sender
        for (pattern = 0; pattern < 256; pattern = pattern + 1) begin
            wait_cycles = 0;
            for (cycle = 0; cycle < 8; cycle = cycle + 1) begin
                @(negedge clk);
                if (!rec_valid) begin
                    rec_data = record(sent);
                    rec_valid = 1'b1;
                end
                dec_ready = pattern[cycle];
            end
            @(negedge clk);
            dec_ready = 1'b1;
            while ((rec_valid || dec_valid) && wait_cycles < 10) begin
                @(negedge clk);
                wait_cycles = wait_cycles + 1;
            end
            dec_ready = 1'b0;
        end
        $display("record output: all 256 ready sequences of eight cycles, %0d records", received);

        // Reset with records inside
        @(negedge clk);
        rec_data = record(sent);
        rec_valid = 1'b1;
        repeat (3) @(negedge clk);
        rst_n = 1'b0;
        rec_valid = 1'b0;
        @(negedge clk);
        if (dec_valid !== 1'b0) begin
            $display("FAIL: dec_valid not low after reset");
            errors = errors + 1;
        end
        rst_n = 1'b1;
        repeat (3) @(negedge clk);

        if (sent != received + 1 || moved_pulses != received) begin
            $display("FAIL: %0d sent, %0d received, %0d moved pulses", sent, received, moved_pulses);
            errors = errors + 1;
        end
        $display("record output: %0d records, %0d last pulses", received, last_pulses);
        if (errors == 0) begin
            $display("1 passed, 0 failed");
        end else begin
            $display("0 passed, 1 failed");
        end
        $finish;
    end

endmodule
