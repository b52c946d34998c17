Run 17: one clean sign-off of both revisions
============================================

``make signoff RECORD="r1 r2" FLOW_THREADS=6`` on a fresh clone of commit
2edfe1e with an empty ``build/``. Synthesis, both layouts side by side to GDS
and the hand-off views took 22 minutes; the first revision's whole sign-off
took 59 minutes. The run was stopped in the second revision's own checks, for
the reasons below.

First revision
--------------

Verdict::

   FAIL  electrical   15 of 19 items passed, 369 s
         fail slew/func/ss_100C_1v60: 8 pins over; worst load_slew13576/A 1.544 ns (at most 0.75), load_slew13578/A 1.482 ns (at most 0.75)
         fail slew/func/tt_025C_1v80: 4 pins over; worst load_slew13576/A 0.9703 ns (at most 0.75), load_slew13578/A 0.9581 ns (at most 0.75)
   PASS  slack        48 of 48 items passed, 382 s
   PASS  routing      6 of 6 items passed, 1013 s
   PASS  antenna      1 of 1 items passed, 222 s
   PASS  drc          3 of 3 items passed, 3544 s
   PASS  lvs          11 of 11 items passed, 1960 s
   SIGNOFF FAIL mdu (not signed off): 28 passed; failed: electrical; not applicable: frozen, rebuilt, levels, faults, record

Every check but ``electrical`` passed. The eight pins over the slew limit
are on buffers that the second round of the routed-design repair put on
refill nets that run from the refill strip to the chroma memories. Their
nets pass through the 60 um channel between ``u_luma_mem0`` and
``u_luma_mem1``, the most crowded place of the die (121 % of what detailed
routing can fill, by the global router), where the detailed router led them
up and down the channel: one buffer at (1224, 54) drives one at (942, 296)
over a route that climbs to y = 469 and back. The flow's own extraction of
the final layout reads the same slews (1.55 ns), so a third round would see
them, but each round's new buffers land in the same channel.

Own checks on the final layout: scan shift through all 8 chains of the
final netlist (1,420 to 1,421 flip-flops each, pass), clk register skew at
ss 0.443 ns (at most 0.5) with the memory clock pins 0.271 ns from the
register mean, utilization 48.81 % over the L-core (pass), hand-off views
within 10 ps of flat timing at every corner (pass). The floorplan check on
the final layout failed with broken scan chains: its tracer stopped at the
delay cells and inverters that the routed-design repair puts into scan
paths. The tracer now follows them (commit 1c25800), and the same layout
then passes (``make check-floorplan-final``).

Second revision
---------------

Its whole sign-off stopped with an error in every layout check::

   ERROR routing      0 of 1 items passed, 0 s
         error run: macro sky130_sram_2kbyte_1rw1r_32x512_8: there is no file build/mdu_r2/macros/sky130_sram_2kbyte_1rw1r_32x512_8.lef

``make signoff`` runs the second revision in a nested make, which took the
first revision's ``MACRO_VIEWS`` from the environment: the layout was built
with ``build/mdu/macros`` (the same files), and ``build/mdu_r2/macros``,
which the sign-off configuration names, was never written. The folder now
always follows ``FLOW_OUT`` (commit 1c25800). A picture target started by
hand in the same checkout then rebuilt the second revision's memory views and
began to lay it out again alongside the run's own clock check; the run was
stopped there. The second revision's layout from this run is byte for byte
the one in the working build (same DEF checksum at 6 threads), and its whole
sign-off was run on that (run 18).

Figures
-------

=========================================  ======================
figure (``mdu``, run 17)                   value
=========================================  ======================
setup slack, func, ss                      +0.653 ns
hold slack, ff                             +0.096 ns
shift setup / hold                         +16.71 ns / +0.096 ns
power, workload, tt                        115.2 mW
static drop, VGND / VPWR                   0.367 % / 0.339 %
cell area                                  614,033 um2
die area (goal 7,590,000 to 7,615,000)     7,614,273 um2
wire length                                3.59 m
global route overflow                      1 track
router markers                             100, the notch pins (run 16)
antenna nets                               0
=========================================  ======================

The run wrote both revisions' figures to ``runs/signoff.csv``; only the
first revision's came from a completed run. Those of the second come from
run 18.

Trial for the next round
------------------------

With the channels between neighbouring memories widened from 60 to 80 um
(the west gap kept at 60 um, so that ``u_chroma_mem1`` stays 70 um from the
notch), the same flow gave the first revision no slew miss and positive
slack in sign-off (``--only electrical,slack``: 19 of 19 and 48 of 48,
setup +0.625 ns, hold +0.064 ns), but 6 tracks of global-route overflow, and
1 track in the second revision. Its whole sign-off is run 19.
