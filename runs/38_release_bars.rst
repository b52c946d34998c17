Run 38: the release bars on the clean run's layouts
===================================================

``make signoff RELEASE=1`` in the clone of run 37 (commit 5ace0b3, with the
``runs/signoff.csv`` that run 37 recorded), which stood beside the locked
limits, so ``lock`` compared them. Nothing was rebuilt: the run signed off
the layouts of run 37 under the release bars, one level after the other, and
ran the own checks again, in 52 minutes.

Sign-off
--------

Both levels: **SIGNOFF PASS**, 32 passed; not applicable: rebuilt, levels::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 241 s
   PASS  drc          3 of 3 items passed, 1425 s
   PASS  faults       7 of 7 items passed, 118 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_eco: 32 passed; not applicable: rebuilt, levels
   ...
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 225 s
   PASS  drc          3 of 3 items passed, 1338 s
   PASS  faults       1 of 1 items passed, 20 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_r2_eco: 32 passed; not applicable: rebuilt, levels

Every planted fault of the own checks was caught: in ``mdu_eco`` the turned
memory, the short register-file kit (``spare_kit_short``), the moved kept
pin, the shrunk outline, the shrunk leaf clock buffer (``leaf_clock_buffer_shrunk``),
the cut scan chain and the shifted model arc; in ``mdu_r2_eco`` the short
register-file kit. Every recorded figure of run 37 was measured again and
found within its tolerance: setup +0.769 and +0.901 ns, hold +0.087 and
+0.102 ns, power 119.2 and 118.9 mW. ``frozen`` again showed 0 cells added,
removed, resized or moved, with 201 and 243 nets rerouted.

Own checks
----------

As in run 37, all pass at both levels: clk register skew at ss 0.433 ns
(``mdu_eco``) and 0.493 ns (``mdu_r2_eco``). ``make signoff`` ended with
"signoff: every step passed".
