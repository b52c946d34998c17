Run 06: first clock tree and route
==================================

The first run of the clock tree, global route, detailed route, fill and ECO
stages on the placed two-lane design, timed in the functional mode only
(commit bf0c930 with the routing stages not yet committed).

Global route overflowed by 2,252 tracks on 1,166 gcell edges, almost all of
it vertical and in the 60 um channel between ``u_luma_mem0`` and
``u_luma_mem1`` (the router named (938.4, 262.2) as the tightest place, at
119 % of what detailed routing can fill). Every wire between the refill strip
and the band above the window memories passes through the three channels:
the read-write ports' read data, captured at the south edge, and their
addresses from the prediction former. The channels hold no cells, so the
capacity that the stock adjustments keep back for pin access and rails is
wasted there. A region adjustment over the channels made it worse (4,909
tracks), because the router cut rather than restored capacity in those
regions, so it was dropped. Adjustments of 0.3 on met1, 0 on met2 and met4
and 0.1 on met3 then routed with no overflow; the incremental route after
timing repair still left 7 tracks over, and a full route of the repaired
netlist cleared them.

Detailed routing left 104 markers. Four were met4 spacing between
``u_quant_mem``'s read-data pins (``dout1[2]``, ``[10]``, ``[18]``,
``[26]``, 50 um apart on its north edge) and VPWR straps of the 50 um grid,
which the grid stops 0.6 um above the macro, straight over each pin. The
sign-off routing check found the same ten markers::

    fail rules/Metal_Spacing/met4: 10 ... VPWR and _00035_ at 2018.275 967.342 um, ...

The global-route stage now moves each met4 strap that ends within 2 um of a
memory's met4 pin sideways, with its vias, to the nearest place 1 um clear of
the pins (21 strap pieces, by 0.46 to 4.6 um), and detailed routing then left
no spacing marker. The other 100 markers are the router's own count of the
notch-edge ports touching the notch; the sign-off checker does not count
them, and no wire can change them.

Without a repair round after detailed routing, 804 nets broke the antenna
rule on met3 side area (ratios up to about 720 against 400). One round of
diode repair and rerouting in the detailed-route stage cleared all of them.

=============================  ===========  ==========
figure                         before       after
=============================  ===========  ==========
global route overflow, tracks  2,252        0
router markers (sign-off)      10           0
antenna nets                   804          0
setup slack, ss, extracted     \-           +0.66 ns
hold slack, ff, extracted      \-           +0.108 ns
=============================  ===========  ==========

The extracted figures are the flow's own, at the kit's maximum and minimum
RC rules, with the memories' typical views (estimates).
