# MDU: macroblock mode decision unit

The MDU is a hard block of a low-delay 1080i MPEG-2 contribution encoder. For
every macroblock it forms the residuals of four prediction modes (intra,
frame, field and dual-prime, half-pel), transforms, quantizes and counts each
in both DCT types, picks the cheapest of the eight candidates, updates its
stripe's rate control and sends a 64-bit decision record to the coding stage.
It is built in sky130hd with eight SRAM macros, clocked at 75 MHz, on an
L-shaped outline whose north-east notch holds the motion estimator. Two
layouts ship from one netlist: `mdu`, and `mdu_r2`, which gives up a west
strip to its neighbour.

![Routed layout of mdu: the eight memories, the notch at the north-east and the met4/met5 grid](doc/mdu_layout.png)

**Status.** The first revision `mdu` is signed off: it is routed, streamed
to GDS, and the whole sign-off run ends with SIGNOFF PASS (run 11, commit
173589e). The second revision `mdu_r2` is placed on its narrowed outline
with the pin comparison passing, and a trial route of it passed 28 sign-off
checks with one antenna net over the rule (run 12); it is not signed off
yet. The 8-lane throughput meets its limit since the refill writes two
window words a cycle at 8 lanes (run 13); the laid-out 2-lane netlist is
unchanged by that.

## Targets

Figures of the routed `mdu` come from the sign-off command unless the row
names one of the project's own checks. Runs are recorded in [runs/](runs/).

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 75 MHz at ss, 1.60 V, 100 C, 5 % OCV, 0.4 ns uncertainty | worst setup slack +0.291 ns (func, ss, extracted) | run 10, 60adfe6 |
| hold | at ff, n40 C, 1.95 V, 0.05 ns uncertainty | worst hold slack +0.101 ns | run 10, 60adfe6 |
| APB clock | 50 MHz, asynchronous | timed, crossings bounded by one core period; `crossings`, `constrained` pass | run 10, 60adfe6 |
| scan shift | 25 MHz, 8 chains | slack +13.6 ns setup, +0.101 ns hold; 8 chains of 1,420 to 1,421 flops shift through the final netlist (own check) | run 10, 60adfe6 |
| clock tree | skew and port arrivals within the sign-off clock check | `clocks` passes; clk skew 0.446 ns at ss, memory clock pins 0.156 ns from the register mean (own check) | run 10, 60adfe6 |
| throughput at the laid-out 2 lanes | at most 2,560/2 + 80 = 1,360 cycles per macroblock | 1,294 (margin 66) | run 13, 1e6e8c9 |
| throughput at 4 lanes | at most 720 | 654 (margin 66) | run 13, 1e6e8c9 |
| throughput at 8 lanes | at most 400 | 384 (margin 16) | run 13, 1e6e8c9 |
| rate-control loop | at most 11 cycles | 9, asserted on every macroblock | run 04, 83b6c1c |
| size | about 37,000 cells | 39,743 at synthesis, 2 lanes | run 10, 60adfe6 |
| starting utilization | 45 % (`mdu`), 48 % (`mdu_r2`) | 44.97 %, 47.95 % | run 10; run 03 |
| final utilization | | 48.90 % over the L-shaped core (own check) | run 10, 60adfe6 |
| routing layers | signals met1 to met4, grid met4 and met5 | 0 nets above met4, 0 routing violations, 0 antenna nets | run 10, 60adfe6 |
| static IR drop | within 3 % per rail, 4 mW per SRAM | VGND 0.371 %, VPWR 0.344 % (115.2 mW on the workload, tt) | run 10, 60adfe6 |
| DRC and LVS | clean | both pass | run 10, 60adfe6 |
| coverage | 90 % of lines and branches | 98.6 %, 97.5 % | run 13, 4af2fee |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | run 13, 4af2fee |
| kept pins between revisions | no difference | no difference at placement and on the routed trial: 320 pin shapes kept, 189 moved with the west edge (own check) | run 03; run 12 |
| sign-off of `mdu` | SIGNOFF PASS | **SIGNOFF PASS**, 29 checks passed, none open | run 11, 173589e |
| sign-off of `mdu_r2` | SIGNOFF PASS | trial route: SIGNOFF FAIL, 28 checks passed, 1 antenna net over the rule and no recorded figures (listed); clk skew 0.516 ns against the own check's 0.5 | run 12, 9e546e1 |

## Using it

You need the machine's sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the sky130A kit under `$PDK_ROOT` and OpenROAD. A level is signed off
only when `signoff run` ends with SIGNOFF PASS.

```
make test           # what CI runs
make bench          # the testbench runs on the RTL
make sim            # the same runs in the four-state simulator, with assertions
make place          # synthesis and layout through detailed placement (build/mdu)
make place REVISION=r2
make final gds      # clock tree, routing, ECO and GDS of mdu
make views          # hand-off views: LEF, Liberty at three corners, netlist, SPEF, SDC, GDS
make signoff        # both revisions to GDS, the whole sign-off and the own checks
make cases          # regenerate tests/cases from the reference model
```

`make test` runs the model's self-check, the sign-off command's design,
bench, coverage and mutant checks, the four-state runs, both revisions
through detailed placement with the floorplan check, the scan shift
simulation, equivalence of the placed netlist with the RTL, the pin
comparison and the early sign-off of each revision, and the workload at the
lane counts that are not laid out. Make `build/` a link to a folder outside
the checkout if you want results to survive a fresh clone.

## Contents

| folder | contents |
|---|---|
| `rtl/` | the Verilog, one module per file; top `mdu` |
| `tb/` | the top-level testbench, memory and cell models, unit testbenches |
| `model/` | the bit-exact reference model and the case generator |
| `tests/` | generated cases, the lane script and the scan shift testbench |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the layout stages (OpenROAD commands) and their make include |
| `scripts/` | the floorplan check and the pin comparison |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, floorplan and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The RTL is frozen at commit 5abf084 (see the specification, RTL freeze). It
has changed since only in the refill at 8 lanes (commit 4af2fee, run 13),
and the 2-lane netlist that synthesis writes from it is byte for byte the
frozen one, which the equivalence checker also proves.

Closed: the specification and interface, the reference model, every RTL unit
at full size, the testbench with twelve runs, coverage and mutants, the
constraints, the floorplan, power grid, scan insertion and placement of both
revisions, and the clock tree, routing, GDS, hand-off views and whole
sign-off of `mdu`, and the throughput at all three lane counts.

Open: for `mdu_r2`, the antenna net and the clock skew of its trial route
(run 12) and its sign-off.
