Run 33: one clean run of Release 1.1, recorded
==============================================

A fresh clone of commit f475ee1 with no ``build/`` folder, then
``make signoff RECORD="r1 r2"`` there, once, in 72 minutes: synthesis of the
base and of the changed RTL, both bases from synthesis to GDS and views, the
change made in metal on each as its own stage, then the whole sign-off of each
changed layout with its figures recorded (``mdu_eco`` and ``mdu_r2_eco`` in
``runs/signoff.csv``), the own checks of each, the pin comparison, the
four-state runs of the changed design and the lanes. The layout inputs are
those of run 31, whose layouts it rebuilt identically (the same slacks to the
picosecond).

Sign-off
--------

Both levels: SIGNOFF PASS, 29 passed; not applicable: lock (the clone stood
where the locked limits were not beside it), rebuilt, levels, faults (planted
only at a release) and record (written, not compared)::

   PASS  frozen       4 of 4 items passed, 316 s
   PASS  equiv        6 of 6 items passed, 230 s
   PASS  rtl          7 of 7 items passed, 1118 s
   PASS  electrical   19 of 19 items passed, 149 s
   PASS  slack        48 of 48 items passed, 156 s
   PASS  drc          3 of 3 items passed, 1765 s
   SIGNOFF PASS mdu_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record
   ...
   SIGNOFF PASS mdu_r2_eco: 29 passed; not applicable: lock, rebuilt, levels, faults, record

=============================================  ==============  ==============
figure                                         ``mdu``         ``mdu_r2``
=============================================  ==============  ==============
setup slack, func, ss                          +0.769 ns       +0.902 ns
hold slack, ff                                 +0.087 ns       +0.102 ns
``frozen``: cells added, removed, resized,     0, 0, 0, 0      0, 0, 0, 0
moved
``frozen``: nets rerouted                      201             244
``equiv``: registers proved equal to the       11,375 of       11,375 of
resynthesized changed RTL                      11,375          11,375
``rtl``: 64 random runs of 20,000 cycles       0 differences   0 differences
power, workload, tt                            119.1 mW        118.7 mW
static IR drop, VGND / VPWR                    0.359 / 0.337 % 0.343 / 0.314 %
clock slew at tt                               102.2 ps        134.4 ps
synthesized cells of the changed design        39,753          39,753
=============================================  ==============  ==============

Own checks
----------

======================================  ==========================  ==========================
check                                   ``mdu``                     ``mdu_r2``
======================================  ==========================  ==========================
scan shift through the final netlist    PASS                        PASS
clk register skew at ss, at most 0.5    0.452 ns, PASS              **0.542 ns, MISS** (as its
ns                                                                  base, run 32)
utilization, final                      49.25 %, PASS               52.47 %, PASS
floorplan and spares                    PASS: revision 0x02, 8      PASS: revision 0x02, 8
                                        chains in use, 1,920 of     chains in use, 1,787 of
                                        2,019 spares free           1,903 spares free
views                                   PASS                        PASS
kept pins between the revisions         320 kept, 189 moved with the west edge, 0 differences
four-state runs of the changed design   12 passed, 0 failed
lanes (4 and 8, not laid out)           PASS
======================================  ==========================  ==========================

``make signoff`` ended with one failed step, ``mdu_r2_eco: check-clocks``:
the earliest sinks are the same spare flip-flops as in the base (from 4.306
ns), the latest registers at 4.848 ns.
