Integration notes
=================

This note is for you if you place the MDU in the encoder chip. It covers the
views the block is handed off with, and what the chip must provide at the
outline: supplies, clocks, resets, test access and the timing at the pins.
Ports and registers are specified in :doc:`interface`, the function in
:doc:`spec` and the layout in :doc:`floorplan`.

Views
-----

``make views`` builds the hand-off views of the first revision from the final
database into ``build/mdu/views``; ``make views REVISION=r2`` does the same
for the second revision into ``build/mdu_r2/views``.

==================== ==========================================================
file                 contents
==================== ==========================================================
``mdu.lef``          abstract of the L-shaped outline, pins and obstructions
``mdu_<corner>.lib`` timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` and
                     ``ff_n40C_1v95``, each written with only its own corner
                     loaded
``mdu.v``            netlist of the final layout, scan chains included
``mdu_slow.spef``,   parasitics at maximum and minimum RC
``mdu_fast.spef``
``mdu_func.sdc``,    constraints of the functional and scan-shift modes
``mdu_shift.sdc``
``mdu.gds``          layout, with the cells and the memories merged
==================== ==========================================================

The timing models are written from constraints without the driving cells
that name the slow library, so that the chip's own drivers are not counted
twice. Paths through the SRAM macros rest on the kit's typical view alone,
with a 10 % derate, and are estimates.

Placement
---------

The outline is a box of about 1.6:1 with its north-east quarter notched. The
notch has no rows, supply straps or block wiring, and is blocked on met1 to
met5 in the abstract, so the motion estimator can be placed there. The
motion-vector record enters on the notch's south edge and the current pels on
its west edge, both at the inner corner. The refill enters on the south edge,
east of the westmost 15 % of both revisions, and the decision record leaves
on the east edge. APB is on the west edge, north part, and the test ports on
the west edge, south part. ``clk`` and ``rst_n`` enter on the south edge near
the middle.

In the second revision the west edge moves east by the strip width and its
pins keep their order. Its abstract is 3,327.64 um wide and has its origin
at its own west edge (``ORIGIN -162.840 0``), so you place it 162.84 um east
of where the first revision's origin would lie. Every other pin keeps its exact position in the chip's
coordinates, so both revisions can share the chip's routing to the notch,
south and east pins. ``make compare-pins`` checks this between the two
revisions' layouts.

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``, at 1.8 V. It has no
ring: the met5 straps end in supply pins at the west, east and notch-west
edges, and the chip's grid must join them there on met5. Sign-off feeds the
block at exactly those points. The static drop inside the block is 0.37 % on
``VGND`` and 0.34 % on ``VPWR`` at 115 mW (run 11), so the chip's grid up to
these pins has the rest of the 3 % budget of each rail, because the two drops
add.

Clocks and resets
-----------------

========= ========= ==========================================================
port      period    notes
========= ========= ==========================================================
``clk``   13.333 ns core clock; its tree starts at the south pin. The register
                    clock pins see it 3.9 to 4.3 ns after the pin at the slow
                    corner (``make check-clocks``); balance the chip's tree to
                    that insertion delay.
``pclk``  20 ns     APB clock, asynchronous to ``clk``. The crossing needs a
                    ``pclk`` period of at least half the ``clk`` period.
========= ========= ==========================================================

``rst_n`` and ``presetn`` may be asserted at any time and released without
regard to their clocks; each domain releases its own reset through a
synchronizer. What a reset of one domain alone does is given in
:doc:`interface`.

Test
----

``test_mode`` must be tied or driven low in functional operation; it is
static on the tester. In scan shift both clock ports carry the one tester
clock at 25 MHz, ``test_mode`` and ``scan_en`` are high, and ``scan_in[k]``
reaches ``scan_out[k]`` through chain ``k`` of 1,420 or 1,421 flip-flops. The
chains and their lengths are written by the layout flow to
``build/mdu/scan_chains.txt``, and ``make scan-sim`` shifts through every
chain of a netlist.

Timing at the pins
------------------

The port budgets count from the mean clock arrival at the block's registers.

================================== ============= ============================
ports                              outside delay  note
================================== ============= ============================
``mv_*``, ``cur_*``                4.7 ns         notch edges
``ref_*``                          7.3 ns         south edge
``dec_*``                          6.0 ns         east edge
APB and ``irq``                    9.0 ns         on ``pclk``
others, functional                 4.0 ns
every port, scan shift             10.0 ns        on the tester clock
================================== ============= ============================

Every output leaves from a register. Every input goes first into a register,
except ``dec_ready``, which steers the output register of ``u_out`` in the
same cycle, and the APB address and control, which are decoded before their
registers as APB3 allows.
