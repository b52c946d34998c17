// Test control
module mdu_test #(
    parameter LANES = 4
) (
    input  wire clk,
    input  wire pclk,
    input  wire rst_n,
    input  wire presetn,
    input  wire test_mode,
    input  wire scan_en,
    output wire core_rst_n,
    output wire apb_rst_n,
    output wire scan_enable
);

    wire core_rst_sync_n;
    wire apb_rst_sync_n;

    // Qualify scan enable where the port enters
    assign scan_enable = test_mode & scan_en;

    // Synchronize reset release in each domain
    mdu_reset_sync u_core_reset_sync (
        .clk        (clk),
        .rst_n      (rst_n),
        .rst_n_sync (core_rst_sync_n)
    );

    mdu_reset_sync u_apb_reset_sync (
        .clk        (pclk),
        .rst_n      (presetn),
        .rst_n_sync (apb_rst_sync_n)
    );

    // Pass the tester's resets straight through in test mode
    assign core_rst_n = test_mode ? rst_n : core_rst_sync_n;
    assign apb_rst_n = test_mode ? presetn : apb_rst_sync_n;

    // Hold the test controls at their functional values
    // These run during reset as well, and an unknown value fails them.
    functional_mode_clk: assert property (@(posedge clk)
        test_mode || (!scan_enable && core_rst_n == core_rst_sync_n && apb_rst_n == apb_rst_sync_n))
        else $error("test control active in functional mode at clk: test_mode=%b scan_enable=%b core_rst_n=%b apb_rst_n=%b",
                    test_mode, scan_enable, core_rst_n, apb_rst_n);

    functional_mode_pclk: assert property (@(posedge pclk)
        test_mode || (!scan_enable && core_rst_n == core_rst_sync_n && apb_rst_n == apb_rst_sync_n))
        else $error("test control active in functional mode at pclk: test_mode=%b scan_enable=%b core_rst_n=%b apb_rst_n=%b",
                    test_mode, scan_enable, core_rst_n, apb_rst_n);

endmodule
