Run 04: first top-level testbench runs
======================================

The twelve testbench runs on the integrated RTL at 4 lanes, through the
sign-off command's bench check (``signoff run signoff/mdu.toml --only
design,bench``).

Before the fix, 9 of 16 bench items passed. Every mismatching record had
dual-prime as the chosen candidate and a ``bits`` field one above the model's:

.. code-block:: text

   fail run/test=workload,case=workload: BENCH FAIL: 14 errors, first: record 27 mismatch at mb (3,1)
   fail run/test=modes,case=modes: BENCH FAIL: 5 errors, first: record 6 mismatch at mb (6,1)

The bit counter charged the dual-prime vector a field-select bit. H.262
sends none for dual-prime (section 6.2.5.2), and the model followed the
standard. The specification now says so, and the bit counter drops the bit
(commit 04914cb). All runs then passed:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 33 s
   figures: bench_lanes=4 bench_mb_interval_cycles=654

After the move to 2 lanes (commit 83b6c1c):

.. code-block:: text

   PASS  bench        16 of 16 items passed, 30 s
   figures: bench_lanes=2 bench_mb_interval_cycles=1294

============ ========================= ======= ================
lanes        longest record interval   limit   measured by
============ ========================= ======= ================
2, laid out  1,294 cycles              1,360   bench
4            654 cycles                720     run_lanes
8            847 cycles                400     run_lanes, miss
============ ========================= ======= ================

At 8 lanes the front end starves the transform: the refill writes one word a
cycle and needs 384 writes per column, which alone takes most of the
400-cycle budget, and the prediction former waits for columns. The miss is
listed in ``signoff/pending`` under ``lanes8``.
