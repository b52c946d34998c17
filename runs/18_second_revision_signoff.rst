Run 18: whole sign-off of the second revision
=============================================

The whole sign-off of ``mdu_r2`` on the layout of run 17, after that run
could not judge it (``signoff run signoff/mdu_r2.toml -j 8 --record`` at
commit 1c25800, 59 minutes). The layout is the one that ``make signoff``
built in run 17: the working build at commit 2edfe1e gave a final DEF with
the same checksum, on the same 6 threads. Commit 1c25800 changes only the
make include's memory views folder and the floorplan check's chain tracer,
which the sign-off does not read.

Verdict::

   PASS  electrical   19 of 19 items passed, 234 s
   PASS  slack        48 of 48 items passed, 246 s
   PASS  antenna      1 of 1 items passed, 248 s
   PASS  routing      6 of 6 items passed, 813 s
   PASS  ir           2 of 2 items passed, 942 s
   PASS  lvs          11 of 11 items passed, 1884 s
   PASS  drc          3 of 3 items passed, 3511 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdu_r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The antenna net of run 12 is gone: both antenna readings in the routing
stages found no memory pin over the rule, so no antenna buffer was needed in
this layout (run 15 shows the repair at work on run 12's layout).

Own checks on the same layout (``make check-clocks``, ``check-utilization``,
``check-floorplan-final``, ``check-views``, ``scan-sim`` with
``REVISION=r2``, and ``compare-pins-final``): all pass.

==============================================  ===========================
figure                                          ``mdu_r2``
==============================================  ===========================
setup slack, func, ss                           +0.722 ns
hold slack, ff                                  +0.094 ns
shift setup / hold                              +16.40 ns / +0.094 ns
power, workload, tt                             116.1 mW
static drop, VGND / VPWR                        0.342 % / 0.320 %
cell area                                       614,100 um2
die area (goal 7,235,000 to 7,260,000)          7,259,047 um2
wire length                                     3.56 m
clk register skew at ss, own check (max 0.5)    0.400 ns
memory clock pins off the register mean         0.170 ns
utilization, starting / final (own check)       47.97 % / 51.95 %
scan shift, 8 chains of the final netlist       1,420 to 1,421 flip-flops, pass
views against flat timing                       within 9.2 ps at ss (limit 10)
pin comparison with ``mdu``                     320 kept, 189 moved, 0 differences
global route overflow                           3 tracks
router markers                                  100, the notch pins (run 16)
==============================================  ===========================

Left unchecked here, as in every run: paths through the memories, power and
drop rest on the memories' typical views, and 365 compare points of the
``rtl`` check rest on random cycles.
