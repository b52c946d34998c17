Run 40: both revisions of the repaired RTL, signed off from an empty build
==========================================================================

``make signoff RECORD="r1 r2"`` at commit 957e216 in the project's checkout,
with ``build/`` a link to an empty folder on a new machine, in 61 minutes:
synthesis of rtl/ (fixed-quantizer mode, revision bits 0x03, the repairs of
the interrupt crossing, of ``quant`` and of the record interval), both
revisions from synthesis to GDS and views side by side at four threads each,
the whole sign-off of each with its figures recorded (``mdu`` and ``mdu_r2``
in ``runs/signoff.csv``, commit 21bf744), the own checks of each, the pin
comparison, the four-state runs and the lane runs. It ended with "signoff:
every step passed". The flow's slack after the ECO stage, +0.439 ns
(``mdu``) and +0.932 ns (``mdu_r2``) at ss, equals run 39's.

Sign-off
--------

Both levels: SIGNOFF PASS, 29 passed; not applicable: frozen, rebuilt,
levels, faults (planted only at a release) and record (written, not
compared)::

   PASS  bench        16 of 16 items passed, 39 s
   PASS  electrical   19 of 19 items passed, 110 s
   PASS  slack        48 of 48 items passed, 113 s
   PASS  routing      6 of 6 items passed, 371 s
   PASS  lvs          11 of 11 items passed, 809 s
   PASS  drc          3 of 3 items passed, 1497 s
   SIGNOFF PASS mdu: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   ...
   SIGNOFF PASS mdu_r2: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=============================================  ==============  ==============
figure                                         ``mdu``         ``mdu_r2``
=============================================  ==============  ==============
setup slack, func, ss                          +0.692 ns       +1.095 ns
hold slack, ff                                 +0.092 ns       +0.100 ns
power, workload, tt                            118.7 mW        120.0 mW
static IR drop, VGND / VPWR                    0.357/0.336 %   0.344/0.314 %
clock slew at tt                               106.6 ps        120.1 ps
cell area                                      629,176 um2     654,441 um2
wire length                                    3.646 m         3.669 m
synthesized cells                              39,679          39,679
=============================================  ==============  ==============

Mutants: 27 of 30 caught, and 18 of 20 in control logic; the survivors are
6, 8 and 22 (all) and 92 and 102 (control), the five of run 09, each with
its reason there.

Own checks
----------

======================================  ==========================  ==========================
check                                   ``mdu``                     ``mdu_r2``
======================================  ==========================  ==========================
scan shift through the final netlist    PASS, chains of 1,422 and   PASS, the same
                                        1,423
clk register skew at ss, at most 0.5    **0.495 ns**, PASS          0.444 ns, PASS
ns
clk register insertion at ss            3.752 to 4.248 ns           4.303 to 4.747 ns
memory clock pins off the register      0.209 ns                    0.273 ns
mean at ss
port registers off the mean at ss, at   0.192 ns                    **0.292 ns**
most 0.3 ns
utilization, starting (spares in) /     45.28 % / 49.08 %, PASS     48.28 % / 52.72 %, PASS
final
spares, nearest of each kind, worst     99.3 um                     93.9 um
local kits (flip-flops, muxes, gates    21, 32, 117; 16, 51         20, 28, 104; 19, 63
at the register file; muxes, gates at
the scale code)
kit anchors, register file / scale      (1142.4, 1227.3) /          (1144.0, 1280.3) /
code                                    (2121.2, 1032.2)            (2410.7, 941.5)
reserved chains, repeaters, longest     8 or 9, 253.0 um            11, 248.4 um
step
floorplan and spares                    PASS: revision 0x03, 2,054  PASS: revision 0x03, 1,904
                                        spares                      spares
views, largest difference of an arc     1.1 ps, PASS                1.1 ps, PASS
======================================  ==========================  ==========================

The pin comparison of the two final layouts kept 320 pin shapes in place and
moved 189 with the west edge, with no difference. The four-state runs gave
12 passed and 0 failed, and the lane runs passed at 2, 4 and 8 lanes.

Lanes
-----

Longest interval between records, in cycles, against 2,560/L + 80:

==================  =====  =====  =====
case                L = 2  L = 4  L = 8
==================  =====  =====  =====
workload            1,294  654    384
intra_pass_1        334    174    94
intra_pass_2, 3     384    192    192
intra_pass_4 to 8   708    360    280
passes_1_4          1,294  654    354
passes_2_4          1,294  654    371
limit               1,360  720    400
==================  =====  =====  =====

What followed
-------------

The README's targets, the integration notes' figures, the floorplan
document's anchor table and the layout pictures were taken from this run.
The release bars were run next on the same layouts (run 41), and passed.
