Run 35: a clock buffer ahead of the early spare flip-flops
==========================================================

The sixth attempt on the second revision's clk register skew at ss, the one
target that run 33 missed (0.537 ns in the base, 0.542 ns after the change,
against 0.5 ns). Layout trials in a scratch copy of commit db148d7, from the
routed bases of run 32 (their stages up to ``10_fill`` reused), then the
change of commit 758fbb7 in the repository's own build.

What limits the skew
--------------------

Arrivals at the slow corner on the extracted parasitics of run 32's
``mdu_r2`` base (``12_eco``), midway between early and late as the own clock
check counts them:

======================================  ========================================
figure                                  value
======================================  ========================================
registers of the design                 11,265, from 4.352 to 4.842 ns (0.490 ns)
spare flip-flops                        248
spares before the first register        24, the earliest 4.305 ns
spares before the first register        53
plus 40 ps
======================================  ========================================

Each early spare is the only sink of a ``clkbuf_4`` leaf of its own. The
general clusters that carry them lie far from any register: 232 general
flip-flops, of which the farthest are 638 um from the nearest register of the
design (the second revision's west edge and the die's corners). Placing each
spare flip-flop beside a register, the idea left open by run 32, would move
it hundreds of micrometres from its cluster and break the 100 um cover of the
general kit, so it was not tried.

Estimates from the placement do not serve: on the parasitics estimated from
the placement of the ``7_clock_tree`` stage the same spares read 5.53 to
5.55 ns, late, against a register mean of 5.31 ns, and the earliest sinks
were registers of the design (skew 0.519 ns there).

The change
----------

Each routed repair round (``flow/eco.tcl``) now times every register's clock
pin at the slow corner on the round's extracted parasitics. Each leaf net that
clocks only spare flip-flops, with one of them before the registers' first
arrival plus 40 ps, gets one clock buffer ahead of those flip-flops, at their
place, of the size among ``clkbuf_4``, ``clkbuf_2`` and ``clkbuf_1`` whose
timed arrival lies nearest the middle of the registers' span.

Trials
------

======  =====================================================  ==================  ==================
trial   what                                                   ``mdu_r2`` skew     note
                                                               at ss, base
======  =====================================================  ==================  ==================
a       buffers inserted, the round's repairs as before        1.827 ns, MISS      slew repair moved
                                                                                   the buffers up to
                                                                                   600 um from their
                                                                                   flip-flops, behind
                                                                                   wires of 1,200 um;
                                                                                   spares then up to
                                                                                   6.183 ns
b       the buffers legalized at once and held (``LOCKED``)    **0.488 ns, PASS**  adopted, commit
        through the round's repairs, placed again before                           758fbb7
        routing
======  =====================================================  ==================  ==================

Trial b, in both revisions (flow's figures on the final extracted
parasitics, own clock check):

=========================================  ==================  ==================
figure                                     ``mdu``             ``mdu_r2``
=========================================  ==================  ==================
spares given a buffer, first round         23 (all clkbuf_4)   51 (all clkbuf_4)
spares given a buffer, second round        0                   1
early spares left, sharing a leaf with a   1                   1
register of the design
clk register skew at ss, base              0.433 ns            0.488 ns
clk register skew at ss, after the change  0.433 ns            0.493 ns
setup, hold (flow, ``12_eco`` extracted)   +0.641, +0.102 ns   +0.781, +0.108 ns
router violations, antenna                 0, 0                0, 0
=========================================  ==================  ==================

The flow's slack figures of both bases are those of run 32. The second
revision now meets the skew target with 12 ps to spare in the base and 7 ps
after the change: its own registers span 0.488 ns, and the spares no longer
widen it. The whole sign-offs of these bases and of their changed layouts
follow in runs 36 to 38.
