Floorplan
=========

The block is an L: a bounding box of 1.6:1 whose north-east quarter is cut
away for the motion estimator. The window memories run along the south edge,
the chroma memories fill the north row of the north-west block, and the
current-macroblock and quantizer memories sit on either side of the inner
corner, where both notch interfaces enter. The logic fills the south band
between them and flows east to the decision-record pins. The figures below
come from the synthesized netlist at ``LANES = 2``, the count that is laid
out. The floorplan stage (``flow/floorplan.tcl``) prints them on every run.

Outline
-------

The outline is sized so that the synthesized cells and the eight macros
together fill 45 % of the L-shaped core. The core is the die less a margin of
5.52 um left and right and 5.44 um top and bottom, on every edge of the L, so
that rows and sites start on their own grid. The stage grows the height one
row at a time, keeps the width at 1.6 times the height on the 0.92 um met4
pitch, and puts the notch corner at half the width and half the rows.

=================================  ====================
item                               value
=================================  ====================
standard cells of the netlist      39,743
cell area                          455,807 um2
macro area, 6 x 2 KB and 2 x 1 KB  2,088,656 um2
L-core area needed at 45 %         5,654,362 um2
die bounding box                   3490.48 x 2181.44 um
rows                               798, 399 of them in the south band
notch corner (inner corner)        (1745.24, 1096.16)
L-core area                        5,658,259 um2
starting utilization               44.97 %
=================================  ====================

The second revision gives up a full-height west strip whose width takes the
starting utilization from 45 % to 48 %:
w = (1 - 45/48) x 5,658,259 / 2170.56 = 162.93 um, where 2170.56 um is the
core height. It is rounded to 177 x 0.92 = 162.84 um, so that tracks and kept
pins line up. The second revision's L-core is 5,304,805 um2 and its starting
utilization 47.97 %. Its die starts at x = 162.84, in the same coordinates as
the first, and the routing tracks are laid at the same places in both, so the
notch, south and east pins keep their exact positions.

The outline follows the netlist until the RTL is frozen. To freeze it, set
``sized_cell_area`` in ``flow/settings.tcl`` to the cell area above; later
netlists are then placed in the same outline.

Memories
--------

Each memory is found by its master and its wrapper's instance name. Every
macro lies on the 0.005 um manufacturing grid and on the site grid, with its
top edge 0.8 um above a multiple of 6.9 um, which is where this kit's SRAM
pins routed cleanly. No macro edge comes within 60 um of a notch edge,
because the notch is blocked on every layer and a pin facing it could not be
reached. Every macro lies at least 60 um east of the strip that the second
revision cedes, so both revisions share macro positions and the west channel
keeps room for the refill path up to the chroma memories.

=================  ===========  ==================  ==========================================
instance           orientation  lower left (um)     placement
=================  ===========  ==================  ==========================================
``u_luma_mem0``    N            (228.62, 67.26)     south row, above the 60 um refill strip
``u_luma_mem1``    N            (991.76, 67.26)     80.0 um east of the one before
``u_luma_mem2``    N            (1754.90, 67.26)    80.0 um east of the one before
``u_luma_mem3``    N            (2518.04, 67.26)    80.0 um east of the one before
``u_chroma_mem0``  FS           (228.62, 1695.66)   north row, below a 63.8 um write strip
``u_chroma_mem1``  FS           (991.76, 1695.66)   80.0 um east of the one before
``u_cur_mem``      FS           (1199.68, 1100.60)  inner corner, 60.3 um of rows to the notch
``u_quant_mem``    N            (1865.30, 569.30)   120.1 um east of the corner, 85.5 um above
                                                    the window row, 129.4 um below the notch
=================  ===========  ==================  ==========================================

The channels between neighbouring memories are 80 um wide. Each carries a
memory's read-write data from its far edge up to its capture registers, and
the refill nets between the strip below the window memories and the band
above them. At 60 um the router led refill nets up and down the channel
between ``u_luma_mem0`` and ``u_luma_mem1``, and their buffers broke the
slew limit (run 17); at 80 um they did not (runs 19 to 22).

With N the read port (``dout1``) faces north, with FS it faces south. The
window memories' read ports thus face the band where the prediction former
sits, the chroma and current-macroblock read ports face it from the north,
and the quantizer memory has rows on both data edges.

Rows are cut 2.76 um from the sides and 2.72 um from the top and bottom of
every macro, close enough for the read-data registers to sit at the data
edge. Soft placement blockages leave these places to routing:

- the channels between neighbouring window memories and between the two
  chroma memories, on to the core's edge at their outer end;
- the mouth of each such channel at its inner end, 20 um deep and 20 um
  wider than the channel on either side;
- a margin of 10 um round every memory, and of 20 um round ``u_quant_mem``
  on its east, west and north edges;
- the 85 um channel between the window memories and ``u_quant_mem``, whose
  read-write pins face it.

The second revision needs them most: with less room west of ``u_luma_mem0``
the placer filled the channel below ``u_quant_mem`` and the refill strip
below the first channel, and global routing overflowed there (run 16).

The 32 read-write capture registers of each window memory (``rw_rdata``)
keep 12 free sites on each side in global placement. Their read data comes
up the channel beside the memory and turns at its mouth into the row of
these registers just past the memory's corner; packed, that row left the
global route a track over capacity there (run 20).

The notch has no rows, a hard placement blockage, and routing blockages on
met1 to met5. Routing runs against a blockage over the whole notch, so that
no wire comes within a spacing of its edges. The last routing stage then
stands the met3 and met4 blockages back by that layer's spacing to a wide
shape (0.4 um) in front of each of the 100 signal pins on the notch edges,
which otherwise touch it and count as router markers (run 21).

Global routing ends with a whole route of the netlist that detailed routing
gets, after the timing and antenna repairs, and the global-route stage stops
unless that route leaves no gcell edge over capacity on any layer. The route
before the antenna repair had left one track over at the first channel's
mouth (``mdu``) and at ``u_quant_mem``'s north-west corner (``mdu_r2``), which
the repair's patch handed on; the whole route leaves none in either revision
(run 26). The margin there is one track.

Pins
----

Each interface sits on its own edge, on every second track of its layer, in
the order valid, ready, then data bits from 0. The row of each interface
starts at the place given below, and its pins follow at 1.84 um (met4) or
1.36 um (met3).

===================================  ================  =====  ==============
interface                            edge              layer  start (um)
===================================  ================  =====  ==============
``mv_*``                             notch, south      met4   x = 1760.76
``cur_*``                            notch, west       met3   y = 1111.60
``ref_*``                            south             met4   x = 681.99
``dec_*``                            east              met3   y = 745.10
APB, ``pclk`` to ``irq``             west, north part  met3   y = 1581.68
test, ``test_mode`` to ``scan_out``  west, south part  met3   y = 229.66
``clk``, ``rst_n``                   south             met4   x = 1712.88
===================================  ================  =====  ==============

The notch rows start 10 um beyond the core margin from the inner corner. The
refill pins start 20 um east of the larger of 15 % of the first revision's
width (523.57 um) and the strip plus 15 % of the second's (661.99 um), so
they stay clear of the westmost 15 % of both. The decision-record pins are
centred on the band between the window memories and the notch, the APB pins
on the north-west block and the test pins below the window memories' top
edge. The clock and reset enter in the channel between
``u_luma_mem1`` and ``u_luma_mem2``, nearest the middle of the south edge. In
the second revision the west pins move east by the strip width and keep their
order, and every other pin keeps its position, which
``scripts/compare_pins.tcl`` checks.

Power grid
----------

The grid runs over the whole L and nowhere in the notch: met1 rails along the
rows, met4 straps 1.6 um wide upward at a pitch of 50 um for each supply, and
met5 straps 4.0 um wide across at a pitch of 50 um for each supply. The met5
straps that cross a memory join its met4 supply pins (``vccd1``, ``vssd1``)
through a macro grid. The block is fed only where the met5 straps end at the
west, east and notch-west edges, where the power stage makes supply pins:
88 on ``VPWR`` and 85 on ``VGND`` in the first revision. Sign-off takes these
points as its sources (``signoff/mdu.power.toml``, written by
``make power-sources``).

The pitches come from the budget of 3 % of 1.8 V, 54 mV, on each rail. The
estimate below takes 218 mW at the typical corner: 154 mW of logic at an
input activity of 0.1 before the clock tree, and 8 mW for each SRAM as
sign-off counts it (its own Liberty power plus 4 mW). That is 121 mA on each
rail, all of it taken here to flow in the south band.

=======================================================  ===========
segment                                                  drop
=======================================================  ===========
met5, 21 or 22 straps of 3490 um in the south band,      17 to 34 mV
fed at both ends
met4, 50 um between met5 straps of a supply              under 1 mV
met1 rails, 50 um between met4 straps, densest logic     11 mV
=======================================================  ===========

The met5 figure is I r L / 8N for a load spread along the straps, and twice
that for a load gathered at the middle, with r = 0.0285 / 4.0 ohm/um and
N = 22. The rail figure takes 5e-8 A/um2 in the placed logic, about three
times the block's mean. The sum, at most 46 mV, stays within the budget and
leaves a little room for the chip's own grid, with which the block shares
the drop. A static analysis of the placed two-lane design in OpenROAD, fed at
the same points with the macros at their Liberty power alone, gives 185 mW,
29.6 mV on ``VPWR`` and 29.2 mV on ``VGND``. These figures are estimates,
because the SRAMs have a typical view only.

Taps and scan
-------------

Tap cells (``sky130_fd_sc_hd__tapvpwrvgnd_1``) go into every row, also the
short rows beside the memories, so that no cell is more than 15 um from a
tap; the first revision takes 47,122 of them.

After the power grid every flip-flop becomes its scan twin, and after the
first global placement the 11,363 flip-flops are stitched into eight chains,
cut from one order along 100 um stripes so that neighbours in a chain are
neighbours on the die. The 98 ``pclk`` flip-flops come first, so exactly one
chain passes from the ``pclk`` tree to the ``clk`` tree, through one lockup
latch (``sky130_fd_sc_hd__dlxtn_1``) clocked from the ``pclk`` side. Every
scan output is then launched from the ``clk`` tree, like the port's own
constraint, and leaves through a ``buf_2`` at its pin. No chain, and no run
before the latch, ends on the first stage of a synchronizer. The chains hold
1,421 or 1,420 flip-flops each. The scan enable comes from the test
control's qualified enable through a two-level tree of ``buf_4`` cells (356
and 12), each driving at most 32 pins, which the later repairs keep as built.

Spare cells
-----------

The Release 1.1 base carries spare cells, so that a later change can be made
in the metal layers alone. The scan stitching stage adds them once the chains
are built (``flow/spares.tcl``), so no spare joins a chain. Every spare, tie
cell and reserved repeater, and every net between them, is marked
do-not-touch, and the repairs that follow keep them as built. A spare is named
``spare_<kind>_<zone>_<index>``, which lets a change script find the nearest
free spare of a kind.

Spares come in clusters of these types:

==============  ====================================================  ==============
cluster         contents                                              drives
==============  ====================================================  ==============
general         1 flip-flop, mux, NAND2, NOR2, inverter, buffer,      1 (buffer 2)
                diode
register file   4 flip-flops, 6 muxes, 4 NAND2, 4 NOR2, 3 inverters,  2 (buffer 4)
                6 buffers, 1 diode
scale code      4 muxes, 3 NAND2, 3 NOR2, 2 inverters, 4 buffers,      2 (buffer 4)
                1 diode
register        1 mux, NOR2, inverter and buffer                      2 (buffer 4)
repeater        8 buffers, 2 inverters, 1 diode                       2 (buffer 4)
==============  ====================================================  ==============

General clusters (zones ``g0``, ``g1`` and so on) stand on a square grid of
125 um pitch over the core, at the free row position nearest each grid point
that lies at least 45 um from a memory or a placement blockage and 90 um from
a memory corner, where the pins' wires crowd the global route. Wherever a cell
of the placed netlist then lies more than 90 um from every general cluster,
one more cluster goes to the middle of the uncovered cells near it, 15 um
clear of memories and blockages. Four register-file clusters (``rf0`` to
``rf3``) stand 40 um east or west and 25 um north or south of the register
file's anchor, and two scale-code clusters (``du0`` and ``du1``) 30 um east and
west of the scale-code anchor. Each read-data register ``access_rdata[7:0]``,
the error register ``access_error`` and each scale-code register ``code8``
gets a register cluster (``r0`` to ``r13``) beside the driver of its D input,
as placed when the spares are added, so that the gate which takes over that
input sits by its present driver. Most read-data registers are driven by an
``o21ai_0``, which reaches a spare only a few microns off within the slew
limit: with the clusters beside the registers and kept out of the boxes
below, two such drivers of the second revision ended 124 um and 54 um from
the mux that took them over, at slews of 1.847 and 0.791 ns (run 30), and
with the clusters beside the drivers but kept off the memory corners, 60 and
44 um, at 0.81 and 0.79 ns (run 31). The register clusters keep 15 um from
the memories and may stand in the boxes below and by memory corners. ``spare_register_kits.txt`` in the layout's build folder lists each
cluster with its register and driver. Repeater
clusters (``c0`` onwards) stand every 100 um along the reserved chains' path,
up to the notch's inner corner.

No spare but a register cluster goes into two boxes where the global route
has no track to spare:
beside the mouth of the channel between ``u_luma_mem0`` and ``u_luma_mem1``
(840 to 1060 um east, 470 to 610 um north) and in the passage between
``u_quant_mem`` and the notch (1745 to 1980 um east, 966 to 1096 um north),
which every wire between the register file and the decision unit takes.

The anchor of a local kit is the median x and the median y of the registers
that it serves, as placed (run 40 in the table below). The median is used, not the mean, because one group
of registers can sit on two sides of a memory. The register file's anchor
leaves out the read-data and error registers, which the read multiplexer
pulls towards the units whose values they return (in ``mdu_r2`` across the
passage). Where the median falls in a
memory's halo, a blockage or a keep-out box, the anchor is the nearest place
where a spare may stand, up to 300 um off. The floorplan check reads the
anchors as the spare stage chose them.

=============  ==============================================  ==========  =================  =================
anchor         registers                                       flip-flops  ``mdu`` (um)       ``mdu_r2`` (um)
=============  ==============================================  ==========  =================  =================
register file  ``u_regs.u_core`` ``state``, ``addr_copy``,     45          (1142.4, 1227.3)   (1144.0, 1280.3)
               ``write_copy``, ``wdata_copy``, ``pic_start``
scale code     ``u_decide.code8``                              5           (2121.2, 1032.2)   (2410.7, 941.5)
=============  ==============================================  ==========  =================  =================

The kits must meet these rules, centre to centre, with every spare counted by
its name whether a change has used it or not:

- every cell of the synthesized netlist outside the placement blockages and
  the two boxes above has a spare flip-flop, mux, NAND2, NOR2, inverter,
  buffer and diode within 100 um;
- within 150 um of the register-file anchor lie at least 16 spare flip-flops,
  16 muxes and 40 simple gates (NAND2, NOR2, inverter and buffer together);
- within 150 um of the scale-code anchor lie at least 8 spare muxes and 16
  simple gates.

Buffers that layout adds after the spares are left out of the first rule:
they stand on the nets of the cells that the rule covers.

Each cluster has its own tie cells (``sky130_fd_sc_hd__conb_1``, named
``spare_tie_<zone>_<n>`` with nets ``spare_tie_<zone>_<n>_low`` and
``_high``), and each tie serves at most 12 pins. Every spare input is tied to
a low net and every flip-flop's ``RESET_B`` to a high net. Outputs are left
open and the diodes' pins unconnected. The flip-flops' ``CLK`` pins are
connected to ``clk`` before the clock tree is built, so the tree builder
balances them with the registers. A change that uses a spare flip-flop
therefore never has to reach a clock net in metal, and the tree's skew
already includes it.

A spare flip-flop far from any register of the design, as most general
clusters along the second revision's west edge and in the corners are, gets a
leaf buffer of the tree to itself, and such a lightly loaded leaf comes
early: in the second revision's base of run 32, 24 spares reached the clock
before the first register, the earliest 47 ps before, and set the register
skew at 0.537 ns where the registers alone span 0.490 ns. Each routed repair
round therefore times the clock on the extracted parasitics and, for each
leaf that clocks early spare flip-flops alone (those before the registers'
first arrival plus 40 ps at the slow corner), inserts one clock buffer
(``clock_spare_delay<n>``, of the size among ``clkbuf_4``, ``clkbuf_2`` and
``clkbuf_1`` that brings them nearest the middle of the registers' span) at
the flip-flops. The buffers are held in place through that round's repairs.
In run 35 the first round gave 23 spares of ``mdu`` and 51 of ``mdu_r2`` such
a buffer (all ``clkbuf_4``) and the second round one more in ``mdu_r2``; in
each revision one early spare shares its leaf with a register of the design
and is left as it is. The spares' data pins are tied and their outputs open,
so the added delay reaches no timed path until a change uses them.

The bases of run 31 hold:

==============================================  ===========  ===========
figure                                          ``mdu``      ``mdu_r2``
==============================================  ===========  ===========
general clusters (grid and added)               247          232
spare flip-flops                                263          248
spare muxes                                     293          278
spare NAND2, NOR2, inverters                    269, 283,    254, 268,
                                                293          276
spare buffers                                   357          334
spare diodes                                    261          245
spare cells                                     2,019        1,903
tie cells                                       296          280
reserved repeaters                              72           88
area of spares, ties and repeaters              17,404 um2   16,528 um2
share of the synthesized cell area              3.8 %        3.6 %
starting utilization without them               45.03 %      48.03 %
starting utilization with them                  45.33 %      48.34 %
worst distance from a cell to a spare kind      95.3 um      93.8 um
near the register file: flip-flops, muxes,      21, 33, 120  20, 29, 97
simple gates
near the scale code: muxes, simple gates        16, 51       18, 60
==============================================  ===========  ===========

The spare cells are 5.0 % of the synthesized netlist's 40,373 cells in
``mdu``. Spares of about 1 % of the cells could not reach every cell within
100 um: the standard-cell area of the L-core needs over 200 clusters of seven
cells at that reach.

Reserved chains
~~~~~~~~~~~~~~~

The change has its settings in the register file and its override at the
scale-code register in the decision unit, about 1.3 to 1.6 mm apart along the
way round the memories. Eight reserved chains of repeaters join the two, so
that no net of the change runs across the die without a buffer. Chain c is
the row of ``sky130_fd_sc_hd__buf_2`` cells ``spare_chain<c>_<stage>``,
linked by the nets ``spare_chain<c>_net<stage>``. It starts within 150 um of
the register-file anchor and ends within 150 um of the scale-code anchor. Its
first input is tied to ``spare_tie_chain_low`` and its last output is open.
The chains run from the register file to a corridor along the middle of the
passage between ``u_quant_mem``'s 45 um clearance and the notch (1,054 um north
in both revisions), east along it and down to the register. They stand 7 um
apart, one to a row of the global route's grid. No repeater may stand in the
passage's keep-out box, which the corridor crosses over its whole width of
235 um, so each chain has a repeater 5 um before the box and one 5 um after
it; the stretches between are split evenly at no more than 170 um, and the
repeaters inside a stretch are staggered by 3 um a chain along the path. No
step between neighbouring repeaters, as placed, may exceed 260 um (Manhattan
distance between centres). A change connects a chain's first input and
either its last output or a repeater part way along; a chain taken part way
is cut behind that repeater, whose next repeater is tied low again from the
nearest spare tie. In the bases of run 31 each chain of ``mdu`` has 9
repeaters over a path of 1,276 um, the longest step 250.2 um, and each chain
of ``mdu_r2`` 11 over 1,592 um, the longest step 255.3 um.

In run 29 the corridor stood 60 um above the scale code, and the repeaters
were set out evenly along the whole path; in ``mdu_r2``, whose scale code
lies 41 um lower, the chains left the box inside the memory's clearance and
were pushed north there, which took six chains' steps over the box to as
much as 283.6 um.

Revision ties
~~~~~~~~~~~~~

The eight revision bits of ``ID`` come from tie cells
``u_regs.u_core.u_rev.g_bit[i].u_tie`` (``sky130_fd_sc_hd__conb_1``), one a
bit. Each bit's net hangs on one output of its tie, ``HI`` for a 1 and ``LO``
for a 0, and the other output drives nothing. The base reads 0x01. A change
sets a new revision by moving the net of each bit that changes to the other
output of its tie, in metal.

Checking the floorplan
----------------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
DEF, and ``make check-floorplan-final`` on the final layout. It prints each
figure and fails on any miss:

- starting utilization over the L-core, 45 % (48 % in the second revision)
  within half a point, from the cells of the floorplan DEF and the spares,
  ties and reserved repeaters of the DEF under check
- the L outline at about 1.6:1 with the north-east quarter notched, and a
  notch free of rows, cells and supply shapes, blocked for placement and on
  met1 to met5
- each memory's orientation, its distance to the notch, its place east of the
  ceded strip and its grids, and the strips and channels of the table above
- each interface's pins on their edge and layer
- signal wiring on met1 to met4 only, supply straps on met4 and met5 and rails
  on met1
- eight scan chains, traced from ``scan_in`` to ``scan_out``, balanced within
  one flip-flop, with at most one ``pclk`` to ``clk`` crossing through a
  latch, and no chain ending on a synchronizer's first stage
- the spare rules above: the general kit, both local kits, the eight reserved
  chains and the eight revision ties with one output each driving
- no spare that is a scan flip-flop, lies in a chain or touches a chain's own
  nets or the scan enable
- every spare's ``CLK`` on the ``clk`` tree

The check decides which layout it has by the spares' inputs. Where every
spare input is on a spare tie's net, it takes the layout for the base and
also requires every input tied as planned and every output open. Where any
spare input is on another net, it takes the layout for one with the metal
change, counts the spares still free, and allows the chains that the change
uses. It prints which of the two it took.
