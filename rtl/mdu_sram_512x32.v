// Window memory wrapper
module mdu_sram_512x32 (
    input  wire        clk,
    input  wire        rw_en,
    input  wire        rw_we,
    input  wire [3:0]  rw_mask,
    input  wire [8:0]  rw_addr,
    input  wire [31:0] rw_wdata,
    output reg  [31:0] rw_rdata,
    input  wire        r_en,
    input  wire [8:0]  r_addr,
    output reg  [31:0] r_rdata
);

    wire [31:0] rw_dout;
    wire [31:0] r_dout;

    sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
        .clk0   (clk),
        .csb0   (~rw_en),
        .web0   (~rw_we),
        .wmask0 (rw_mask),
        .addr0  (rw_addr),
        .din0   (rw_wdata),
        .dout0  (rw_dout),
        .clk1   (clk),
        .csb1   (~r_en),
        .addr1  (r_addr),
        .dout1  (r_dout)
    );

    // Capture read data at the macro's data edge; the macro drives it after the falling edge
    always @(posedge clk) begin
        rw_rdata <= rw_dout;
        r_rdata <= r_dout;
    end

endmodule
