Run 32: whole sign-off of both Release 1.1 bases
================================================

``make signoff-base RECORD="r1 r2"`` on the bases of run 31 (layout inputs of
commit 79b22c1, run from commit b9c36fc): the whole sign-off of each base in
turn with its figures recorded in ``runs/signoff.csv`` as ``mdu`` and
``mdu_r2``, then the own checks of each final layout, the pin comparison of
the two and the four-state runs.

Sign-off
--------

Both levels: SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt,
levels, faults (planted only at a release), record (written, not compared).

===================================  ============  ==============  ============  ==============
figure                               ``mdu`` 1.0   ``mdu`` base    ``mdu_r2``    ``mdu_r2``
                                     (run 26)      (run 32)        1.0 (run 26)  base (run 32)
===================================  ============  ==============  ============  ==============
setup slack, func, ss                +0.580 ns     +0.770 ns       +0.527 ns     +0.904 ns
hold slack, ff                       +0.102 ns     +0.087 ns       +0.096 ns     +0.102 ns
power, workload, tt                  116.7 mW      119.1 mW        117.5 mW      118.7 mW
static IR drop, VGND / VPWR          0.357 /       0.359 /         0.344 /       0.343 /
                                     0.336 %       0.337 %         0.313 %       0.314 %
clock slew at tt (sign-off)          138.4 ps      102.2 ps        140.0 ps      134.4 ps
cell area                                          639,043 um2                   641,640 um2
DRC, LVS, antenna, routing           clean         clean           clean         clean
===================================  ============  ==============  ============  ==============

Own checks
----------

======================================  ==========================  ==========================
check                                   ``mdu``                     ``mdu_r2``
======================================  ==========================  ==========================
scan shift, 8 chains, final netlist     PASS (1,420 to 1,421        PASS
                                        flip-flops a chain)
clk register skew at ss, at most 0.5    0.452 ns, PASS              **0.537 ns, MISS**
ns
memory clock pins off the register      0.225 ns                    0.274 ns
mean at ss
utilization, starting / final           45.03 % / 49.25 %, PASS     48.03 % / 52.47 %, PASS
floorplan and spares                    PASS                        PASS
views, largest difference of an arc     1.1 ps, PASS                1.1 ps, PASS
kept pins between the revisions         320 kept, 189 moved with the west edge, 0 differences
four-state runs                         12 passed, 0 failed
======================================  ==========================  ==========================

The miss
--------

``mdu_r2``'s clk register skew at ss is 0.537 ns against the 0.5 ns target
(0.436 ns in run 29). Its 14 earliest sinks are all spare flip-flops, from
4.305 ns; the earliest register of the design is at 4.352 ns and the latest at
4.842 ns, 0.490 ns apart. Each spare flip-flop of a general cluster stands
alone, and the tree builder gives it a short branch: each of the five
earliest is the only sink of a ``clkbuf_4`` leaf of its own, four along the
west edge of ``mdu_r2`` (x from 214 to 339 um) and one at the far east, where
no register is near. The changed layout of ``mdu_r2`` has the same tree.

Attempts on the miss
--------------------

Each was laid out for ``mdu_r2`` from its placement of run 31 in a scratch
copy of the flow, and judged by the clock check on the final layout. None is
committed: each made the skew worse.

=====================================================  ==========  ===============================
what the clock tree stage did with the spares' clocks  clk skew    also
                                                       at ss
=====================================================  ==========  ===============================
(as built) on clk before the tree, balanced by the     0.537 ns    earliest sinks spares, 47 ps
tree builder                                                       before any register
1: set aside during the tree, then each on the output  1.817 ns    spares from 3.05 ns: the
of the nearest clk buffer that drives a clock pin                  buffers that drive clock gates
                                                                   stand high in the tree; port
                                                                   registers 0.312 ns off the mean
2: set aside, then each on the clock net of the        1.825 ns    spares from 3.15 ns beside clock
nearest cell with a clock pin                                      gates, as in 1
3: set aside, then each on the clock net of the        0.662 ns    spares the latest sinks (4.97
nearest flip-flop                                                  ns): the tree rebuilt without
                                                                   them, and their wires load its
                                                                   leaves; port registers 0.311 ns
                                                                   off the mean; the flow's setup
                                                                   slack fell from +0.78 to +0.17 ns
=====================================================  ==========  ===============================

Attempts 1 and 2 share a fault (clock gates taken for leaves); attempt 3 is
the idea done right, and shows that a spare flip-flop hung off the tree's
balance moves the leaves it joins. A fourth layout tied the spares' clock
pins low in the base, to be taken onto the clock by the change that uses
them: the flow stopped at detailed placement, since the 248 spare flip-flops
are then unclocked registers and leave endpoints untimed, which the flow's
constraint check refuses (sign-off was not run on it). A fifth layout left
the spares to the tree builder and then gave each of the 108 leaf buffers
that drive spare flip-flops alone a ``clkbuf_1`` in place of its own size:
0.579 ns, the earliest sinks still spares (from 4.285 ns). So 108 of the
tree's leaves serve spares alone. What is left to try is to keep the spare
flip-flops off branches of their own: each general cluster's flip-flop beside
a register of the design, or a tree built with the spares clustered with the
registers near them.
