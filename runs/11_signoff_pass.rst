Run 11: whole sign-off with the directed mutant checks
======================================================

The whole sign-off of run 10 repeated at commit 173589e, which adds the
directed checks of run 09 to the testbench. The layout is the one of run 10:
the RTL, constraints and layout scripts are unchanged, so ``make final gds
views`` found nothing to rebuild. The run wrote its main figures to
``runs/signoff.csv`` (``--record``), against which later runs are compared.

Verdict::

   PASS  bench        16 of 16 items passed, 72 s
   PASS  gatesim      24 of 24 items passed, 846 s
   PASS  mutants      2 of 2 items passed, 1210 s
   PASS  drc          3 of 3 items passed, 3385 s
   SIGNOFF PASS mdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The layout figures are those of run 10. The mutant check caught 27 of 30
over all modules (at least 26) and 18 of 20 in control logic (at least 14).
The run took 57 minutes on 8 jobs, nearly all of it in the rule deck.

The items that the command leaves as estimates stand as in run 10: paths
through the memories, power and drop rest on the memories' typical views.
The 8-lane throughput is not laid out and stays listed in
``signoff/pending``.
