Run 16: global route, notch and clock tree of both revisions
============================================================

A series of layouts of both revisions, each judged at global route (stage
``8_global_route``, the last full global route before detailed routing) and
the last ones taken to GDS, on 4 threads each. Every trial changed one cause
that the congestion report of the one before showed. Trial 11 is the layout
of runs 17 and 18. Figures are the
router's final overflow in tracks, with the place it named.

Overflow by trial
-----------------

============================================  =================================  ====================================
trial                                         ``mdu``                            ``mdu_r2``
============================================  =================================  ====================================
run 12 layouts                                1                                  92, channel below ``u_quant_mem``
1 quantizer channel kept free, notch pulled   1, ``u_quant_mem``'s north-east    4, refill strip and channel mouth
2 channel mouths, 20 um, channel width        1, above ``u_quant_mem``           1, above ``u_quant_mem``
3 margin of 20 um round ``u_quant_mem``       0                                  4, channel mouth and ``u_quant_mem``
4 mouths widened by 20 um each side           1                                  8, refill strip below the channel
5 inner mouths only                           1, channel mouth                   73, refill strip below the channel
6 channel continued to the core's south edge  1, above ``u_quant_mem``           7, refill strip
7 outer mouth widened as the inner            2, corner of ``u_cur_mem``         5, memory corners
8 margin of 10 um round every memory          2, band above ``u_quant_mem``      1, inner corner of the notch
9 no timing weights in global routing         1, west end of the ``ref_*`` pins  0
10 strip kept free before each pin row        2, mouth of the first channel      1, mouth of the first channel
11 notch obstructions back at the edges       1                                  3
============================================  =================================  ====================================

The second revision's 92 tracks came from the placer, which filled the
80 um channel between the window memories and ``u_quant_mem`` with logic
(30 to 56 % cell density there, against 0 to 25 % in the first revision),
because the narrowed outline has less room west of ``u_luma_mem0``. The
quantizer memory's read-write pins face that channel, and every wire between
the band's west and east parts passes under it. A soft placement blockage
over the channel took the overflow from 92 to 4 tracks.

The rest were single tracks at memory corners, at the ends of the 60 um
channels between window memories, and in the refill strip below the first
channel, where the refill logic spilled east under ``u_luma_mem1`` in the
narrowed outline. Each fix moved the last tracks elsewhere; what held was a
margin kept free round every memory, both mouths of each channel kept free,
the outer one to the core's edge, and global routing without timing weights,
which lets every net give way. Trials 5 and 6 show that the refill strip
needs the channel's outer end kept free, and trial 4 that widening only a
20 um deep mouth into the strip did not serve.

Notch obstructions
------------------

The router counted 100 markers in run 11, each a notch-edge pin touching the
obstruction that the L-shaped outline puts over the notch on every layer.
Trial 9 replaced those obstructions by ones that stand back from the notch
edges by each layer's spacing to a wide shape (0.28 um on met1 and met2,
0.4 um on met3 and met4, 1.6 um on met5). The router then counted no marker,
and the pins did not move, but sign-off's routing check of the second
revision (``--only antenna,routing,slack,electrical``) failed::

   FAIL  routing      5 of 9 items passed, 816 s
         fail rules/Metal_Spacing/met1: 2 ... net7522 and obstruction ... at 1749.747 1096.110 um
         fail rules/Metal_Spacing/met2: 6 ... u_seq.ctx_act[11] at 1745.160 1096.110 um
         fail rules/Metal_Spacing/met3: 23 ... mv_data[49] and obstruction ... at 1855.780 1095.988 um
         fail rules/Metal_Spacing/met4: 10 ... mv_data[49] and obstruction ... at 1855.487 1095.990 um

Sign-off reads the DEF afresh, and reading the L-shaped die area puts an
obstruction over the exact notch on every layer again. With the obstruction
pulled back, the router had drawn wires within a spacing of the notch edges
(met2 at 0.08 um from the west edge, met3 and met4 over the ``mv_*`` pins at
0.17 um from the south edge), which that obstruction then finds. The pins
themselves touching it are not counted there. The obstructions were put back
at the notch edges for the layouts that follow, so the router's 100 markers
remain; they are the pin-to-outline touches that sign-off does not count.
A fix would need the obstruction pulled back only in front of each pin on its
own layer, with the router kept off the last spacing of the edge elsewhere;
that was not tried.

Clock tree
----------

``make check-clocks`` on the final layouts (extracted, ss):

================================================  =========  ==========
clk register skew                                 ``mdu``    ``mdu_r2``
================================================  =========  ==========
run 10 and 12                                     0.446      0.516
trial 9, ECO with its second repair on all nets   (failed)   0.788
trial 9, ECO holding all but the new cells' nets  0.435      0.450
================================================  =========  ==========

The ECO stage's second repair, meant for the wires of its new buffers, read
the global routes of every net. Those estimate routed wires badly, and it
found 313 (``mdu_r2``) and 838 (``mdu``) slew misses that the extracted
parasitics did not show, and buffered them: in the first revision the
incremental route then overflowed and the stage stopped (GRT-0232), and in
the second the clock skew grew to 0.788 ns. The second repair now holds every
net and cell but those of the cells that the ECO added (34 and 63 nets).

A trial 10 kept a 10 um strip free of logic in front of each row of pins,
for the single track at the west end of the ``ref_*`` pins in the first
revision. It left 2 tracks in ``mdu`` and 1 in ``mdu_r2``, at the north mouth
of the first channel, and was not kept.

The first revision's extracted setup slack after the ECO of trial 9 was
-0.204 ns in the flow and -0.242 ns in sign-off, on the path from
``u_refill.win_wr_data[17]`` to ``u_pred.u_ports.g_port[4].rw_wdata[17]``,
against +0.572 ns before the ECO: the first repair's slew buffers on that
3 mm net were routed round the memories, and the second repair, now held to
the new nets, fixed their slew but not their delay. The second repair now
also repairs setup on the new nets. Its figures are in run 17.
