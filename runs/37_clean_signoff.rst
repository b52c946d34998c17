Run 37: one clean run of Release 1.1, recorded, with every step passing
======================================================================

A fresh clone of commit 5ace0b3 under the project's parent folder, with an
empty ``build/`` (a link to an empty folder), then
``make signoff RECORD="r1 r2"`` there, once, in 64 minutes: synthesis of the
base and of the changed RTL, both bases from synthesis to GDS and views, the
change made in metal on each as its own stage, then the whole sign-off of each
changed layout with its figures recorded (``mdu_eco`` and ``mdu_r2_eco`` in
``runs/signoff.csv``), the own checks of each, the pin comparison, the
four-state runs of the changed design and the lanes. It ended with "signoff:
every step passed". The bases it built are those of run 36, and its changed
layouts those that the repository's own build made from run 36's bases: the
final DEF files of all four layouts are byte for byte equal.

Sign-off
--------

Both levels: SIGNOFF PASS, 30 passed; not applicable: rebuilt, levels,
faults (planted only at a release) and record (written, not compared)::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  electrical   19 of 19 items passed, 114 s
   PASS  slack        48 of 48 items passed, 120 s
   PASS  equiv        6 of 6 items passed, 169 s
   PASS  frozen       4 of 4 items passed, 243 s
   PASS  rtl          7 of 7 items passed, 1016 s
   PASS  drc          3 of 3 items passed, 1644 s
   SIGNOFF PASS mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record
   ...
   SIGNOFF PASS mdu_r2_eco: 30 passed; not applicable: rebuilt, levels, faults, record

=============================================  ==============  ==============
figure                                         ``mdu``         ``mdu_r2``
=============================================  ==============  ==============
setup slack, func, ss                          +0.769 ns       +0.901 ns
hold slack, ff                                 +0.087 ns       +0.102 ns
``frozen``: cells added, removed, resized,     0, 0, 0, 0      0, 0, 0, 0
moved
``frozen``: nets rerouted                      201             243
``equiv``: registers proved equal to the       11,375 of       11,375 of
resynthesized changed RTL                      11,375          11,375
``rtl``: 64 random runs of 20,000 cycles       0 differences   0 differences
power, workload, tt                            119.2 mW        118.9 mW
static IR drop, VGND / VPWR                    0.359 %         0.343 / 0.314 %
clock slew at tt                               101.9 ps        134.4 ps
cell area                                      639,209 um2     642,032 um2
synthesized cells of the changed design        39,753          39,753
=============================================  ==============  ==============

Own checks
----------

======================================  ==========================  ==========================
check                                   ``mdu``                     ``mdu_r2``
======================================  ==========================  ==========================
scan shift through the final netlist    PASS                        PASS
clk register skew at ss, at most 0.5    0.433 ns, PASS              **0.493 ns, PASS** (run
ns                                                                  33: 0.542, miss)
memory clock pins off the register      0.226 ns                    0.272 ns
mean at ss
port registers off the mean at ss       0.143 ns                    0.205 ns
utilization, starting (spares in) /     45.33 % / 49.26 %, PASS     48.34 % / 52.48 %, PASS
final
spares, nearest of each kind, worst     95.3 um                     93.8 um
local kits (flip-flops, muxes, gates    21, 33, 120; 16, 51         20, 29, 97; 18, 60
at the register file; muxes, gates at
the scale code)
reserved chains, longest step           9 repeaters, 250.2 um       11 repeaters, 255.3 um
floorplan and spares                    PASS: revision 0x02, 8      PASS: revision 0x02, 8
                                        chains in use, 1,920 of     chains in use, 1,787 of
                                        2,019 spares free           1,903 spares free
views, largest difference of an arc     1.1 ps, PASS                1.1 ps, PASS
kept pins between the revisions         320 kept, 189 moved with the west edge, 0 differences
four-state runs of the changed design   12 passed, 0 failed
lanes (4 and 8, not laid out)           PASS (8 lanes: 384 cycles between records, limit 400)
======================================  ==========================  ==========================

Nets of the change
------------------

Listed with their spans, routed lengths and slacks in
``runs/37_change_nets_mdu.txt`` (144 nets) and
``runs/37_change_nets_mdu_r2.txt`` (161 nets), written by
``make change-report CHANGE=1`` on the repository's own build of the same
changed layouts. The longest span from a driver is 261.2 um (``mdu``) and
256.4 um (``mdu_r2``); the worst setup slack through a net of the change is
+0.528 ns (``mdu``, on net ``_02809_``, a path of the base) and +1.105
ns (``mdu_r2``), the worst hold slack +0.273 and +0.229 ns (flow's figures on
the extracted parasitics).
