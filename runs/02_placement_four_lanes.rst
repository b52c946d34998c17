Run 02: first placement, four lanes
===================================

The first run of the layout stages through detailed placement, at 4 lanes,
on the RTL between commits 39a4e10 and 5abf084 (the decision unit's last
edits were still in progress).

=================================== ============================
figure                              value
=================================== ============================
cells                               45,992 (12,295 flip-flops)
outline                             3533.72 x 2208.64 um
starting utilization, mdu           44.96 %
starting utilization, mdu_r2        47.95 % (strip 164.68 um)
worst setup slack, ss, ideal clocks -0.01 ns (TNS -0.01 ns)
worst hold slack                    +0.14 ns
scan                                8 chains of 1,536 or 1,537
=================================== ============================

The only failing path ran through the rate-control factor accumulator
(``u_decide.u_factor``, 27 bits in one stage); the quantizer's reciprocal
multiply followed with +0.18 to +0.26 ns. The factor engine was then
reworked (commit 5abf084), and the layout moved to 2 lanes (run 01).

The early sign-off run passed on both revisions; the floorplan check failed,
as it should, on a copy of the DEF with ``mv_data[3]`` moved to the south
edge ("pins of mv_* 65 of 66 MISS"), and the pin comparison failed on a copy
with ``dec_data[5]`` shifted by 0.68 um.
