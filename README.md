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

**Status.** **Release 1.0** is commit ac7b76b. Both revisions are **signed
off**: one `make signoff RELEASE=1` from a clean checkout of that commit
with an empty `build/` built both from synthesis to GDS and the hand-off
views, and the release run of each ended with SIGNOFF PASS (`mdu` 31
passed, every planted fault of the own checks caught; `mdu_r2` 30 passed),
with every own check passing and every figure equal to its record (run 28).
Nothing is left in `signoff/pending`, and nothing is open.

## Targets

Figures come from the sign-off command unless the row names one of the
project's own checks. All figures are from run 26 (commit 0210123), the
clean `make signoff RECORD="r1 r2"` of both revisions, whose recorded
figures are in `runs/signoff.csv`; the release run 28 (commit ac7b76b, the
same layout files) measured each again and found it equal. Runs are recorded in [runs/](runs/).

| target | specification | `mdu` | `mdu_r2` |
|---|---|---|---|
| core clock | 75 MHz at ss, 1.60 V, 100 C, 5 % OCV, 0.4 ns uncertainty | setup slack +0.580 ns (func, ss, extracted) | +0.527 ns |
| hold | at ff, n40 C, 1.95 V, 0.05 ns uncertainty | +0.102 ns | +0.096 ns |
| APB clock | 50 MHz, asynchronous | `crossings`, `constrained` pass | `crossings`, `constrained` pass |
| scan shift | 25 MHz, 8 chains | +14.90 ns setup, +0.102 ns hold; 8 chains of 1,420 to 1,421 flops shift through the final netlist (own check) | +14.61 ns setup, +0.096 ns hold; 8 chains of 1,420 to 1,421 flops shift (own check) |
| clock tree | within the sign-off clock check (clock slew at most 150 ps at tt); clk register skew at ss at most 0.5 ns (own check) | `clocks` passes, 138.4 ps; skew 0.346 ns, memory clock pins 0.194 ns from the register mean | `clocks` passes, 140.0 ps; skew 0.404 ns, memory clock pins 0.173 ns from the register mean |
| electrical | slew 0.75 ns, load and fanout limits | all 19 items pass | all 19 items pass |
| routing layers | signals met1 to met4, grid met4 and met5 | 0 violations in sign-off; router's own count 0; global route 0 tracks over capacity (flow) | 0 violations in sign-off; router's own count 0; global route 0 tracks over capacity (flow) |
| antenna | no net over the rule | 0 nets | 0 nets |
| static IR drop | within 3 % per rail, 4 mW per SRAM | VGND 0.357 %, VPWR 0.336 % | VGND 0.344 %, VPWR 0.313 % |
| power | reported | 116.7 mW (workload, tt) | 117.5 mW (workload, tt) |
| DRC and LVS | clean | both pass | both pass |
| outline | die area 7,590,000 to 7,615,000 um2 (`mdu`), 7,235,000 to 7,260,000 um2 (`mdu_r2`) | 7,614,273 um2 | 7,259,047 um2 |
| utilization | starting 45 % (`mdu`), 48 % (`mdu_r2`) | 44.97 % starting, 48.96 % final (own check) | 47.97 % starting, 52.11 % final (own check) |
| kept pins between revisions | no difference | 320 pin shapes kept, 189 moved with the west edge, no difference (own check, final layouts) | same comparison |
| hand-off views | models within 10 ps of flat timing | every arc within 10 ps at ss, tt and ff, largest 6.8 ps (own check) | same, largest 9.0 ps |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed (run 26); release run **SIGNOFF PASS**, 31 passed (run 28) | **SIGNOFF PASS**, 29 passed (run 26); release run **SIGNOFF PASS**, 30 passed (run 28) |

![Routed layout of mdu_r2, drawn by make layout-picture: the ceded west strip at the left](doc/mdu_r2_layout.png)

Figures that do not depend on the layout:

| target | specification | measured | run, commit |
|---|---|---|---|
| throughput at the laid-out 2 lanes | at most 2,560/2 + 80 = 1,360 cycles per macroblock | 1,294 (margin 66) | run 26, 0210123 |
| throughput at 4 lanes | at most 720 | 654 (margin 66) | run 26, 0210123 |
| throughput at 8 lanes | at most 400 | 384 (margin 16) | run 26, 0210123 |
| rate-control loop | at most 11 cycles | 9, asserted on every macroblock | run 04, 83b6c1c |
| size | about 37,000 cells | 39,743 at synthesis, 2 lanes | run 26, 0210123 |
| coverage | 90 % of lines and branches | 98.6 %, 97.5 % | run 26, 0210123 |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 | run 26, 0210123 |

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
make views          # hand-off views of mdu (REVISION=r2 FLOW_OUT=build/mdu_r2 for mdu_r2)
make signoff        # both revisions to GDS, the whole sign-off and the own checks
make signoff RECORD="r1 r2"   # the same, recording both levels' figures in runs/signoff.csv
make signoff RELEASE=1        # the same under the release bars, after a recording run
make check-clocks check-utilization check-floorplan-final check-views   # own checks of the final layout
make layout-picture # picture of the routed layout for doc/
make cases          # regenerate tests/cases from the reference model
```

`make views` writes to `build/mdu/views/` (and `build/mdu_r2/views/`): the
GDS, the LEF abstract with the L-shaped outline, Liberty models at ss, tt and
ff, each written with only its own corner loaded, the final netlist with and
without supply pins, SPEF at the three corners, and the SDC of the functional
and scan-shift modes. [doc/integration.rst](doc/integration.rst) tells a chip
integrator how to use them.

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
| `tests/` | generated cases, the lane script, the scan shift testbench and the own checks' planted faults |
| `constraints/` | SDC for the functional and scan-shift modes |
| `flow/` | the layout stages (OpenROAD commands) and their make include |
| `scripts/` | the floorplan, clock, utilization, views and pin checks |
| `signoff/` | sign-off configurations, the locked limits and the open items |
| `tools/` | everything that names the team's tools |
| `doc/` | specification, interface, floorplan, integration notes and design review |
| `runs/` | the table of runs and a record of each run that decided something |

## Status

The RTL is frozen at commit 5abf084 (see the specification, RTL freeze). It
has changed since only in the refill at 8 lanes (commit 4af2fee, run 13),
and the 2-lane netlist that synthesis writes from it is byte for byte the
frozen one, which the equivalence checker also proves.

Closed, with the figures of run 26 at commit 0210123: the specification and
interface, the reference model, every RTL unit at full size, the testbench
with twelve runs, coverage and mutants, the constraints, the floorplan, power
grid, scan insertion, clock tree and routing of both revisions, the
throughput at all three lane counts, the hand-off views of both revisions
with their comparison against flat timing, the antenna repair on memory pins
as sign-off reads them (run 15), the router's own count of 0 at the notch
pins (run 21), global routing with no gcell edge over capacity in either
revision (run 26), and the whole sign-off of both revisions from one clean
`make signoff` (run 26).

Release 1.0 is commit ac7b76b (see the specification, Release): run 28,
`make signoff RELEASE=1` from a clean checkout of it, gave SIGNOFF PASS
under the release bars at both levels, with every own check passing.
Nothing is open.

Weaknesses, each listed in its run's record:

- Setup margin fell from +0.653 to +0.580 ns on `mdu` and from +0.722 to
  +0.527 ns on `mdu_r2` with the layout changes of runs 20 to 26.
- The global route's margin at the first channel's mouth (`mdu`) and at
  `u_quant_mem`'s north-west corner (`mdu_r2`) is one track: the route
  before the antenna repair still ends one track over there, and only the
  last whole route ends with none (run 26). The layout stops if a later
  change takes that track.
- Some memory clock pins hang over 400 um from their leaf buffer, where no
  register lies near the memory's corner.
- The memories have typical-corner views only, so every path through them,
  power and drop are estimates.
- The largest difference between the hand-off timing models of `mdu_r2` and
  its flat timing is 9.0 ps (`cur_ready`, clock-to-output at ss), against a
  tolerance of 10 ps (run 28).
- Sign-off's comparison of the RTL with each final netlist is a full proof
  except for 373 (`mdu`) and 365 (`mdu_r2`) of 34,715 compare points, in the
  products of the current-block input, which rest on 20,000 random cycles
  (run 28).
- Five mutants survive the testbench, each with its reason in the record of
  run 09; the mutant targets are met (27 of 30, 18 of 20 in control logic).
- The block carries no metal fill, and sign-off's DRC does not check density
  (its note in run 28): fill and density are left to chip assembly, as the
  integration notes say.
