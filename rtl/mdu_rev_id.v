// Revision bits of the ID register
// Each bit comes from its own tie cell, which drives both a high and a low output, so that a
// change of the metal layers alone can take the other output and flip the bit. Synthesis keeps
// these cells; a constant here would be folded into the read multiplexer.
module mdu_rev_id #(
    parameter [7:0] REVISION = 8'h01
) (
    output wire [7:0] revision
);

    genvar bit_index;
    generate
        for (bit_index = 0; bit_index < 8; bit_index = bit_index + 1) begin : g_bit
            wire high;
            wire low;

            sky130_fd_sc_hd__conb_1 u_tie (
                .HI (high),
                .LO (low)
            );

            assign revision[bit_index] = REVISION[bit_index] ? high : low;
        end
    endgenerate

endmodule
