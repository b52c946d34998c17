Run 29: the Release 1.1 bases of both revisions
================================================

Both revisions laid out again from the base RTL (the 1.0 function with the
revision bits of ``ID`` on tie cells, commit 60c0685) with spare cells,
reserved chains and repeater kits (commit 1076453 and the fixes after it up to
commit 1fcafef), ``make signoff-layout-r1 signoff-layout-r2`` with
``FLOW_THREADS=6``, synthesis to GDS and views in about 7 minutes for both.

The synthesized netlist has 40,381 cells (39,751 in Release 1.0): the tie cells
of the revision bits are kept, and synthesis restructured some logic around
them, so the base is a new netlist on the frozen outline. The outline stays
as locked (the cell area that sizes it is frozen).

Spare plan and its trials
-------------------------

The first bases placed spare clusters on a grid with only a 6 um clearance
from the memories. Each layout then ended the global route with one to four
met1 tracks over capacity, always at the same two places that run 20 had
named: over ``u_luma_mem0``'s north-east corner beside the mouth of the first
channel, and in the passage between ``u_quant_mem`` and the notch. The
reasoned fixes, each judged at the global route of both revisions:

========================================================  =========  ==========
change                                                    ``mdu``    ``mdu_r2``
========================================================  =========  ==========
grid clusters, 6 um from memories                         1 over     2 over
channel mouths 30 um deep (was 20)                        0          0
spares kept 45 um from memories and blockages, 90 um      1 over     1 over
from memory corners, clusters added for uncovered cells
keep-out boxes at the two places                          1 over     2 over
met1 global-route share 0.28 (was 0.30)                   0          8 over
chains 7 um apart, one to a grid row (was 4 um)           0          0
chains allowed into the passage box                       (not run)  1 over
========================================================  =========  ==========

The layouts signed off below have every change in the table but the last.
In ``mdu_r2`` the chains therefore step over the passage box, 235 um wide,
and six of the eight have a step longer than the floorplan check's 260 um,
at most 283.6 um: the check fails on those six rows. The net between two such
repeaters is a ``buf_2`` driving 284 um, and sign-off's ``electrical`` passes
on it. The miss is listed in the README.

Figures
-------

=================================================  =============  =============
figure                                             ``mdu``        ``mdu_r2``
=================================================  =============  =============
spare cells / with ties and chains                 2,019 / 2,387  1,914 / 2,283
area of spares, ties and chains                    17,404 um2     16,602 um2
starting utilization without / with them           45.03 / 45.33  48.03 / 48.34
                                                   %              %
general clusters                                   247            232
worst distance from a cell of synthesis to a       95.3 um        94.2 um
spare of each kind
register-file kit: flip-flops, muxes, gates        21, 33, 120    20, 28, 95
scale-code kit: muxes, gates                       15, 48         19, 63
chains: repeaters, longest step                    9, 249.2 um    11, 283.6 um
global route, tracks over capacity                 0              0
router's own count after the last ECO round        0              0
setup, hold (flow's extraction, ss / ff)           +0.453 /       +0.635 /
                                                   +0.104 ns      +0.102 ns
clk register skew at ss (own check)                0.488 ns       0.436 ns
memory clock pins off the register mean            0.273 ns       0.223 ns
final utilization (own check)                      49.43 %        52.45 %
floorplan check of the placed base                 PASS           FAIL, 6
                                                                  misses
                                                                  (chain
                                                                  steps)
=================================================  =============  =============

Floorplan check of the placed base of ``mdu``::

   check: general kit over 38384 cells of synthesis, 6511 added by layout and 1905 in blockages and keep-outs left out
   check: nearest spare nand, worst, um                95.3           <= 100                 ok
   check: spare flip-flops near the register file      21             >= 16 within 150       ok
   check: spare muxes near the register file           33             >= 16 within 150       ok
   check: spare simple gates near the register file    120            >= 40 within 150       ok
   check: spare muxes near the scale code              15             >= 8 within 150        ok
   check: spare simple gates near the scale code       48             >= 16 within 150       ok
   check: chain 0 repeaters, longest step, um          9, 249.2       linked, <= 260         ok
   check: revision from the ties                       0x01                                  ok
   check: spare input pins tied as planned             3683 of 3683   all                    ok
   check: PASS

and of ``mdu_r2``, where the chains miss::

   check: chain 0 repeaters, longest step, um          11, 283.6      linked, <= 260         MISS
   check: chain 5 repeaters, longest step, um          11, 246.0      linked, <= 260         ok
   check: FAIL, 6 misses

Sign-off of the bases
---------------------

``make signoff-level SIGNOFF_RECORD=--record`` for each base, its figures
recorded in ``runs/signoff.csv`` as ``mdu`` and ``mdu_r2`` in place of Release
1.0's (those stay in the file at commit ac7b76b). The make step first laid the
base out again, since the settings file had changed after the layout; the new
``final.def`` of ``mdu`` is byte for byte the one that the change was made on.

``mdu``: SIGNOFF PASS, 29 passed::

   PASS  structure    7 of 7 items passed, 25 s
   PASS  equiv        6 of 6 items passed, 120 s
   PASS  electrical   19 of 19 items passed, 124 s
   PASS  slack        48 of 48 items passed, 129 s
   PASS  rtl          7 of 7 items passed, 840 s
   PASS  lvs          11 of 11 items passed, 900 s
   PASS  drc          3 of 3 items passed, 1633 s
   SIGNOFF PASS mdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Setup +0.446 ns, hold +0.106 ns, power 120.9 mW (116.7 mW in Release 1.0),
drop 0.361 %, clock slew 100.7 ps, DRC 0. The power was not broken down
against Release 1.0's; the clock tree now also reaches 263 spare flip-flops.
Own checks: scan shift, clocks,
utilization and floorplan pass; the views miss by 0.4 ps at ``pready`` as in
run 30.

``mdu_r2``: SIGNOFF PASS, 29 passed, its rebuilt ``final.def`` also byte for
byte the one the change was made on. Setup +0.801 ns, hold +0.089 ns, power
120.6 mW, drop 0.350 %, clock slew 116.1 ps. Own checks: scan shift, clocks,
utilization and views pass; the floorplan check passes but for the six listed
chain rows.
