Runs 24 and 25: release runs of both levels
===========================================

``signoff run signoff/NAME.toml --release -j 8`` in the checkout of run 23
(commit a57a438), on its layouts and views, each level in a run of its own
(``--out build/signoff/NAME_release``), one after the other. The release
bars add the own checks' planted faults and compare every figure with the
one that run 23 recorded in ``runs/signoff.csv``; nothing may be open.
``signoff/pending`` held only the project's own row on the global route,
which names no sign-off check.

Run 24: ``mdu``
---------------

::

   PASS  electrical   19 of 19 items passed, 248 s
   PASS  slack        48 of 48 items passed, 258 s
   PASS  routing      6 of 6 items passed, 801 s
   PASS  lvs          11 of 11 items passed, 1748 s
   PASS  drc          3 of 3 items passed, 3387 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  faults       6 of 6 items passed, 261 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels

Each planted fault was caught by its own check:

============================  ==========================  ======================================
fault                         check                       what the check printed
============================  ==========================  ======================================
``memory_turned``             ``make check-floorplan``    ``FAIL, 1 misses``
``kept_pin_moved``            ``make compare-pins``       ``dec_valid differs``
``outline_shrunk``            ``make check-utilization``  ``FAIL, 1 misses``
``leaf_clock_buffer_shrunk``  ``make check-clocks``       ``check: FAIL``
``scan_chain_cut``            ``make scan-sim``           ``SCAN FAIL``
``model_arc_shifted``         ``make check-views``        ``MISS dec_valid clock_to_output_max``
============================  ==========================  ======================================

Every recorded figure was measured again and equal to its record (setup
+0.59992 ns, hold +0.10311 ns, power 116.71 mW, cell area 622,159 um2).

Run 25: ``mdu_r2``
------------------

::

   PASS  electrical   19 of 19 items passed, 293 s
   PASS  slack        48 of 48 items passed, 305 s
   PASS  routing      6 of 6 items passed, 931 s
   PASS  lvs          11 of 11 items passed, 1946 s
   PASS  drc          3 of 3 items passed, 3464 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The planted faults are listed in the first revision's configuration only, so
this run has none. Every recorded figure was measured again and equal to its
record (setup +0.52148 ns, hold +0.093846 ns, power 117.46 mW).

The release is not marked while the global-route track listed in
``signoff/pending`` (run 23) stays open.
