Run 03: placement at two lanes
==============================

Synthesis and the six layout stages at 2 lanes (``make place check-floorplan
scan-sim``, commit 9e82dc7).

=================================== ============================
figure                              value
=================================== ============================
cells after synthesis               39,751 (11,363 registers)
outline                             3490.48 x 2181.44 um
notch corner                        (1745.24, 1096.16)
L-shaped core                       5,658,259 um2
starting utilization                44.97 %
second revision strip               162.84 um
worst setup slack, ss, ideal clocks +0.53 ns (TNS 0)
worst hold slack                    +0.14 ns
scan                                8 chains, 1,420 or 1,421 flip-flops, 1 lockup latch
scan enable tree                    2 levels, 368 buffers
=================================== ============================

The floorplan check passed every item (keep-outs, the 60 um rule, pin sides
and layers, orientations, routing layers, chains), and the scan shift
simulation returned every chain's input exactly its length later. The placed
timing meets the issue's bar of -0.67 ns with 1.2 ns to spare, so no RTL path
was changed for it.

The picture shows the standard cells gathered in the south band between the
luma memories and the notch and around the current-macroblock memory, with
the west block nearly empty apart from the register file. That leaves the
routing channels between the luma memories and at the inner corner as the
places to watch at global route.
