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

**Status.** Both revisions are laid out from one netlist by the committed
flow, and the first clean `make signoff` of both ran on commit 2edfe1e (run
17). The first revision `mdu` passed 28 of its 29 sign-off checks and failed
`electrical`: 8 pins over the slew limit on repair buffers in the crowded
channel between the first two window memories, so it is **not signed off**
at that commit (it was at commit 173589e, run 11, on the layout before this
closure). The second revision `mdu_r2` is **signed off**: its whole sign-off
on the layout of that run ended with SIGNOFF PASS, 29 checks passed (run
18). The 8-lane throughput meets its limit since the refill writes two
window words a cycle at 8 lanes (run 13); the laid-out 2-lane netlist is
unchanged by that.

## Targets

Figures come from the sign-off command unless the row names one of the
project's own checks. `mdu` figures are from run 17 (commit 2edfe1e),
`mdu_r2` figures from run 18 (its whole sign-off on the same layout, commit
1c25800). Runs are recorded in [runs/](runs/).

| target | specification | `mdu` | `mdu_r2` |
|---|---|---|---|
| core clock | 75 MHz at ss, 1.60 V, 100 C, 5 % OCV, 0.4 ns uncertainty | setup slack +0.653 ns (func, ss, extracted) | +0.722 ns |
| hold | at ff, n40 C, 1.95 V, 0.05 ns uncertainty | +0.096 ns | +0.094 ns |
| APB clock | 50 MHz, asynchronous | `crossings`, `constrained` pass | `crossings`, `constrained` pass |
| scan shift | 25 MHz, 8 chains | +16.7 ns setup, +0.096 ns hold; 8 chains of 1,420 to 1,421 flops shift through the final netlist (own check) | +16.4 ns setup, +0.094 ns hold; 8 chains shift (own check) |
| clock tree | within the sign-off clock check; clk register skew at ss at most 0.5 ns (own check) | `clocks` passes; 0.443 ns, memory clock pins 0.271 ns from the register mean | `clocks` passes; 0.400 ns, memory clock pins 0.170 ns from the register mean |
| electrical | slew 0.75 ns, load and fanout limits | **8 pins over the slew limit** (worst 1.544 ns at ss) | all 19 items pass |
| routing layers | signals met1 to met4, grid met4 and met5 | 0 violations in sign-off; global route 1 track over; router's own count 100 (notch pins, run 16) | 0 violations in sign-off; global route 3 tracks over; router's own count 100 |
| antenna | no net over the rule | 0 nets | 0 nets |
| static IR drop | within 3 % per rail, 4 mW per SRAM | VGND 0.367 %, VPWR 0.339 % | VGND 0.342 %, VPWR 0.320 % |
| power | reported | 115.2 mW (workload, tt) | 116.1 mW (workload, tt) |
| DRC and LVS | clean | both pass | both pass |
| outline | die area 7,590,000 to 7,615,000 um2 (`mdu`), 7,235,000 to 7,260,000 um2 (`mdu_r2`) | 7,614,273 um2 | 7,259,047 um2 |
| utilization | starting 45 % (`mdu`), 48 % (`mdu_r2`) | 44.97 % starting, 48.81 % final (own check) | 47.97 % starting, 51.95 % final (own check) |
| kept pins between revisions | no difference | 320 pin shapes kept, 189 moved with the west edge, no difference (own check, final layouts) | same comparison |
| hand-off views | models within 10 ps of flat timing | every arc within 0.010 ns at ss, tt and ff (own check) | same, largest 9.2 ps at ss |
| sign-off | SIGNOFF PASS | **SIGNOFF FAIL**, 28 passed, `electrical` failed (run 17) | **SIGNOFF PASS**, 29 passed (run 18) |

![Routed layout of mdu_r2, drawn by make layout-picture: the ceded west strip, the crowded first channel in orange](doc/mdu_r2_layout.png)

Figures that do not depend on the layout:

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput at the laid-out 2 lanes | at most 2,560/2 + 80 = 1,360 cycles per macroblock | 1,294 (margin 66) | run 17, 2edfe1e |
| throughput at 4 lanes | at most 720 | 654 (margin 66) | run 13, 1e6e8c9 |
| throughput at 8 lanes | at most 400 | 384 (margin 16) | run 13, 1e6e8c9 |
| rate-control loop | at most 11 cycles | 9, asserted on every macroblock | run 04, 83b6c1c |
| size | about 37,000 cells | 39,743 at synthesis, 2 lanes | run 17, 2edfe1e |
| coverage | 90 % of lines and branches | 98.6 %, 97.5 % | run 17, 2edfe1e |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | run 17, 2edfe1e |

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
make signoff RECORD="r1 r2"   # the same, recording both levels' figures in runs/signoff.csv
make check-clocks check-utilization check-floorplan-final check-views   # own checks of the final layout
make layout-picture # picture of the routed layout for doc/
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
revisions, the throughput at all three lane counts, the hand-off views of
both revisions with their comparison against flat timing, and the antenna
repair on memory pins as sign-off reads them (run 15). The second revision `mdu_r2` is signed off (run 18).

Open:

- `mdu` fails sign-off's `electrical` check at commit 2edfe1e (run 17): the
  routed-design repair's buffers on refill nets through the 60 um channel
  between `u_luma_mem0` and `u_luma_mem1` see slews of up to 1.544 ns
  against 0.75. A trial with 80 um channels (`CHANNEL_GAP=80`) passed
  `electrical` and `slack` but missed the clock slew limit at tt on 14
  register clock pins of `u_refill` (161.8 ps against 150, run 19).
- Global routing ends with 1 track over capacity in `mdu` and 3 in `mdu_r2`
  (runs 16 and 17); detailed routing closes them.
- The router's own count shows 100 markers where the notch-edge pins touch
  the obstruction that the L-shaped outline puts over the notch; pulling the
  obstruction back made sign-off find 41 wire spacing faults at the notch
  edges (run 16), so it stays at the edges.
- One `make signoff` that passes both revisions: run 17 failed `mdu` and,
  through a make fault since mended, could not judge `mdu_r2`, which was
  signed off on its own run (run 18).
- Release 1.0 and the release sign-off runs.
