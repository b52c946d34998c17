Run 36: whole sign-off of both Release 1.1 bases, with the spare clock buffers
==============================================================================

``make signoff-base RECORD="r1 r2"`` from commit 22c7d60 (layout inputs of
commit 758fbb7): both bases laid out again from the placements of run 31,
whose stages up to detailed placement are unchanged, then the whole sign-off
of each base in turn with its figures recorded in ``runs/signoff.csv`` as
``mdu`` and ``mdu_r2``, the own checks of each final layout, the pin
comparison of the two and the four-state runs. The make run ended with
"every step passed".

Sign-off
--------

Both levels: SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt,
levels, faults (planted only at a release), record (written, not compared).

===================================  ============  ==============  ============  ==============
figure                               ``mdu`` 1.0   ``mdu`` base    ``mdu_r2``    ``mdu_r2``
                                     (run 26)      (run 36)        1.0 (run 26)  base (run 36)
===================================  ============  ==============  ============  ==============
setup slack, func, ss                +0.580 ns     +0.770 ns       +0.527 ns     +0.903 ns
hold slack, ff                       +0.102 ns     +0.087 ns       +0.096 ns     +0.102 ns
power, workload, tt                  116.7 mW      119.2 mW        117.5 mW      118.9 mW
static IR drop                       0.357 %       0.359 %         0.344 %       0.343 %
clock slew at tt (sign-off)          138.4 ps      101.9 ps        140.0 ps      134.4 ps
cell area                                          639,209 um2                   642,032 um2
DRC, LVS, antenna, routing           clean         clean           clean         clean
===================================  ============  ==============  ============  ==============

Against run 32 the cell area grows by the spare clock buffers (166 and 392
um2); setup and hold move by at most 1.3 ps.

Own checks
----------

======================================  ==========================  ==========================
check                                   ``mdu``                     ``mdu_r2``
======================================  ==========================  ==========================
scan shift, 8 chains, final netlist     PASS (1,420 to 1,421        PASS
                                        flip-flops a chain)
clk register skew at ss, at most 0.5    0.433 ns, PASS (run 32:     **0.488 ns, PASS** (run
ns                                      0.452)                      32: 0.537, miss)
memory clock pins off the register      0.226 ns                    0.271 ns
mean at ss
port registers off the mean at ss,      0.142 ns                    0.204 ns
at most 0.3 ns
utilization, starting / final           45.33 % (45.03 % without    48.34 % (48.03 %) /
                                        spares) / 49.26 %, PASS     52.48 %, PASS
floorplan and spares, final layout      PASS                        PASS
views, largest difference of an arc     1.1 ps, PASS                1.1 ps, PASS
kept pins between the revisions         320 kept, 189 moved with the west edge, 0 differences
four-state runs                         12 passed, 0 failed
======================================  ==========================  ==========================

The second revision's register skew is now set by its own registers (0.488
ns between the first and the last); 52 spare flip-flops stand behind a spare
clock buffer (run 35).
