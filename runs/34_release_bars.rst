Run 34: the release bars on the clean run's layouts
===================================================

``make signoff RELEASE=1`` in the clone of run 33 (commit f475ee1, its
recorded ``runs/signoff.csv``), moved beside the locked limits so that the
``lock`` check could compare them. Nothing was rebuilt: the run signed off
the layouts of run 33 under the release bars, one level after the other, and
ran the own checks again, in 73 minutes.

Sign-off
--------

Both levels: **SIGNOFF PASS**, 32 passed; not applicable: rebuilt, levels::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 356 s
   PASS  drc          3 of 3 items passed, 2023 s
   PASS  faults       7 of 7 items passed, 150 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_eco: 32 passed; not applicable: rebuilt, levels
   ...
   PASS  faults       1 of 1 items passed, 22 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_r2_eco: 32 passed; not applicable: rebuilt, levels

Every planted fault of the own checks was caught: in ``mdu_eco`` the turned
memory, the short register-file kit (``spare_kit_short``), the moved kept
pin, the shrunk outline, the shrunk leaf clock buffer, the cut scan chain and
the shifted model arc; in ``mdu_r2_eco`` the short register-file kit. Every
recorded figure of run 33 was measured again within its 2 %: setup +0.769
and +0.902 ns, hold +0.087 and +0.102 ns, power 119.1 and 118.7 mW.

Own checks
----------

As in run 33: all pass on ``mdu_eco``, and on ``mdu_r2_eco`` all but the clk
register skew at ss, 0.542 ns against 0.5 ns. ``make signoff`` ended with
the one failed step ``mdu_r2_eco: check-clocks``.
