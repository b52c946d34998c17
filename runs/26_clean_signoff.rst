Run 26: the last global-route track, and one clean sign-off of both revisions
=============================================================================

The one miss left after run 23 was global routing ending one gcell edge a
track over capacity in each revision. This run found why the track reached
detailed routing, changed the global-route stage (commit 0210123), and then
ran ``make signoff RECORD="r1 r2" FLOW_THREADS=6`` on a fresh clone of that
commit with an empty ``build/``.

Diagnosis
---------

The global-route stage routes three times in each revision:

1. a whole route of the placed netlist, for the timing repair;
2. after the repair, a whole route of the repaired netlist, for the antenna
   repair;
3. the route that detailed routing follows.

Before this run the third route was the second route, patched by the
antenna repair. The repair adds diodes and moves cells next to them, and
reroutes only the nets it touched. The second route's own final congestion
table showed one track over on met1 in each revision (run 23's stage logs)::

   mdu     Total  2991839  520843  17.41%  1 / 0 / 1
   mdu_r2  Total  2697688  520958  19.31%  1 / 0 / 1

The router printed at each: 1 gcell edge exceeds the adjusted capacity by
1 track, and the edge has free tracks. The patch left that edge as it was,
so detailed routing got the track.

The edges and the nets over them, from the congestion report:

- ``mdu``, gcell (903.9, 517.5) to (910.8, 524.4): capacity 18, 18 nets.
  This is 34 um above ``u_luma_mem0``'s north-east corner, at the west side
  of the first channel's mouth. The row above it holds the port-0 address
  registers of ``u_pred`` and the repair's inverters and buffers on the
  address nets into the channel.
- ``mdu_r2``, gcell (1874.0, 979.8) to (1880.9, 986.7): capacity 19, 20 nets.
  This is over ``u_quant_mem``'s north-west corner.

Test on the databases of run 23. A whole global route of each saved
global-route database, with the same layers, adjustments and rounds as the
flow, ended with no gcell edge over capacity in either revision (final table
``0 / 0 / 0``, no congestion marker stored). These databases hold the final
netlist, diodes included.

Fix
---

The stage now ends with a whole route of its final netlist, the route that
detailed routing follows. Before it, the markers of earlier routes are
cleared. The stage then reads that route's final congestion table and its
stored markers, writes them to ``8_global_route.overflow.rpt``, and stops
with ``FLOW FAIL`` unless both are zero.

The check seen failing: the same procedure ran on run 23's ``mdu`` database
with met1, met2 and met3 capacity cut by 0.7, 0.3 and 0.5. It stopped with::

   FLOW FAIL: the final global route leaves 14369 tracks over capacity on 7710 marked gcell edges

Weakness: the margin is one track. The two earlier routes end with 1 track
over, and the last route ends with 0. A later change to placement or repair
can bring that track back. The stage then stops rather than handing it on.

Global route in the clean run
-----------------------------

``8_global_route.overflow.rpt`` of each revision::

   mdu     Total  2991839  520940  17.41%  0 / 0 / 0
           gcell edges marked over capacity: 0
   mdu_r2  Total  2697688  521004  19.31%  0 / 0 / 0
           gcell edges marked over capacity: 0

The first two routes gave the same tables as in run 23. The flow repeats
exactly from the same files.

The clean run
-------------

``make signoff RECORD="r1 r2" FLOW_THREADS=6`` on a fresh clone of commit
0210123 with an empty ``build/``. It took 2 h 9 min and ended with
``signoff: every step passed``. Synthesis, both layouts to GDS and the
hand-off views took about ten minutes. Each level's whole sign-off took
about an hour, of which the rule-deck check took 56 and 54 minutes.

First revision::

   PASS  antenna      1 of 1 items passed, 210 s
   PASS  electrical   19 of 19 items passed, 256 s
   PASS  slack        48 of 48 items passed, 269 s
   PASS  clocks       13 of 13 items passed, 585 s
   PASS  routing      6 of 6 items passed, 904 s
   PASS  ir           2 of 2 items passed, 1135 s
   PASS  lvs          11 of 11 items passed, 1873 s
   PASS  drc          3 of 3 items passed, 3370 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Second revision::

   PASS  antenna      1 of 1 items passed, 206 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        48 of 48 items passed, 248 s
   PASS  clocks       13 of 13 items passed, 485 s
   PASS  ir           2 of 2 items passed, 872 s
   PASS  routing      6 of 6 items passed, 1009 s
   PASS  lvs          11 of 11 items passed, 1737 s
   PASS  drc          3 of 3 items passed, 3232 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mdu_r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both levels recorded their figures in ``runs/signoff.csv`` (commit 10638cb).

==============================================  ==================  ==================
figure                                          ``mdu``             ``mdu_r2``
==============================================  ==================  ==================
setup slack, func, ss                           +0.580 ns           +0.527 ns
hold slack, ff                                  +0.102 ns           +0.096 ns
scan shift setup, ss                            +14.90 ns           +14.61 ns
clock slew at tt (limit 150 ps)                 138.4 ps            140.0 ps
drop VGND / VPWR                                0.357 % / 0.336 %   0.344 % / 0.313 %
power, workload, tt                             116.7 mW            117.5 mW
cell area                                       622,153 um2         622,152 um2
die area                                        7,614,273 um2       7,259,047 um2
wire length                                     3.599 m             3.596 m
global route, tracks over capacity              0                   0
router's own count after the last ECO round     0                   0
==============================================  ==================  ==================

Own checks on the final layouts, all passing:

- scan shift through the 8 chains of each final netlist (1,420 to 1,421
  flip-flops each);
- clk register skew at ss: 0.346 ns (``mdu``) and 0.404 ns (``mdu_r2``),
  against at most 0.5;
- clk insertion at ss: 4.246 to 4.592 ns and 3.765 to 4.170 ns;
- memory clock pins: 0.194 and 0.173 ns from the register mean;
- final utilization over the L-core: 48.96 % and 52.11 %;
- floorplan and scan targets on each final layout;
- hand-off views: every setup, hold and clock-to-output arc within 10 ps of
  flat timing at ss, tt and ff. The largest difference is 6.8 ps
  (``dec_data[27]``, ``mdu``, ss) and 9.0 ps (``cur_ready``, ``mdu_r2``,
  ss);
- pin comparison of the two final layouts: 320 pin shapes kept in place,
  189 moved with the west edge, no difference;
- the twelve four-state runs, and the workload at 4 and 8 lanes (654 and
  384 cycles).

Against run 23 the last route changed the wiring, and the repairs after it
followed:

- setup moved from +0.600 to +0.580 ns (``mdu``) and from +0.521 to
  +0.527 ns (``mdu_r2``);
- hold moved from +0.103 to +0.102 ns and from +0.094 to +0.096 ns;
- ``mdu_r2``'s clock slew at tt fell from 147.4 to 140.0 ps;
- the largest views difference of ``mdu_r2`` rose from 8.7 to 9.0 ps,
  within the 10 ps tolerance.

After this run nothing is left in ``signoff/pending``; the row for the
global route is removed (10638cb). Each level's release run follows in
runs 27 and 28.
