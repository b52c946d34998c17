Integration notes
=================

The MDU is a hard block on an L-shaped outline whose notch holds the motion
estimator. It ships in two revisions laid out from one netlist: ``mdu``, and
``mdu_r2``, which cedes a full-height strip at the west edge to the
pre-analysis block. This note is for you if you place either revision in the
encoder chip. It covers the views, the outline and pins, and what the chip
must provide at the outline: supplies, clocks, resets, test access and the
timing at the pins. Ports and registers are specified in :doc:`interface`,
the function in :doc:`spec` and the layout in :doc:`floorplan`.

Figures below come from the signed-off layouts of both revisions and the
views built from them in one clean ``make signoff`` (run 40, commit
957e216).

Views
-----

``make views`` builds the hand-off views of the first revision from its final
database into ``build/mdu/views``; ``make views REVISION=r2`` does the same for
the second revision into ``build/mdu_r2/views``, with ``mdu_r2`` in place of
``mdu`` in every file name. Both describe one cell, ``mdu``.

======================== =======================================================
file                     contents
======================== =======================================================
``mdu.lef``              abstract of the L-shaped outline, pins and obstructions
``mdu.gds``              layout, with the cells and the memories merged and the
                         pin shapes on the drawing datatype too
``mdu_<corner>.lib``     timing model at ``ss_100C_1v60``, ``tt_025C_1v80`` and
                         ``ff_n40C_1v95``
``mdu_slow.spef``        parasitics at maximum RC, from which the
                         ``ss_100C_1v60`` model was written
``mdu_typical.spef``     parasitics at nominal RC, for ``tt_025C_1v80``
``mdu_fast.spef``        parasitics at minimum RC, for ``ff_n40C_1v95``
``mdu.v``                netlist of the final layout without supply pins and
                         without physical cells, scan chains included
``mdu_pg.v``             netlist with supply pins and every cell, taps, fill,
                         decaps and antenna diodes included, for the chip's LVS
``mdu_func.sdc``         constraints of the functional mode, with the port
                         budgets resolved against the built tree
``mdu_shift.sdc``        constraints of scan shift, resolved alike
======================== =======================================================

Use the views at these corners:

============== ================ ====================== ====================
analysis       Liberty          parasitics             constraints
============== ================ ====================== ====================
setup          ``ss_100C_1v60`` ``mdu_slow.spef``      ``mdu_func.sdc``
hold           ``ff_n40C_1v95`` ``mdu_fast.spef``      ``mdu_func.sdc``
power and drop ``tt_025C_1v80`` ``mdu_typical.spef``   ``mdu_func.sdc``
scan shift     each corner      as above               ``mdu_shift.sdc``
============== ================ ====================== ====================

The timing models cover the functional mode only. Time scan shift flat, from
``mdu.v``, the SPEF of the corner and ``mdu_shift.sdc``.

Each model is written in a session with only its own corner loaded, from the
functional constraints without their driving cells, clock ports included, so
the chip's own drivers are not counted twice. The setup and hold arcs already
contain the block's derates (5 % on cells and wires, 10 % on the memories).
The clock-to-output arcs are written without them, so apply your chip's
derate to the model as to any other cell. Do not add a derate on check arcs
(``-cell_check``) for the model.

``make check-views`` (``REVISION=r2`` for the second revision) holds the views
to the final layout. It checks the abstract's size, origin, FOREIGN offset and
pin shapes against the layout, and that the notch holds no pin or obstruction.
At each corner it reads the model alone in a wrapper, reads the flat layout
with the same constraints and parasitics, and compares the setup and hold arcs
of every input and the early and late clock-to-output of every output. Every
arc must agree within 10 ps. In run 40 the largest difference was 1.1 ps, on
late clock-to-output arcs of both revisions (``mv_ready`` of ``mdu`` at
``ss_100C_1v60`` among them). Some ports carry no arc in either view: the clocks,
``test_mode`` and ``scan_en`` (held by case analysis), ``mv_data[63]`` (not
read), and ``rst_n``, ``presetn`` and ``scan_in[0]``, whose paths are bounded
by a maximum delay alone. The only functional path of ``scan_in[0]`` is its
chain's entry into a ``pclk`` register, a crossing under that bound.

Outline and placement
---------------------

The outline of ``mdu`` is a box of 3,490.48 by 2,181.44 um with its north-east
quarter notched. In the block's coordinates the notch covers x from 1,745.24
um and y from 1,096.16 um, so it is 1,745.24 by 1,085.28 um. The notch has no
rows, supply straps or block wiring. The kit's technology has no OVERLAP
layer, so the abstract gives the L by obstructions: every layer from nwell to
met5 is blocked over the L and nowhere in the notch, and no pin shape lies in
the notch. Its SIZE is the bounding box, so you must let the motion estimator
overlap that box in the notch.

``mdu_r2`` loses a full-height strip of 162.84 um at the west edge. Its
abstract is 3,327.64 um wide, with its origin at its own west edge (``ORIGIN
-162.840 0``). The layout keeps the first revision's coordinates, so the GDS
offset is ``FOREIGN mdu 162.840 0``: the GDS merge then puts each pin shape of
the GDS on the abstract's pin. Place ``mdu_r2`` 162.84 um east of where you
would place ``mdu``. Every pin but the west ones then lies exactly where it
lies in ``mdu``, and both revisions can share the chip's routing to the
notch, south and east pins. ``make compare-pins-final`` compares the two
final layouts: 320 pin shapes kept in place, 189 moved with the west edge and
no difference (run 40).

Pins
----

Signal pins are 1.6 um deep. The table gives pin centres in the first
revision's coordinates, on the edge named.

================== =========== ===== ==== ======================= ==============
interface          edge        layer pins centres (um)            in ``mdu_r2``
================== =========== ===== ==== ======================= ==============
``mv_*``           notch south met4  66   x 1,761.34 to 1,880.94  kept
``cur_*``          notch west  met3  34   y 1,112.14 to 1,157.02  kept
``ref_*``          south       met4  66   x 682.18 to 801.78      kept
``dec_*``          east        met3  66   y 745.62 to 834.02      kept
``clk``, ``rst_n`` south       met4  2    x 1,713.50 and 1,715.34 kept
APB and ``irq``    west        met3  84   y 1,582.02 to 1,694.90  162.84 um east
test and scan      west        met3  18   y 230.18 to 253.30      162.84 um east
================== =========== ===== ==== ======================= ==============

The test and scan pins are ``test_mode``, ``scan_en``, ``scan_in[7:0]`` and
``scan_out[7:0]``. The west pins keep their order and their y positions when
they move. The refill pins lie east of the westmost 15 % of both outlines
(523.57 um in ``mdu`` and 661.99 um in ``mdu_r2``).

Supplies
--------

The block has one supply pair, ``VPWR`` and ``VGND``, at 1.8 V. It has no
ring. The met5 straps end in supply pins of 4 by 4 um at the west, east and
notch-west edges, and the chip's grid must join them there on met5:

========= ====== ========== ======
net       west   notch west east
========= ====== ========== ======
``VPWR``  44     22         22
``VGND``  43     21         21
========= ====== ========== ======

Sign-off feeds the block at exactly these points. The two drops add, so the
chip's grid up to these pins has the rest of the 3 % budget of each rail:

=========== ============ =========== ============= ============
revision    power        ``VPWR``    ``VGND``      source
=========== ============ =========== ============= ============
``mdu``     118.7 mW     0.336 %     0.357 %       run 40
``mdu_r2``  120.0 mW     0.314 %     0.344 %       run 40
=========== ============ =========== ============= ============

Clocks and resets
-----------------

========= ========= ==========================================================
port      period    notes
========= ========= ==========================================================
``clk``   13.333 ns core clock; its tree starts at the south pin. The register
                    clock pins of ``mdu`` see it 3.75 to 4.25 ns after the pin
                    at the slow corner, those of ``mdu_r2`` 4.30 to 4.75 ns
                    (run 40); balance
                    the chip's tree to that insertion delay.
``pclk``  20 ns     APB clock, asynchronous to ``clk``, at up to 50 MHz, the
                    rate at which the block is timed.
========= ========= ==========================================================

``rst_n`` and ``presetn`` may be asserted at any time and released in either
order, without regard to their clocks, and each domain releases its own reset
through a synchronizer. Both clocks must run while a reset is released. The
core leaves reset at the second rising edge of ``clk`` after ``rst_n`` rises,
and the APB side sees it two ``pclk`` edges later. Until then a core-register
access ends with ``pslverr``, so firmware waits for that time, or retries,
before its first access. What a reset of one domain alone does is given in
:doc:`interface`. Time both reset inputs as the block's constraints do: each
path from them is bounded by one core period (13.333 ns), with no hold check.

Test
----

``test_mode`` must be tied or driven low in functional operation; it is
static on the tester. In scan shift both clock ports carry the one tester
clock at 25 MHz, ``test_mode`` and ``scan_en`` are high, and ``scan_in[k]``
reaches ``scan_out[k]`` through chain ``k`` of 1,422 or 1,423 flip-flops. A
chain that passes from the ``pclk`` tree to the ``clk`` tree does so once,
through a lockup latch. The layout flow writes the chains and their lengths
to ``scan_chains.txt`` beside the final database, and ``make scan-sim`` shifts
through every chain of a netlist.

Timing at the pins
------------------

The port budgets count from the mean clock arrival at the block's registers.
In ``mdu_func.sdc`` and ``mdu_shift.sdc`` they are written against a register
clock pin at that mean arrival.

================================== ============= ============================
ports                              outside delay note
================================== ============= ============================
``mv_*``, ``cur_*``                4.7 ns        notch edges
``ref_*``                          7.3 ns        south edge
``dec_*``                          6.0 ns        east edge
APB and ``irq``                    9.0 ns        on ``pclk``
others, functional                 4.0 ns
every port, scan shift             10.0 ns       on the tester clock
================================== ============= ============================

Every output leaves from a register. Every input goes first into a register,
except ``dec_ready``, which steers the output register of ``u_out`` in the
same cycle, and the APB address and control, which are decoded before their
registers as APB3 allows.

Revision and fixed quantizer
----------------------------

Firmware tells the revision of each unit from bits 7:0 of ``ID``
(:doc:`interface`, Registers):

========= ==========================================================
bits 7:0  revision
========= ==========================================================
0x01      Release 1.0, and the base layout of Release 1.1
0x02      Release 1.1 with the fixed-quantizer change
0x03      the fixed-quantizer mode in the RTL, with the repairs of the
          interrupt crossing, of ``quant`` and of the record interval
========= ==========================================================

From revision 0x02 each unit has the register ``RC_FIXED`` at 0x03C. When
firmware sets its ``enable`` bit and a scale code before ``START``, every
macroblock of that picture is coded with that code. Use it to measure
picture quality at a known scale, or for pictures whose rate control the
firmware runs itself, with one code per picture and unit. The unit's own
rate control keeps counting the picture's bits meanwhile, so the next picture
without the mode starts from the true fullness. At revision 0x01 an access
to 0x03C is refused with ``pslverr``, so firmware that serves both revisions
reads ``ID`` first. :doc:`spec`, Fixed quantizer, gives the rules.

Spare cells and metal-only changes
----------------------------------

Both revisions are laid out on a base that carries spare cells, so that a
later fix can be made in the metal layers alone. The base masks, every layer
up to and including li1, then stay as they are, and only mcon and the layers
above it change. Release 1.1 made its fixed-quantizer change this way; the
mode is now in the RTL. The base holds:

- Spare cells in clusters placed so that every cell of the synthesized
  netlist has one within 100 um. Each cluster holds at least a flip-flop
  with reset, a 2:1 multiplexer, a NAND2, a NOR2, an inverter, a buffer and
  an antenna diode. Their inputs are tied, their outputs are open, and none
  is on a scan chain.
- Larger local kits at the register file and at the decision unit's
  scale-code register, the two ends of a change to the registers or the
  rate control, and a small kit beside the driver of the input of each
  read-data, error and scale-code register.
- Eight reserved repeater chains, routed from the register file to the
  decision unit, so that a change never runs an unbuffered net across the
  block.
- The eight revision bits of ``ID``, each driven by its own tie cell, so
  that a fix in metal also sets its new revision.

The kits are counted within 150 um of their register's anchor. Counts are
those of run 40; the floorplan document describes the plan.

================= ======================== ====================== ======================
item              required                 ``mdu``                ``mdu_r2``
================= ======================== ====================== ======================
spare cells       a kit within 100 um of   2,054 (5.2 % of the    1,904 (4.8 %),
                  every cell               cells), 17,668 um2     16,500 um2
                                           with ties and chains   with ties and chains
general clusters  one within 100 um of     252, every cell        229, every cell
                  every cell               within 99.3 um         within 93.9 um
register-file kit at least 16 flip-flops,  21, 32, 117            20, 28, 104
                  16 multiplexers and 40
                  simple gates
scale-code kit    at least 8 multiplexers  16, 51                 19, 63
                  and 16 simple gates
reserved chains   8, with repeaters about  8 or 9 a chain,        11 a chain, longest
                  250 um apart             longest step 253.0 um  step 248.4 um
================= ======================== ====================== ======================

A metal-only change keeps the outline, every pin and the abstract as they
are. It comes with a new GDS, netlists, parasitics and timing models, since
the rewired nets change the delays, so rerun the chip's timing and LVS with
the views of the changed layout.

Estimates
---------

The memories have a typical Liberty view only. It stands in for them at all
three corners, with a 10 % derate, so every path into or out of a memory, and
every model arc that such a path sets, is an estimate. Power and static drop
take each memory's typical power plus 4 mW.

Fill and density
----------------

The block's GDS holds filler and decoupling cells in its rows but no metal
fill, and the sign-off DRC of the block does not check layer density (it
says so in its report, run 28). Metal fill over the block and the density
check belong to chip assembly, on the merged GDS.
