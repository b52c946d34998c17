Run 12: trial route and whole sign-off of the second revision
=============================================================

The second revision was taken through the clock tree, routing, ECO and GDS
from the same netlist as the first (``make final gds REVISION=r2`` at commit
173589e, 6 min 24 s on 4 threads), and the whole sign-off was run on it at
commit 9e546e1, whose layout inputs are the same (``signoff run
signoff/mdu_r2.toml -j 8``, without ``--record``). This was a
trial: no stage was tuned for the narrowed outline.

Verdict::

   FAIL  antenna      0 of 1 items passed, 205 s
         fail nets: 1 nets break an antenna rule: net1920 on met4 at u_luma_mem1.u_macro/addr1[7] (ratio 10569.87, at most 400.00)
   ERROR record       0 of 1 items passed, 0 s
         error run: runs/signoff.csv has no row for mdu_r2: run once with --record, and commit it
   SIGNOFF FAIL mdu_r2 (not signed off): 28 passed; failed: antenna, record; not applicable: frozen, rebuilt, levels, faults

Every other check passed, the rule deck and LVS included. Global routing
left 92 tracks over the adjusted capacity on 90 gcell edges, all with free
tracks, and detailed routing closed them (against 1 track in the first
revision), so the narrower outline is tighter to route. The antenna miss
is a met4 wire of about 375 um that runs straight onto the memory's read
address pin. The router's own antenna check passes the same net: it reads a
side-area ratio of 2,479 there and allows 3,313, where sign-off reads 10,570
against 400, so the flow's repair rounds never acted on it. The net carries
a load gate that the router's antenna repair added (``antload44``, a
``buf_1``): the router counts its gate toward the memory pin's met4 segment,
and sign-off does not. A second trial with every antenna repair restricted
to diodes (``repair_antennas -diode_only``, 8 threads, not committed) left
the same met4 wire on the same pin, with the same ratio in the sign-off
check, so the cure has to come from the route itself: a diode placed at the
memory pin, or a route that reaches the pin from a lower layer. The first
revision has no such net (run 11). The record error only says that this
level has no recorded figures yet.

Two further misses came from the project's own steps:

- The clock check (``make check-clocks REVISION=r2``) read a ``clk``
  register skew of 0.516 ns at the slow corner, over the 0.5 ns target
  (first revision: 0.446 ns). The tree builder reported 182 ps of skew before
  routing and a possible 204 ps more from the wires.
- The abstract view stopped with "the abstract has no blockage over the
  whole die to cut the notch from": the abstract keeps the die's coordinates,
  in which the second revision starts at the strip's edge, not at zero. The
  abstract stage now cuts the notch in die coordinates and gives the second
  revision an ``ORIGIN`` at its own west edge and its narrowed ``SIZE``
  (3,327.64 um), so its kept pins land where the first revision has them.
  The first revision's abstract is unchanged by this.

=========================================  ====================  ===================
figure                                     ``mdu`` (run 11)      ``mdu_r2`` (run 12)
=========================================  ====================  ===================
setup slack, func, ss                      +0.291 ns             +0.751 ns
hold slack, ff                             +0.101 ns             +0.076 ns
static drop, VGND / VPWR                   0.371 % / 0.344 %     0.353 % / 0.325 %
power, workload, tt                        115.2 mW              115.8 mW
starting / final utilization, L-core       44.97 % / 48.90 %     47.97 % / 52.04 %
clk register skew, ss (own check)          0.446 ns              0.516 ns (miss)
pin comparison of the final layouts        pass: 320 kept, 189 moved, 0 differences
antenna nets                               0                     1
=========================================  ====================  ===================

The antenna miss is listed in ``signoff/pending``. The skew miss and the
antenna repair are left for the second revision's own pass, which also has
to record its figures.
