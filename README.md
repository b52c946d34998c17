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

![Placed layout of mdu: memories in red, the notch at the north-east](doc/mdu_layout.png)

**The block is not signed off yet.** The RTL, the testbench and the flow
through placement are complete for both revisions; clock tree, routing and
the whole sign-off run are in progress. Open items are listed in
[signoff/pending](signoff/pending) and below.

## Targets

| target | specification | measured | run, commit |
|---|---|---|---|
| core clock | 75 MHz at ss, 1.60 V, 100 C, 5 % OCV, 0.4 ns uncertainty | placed, ideal clocks: worst setup slack +0.53 ns | run 03, 9e82dc7 |
| hold | at ff, n40 C, 1.95 V, 0.05 ns uncertainty | placed: +0.14 ns; fast corner not yet timed on the routed layout | run 03, 9e82dc7 |
| APB clock | 50 MHz, asynchronous | crossings bounded by one core period; early sign-off passes | run 02 |
| throughput at the laid-out 2 lanes | at most 2,560/2 + 80 = 1,360 cycles per macroblock | 1,294 | run 04, 83b6c1c |
| throughput at 4 lanes | at most 720 | 654 | run 04 |
| throughput at 8 lanes | at most 400 | 847, **missed** (listed) | run 04 |
| rate-control loop | at most 11 cycles | 9, asserted on every macroblock | run 04 |
| size | about 37,000 cells | 39,751 at 2 lanes | run 01, 5abf084 |
| starting utilization | 45 % (`mdu`), 48 % (`mdu_r2`) | 44.97 %, 47.95 % | run 03; run 02 |
| routing layers | signals met1 to met4, grid met4 and met5 | held by the floorplan check | run 03 |
| static IR drop | within 3 % per rail, 4 mW per SRAM | not yet measured on a routed layout | |
| kept pins between revisions | no difference | no difference at placement (322 kept, 190 moved with the west edge) | run 02 |
| sign-off | SIGNOFF PASS on both revisions | not run on a routed layout | |

## Using it

You need the machine's sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the sky130A kit under `$PDK_ROOT` and OpenROAD.

```
make test           # what CI runs
make bench          # the testbench runs on the RTL
make sim            # the same runs in the four-state simulator, with assertions
make place          # synthesis and layout through detailed placement (build/mdu)
make place REVISION=r2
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

The RTL is frozen at commit 5abf084 (see the specification, RTL freeze).

Closed: the specification and interface, the reference model, every RTL unit
at full size, the testbench with twelve runs, coverage, the constraints, the
floorplan, power grid, scan insertion and placement of both revisions.

Open: clock trees, routing, GDS, the whole sign-off run and the hand-off
views; the 8-lane throughput (listed in `signoff/pending`).
