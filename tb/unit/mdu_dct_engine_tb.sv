// DCT engine testbench
module mdu_dct_engine_tb;

    parameter int LANES = 4;

    localparam int PHASES = 8 / LANES;
    localparam int PHASE_BITS = (LANES == 2) ? 2 : 1;

    logic clk = 1'b0;

    always #5 clk = ~clk;

    // Row pass and column pass configurations side by side
    logic [8*9-1:0]        row_vector;
    logic [8*13-1:0]       column_vector;
    logic                  vector_load = 1'b0;
    logic                  sum_load = 1'b0;
    logic [PHASE_BITS-1:0] sum_phase = '0;
    logic [LANES*13-1:0]   row_result;
    logic [LANES*12-1:0]   column_result;

    mdu_dct_engine #(
        .LANES     (LANES),
        .IN_WIDTH  (9),
        .OUT_WIDTH (13),
        .SHIFT     (10)
    ) u_row (
        .clk          (clk),
        .vector       (row_vector),
        .vector_load  (vector_load),
        .sum_load     (sum_load),
        .sum_phase    (sum_phase),
        .result       (row_result)
    );

    mdu_dct_engine #(
        .LANES     (LANES),
        .IN_WIDTH  (13),
        .OUT_WIDTH (12),
        .SHIFT     (14)
    ) u_column (
        .clk          (clk),
        .vector       (column_vector),
        .vector_load  (vector_load),
        .sum_load     (sum_load),
        .sum_phase    (sum_phase),
        .result       (column_result)
    );

    class engine_reference;
        static int matrix [8][8];

        static function void build();
            for (int u = 0; u < 8; u++) begin
                for (int x = 0; x < 8; x++) begin
                    real scale = (u == 0) ? 1.0 / $sqrt(2.0) : 1.0;
                    matrix[u][x] = int'($floor(4096.0 * scale / 2.0 * $cos((2 * x + 1) * u * 3.14159265358979 / 16.0) + 0.5));
                end
            end
        endfunction

        static function int output_value(input int values [8], input int index, input int shift, input int low, input int high);
            longint sum = 0;
            longint value;
            for (int x = 0; x < 8; x++) begin
                sum += longint'(matrix[index][x]) * values[x];
            end
            value = (sum + (longint'(1) << (shift - 1))) >>> shift;
            return (value > longint'(high)) ? high : (value < longint'(low)) ? low : int'(value);
        endfunction
    endclass

    int errors = 0;
    int clipped = 0;
    int vectors = 0;

    // Run one vector through both engines and check every output
    task automatic check_vector(input int row_values [8], input int column_values [8]);
        for (int i = 0; i < 8; i++) begin
            row_vector[9 * i +: 9] = 9'(row_values[i]);
            column_vector[13 * i +: 13] = 13'(column_values[i]);
        end
        vector_load = 1'b1;
        @(posedge clk);
        #1;
        vector_load = 1'b0;
        for (int p = 0; p < PHASES; p++) begin
            sum_load = 1'b1;
            sum_phase = PHASE_BITS'(p);
            @(posedge clk);
            #1;
            sum_load = 1'b0;
            #1;
            for (int k = 0; k < LANES; k++) begin
                automatic int index = LANES * p + k;
                automatic int row_expected = engine_reference::output_value(row_values, index, 10, -4096, 4095);
                automatic int column_expected = engine_reference::output_value(column_values, index, 14, -2048, 2047);
                automatic int row_seen = int'($signed(row_result[13 * k +: 13]));
                automatic int column_seen = int'($signed(column_result[12 * k +: 12]));
                if (row_seen != row_expected || column_seen != column_expected) begin
                    if (errors < 20) begin
                        $error("output %0d: row %0d expected %0d, column %0d expected %0d",
                               index, row_seen, row_expected, column_seen, column_expected);
                    end
                    errors++;
                end
                if (column_expected == 2047 || column_expected == -2048) begin
                    clipped++;
                end
            end
        end
        vectors++;
    endtask

    initial begin
        int row_values [8];
        int column_values [8];
        int seed;
        if (!$value$plusargs("seed=%d", seed)) begin
            seed = 1;
        end
        void'($urandom(seed));
        engine_reference::build();
        $display("engine bench: LANES %0d, seed %0d", LANES, seed);
        repeat (2) @(posedge clk);

        // Extremes: every input at a limit, signs following each basis row
        for (int index = 0; index < 8; index++) begin
            for (int polarity = 0; polarity < 2; polarity++) begin
                for (int x = 0; x < 8; x++) begin
                    automatic bit positive = (engine_reference::matrix[index][x] > 0) ^ polarity[0];
                    row_values[x] = positive ? 255 : -256;
                    column_values[x] = positive ? 4095 : -4096;
                end
                check_vector(row_values, column_values);
            end
        end

        // Random vectors over the full input ranges
        repeat (20000) begin
            for (int x = 0; x < 8; x++) begin
                row_values[x] = int'($urandom_range(511)) - 256;
                column_values[x] = int'($urandom_range(8191)) - 4096;
            end
            check_vector(row_values, column_values);
        end

        $display("%0d vectors, %0d clipped column outputs, %0d errors", vectors, clipped, errors);
        if (errors == 0 && clipped > 0) begin
            $display("PASS engine LANES %0d", LANES);
            $finish;
        end else begin
            $display("FAIL engine LANES %0d", LANES);
            $fatal(1);
        end
    end

endmodule
