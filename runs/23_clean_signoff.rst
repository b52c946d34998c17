Run 23: one clean sign-off of both revisions
============================================

``make signoff RECORD="r1 r2" FLOW_THREADS=6`` on a fresh clone of commit
a57a438 with an empty ``build/``. It took 2 h 14 min: synthesis, both
layouts side by side to GDS and the hand-off views about a quarter of an
hour, each level's whole sign-off about an hour (its rule-deck check 59 and
54 minutes), then the own checks, the four-state runs and the lanes. It
ended with ``signoff: every step passed``.

A first start of the same run at commit 8df563d, with ``RELEASE=1`` as well,
built the same layouts, but sign-off refused each level at once::

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

It was stopped, the make file now leaves ``--record`` out when it applies
the release bars (a57a438), and the run above was started afresh.

Verdicts
--------

First revision::

   PASS  electrical   19 of 19 items passed, 238 s
   PASS  slack        48 of 48 items passed, 248 s
   PASS  clocks       13 of 13 items passed, 484 s
   PASS  routing      6 of 6 items passed, 876 s
   PASS  ir           2 of 2 items passed, 1168 s
   PASS  lvs          11 of 11 items passed, 2030 s
   PASS  drc          3 of 3 items passed, 3526 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS mdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Second revision::

   PASS  electrical   19 of 19 items passed, 252 s
   PASS  slack        48 of 48 items passed, 260 s
   PASS  routing      6 of 6 items passed, 858 s
   PASS  lvs          11 of 11 items passed, 1753 s
   PASS  drc          3 of 3 items passed, 3229 s
   SIGNOFF PASS mdu_r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Both levels recorded their 16 figures in ``runs/signoff.csv``.

Figures
-------

==============================================  ==================  ==================
figure                                          ``mdu``             ``mdu_r2``
==============================================  ==================  ==================
setup slack, func, ss                           +0.600 ns           +0.521 ns
hold slack, ff                                  +0.103 ns           +0.094 ns
scan shift setup, ss                            +14.96 ns           +14.58 ns
clock slew at tt (limit 150 ps)                 137.5 ps            147.4 ps
drop VGND / VPWR                                0.357 % / 0.336 %   0.344 % / 0.313 %
power, workload, tt                             116.7 mW            117.5 mW
cell area                                       622,159 um2         622,198 um2
die area                                        7,614,273 um2       7,259,047 um2
wire length                                     3.600 m             3.597 m
global route, tracks over capacity              1                   1
router's own count after the last ECO round     0                   0
==============================================  ==================  ==================

Own checks on the final layouts, all passing:

- scan shift through the 8 chains of each final netlist (1,420 to 1,421
  flip-flops each);
- clk register skew at ss 0.358 ns (``mdu``) and 0.436 ns (``mdu_r2``),
  at most 0.5; insertion at ss 4.239 to 4.598 ns and 3.768 to 4.204 ns;
  memory clock pins 0.197 and 0.168 ns from the register mean;
- final utilization over the L-core 48.96 % and 52.11 %;
- floorplan and scan targets on each final layout;
- hand-off views: every setup, hold and clock-to-output arc within 10 ps of
  flat timing at ss, tt and ff; largest 6.8 ps (``dec_data[27]``, ``mdu``,
  ss) and 8.7 ps (``cur_ready``, ``mdu_r2``, ss);
- pin comparison of the two final layouts: 320 pin shapes kept in place,
  189 moved with the west edge, no difference;
- the twelve four-state runs, and the workload at 4 and 8 lanes.

The layouts equal those of run 22 in every figure above that both runs
measured, as the flow repeats exactly from the same files.

Open after this run: the one track over capacity that global routing leaves
in each revision (``signoff/pending``), and the release runs.
