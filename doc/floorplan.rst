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

Checking the floorplan
----------------------

``make check-floorplan`` runs ``scripts/check_floorplan.tcl`` on the placed
DEF. It prints each figure and fails on any miss:

- starting utilization over the L-core, 45 % (48 % in the second revision)
  within half a point, from the cells of the floorplan DEF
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
