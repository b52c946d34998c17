Run 05: mutants and coverage
============================

The sign-off command's coverage and mutant checks on the RTL
(``signoff run signoff/mdu.toml --only coverage,mutants``).

Coverage passed at once: 3 of 3 items, lines and branches over 90 %.

The first mutant run could not start: the workload run failed on the RTL as
the mutant flow reads it, while the transform's files were being edited; with
their final version (commit 39a4e10) that reading matches the RTL. The second
run (commit 5abf084) caught 24 of 30 mutants over all modules and passed the
control set:

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 571 s
           fail all: 80 % (at least 85), 24 of 30 caught (5 others proved equivalent)

Each survivor was read and answered with a better test where one exists:

.. list-table::
   :header-rows: 1

   * - survivor
     - answer
   * - ``u_quant_mem.rw_rdata[31]`` stuck at 0
     - caught now: the register case writes and reads back every bit of one table word
   * - ``u_cur_in.square_frame_block[0]`` inverted
     - none: it moves the sum and the sum of squares of a block pair together, so the least variance is unchanged
   * - ``u_decide.frame_cost[25]`` stuck at 0
     - none in a short run: it needs 2^25 bits of cost in one picture
   * - ``u_refill`` width bit 3 stuck at 1
     - none: it only holds the refill back further than needed
   * - inverted clock of one transpose clock-gate group
     - none in zero-delay simulation
   * - test-mode reset selection stuck at 1
     - caught by the assertion in ``mdu_test`` in the four-state runs (``make sim``); the bench build of the sign-off command leaves assertions out

An intra picture with one flat block per macroblock was added as well (every
act is 1), although it turned out not to reach the label survivor. The third
run (commit 54fcac0):

.. code-block:: text

   FAIL  mutants      1 of 2 items passed, 391 s
           fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)

The miss stands in ``signoff/pending`` with these reasons.
