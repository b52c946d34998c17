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

Release 1.1 adds a fixed-quantizer mode (register `RC_FIXED`), made as a
change in the metal layers alone on a new base of each revision that carries
spare cells, reserved repeater chains and revision bits on tie cells.

![Routed layout of the changed mdu: the eight memories, the notch at the north-east and the met4/met5 grid](doc/mdu_layout.png)

**Status.** **Release 1.0** is commit ac7b76b, and both of its revisions
are **signed off** (run 28): one `make signoff RELEASE=1` from a clean
checkout of that commit ended with SIGNOFF PASS at both levels, every own
check passing. To rebuild it, check out ac7b76b into a fresh clone and run
`make signoff RELEASE=1` there with `build/` empty; its README and records
describe it.

**Release 1.1** is commit 5ace0b3, and both of its revisions are **signed
off**. One `make signoff RECORD="r1 r2"` from a clean checkout of that commit,
with `build/` empty, built both bases with spare cells from committed files,
made the change in metal on each as its own stage, and signed off both
changed layouts with SIGNOFF PASS, `frozen` showing no cell added, removed,
resized or moved, and every own check passing (run 37); `make signoff
RELEASE=1` on the same layouts then passed the release bars at both levels,
every planted fault caught and every recorded figure equal (run 38). Both
bases are signed off as well (run 36). To rebuild it, check out 5ace0b3 into
a fresh clone and run `make signoff RECORD="r1 r2"` there with `build/`
empty. The commits after 5ace0b3 change records, documents and pictures only.

## Targets

### Release 1.1, changed layouts

Figures come from the sign-off command unless the row names one of the
project's own checks; all are from run 38, the release run of commit 5ace0b3
on the layouts of its clean run 37 (layout files of commits 79b22c1, 8291ce1,
d065030 and 758fbb7), recorded in `runs/signoff.csv` as `mdu_eco` and
`mdu_r2_eco`.

| target | specification | `mdu` | `mdu_r2` |
|---|---|---|---|
| core clock | 75 MHz at ss, 5 % OCV, 0.4 ns uncertainty | setup slack +0.769 ns | +0.901 ns |
| hold | at ff | +0.087 ns | +0.102 ns |
| change in metal only | `frozen`: base layers, pins, ports, outline | cells added, removed, resized, moved 0; 201 nets rerouted | all 0; 243 nets rerouted |
| change against the RTL | `equiv` with the resynthesized changed RTL, `rtl` with the changed RTL | both pass | both pass |
| nets of the change | about 250 um between drivers | longest span 261.2 um; worst slack through them +0.528 ns setup (a path of the base), +0.273 ns hold (flow, run 37) | 256.4 um; +1.105 ns, +0.229 ns |
| electrical | slew 0.75 ns, load and fanout limits | all 19 items pass | all 19 items pass |
| clock tree | clock slew at most 150 ps at tt (sign-off); clk register skew at ss at most 0.5 ns (own check) | 101.9 ps; skew 0.433 ns, memory clock pins 0.226 ns from the register mean | 134.4 ps; skew 0.493 ns; memory clock pins 0.272 ns |
| antenna, DRC, LVS | clean | pass | pass |
| static IR drop | within 3 % | 0.359 % | 0.343 % |
| power | reported | 119.2 mW (workload, tt) | 118.9 mW |
| spares | a kit within 100 um of every cell; local kits (own check) | worst 95.3 um; 21 flip-flops, 33 muxes, 120 gates at the register file; 16 muxes, 51 gates at the scale code | worst 93.8 um; 20, 29, 97; 18, 60 |
| reserved chains | 8, about 250 um between repeaters (own check) | 9 repeaters a chain, longest step 250.2 um | 11 a chain, longest step 255.3 um |
| starting utilization | 45 % (`mdu`), 48 % (`mdu_r2`), spares counted (own check) | 45.33 % | 48.34 % |
| global route | no track over capacity (flow) | 0 | 0 |
| hand-off views | models within 10 ps of flat timing (own check) | every arc within 10 ps, largest 1.1 ps | largest 1.1 ps |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 30 passed (run 37); under the release bars 32 passed (run 38) | **SIGNOFF PASS**, 30 passed (run 37); release bars 32 passed (run 38) |

The bases are signed off as well: SIGNOFF PASS, 29 passed each (run 36),
`mdu` setup +0.770 ns and hold +0.087 ns, `mdu_r2` +0.903 and +0.102 ns; every
own check passes on both, clk register skew at ss 0.433 and 0.488 ns.

### Release 1.0

All figures are from run 26 (commit 0210123), the clean
`make signoff RECORD="r1 r2"` of both revisions, whose recorded figures are
in `runs/signoff.csv`; the release run 28 (commit ac7b76b, the same layout
files) measured each again and found it equal. Runs are recorded in [runs/](runs/).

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

![Routed layout of the changed mdu_r2, drawn by make layout-picture: the ceded west strip at the left](doc/mdu_r2_layout.png)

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
make eco-rtl        # the Release 1.1 change applied to a copy of the RTL (build/eco/rtl)
make functional-eco # testbench, coverage and mutants on the changed RTL
make change-r1      # the change made in metal on the first revision's routed base (change-r2: second)
make change-report CHANGE=1   # the change's nets with their spans and slacks
make signoff        # both bases and both changed layouts to GDS, the whole sign-off of each changed layout and the own checks
make signoff RECORD="r1 r2"   # the same, recording both levels' figures in runs/signoff.csv
make signoff RELEASE=1        # the same under the release bars, after a recording run
make signoff RELEASE=1 RECORD="r1 r2"   # the release bars, recording the run's figures as well
make signoff-base   # the whole sign-off of the two bases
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
bench, coverage and mutant checks on the base and on the changed RTL, the
four-state runs of both, both revisions through detailed placement with the
floorplan check, the scan shift simulation, equivalence of the placed netlist
with the RTL, the pin comparison and the early sign-off of each revision, the
first revision's base routed and changed in metal with the floorplan check of
the result, and the workload at the lane counts that are not laid out. It
takes about 17 minutes. Make `build/` a link to a folder outside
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

The RTL was frozen at commit 5abf084 (see the specification, RTL freeze) and
released as 1.0 at ac7b76b. Release 1.1 changes it twice after the freeze, for
the fixed-quantizer mode: the base's `ID` revision bits come from tie cells
(commit 60c0685), and the change itself is `eco/fixed_quantizer.patch`, which
`make eco-rtl` applies to a copy, so `rtl/` still builds the base.

Release 1.1, closed:

- The change in the specification, interface, integration notes, reference
  model and testbench: twelve runs on the changed RTL, among them `fixed`
  (codes 1, 8, 20, 31 and 0 in both scale types) and `registers_1_1`, each
  failing on the base RTL; coverage 98.6 % of lines and 97.6 % of branches,
  mutants 27 of 30 and 18 of 20 (run 30).
- Both bases with spare cells, local kits beside the drivers of the
  registers a change takes over, reserved chains with a repeater on each side
  of the passage box, and revision ties, routed with no gcell edge over
  capacity and 0 router violations (runs 31 and 36), each with SIGNOFF PASS
  (29 passed) in its whole sign-off and every own check passing, figures
  recorded (run 36). The floorplan check holds the kits and chains and fails
  on a short kit.
- The second revision's clk register skew at ss, missed in runs 32 and 33
  (0.537 and 0.542 ns): spare flip-flops far from any register had leaves of
  their own and came up to 47 ps before the first register. Each routed repair
  round now puts a clock buffer ahead of such leaves, timed on the extracted
  parasitics (run 35): 0.488 ns in the base and 0.493 ns after the change.
- The change made in metal on both bases as its own stage, with no cell
  added, removed, resized or moved, every net of the change listed with its
  span and slacks (run 37).
- One clean `make signoff RECORD="r1 r2"` of commit 5ace0b3: both bases from
  committed files, the change as its own stage, SIGNOFF PASS on both changed
  layouts with `frozen`, `equiv` and `rtl`, every own check and every step
  passing, figures recorded (run 37); the release bars on those layouts with
  SIGNOFF PASS at both levels (run 38).
- The hand-off views of all four layouts: every arc within 1.1 ps of flat
  timing, since the clock-to-output tables are timed again on their full axes
  (run 31; 10.4 ps at `pready` in run 30).
- The second revision's misses of run 30: the two weak read-path drivers
  over the slew limit, and the chain steps of up to 283.6 um over the passage
  box, now at most 255.3 um (run 31).

Open: nothing; `signoff/pending` lists no item.

Weaknesses:

- The second revision's clk register skew at ss has 7 ps to spare after the
  change (0.493 ns against 0.5) and 12 ps in the base: its own registers
  span 0.488 ns. One early spare flip-flop in each revision shares its leaf
  with a register of the design and keeps its early clock (run 35).
- The spare clock buffers are chosen on the routed round's parasitics and
  held in place through its repairs; a repair that could move them took one
  600 um away in a trial (run 35).
- The spare cells are 5.0 % of the cells in `mdu` and 4.7 % in `mdu_r2`,
  not about 1 %: covering every cell of synthesis within 100 um takes over
  200 clusters. They add 0.30 points of starting utilization to `mdu` and
  0.31 to `mdu_r2`.
- The floorplan check's 100 um rule covers the cells of the synthesized
  netlist outside the placement blockages and two keep-out boxes; the
  buffers that layout adds later and the cells in those areas are left out.
- The register kits stand beside the drivers of their registers' inputs as
  placed when the spares are added, some inside the keep-out boxes and by
  memory corners. A driver that a later change of the base moves, or a
  register whose input gains a repair buffer, can leave its kit farther off.
- met1 keeps back 0.15 of its tracks in the global route, less than the
  platform's 0.2; the router found pin access with no violation in both
  revisions, but the passage above `u_quant_mem` and the first channel's
  mouth have held single-track margins in every layout (run 31).
- The change's gates are chosen by a nearest-spare search; the reach of a
  net of the change is measured on a 20 um grid round the memories, so a
  span can exceed 250 um by a few microns (261.2 um at most, run 31).
- No planted mutant of sign-off's draw falls in the new logic; the planted
  RTL faults of run 30's record (eight, each caught by the 1.1 runs) stand in.
- The base netlist has 40,381 cells against 39,751 in Release 1.0, since
  synthesis restructured logic round the kept tie cells.
- Weaknesses of Release 1.0 that still hold: the memories have typical views
  only, so paths through them, power and drop are estimates; some memory clock
  pins hang over 400 um from their leaf buffer; the block carries no metal
  fill and sign-off's DRC does not check density; five mutants survive, each
  with its reason in run 09.
