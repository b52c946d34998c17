Run 09: mutants after the directed checks
=========================================

The sign-off command's mutant check (``signoff run signoff/mdu.toml --only
mutants``) at commit 43aa26d, after three survivors of run 05 were answered
with directed checks in the testbench. The RTL is unchanged, so the draw is
the same as in run 05.

.. code-block:: text

   FAIL  mutants      2 of 3 items passed, 444 s
           fail pending/all: nothing fails under the pending row mdu:mutants:all: remove the row

   all      90 % (at least 85), 27 of 30 caught (5 others proved equivalent)
   control  90 % (at least 70), 18 of 20 caught

The only failing item was the open row in ``signoff/pending``, which has been
removed. The same check at commit d8cbb63, with the row gone, passes:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 473 s

The bench, coverage and four-state runs pass with the new checks. The twelve
runs took 8.3 s and 7.5 s together in two bench checks, about what they took
before (7.5 s).

.. list-table::
   :header-rows: 1

   * - mutant
     - check that catches it
   * - ``u_refill`` width bit 3 stuck at 1 in the row-end compare
     - ``edges``: a P stripe four macroblocks wide and five rows high. The
       refill stops short of the fifth row's columns, and record 54 is
       overdue against the interval limit, which every run without input
       gaps now checks.
   * - test-mode reset selection stuck at 1 (the core leaves reset two
       ``clk`` edges early)
     - ``core_reset`` and ``registers``: a write sampled at the second
       ``pclk`` edge after the core leaves reset must be refused with
       ``pslverr``. The interface now states that cycle exactly.
   * - ``u_cur_in`` completion flag stuck at 1 (control set)
     - ``backpressure``: the chroma of one macroblock is held back for 5,000
       cycles. The unit must not start that macroblock until all 96 words
       are in, and with the mutant its records mismatch.

The survivors left are these:

.. list-table::
   :header-rows: 1

   * - survivor
     - reason
   * - ``u_cur_in.square_frame_block[0]`` inverted
     - it moves the sum and the sum of squares of a block pair together, so
       the least variance is unchanged
   * - ``u_decide.frame_cost[25]`` stuck at 0
     - it needs 2^25 bits of cost in one picture
   * - inverted clock of one transpose clock-gate group
     - it moves a capture by half a cycle, which zero-delay simulation cannot
       see
   * - ``u_decide`` picture start stuck at 0 for ``hdr_pmv`` (control set)
     - a decision never falls in the cycle of ``START``, which is refused
       while a picture is in progress
   * - ``u_seq`` load stuck at 1 for ``ctx_mb_y`` (control set)
     - in a traced ``backpressure`` run every context was taken in the cycle
       after it was loaded, also while ``dec_ready`` was held low for 10,000
       cycles before a row end, so the later copy of the row is never read.
       That hold was not kept as a check.
