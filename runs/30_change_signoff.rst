Run 30: the fixed-quantizer change in metal, signed off
=======================================================

The change of Release 1.1 made in metal on each base of run 29 (``make
change-r1 change-r2``, commit ed3c591 and the fixes after it up to commit
1fcafef), then ``make signoff-level CHANGE=1 ... SIGNOFF_RECORD=--record``
for each level in turn: the whole sign-off with its figures recorded in
``runs/signoff.csv`` as ``mdu_eco`` and ``mdu_r2_eco``, and the project's own
checks of the changed layout.

The change
----------

The stage reads the base's final database and rewires only spares, reserved
chains, tie cells and pins of the base's registers; the touched nets alone are
routed again. In the base it finds the registers by their RTL names and the
APB decoder's ``paddr[5:2] != 4'hF`` term as the one NAND4 whose inputs carry
``paddr[2]`` to ``paddr[5]`` in true form, through the port buffers and the
repair's inverters.

================================================  ===========  ============
figure                                            ``mdu``      ``mdu_r2``
================================================  ===========  ============
spares used                                       102          120
of them as repeaters                              40           58
reserved chains used                              8 (6 to the  8
                                                  scale code,
                                                  2 part way)
nets routed again (the stage's count)             185          217
router's own count after the change               0            0
antenna violations after the change               0            0
nets of the change listed                         137          156
longest span from a driver to the change's loads  257.1 um     254.4 um
worst setup slack through a net of the change     +1.857 ns    +1.396 ns
worst hold slack through a net of the change      +0.256 ns    +0.225 ns
================================================  ===========  ============

Every net of the change, with its loads, span, routed length and the worst
setup slack at ss and hold slack at ff of the paths through it, is listed in
``runs/30_change_nets_mdu.txt`` and ``runs/30_change_nets_mdu_r2.txt``
(written by ``make change-report``). The longest routed nets are nets of the
base that gained a load of the change (``u_regs.u_core.wdata_copy[5]``, 434
um with its 11 loads) and a reserved chain's net tapped part way (351 um).

Sign-off of ``mdu``
-------------------

SIGNOFF PASS with 30 passed::

   PASS  frozen       4 of 4 items passed, 340 s
   PASS  equiv        6 of 6 items passed, 195 s
   PASS  rtl          7 of 7 items passed, 1127 s
   PASS  electrical   19 of 19 items passed, 143 s
   PASS  slack        48 of 48 items passed, 150 s
   PASS  antenna      1 of 1 items passed, 125 s
   PASS  lvs          11 of 11 items passed, 1166 s
   PASS  drc          3 of 3 items passed, 2041 s
   N/A   faults       7 faults are planted only at a release; no [[fault]] is listed for this run
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mdu_eco: 30 passed; not applicable: rebuilt, levels, faults, record

``frozen``, from the base's final layout with ports, base layers, pins and
outline kept, gives cells added, removed, resized and moved all 0, and 193
nets rerouted. ``equiv`` proved the changed netlist equal to the
resynthesized changed RTL, so the frozen netlist with a patch was not needed
as a reference; ``rtl`` compared it with the changed RTL.

Figures beside the base and Release 1.0
---------------------------------------

========================================  ===========  =============  ===========
figure, ``mdu``                           1.0 (run 26) base (run 29)  changed
========================================  ===========  =============  ===========
setup slack, func, ss                     +0.580 ns    +0.453 ns      +0.444 ns
                                                       (flow)
hold slack, ff                            +0.102 ns    +0.104 ns      +0.106 ns
                                                       (flow)
power, workload, tt                       116.7 mW                    120.9 mW
static IR drop                            0.357 %                     0.361 %
clk register skew at ss (own check)       0.346 ns     0.488 ns       0.488 ns
clock slew at tt (sign-off)               138.4 ps                    100.7 ps
DRC, LVS                                  clean                       clean
final utilization (own check)             48.96 %      49.43 %        49.43 %
========================================  ===========  =============  ===========

The base's own figures come from the flow's extraction; its whole sign-off
has not run yet (run 29).

Own checks of ``mdu``
---------------------

Scan shift through the 8 chains of the changed netlist: PASS. Clocks: PASS,
clk register skew 0.488 ns at ss, memory clock pins 0.274 ns off the register
mean. Utilization: PASS. Floorplan check of the final layout: PASS, taken for
a layout with the metal change, 8 reserved chains in use, revision from the
ties 0x02, 1,925 of 2,019 spares still free.

The views check fails::

   views: ss_100C_1v60 clock_to_output_max  111 arcs, largest difference +0.0104 ns at pready (model 8.8488, flat 8.8384)
   views: FAIL, 1 arcs differ by more than 0.010 ns or are missing

The base's own views give the same difference (+0.0104 ns at ``pready``,
model 8.8481, flat 8.8377), so it is the base layout's and not the change's.
It is open in the README.

Sign-off of ``mdu_r2``
----------------------

SIGNOFF FAIL on ``electrical`` alone, 29 passed::

   PASS  frozen       4 of 4 items passed, 325 s
   PASS  equiv        6 of 6 items passed, 231 s
   PASS  rtl          7 of 7 items passed, 1039 s
   PASS  slack        48 of 48 items passed, 149 s
   FAIL  electrical   13 of 19 items passed, 144 s
           fail slew/func/ss_100C_1v60: 4 pins over; worst spare_mux_r5_0/A0 1.847 ns (at most 0.75), _32073_/Y 1.847 ns (at most 0.75)
           fail capacitance/func/ss_100C_1v60: 1 pins over; worst _32073_/Y 33.79 fF (at most 26.56)
   PASS  lvs          11 of 11 items passed, 1044 s
   PASS  drc          3 of 3 items passed, 1831 s
   SIGNOFF FAIL mdu_r2_eco (not signed off): 29 passed; failed: electrical; not applicable: rebuilt, levels, faults, record

Setup +0.792 ns, hold +0.089 ns, power 120.6 mW, drop 0.350 %, clock slew
116.1 ps; ``frozen``: cells added, removed, resized and moved all 0, 225 nets
rerouted.

The two nets over the slew limit are inputs of read-data registers that the
change took over: ``_32073_`` and ``_32043_``, both ``o21ai_0``, drove
``access_rdata`` inputs and now drive a spare mux 124 um and 54 um away
(1.847 and 0.791 ns at ss). ``_32073_`` stands inside the spares' keep-out
box above ``u_quant_mem``, where no spare may stand, and the register kits of
the base stand beside each register rather than beside its input's driver.
So the fix is in the base: kits beside the drivers, allowed into the box.

Own checks of ``mdu_r2``: scan shift PASS; clocks PASS (clk register skew
0.436 ns, memory clock pins 0.223 ns off the mean); utilization PASS;
floorplan PASS but for the six listed chain rows (revision 0x02, 1,802 of
1,914 spares still free); views PASS, every arc within 10 ps, the largest
7.8 ps (``mv_ready``, clock-to-output at ss).

Tests of the change
-------------------

In the sign-off of ``mdu`` the bench (16 of 16), coverage (98.6 % of lines,
97.6 % of branches), mutants (27 of 30, 18 of 20 in control logic) and
gate-level runs (24 of 24) ran on the changed RTL and netlist. None of the 50
mutants of sign-off's draw falls in the new logic; a review draw with seed 2,
on the change of commit 91be69c, put one there (``INDEX_RC_FIXED`` case match
stuck at 0), which ``registers_1_1`` caught.

The twelve runs of the changed design were seen to fail on the base RTL
(0 of 12 pass, the first error in each ``ID reads 4d445501``), and eight
faults planted in copies of the changed RTL were each caught. They were
planted on the change of commit 91be69c; the fix after it (523e5a9) touched
only the read value of table accesses.

======================================================  =====================================
planted fault                                           caught by
======================================================  =====================================
fixed code sent through the non-linear map (E1)         ``fixed``: record 48, code 2, not 1
code 0 not loaded as 1                                  ``fixed``, ``registers_1_1``
``RC_FIXED`` applied at once, not at ``START``          ``modes``, ``registers_1_1``, ``fixed``
enable ignored                                          ``fixed``, ``registers_1_1``
decoder ignores ``paddr[11]``                           ``registers_1_1``, ``fixed``
enable not reset                                        4 runs
bit 5 missing from the read-back                        3 runs
code bit 4 lost at ``START``                            ``fixed``: record 24, code 4, not 20
======================================================  =====================================

What did not run
----------------

The release bars (``make signoff RELEASE=1`` from a clean checkout) have not
run on these layouts, and the planted faults of the own checks, among them
the new ``spare_kit_short``, are planted only at a release.
