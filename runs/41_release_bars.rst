Run 41: the release bars on run 40's layouts
============================================

``make signoff RELEASE=1`` at commit 6a6fba5 in the checkout of run 40, on
its layouts (every layout target was up to date), in 61 minutes. Both
levels were run under the release bars, then the own checks, the pin
comparison, the four-state runs and the lane runs. It ended with "signoff:
every step passed".

::

   PASS  coverage     3 of 3 items passed, 231 s
   PASS  mutants      2 of 2 items passed, 770 s
   PASS  drc          3 of 3 items passed, 1697 s
   PASS  faults       7 of 7 items passed, 125 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu: 31 passed; not applicable: frozen, rebuilt, levels
   ...
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS mdu_r2: 30 passed; not applicable: frozen, rebuilt, levels, faults

The seven faults planted in the own checks of ``mdu``, each caught with exit
status 2:

==============================  ========================================
fault                           the check printed
==============================  ========================================
``scan_chain_cut``              SCAN FAIL
``kept_pin_moved``              dec_valid differs
``model_arc_shifted``           MISS dec_valid clock_to_output_max
``outline_shrunk``              FAIL, 1 misses
``spare_kit_short``             FAIL, 1 misses
``memory_turned``               FAIL, 1 misses
``leaf_clock_buffer_shrunk``    check: FAIL
==============================  ========================================

``spare_kit_short`` and ``memory_turned`` read the anchors that the spare
stage chose (``spare_anchors.txt``), which their configuration lists among
the files a fault needs. Coverage was 98.595 % of lines (2,526 of 2,562) and
97.637 % of branches (1,157 of 1,185); mutants 27 of 30 caught (5 others
proved equivalent) and 18 of 20 in control logic. Every figure that run 40
recorded for ``mdu`` and ``mdu_r2`` was measured again and found equal.
