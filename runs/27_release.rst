Run 27: clean ``make signoff RELEASE=1`` of both revisions
==========================================================

``make signoff RELEASE=1 FLOW_THREADS=6`` from a fresh clone of commit
57ab3a9 with an empty ``build/``, on a newly started machine, 11:35 to
13:40 (2 h 5 min). It built both revisions from synthesis to GDS and the
hand-off views, ran ``signoff run --release`` on each level in place of the
plain sign-off, and then the project's own checks. The layout inputs are the
files of commit 0210123 (run 26); the commits since change only the records.

Verdicts
--------

``mdu_r2``::

   PASS  drc          3 of 3 items passed, 3243 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

``mdu``::

   PASS  drc          3 of 3 items passed, 3270 s
   PASS  goals        3 of 3 items passed, 0 s
   ERROR faults       5 of 6 items passed, 42 s
           error leaf_clock_buffer_shrunk: the command fails without the fault: make[2]: *** [scripts/checks.mk:21: check-clocks] Error 1
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF FAIL mdu (not signed off): 30 passed; failed: faults; not applicable: frozen, rebuilt, levels

Every other check of both levels passed, and every own check passed
(``signoff: failed steps`` listed only ``mdu: signoff``).

Diagnosis
---------

The fault ``leaf_clock_buffer_shrunk`` runs the clock check in a copy of the
project on the final DEF and the final stage's extracted parasitics
(``12_eco_slow.spef``, ``12_eco_fast.spef``), which it names among the files
the copy needs and tells make not to rebuild. Its run without the fault ended
``check: CHECK_SPEF_SLOW names build/mdu/12_eco_slow.spef, which can't be
read``: the file did not exist yet. ``make final gds views`` does not build
the final stage's parasitics; only ``make check-clocks`` does, as its
prerequisite, and ``make signoff`` ran it after the sign-off run. In runs 23
and 24 the release run came after a recording ``make signoff`` had run the
clock check, so the files were there. The build folder shows the order:
``12_eco_slow.spef`` was written at 12:38, after the sign-off run of ``mdu``
had ended.

The check acted as it should: a missing input is a failure.

Fix
---

Commit c342ef8 adds the target ``final-spef`` (the final stage's parasitics
at the slow and fast corners) and builds it with ``final gds views`` before
each level's sign-off run in ``make signoff``. It changes no layout.

After the fix, ``signoff run signoff/mdu.toml --release`` was started on the
layouts of this run, now that the parasitics exist. That run was stopped
before it ended, so it gives no result. The release run of ``mdu`` at
c342ef8 is still to be run.

Figures
-------

Every figure equals that of run 26, which recorded them; the record check
passed at both levels.

==========================  ============  ============
figure                      ``mdu``       ``mdu_r2``
==========================  ============  ============
setup slack, ns             +0.57957      +0.52689
hold slack, ns              +0.10226      +0.095914
power, mW                   116.73        117.46
cell area, um2              622,153       622,152
wire length, m              3.599         3.596
global route overflow       0             0
clk register skew at ss     0.346 ns      0.404 ns
final utilization           48.96 %       52.11 %
==========================  ============  ============

Own checks: scan shift through all 8 chains of each final netlist, clock
skew and insertion, utilization, floorplan and scan targets of each final
layout, the views comparison at ss, tt and ff, the pin comparison (PASS),
the twelve four-state runs (12 passed) and the workload at 4 and 8 lanes
(654 and 384 cycles) all passed.
