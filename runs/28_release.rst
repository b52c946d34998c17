Run 28: release run of both revisions (Release 1.0)
===================================================

``make signoff RELEASE=1 FLOW_THREADS=6`` from a fresh clone of commit
ac7b76b with an empty ``build/``, on a newly started machine, 17:45 to
18:56 (1 h 11 min). It built both revisions from synthesis to GDS, the final
parasitics and the hand-off views, ran ``signoff run --release`` on each
level, and then the project's own checks. The layout inputs are the files of
commit 0210123 (run 26); the commits since change the order of the make
steps (c342ef8, which builds the final parasitics before each sign-off run)
and the records, not the layout. This is the first release run of ``mdu``
since that fix (run 27).

Verdicts
--------

``mdu``::

   PASS  lvs          11 of 11 items passed, 1110 s
   PASS  drc          3 of 3 items passed, 1891 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 155 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels

``mdu_r2``::

   PASS  lvs          11 of 11 items passed, 915 s
   PASS  drc          3 of 3 items passed, 1657 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every other check of both levels passed, and the run ended ``signoff: every
step passed``: no own check failed.

Each planted fault of ``mdu`` was caught by its own check:

============================  ==========================  ======================================
fault                         check                       what the check printed
============================  ==========================  ======================================
``scan_chain_cut``            ``make scan-sim``           ``SCAN FAIL``
``kept_pin_moved``            ``make compare-pins``       ``dec_valid differs``
``memory_turned``             ``make check-floorplan``    ``FAIL, 1 misses``
``model_arc_shifted``         ``make check-views``        ``MISS dec_valid clock_to_output_max``
``outline_shrunk``            ``make check-utilization``  ``FAIL, 1 misses``
``leaf_clock_buffer_shrunk``  ``make check-clocks``       ``check: FAIL``
============================  ==========================  ======================================

``leaf_clock_buffer_shrunk``, which failed in run 27 because its input was
not yet built, now finds the final parasitics and passes.

Figures
-------

Every recorded figure was measured again and equals its record from run 26
(``record`` 18 of 18 at both levels).

==========================  ============  ============
figure                      ``mdu``       ``mdu_r2``
==========================  ============  ============
setup slack, ns             +0.57957      +0.52689
hold slack, ns              +0.10226      +0.095914
power, mW                   116.73        117.46
cell area, um2              622,153       622,152
wire length, m              3.599         3.596
DRC violations              0             0
IR drop                     0.357 %       0.344 %
clk register skew at ss     0.346 ns      0.404 ns
final utilization           48.96 %       52.11 %
==========================  ============  ============

Own checks: scan shift through all 8 chains of each final netlist, clock
skew and insertion, utilization, floorplan and scan targets of each final
layout, the views comparison at ss, tt and ff (largest difference 6.8 ps on
``mdu`` and 9.0 ps on ``mdu_r2``, tolerance 10 ps), the pin comparison (320
pin shapes kept, 189 moved with the west edge, 0 differences), the twelve four-state runs (12 passed) and the
workload at 4 and 8 lanes (654 and 384 cycles, limits 720 and 400) all
passed.

What followed
-------------

Release 1.0 is marked at commit ac7b76b in the README and in the
specification (section Release). Nothing is pending.
