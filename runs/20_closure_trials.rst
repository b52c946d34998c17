Runs 20 to 22: closing the first revision's slew and clock misses
===================================================================

Three layouts of both revisions, each from the same synthesized netlist at
6 layout threads, to the final DEF without GDS, judged with ``signoff run
--only electrical,slack,clocks,routing,antenna`` into folders of their own
and with the project's own clock check. Between them, global-route trials
from the same netlist at 1 to 3 threads tried single causes of the last
tracks over capacity. Layouts of this flow repeat exactly at any thread
count: a trial at 3 threads and the layout of run 21 at 6 threads, from the
same files, gave the same global-route figures.

Run 20: 80 um channels and a tighter clock slew aim (commit 8cce6ea)
---------------------------------------------------------------------

The channels between memories became 80 um wide (run 19), the tree's slew
aim went from 0.25 to 0.21 ns at the slow corner, and the routed-design
repair's hold margin from 0.05 to 0.10 ns.

::

   mdu
   PASS  antenna      1 of 1 items passed, 168 s
   OPEN  electrical   17 of 19 items passed, 183 s
         fail slew/func/ss_100C_1v60: 6 pins over; worst u_luma_mem3_clk1_clock_buffer7571/A 0.766 ns (at most 0.75), clkbuf_leaf_355_clk/A 0.7657 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 184 s
   PASS  clocks       13 of 13 items passed, 365 s
   mdu_r2: antenna, electrical, slack, clocks and routing pass

The clock slew miss of run 19 is gone: 139.4 ps (``mdu``) and 119.1 ps
(``mdu_r2``) against 150 at tt. Two new misses on ``mdu``, with one cause:

- The six pins over the slew limit are on one net, ``clknet_7_60__f_clk``.
  Its ``clkbuf_4`` at (2606, 584) drives four leaf buffers and, 570 um away
  at (3173, 489), the buffer of ``u_luma_mem3``'s ``clk1``: the flow hung
  each memory clock pin on the branch of the leaf that clocks its nearest
  capture register, and the read-data registers of that memory lie at its
  west end while ``clk1`` is at its east corner. 878 um of wire on a
  ``clkbuf_4``.
- The own check read clk register skew at ss of 0.828 ns against 0.5. The
  latest registers (``u_mv_in``, ``u_seq``) sit behind another such branch,
  ``clkbuf_8_40__f_clk``, a ``clkbuf_4`` at 0.696 ns of slew whose load
  reaches ``u_cur_mem``'s clock pin.

Setup was +0.250 ns (``mdu``) and +0.734 ns (``mdu_r2``), hold +0.086 and
+0.092 ns. Global routing ended 5 tracks over capacity in ``mdu`` and 2 in
``mdu_r2``.

Notch markers. On both routed databases of this run, the router's
check-only pass counted 100 markers with the notch obstruction as it stands
and 0 once the met3 and met4 obstructions stood back 0.4 um in front of
each of the 34 (met3) and 66 (met4) signal pins on the notch edges, wires
unchanged. This went into the flow as a step at the end of each ECO round,
after the routing, which still runs against the whole notch (run 16 showed
that the router draws wires into any space left in front of the pins).

Global-route trials. Repeating run 20's global route on its own placement
gave the same 5 tracks; 4 of them on met3, which holds no cell pins and no
rails but kept a tenth of its capacity back. Trials from the placement
onwards, and global routes alone on their placements without that share
(``met3 0.0``), gave:

=====================================================  =======  ==========
change on top of the branch fix of run 21              ``mdu``  ``mdu_r2``
=====================================================  =======  ==========
none (met3 share kept)                                 6        6
channel mouth 40 um (met3 share kept)                  4        2
memory margin 20 um (met3 share kept)                  4        0
met3 share removed (global route alone)                1        1
met3 share removed, mouth 40 um (global route alone)   2        1
met3 share removed, margin 20 um (global route alone)  0        1
met3 share removed, capture registers padded 8         0        1
same, with margin 20 um                                1        2
=====================================================  =======  ==========

The track left was on met1, at the same place in most trials: over
``u_luma_mem0``'s north-east corner beside the mouth of the first channel,
where the nets crossing it are the memory's read-write data
(``rebuffer`` nets from the channel to ``u_luma_mem0.rw_rdata[*]``). Its
read-write port has its pins on the south edge, and its 32 capture registers
sit in a dense row just past the north-east corner, so every one of those
nets turns there. Padding those registers spreads the row.

Run 21: branch drivers, notch step, met3 share and padding (commit 66e017e)
---------------------------------------------------------------------------

The driver of each branch that a memory clock pin joined was sized up to
``clkbuf_16``; the notch step of run 20; no met3 share; the window memories'
capture registers padded by 8 sites.

- Sign-off: ``electrical`` passes on both revisions (``mdu`` shows only that
  its pending row has nothing left under it), as do ``slack``, ``clocks``,
  ``routing`` and ``antenna``. Setup +0.693 ns (``mdu``) and +0.712 ns
  (``mdu_r2``), hold +0.096 and +0.101 ns.
- The router's own count after the last ECO round: 0 on both revisions.
- Global routing: 0 tracks over (``mdu``), 1 (``mdu_r2``).
- Own check: clk register skew at ss 0.539 ns (``mdu``), a miss, and 0.497
  ns (``mdu_r2``). The larger drivers made their branches early: the
  earliest registers were ``u_luma_mem3``'s capture registers and its
  ``clk0`` pin, on the branch sized up for that memory.

Three more global-route trials from the placement, each one change:
capture registers padded by 12 sites gave 0 and 0; a 30 um channel mouth 1
and 1; padding the read-port capture registers as well 3 and 3.

Run 22: the nearest leaf and 12 sites of padding (content of commit 2e4a01b)
------------------------------------------------------------------------------

Each memory clock pin now joins the input net of the ``clk`` tree's leaf
buffer nearest to it, with no driver sized up; the capture registers keep
12 sites on each side. The pins then lie 23 to 561 um from their leaf
(``u_chroma_mem0``'s ``clk0`` the farthest).

::

   mdu
   PASS  antenna      1 of 1 items passed, 178 s
   FAIL  electrical   19 of 20 items passed, 319 s
         fail pending/slew/*: nothing fails under the pending row mdu:electrical:slew/*: remove the row
   PASS  slack        48 of 48 items passed, 321 s
   PASS  clocks       13 of 13 items passed, 553 s
   PASS  routing      6 of 6 items passed, 654 s
   mdu_r2
   PASS  antenna, electrical (19 of 19), slack (48 of 48), clocks (13 of 13), routing (6 of 6)

=========================================  ===============  ===============
figure                                     ``mdu``          ``mdu_r2``
=========================================  ===============  ===============
setup slack, func, ss                      +0.600 ns        +0.521 ns
hold slack, ff                             +0.103 ns        +0.094 ns
clock slew at tt (limit 150 ps)            137.5 ps         147.4 ps
clk register skew at ss (own, 0.5)         0.358 ns         0.436 ns
memory clock pins off the register mean    0.197 ns         0.168 ns
global route, tracks over capacity         1                1
router's own count after the last round    0                0
floorplan and scan check, placed layout    pass             pass
=========================================  ===============  ===============

The pin comparison of the two layouts kept 320 pin shapes in place, moved
189 with the west edge and found no difference.

The pending rows for ``mdu``'s slew misses and the router's notch markers
were removed (8df563d). The global-route row stays, narrowed to the one
track in each revision: ``mdu`` over ``u_luma_mem0``'s north-east corner,
where the padding of run 21 had cleared it before the clock hang changed
the repairs' buffers, and ``mdu_r2`` over ``u_quant_mem``'s north-west
corner, both on met1, where the router reports free tracks.

Weaknesses seen here: setup fell from +0.653 (run 17) to +0.600 ns on
``mdu`` and from +0.722 (run 18) to +0.521 ns on ``mdu_r2``, still over a
tenth of a nanosecond above the repair margin; ``mdu_r2``'s clock slew at tt
is 2.6 ps inside its limit on one leaf net of ten registers; a memory clock
pin can still hang 561 um from its leaf where no register lies near the
memory's corner.
