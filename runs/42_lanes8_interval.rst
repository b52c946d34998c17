Run 42: the record interval at 8 lanes
=======================================

The repair of commit 0b54de7 held the record interval at 2 and 4 lanes, but
at 8 lanes a three-pass macroblock with field and dual-prime reads on one
field parity still let the next record come more than 400 cycles after its
own. The case ``reads_3_4`` (commit dc81a4c) holds such a picture: an 11 x 7
P picture with a three-rows stripe from row 2, record 0 running intra, field
and dual-prime, and four-pass macroblocks after it. On the RTL of commit
2841074 record 1 came 410 cycles after record 0.

Cause
-----

The refill writes a window memory only in the cycles in which the prediction
former leaves its read-write port free. Field and dual-prime passes whose
vectors take both fields from one parity read that parity's memories through
both ports, so the write channel of that parity stalls, and with it the
refill's input. A column written during such passes takes far longer than
the 192 cycles of ``ref_data``, while the start rule treated a three-pass
macroblock, 240 cycles of streaming, as long enough to cover it. The next
macroblock then waited for its last column and ran all its passes after it.

Fix
---

Commits d40735e and 60ddceb change the 8-lane logic alone.

- A P macroblock with an inter pass is offered to the prediction former
  without waiting for its columns, and its window reads wait for them
  instead (``window_open``). Its intra pass reads no window, so a column
  that the macroblock before held up is finished during those 80 cycles.
  Intra-only macroblocks still wait at the start, which keeps the refill
  pacing them.
- While a three-pass macroblock, or the first macroblock of a picture, reads
  the window and the refill writes the column after its own last one
  (``refill_first``), a refill word that waits for a memory keeps new read
  lines off that memory's read-write port. The word is written within three
  cycles, and the reads of that macroblock take the read port alone. A
  four-pass macroblock streams long enough without it and would only grow
  longer. The first macroblock of a picture runs its intra pass while its
  own columns are written, and no interval ends at its record.

Forms that were tried on the 250 random cases below (seed 1, 8 lanes)
before this one:

================================================== ============== =========
form                                               cases over     worst
================================================== ============== =========
early start alone                                  6              411
and precedence for every macroblock of up to three 121            469
passes, whatever column the refill writes
the same, only while it writes the column after    56             469
the macroblock's own
the same for three-pass macroblocks alone          0              386
and for the first macroblock of a picture          0              384
================================================== ============== =========

Precedence for one- and two-pass macroblocks lengthens their streams where
the next macroblock gains nothing, since they already wait for its last
column. The form without the first macroblock left its only intervals above
384 cycles after a picture's first, four-pass macroblock (391 on seed 2).

Random pictures
---------------

``tests/run_random_intervals.sh`` (commit e45def8) runs cases of four random
P pictures, each 1 to 16 macroblocks wide with a stripe of 2 or 3 rows, whose
macroblocks run one to four passes, with vectors anywhere in the window,
half-pel in x and both field selects on one parity. ``make lanes`` now runs
250 of them (seed 1) at 8 lanes.

========================== ================== ============ ============ =====
longest interval, cycles   RTL                L = 2        L = 4        L = 8
========================== ================== ============ ============ =====
``reads_3_4``              2841074            1,294        654          410
``reads_3_4``              9824664            1,294        654          367
seed 1, 250 cases          2841074            1,294        654          430, 24 cases over
seed 1, 250 cases          9824664            1,294        654          384
seed 2, 1,000 cases        2841074            not run      not run      430, 75 cases over
seed 2, 1,000 cases        9824664            1,294        654          384
limit                                         1,360        720          400
========================== ================== ============ ============ =====

The runs at 9824664 are ``make lanes`` and ``make lanes-random`` for each
seed and lane count, in one sitting. Every interval case kept its figure
(``intra_pass_1`` to ``intra_pass_8`` 708 / 360 / 280 at worst, ``passes_1_4``
1,294 / 654 / 354, ``passes_2_4`` 1,294 / 654 / 371), the workload gave 654
and 384, and every record of every case was right. At 8 lanes the longest
interval of each random case is now that of a four-pass macroblock with its
window stalls plus the pause at the quantizer, 384 cycles, as in the
workload; a three-pass macroblock's own stream, lengthened where the refill
goes first, stays below it.

Unit benches
------------

The front-end control bench checks at 8 lanes that a macroblock with an
inter pass is not held at the start by the window, that no window read
comes before its columns are written, the window contents at the first
read, and when ``refill_first`` is high. The prediction former bench drives
``window_open`` and ``refill_first`` and checks that reads wait and that a
waiting refill word is written within three cycles. Each new check was seen
to fail on an edited copy of the RTL (commits ae8e092, b45ab9b). The
front-end bench also holds ``refill_first`` to the first macroblock of a
picture, and the prediction former bench drives both write channels and
checks the three-cycle grant and every written word on each (commits
8185da0, d476b6b).

Netlist at 2 lanes
------------------

``make check-netlist BASE=957e216`` synthesized run 40's commit and this
tree and found the two netlists equal byte for byte (SHA-256 62877d26...);
against 5ace0b3 (Release 1.1) the same check fails on the register file. The
layouts of run 40 are therefore the layouts of this RTL, and no layout or
sign-off was run.

Not checked
-----------

The limit at 8 lanes is measured on the cases above, not proved. The unit
benches do not check ``refill_first`` between a macroblock's ``front_done``
and the next start, nor at the end of a stripe, where it has no effect
because no read or no refill word is left. The prediction former bench
drives ``refill_first`` in random stretches and the front-end bench stands a
model in for the window ports, so only the top-level testbench runs the
sequencer, the ports and the refill together. The random
cases use one parity for both field selects and half-pel x in every kept
vector, which loads the window ports most; they do not hold the plan's
worst window reads together with the pass mixes. 4 and 8 lanes are not laid
out.
