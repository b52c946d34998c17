Run 13: refill at eight lanes
=============================

The 8-lane workload missed its limit in run 04: 847 cycles between records
against 400. That failing workload is the reason for this RTL change after
the freeze (commit 4af2fee, with the assertion of commit 1e6e8c9). The
layout uses the 2-lane netlist, so the change had to leave that netlist
exactly as it is.

Cause
-----

Up to this run the refill wrote one window word a cycle, 384 words a column.
A macroblock streams in 320 cycles at 8 lanes, so the refill fell behind.
Counted in the prediction former on the workload at 8 lanes, a P macroblock
waited a median of 137 cycles for its columns, and the mean interval over P
macroblocks was 467 cycles. The worst intervals (847, 844 and 834 cycles)
came at the first macroblock of a row, which needs four new columns written
while the last four macroblocks of the row before run.

Fix
---

At ``LANES = 8`` the refill takes a beat a cycle into a four-beat buffer and
hands each beat to the write channel of its line's parity. Even window lines
live in memories 0, 2 and 4 and odd lines in 1, 3 and 5, so the two channels
never name one memory and both can be written in one cycle. Each channel
queues two beats and offers one word a cycle, and the prediction former
grants each channel by the old rule: in a cycle in which it leaves that
memory's read-write port idle. A column counts as written once both
channels have written their last word of it. The window rule and the port
arbitration are otherwise unchanged. The model has no refill schedule, so it
is unchanged.

The new logic is generated only at 8 lanes (``g_pair`` in ``mdu_refill``,
the new module ``mdu_refill_pair``, and a second write input of
``mdu_pred_ports`` that is held idle below 8 lanes). Before the change, four
trial edits were synthesized at 2 lanes: an uninstantiated module, a port
width set by a parameter, a port tied to a constant and code moved into a
generate block. Each gave the frozen netlist byte for byte, which decided
how the change was written.

Attempts
--------

The first design met the limit. Its channel queues were then deepened from
two beats to four as a trial, which gave the same interval for every
macroblock, so the refill no longer sets the interval and the queues stay at
two beats. No P macroblock of the workload now waits for its columns. The
longest intervals (382 and 384 cycles) fall on macroblocks (2, 2) and (5, 2)
of both P pictures, which carry the plan's worst window reads. There the
prediction former waits up to 50 cycles for window words, as it did before
the change.

Figures
-------

Workload interval from ``make lanes`` (4 and 8 lanes) and ``make bench``
(2 lanes) at commit 1e6e8c9:

.. code-block:: text

   lanes 4: PASS, 654 cycles between records, limit 720
   lanes 8: PASS, 384 cycles between records, limit 400
   PASS  bench        16 of 16 items passed, 28 s
   figures: bench_lanes=2 bench_mb_interval_cycles=1294

========================================= ================ ================
figure                                    run 04           run 13
========================================= ================ ================
interval at 2 lanes (limit 1,360)         1,294            1,294
interval at 4 lanes (limit 720)           654              654
interval at 8 lanes (limit 400)           847, miss        384
mean P interval at 8 lanes                467              358.5
median wait for columns, P, 8 lanes       137              0
cells at 8 lanes (registers)              80,883 (21,630)  83,392 (22,126)
clock at 8 lanes, synthesis estimate      0.40 ns spare    0.16 ns spare
========================================= ================ ================

The 8-lane cell counts come from synthesis of the frozen RTL (commit
cf61297) and of this change. The worst path at 8 lanes is in the transform's column engine in
both, and no refill path is among the 20 worst.

``make functional JOBS=4`` at commit 4af2fee, whose RTL differs from 1e6e8c9
only by the assertion:

.. code-block:: text

   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 59 s
   PASS  mutants      2 of 2 items passed, 489 s
   lines_percent 98.59, branches_percent 97.55
   mutants_percent 90.0 (27 of 30), control_mutants_percent 90.0 (18 of 20)

The survivors are those of run 09. ``make sim`` passes its 12 runs at 2
lanes. In the four-state simulator the 12 bench runs at 8 lanes and at 4
lanes pass, except the two ``registers`` runs, whose only errors are the
``STATUS`` lane field (the case expects 2 lanes). Under line coverage the
same 12 runs at 8 lanes reach every line of ``mdu_refill_pair``. The unit
testbenches of the prediction former and the front end, which instantiate
the changed modules, pass at their 4 lanes.

Netlist at 2 lanes
------------------

Synthesis at 2 lanes of this change (``make synth
SYNTH_OUT=build/synth_new``) and of commit cf61297 (``build/synth_old``),
whose RTL is that of the freeze:

.. code-block:: text

   $ cmp build/synth_new/mdu.v build/synth_old/mdu.v && echo IDENTICAL
   IDENTICAL
   $ sha256sum build/synth_new/mdu.v build/synth_old/mdu.v
   3fd50aea0c1d846e6dc78d29e989a6ec8e144bf49c6a978f5efa06ad8e8f5e6c  build/synth_new/mdu.v
   3fd50aea0c1d846e6dc78d29e989a6ec8e144bf49c6a978f5efa06ad8e8f5e6c  build/synth_old/mdu.v

Both have 39,751 cells, 11,363 of them registers, as in run 01.

The equivalence checker proves the two netlists equal register by register
(``make equiv-netlists``, exit 0, with its check for pulses on clocks and
resets off, since both clocks are listed). It also proves the frozen netlist
equal to the changed RTL at 2 lanes (``make equiv
EQUIV_NETLIST=build/synth_old/mdu.v SYNTH_OUT=build/synth_old``, exit 0,
``scan_en`` held at 0). Its verdict lines are kept in
``tools/excerpts/13_equivalence.txt``.

The netlist comparison was seen to fail once: with one ``and2`` cell of the
new netlist turned into an ``or2``, ``cmp`` reports the first differing line
(102554), and the checker finds the two not equivalent (exit 1) and names
that cell.

Not checked
-----------

The layout, gate-level simulation and the whole sign-off were not repeated,
because the netlist they start from is unchanged (run 11 stands). The 8-lane
build is neither laid out nor timed beyond the synthesis estimate. The lock
check of ``make functional`` and ``make bench`` fails: both locked limit
files differ from the project's copies, which lack the die-area goal that
the locked ones carry. This is not caused by the change and is left to the
next update of the limits.
