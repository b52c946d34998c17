// Simulation model of the 2 KB window macro
module sky130_sram_2kbyte_1rw1r_32x512_8 (
    input  wire        clk0,
    input  wire        csb0,
    input  wire        web0,
    input  wire [3:0]  wmask0,
    input  wire [8:0]  addr0,
    input  wire [31:0] din0,
    output reg  [31:0] dout0,
    input  wire        clk1,
    input  wire        csb1,
    input  wire [8:0]  addr1,
    output reg  [31:0] dout1
);

    reg [31:0] mem [0:511];
    reg        read0;
    reg        read1;
    reg [8:0]  addr0_q;
    reg [8:0]  addr1_q;
    integer    byte_index;

    // Sample both ports at the rising edge and write at once
    always @(posedge clk0) begin
        read0 <= !csb0 && web0;
        addr0_q <= addr0;
        if (!csb0 && !web0) begin
            for (byte_index = 0; byte_index < 4; byte_index = byte_index + 1) begin
                if (wmask0[byte_index]) begin
                    mem[addr0][8*byte_index +: 8] <= din0[8*byte_index +: 8];
                end
            end
        end
    end

    always @(posedge clk1) begin
        read1 <= !csb1;
        addr1_q <= addr1;
    end

    // Drive read data after the falling edge, as the macro does
    always @(negedge clk0) begin
        if (read0) begin
            dout0 <= mem[addr0_q];
        end
    end

    always @(negedge clk1) begin
        if (read1) begin
            dout1 <= mem[addr1_q];
        end
    end

endmodule
