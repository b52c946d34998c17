Run 08: first whole sign-off
============================

The whole flow from the frozen netlist to GDS (``make final gds``, commit
e112d1d with the routing stages), then one whole sign-off run
(``signoff run signoff/mdu.toml -j 8``).

The clock tree is built from the south pin of ``clk`` and reaches its
11,265 registers in 4.0 to 4.2 ns at the slow corner, nine levels deep, with
194 ps of skew. The memories' clock pins hang on the register tree, each
beside the leaf buffer of its own read-data registers. ``pclk`` starts in the
west, and two delay cells at its root bring its mean arrival (3.79 ns) close
to that of ``clk`` (4.09 ns), so that the tester's single shift clock reaches
the registers of both trees together.

The first GDS carried the memories as their LEF shapes: the kit's SRAM LEF
files name no layout cell, so the reader drew them from the LEF without a
warning. GDS streaming now takes every cell from the GDS files alone and
stops when a cell has none, as it did on a try without the SRAM GDS files
("cell sky130_sram_2kbyte_1rw1r_32x512_8 has no layout"). The GDS was
streamed again before the rule decks read it.

Verdict: SIGNOFF FAIL. Every timing, layout and logic check passed but
these::

    FAIL  electrical   17 of 19 items passed
          fail slew/func/ss_100C_1v60: 2 pins over; worst load_slew13628/A 0.8389 ns (at most 0.75)
    ERROR ir           0 of 2 items passed
          error drop/VGND: power.sources: ['met5', 2.0, 2192.94] lies on no wire of VGND
    OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught

The slew miss is one net of the ECO stage's own making: a ``buf_4`` that it
placed in the refill strip drives 625 um up through the channel between
``u_luma_mem0`` and ``u_luma_mem1``, which the router leads further round
than the repair's estimate. The ECO stage now checks its new nets again on
their global routes before detailed routing; on the same database that
added 102 buffers on 92 nets, and the flow's extraction then showed no slew,
load or fanout miss (setup +0.362 ns, hold +0.101 ns).

The drop check could not run because the supply feeds still held the strap
ends of the outline before it was frozen. They were generated again from the
power stage (``make power-sources``).

==============================  ===========================
figure (sign-off)               value
==============================  ===========================
setup slack, all modes          +0.680 ns (func, ss)
hold slack, all modes           +0.101 ns
clocks, port skew               passed in both modes
global route overflow           1 track
router markers                  0
antenna violations              0
LVS                             passed (11 of 11)
cell area                       618,678 um2
==============================  ===========================

Paths through the memories and the drop rest on the memories' typical views
and are estimates.
