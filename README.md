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

The fixed-quantizer mode (register `RC_FIXED`), which Release 1.1 made as a
change in the metal layers alone, is now in the RTL. This layout of both
revisions is made from that RTL again, with `ID` revision bits 0x03, and
repairs three faults of Release 1.1: interrupt events that cancelled in the
crossing to `pclk`, a `quant` flag that compared with a scale code never
sent, and record intervals over 2,560/L + 80 cycles at 4 and 8 lanes (and at
2 lanes for some inputs). A later repair of the 8-lane record interval
changes only logic that 2 lanes does not generate, so the laid-out netlist
is byte for byte the one signed off. Each base still carries spare cells,
reserved repeater chains and revision bits on tie cells for a later change
in metal.

![Routed layout of mdu: the eight memories, the notch at the north-east and the met4/met5 grid](doc/mdu_layout.png)

**Status.** Both revisions of this layout are **signed off** (run 40, commit
957e216): one `make signoff RECORD="r1 r2"` with an empty `build/`
synthesized the RTL, laid out both revisions and ended with SIGNOFF PASS at
both levels, every own check and every step passing, figures recorded in
`runs/signoff.csv`. Run 41, `make signoff RELEASE=1` on the same layouts,
passed the release bars: SIGNOFF PASS at both levels (`mdu` 31 passed, each
of its seven planted faults of the own checks caught; `mdu_r2` 30), every
recorded figure equal. No release name is given to these layouts.

**Release 1.0** is commit ac7b76b (run 28) and **Release 1.1** commit 5ace0b3
(runs 37 and 38), each signed off at both levels. To rebuild one, check it
out into a fresh clone and run `make signoff RELEASE=1` (1.0) or `make
signoff RECORD="r1 r2"` (1.1) there with `build/` empty; its README and
records describe it. The metal change of Release 1.1 runs at 5ace0b3 alone:
`eco/` (the patch, its make include and design file), `flow/metal_change.tcl`,
`flow/change_report.tcl` and `signoff/mdu_eco.toml` and `mdu_r2_eco.toml` stay
in the tree, outside the build and CI, since this layout does not need them.

## Targets

Figures come from the sign-off command unless the row names one of the
project's own checks; all are from run 40 (commit 957e216), recorded in
`runs/signoff.csv` as `mdu` and `mdu_r2`.

| target | specification | `mdu` | `mdu_r2` |
|---|---|---|---|
| core clock | 75 MHz at ss, 1.60 V, 100 C, 5 % OCV, 0.4 ns uncertainty | setup slack +0.692 ns | +1.095 ns |
| hold | at ff, n40 C, 1.95 V | +0.092 ns | +0.100 ns |
| APB clock | up to 50 MHz, asynchronous | `crossings`, `constrained` pass | pass |
| scan shift | 25 MHz, 8 chains | 8 chains of 1,422 to 1,423 flops shift through the final netlist (own check) | the same |
| electrical | slew 0.75 ns, load and fanout limits | all 19 items pass | all 19 items pass |
| clock tree | clock slew at most 150 ps at tt (sign-off); clk register skew at ss at most 0.5 ns (own check) | 106.6 ps; **skew 0.495 ns**, memory clock pins 0.209 ns from the register mean | 120.1 ps; skew 0.444 ns, memory clock pins 0.273 ns from the register mean |
| routing | signals met1 to met4, grid met4 and met5 | 0 violations; global route 0 tracks over capacity (flow) | the same |
| antenna, DRC, LVS | clean | pass | pass |
| static IR drop | within 3 % | VGND 0.357 %, VPWR 0.336 % | VGND 0.344 %, VPWR 0.314 % |
| power | reported | 118.7 mW (workload, tt) | 120.0 mW |
| utilization | starting 45 % (`mdu`), 48 % (`mdu_r2`), spares counted (own check) | 45.28 % starting, 49.08 % final | 48.28 % starting, 52.72 % final |
| spares | a kit within 100 um of every cell; local kits (own check) | worst 99.3 um; 21 flip-flops, 32 muxes, 117 gates at the register file; 16 muxes, 51 gates at the scale code | worst 93.9 um; 20, 28, 104 at the register file; 19, 63 at the scale code |
| reserved chains | 8, about 250 um between repeaters (own check) | 8 or 9 repeaters a chain, longest step 253.0 um | 11 repeaters a chain, longest step 248.4 um |
| kept pins between revisions | no difference (own check) | 320 pin shapes kept, 189 moved with the west edge, 0 differences | |
| hand-off views | models within 10 ps of flat timing (own check) | every arc within 10 ps, largest 1.1 ps | every arc within 10 ps, largest 1.1 ps |
| sign-off | SIGNOFF PASS | **SIGNOFF PASS**, 29 passed | **SIGNOFF PASS**, 29 passed |

Figures that do not depend on the layout (run 40; record intervals from run
42, commit 60ddceb):

| target | specification | measured |
|---|---|---|
| record interval at the laid-out 2 lanes | at most 2,560/2 + 80 = 1,360 cycles | 1,294 (workload, every interval case, random pictures) |
| record interval at 4 lanes | at most 720 | 654 (workload, every interval case, random pictures) |
| record interval at 8 lanes | at most 400 | 384 (workload, 250 random cases of `make lanes`, 1,000 other random cases), 371 (interval cases, `passes_2_4`) |
| rate-control loop | at most 11 cycles | 9, asserted on every macroblock |
| size | about 37,000 cells | 39,679 at synthesis, 2 lanes |
| coverage | 90 % of lines and branches | 98.6 %, 97.6 % |
| mutants | 26 of 30, and 14 of 20 in control logic | 27 of 30, 18 of 20 |

The interval cases are those of the specification's Macroblock schedule:
three rows of width 1 to 8 with every macroblock intra alone, a width of 12
with one-pass or two-pass macroblocks alternating with four-pass ones, and
a three-pass macroblock with field and dual-prime reads on one parity before
four-pass ones. A random case holds four P pictures of widths 1 to 16 whose
macroblocks run one to four passes with vectors anywhere in the window.

![Routed layout of mdu_r2, drawn by make layout-picture: the ceded west strip at the left](doc/mdu_r2_layout.png)

## Using it

You need the machine's sign-off command `signoff`, and the synthesis, layout,
simulation and equivalence tools named in [tools/README.rst](tools/README.rst),
with the sky130A kit under `$PDK_ROOT` and OpenROAD. A level is signed off
only when `signoff run` ends with SIGNOFF PASS.

```
make test           # what CI runs
make bench          # the testbench runs on the RTL
make sim            # the same runs in the four-state simulator, with assertions
make lanes          # the workload and the interval cases at other lane counts, random cases at 8 lanes
make lanes-random RANDOM_LANES=2 SEED=2 COUNT=1000   # other random cases
make check-netlist BASE=957e216   # the laid-out netlist against that of a commit, byte for byte
make place          # synthesis and layout through detailed placement (build/mdu)
make place REVISION=r2
make final gds      # clock tree, routing, ECO and GDS of mdu
make views          # hand-off views of mdu (REVISION=r2 FLOW_OUT=build/mdu_r2 for mdu_r2)
make signoff        # both revisions to GDS, the whole sign-off of each and the own checks
make signoff RECORD="r1 r2"   # the same, recording both levels' figures in runs/signoff.csv
make signoff RELEASE=1        # the same under the release bars, after a recording run
make signoff RELEASE=1 RECORD="r1 r2"   # the release bars, recording the run's figures as well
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
comparison and the early sign-off of each revision, and the lane runs: the
workload at 4 and 8 lanes, the interval cases at 2, 4 and 8, and 250 random
cases at 8. It takes about 10 minutes. The unit testbenches under `tb/unit`
run from their own scripts there. Make `build/` a link to a folder outside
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
released as 1.0 at ac7b76b; Release 1.1 made its change in metal. Since
then `rtl/` holds the fixed-quantizer change (commit 241246c) and three
repairs (de37005, 809951a, 0b54de7), so both revisions are laid out from it
again. A fourth repair, of the 8-lane record interval (d40735e, 60ddceb), leaves the
2-lane netlist byte for byte that of run 40 (`make check-netlist
BASE=957e216`, run 42), so the layouts of run 40 stand for it.

Closed since Release 1.1:

- Interrupt events no longer cancel in the crossing to `pclk`: the core
  sends an event only once the APB side has seen the one before, and later
  events wait and merge into the sticky bit. The bench's `edges` case holds
  two vector errors one `clk` cycle apart under eight `pclk` phases and a
  picture-done event with `pclk` stopped; both failed on the RTL before the
  repair (3 of 8 phases read `IRQ_STATUS` 1, the stopped `pclk` read 0).
  The register unit bench checks merging and a reset of either side while an
  event waits, and fails on the old crossing in 11 of 11 runs.
- `quant` compares with the last scale code sent in the row. The
  `ratecontrol` case holds a 7 x 1 P picture whose last macroblock follows
  four uncoded ones with a new code (`quant` 1, 2,427 bits, which read 0 and
  2,421 before); the model's rule changed with it, and so did two records of
  the `modes` case.
- The record interval stays within 2,560/L + 80 cycles at 2, 4 and 8 lanes on
  the interval cases, which reached 1,014 cycles at 4 lanes and 486 at 8
  before (and 1,344 of 1,360 at 2 lanes): a P macroblock waits for its
  stripe's columns up to `k + 3` across row ends, a macroblock of few passes
  also for the next one's column, and 4 lanes writes the window on two
  channels. `make lanes` runs the cases and fails on a miss; the front-end
  unit bench holds the start rule.
- At 8 lanes the record interval stays within the limit after a three-pass
  macroblock whose field and dual-prime reads delay the refill. A macroblock
  with an inter pass runs its intra pass before its columns are in, and a
  three-pass macroblock, or the first of a picture, lets the refill of the
  next macroblock's last column go first at the read-write ports. `make
  lanes` runs the `reads_3_4` case and 250 random cases, both of which fail
  on the RTL before the repair, and the front-end and prediction former unit
  benches hold the new rules. The 2-lane netlist is unchanged.
- The interface and specification statements of the documents' issue: the
  `pclk` rate, the events lost after an APB reset, wait states as the APB
  side leaves reset, the completion of an access cut by a core reset, reads
  of settings and sums during a picture, a `START` that meets a picture's
  end, and the `f_code` range that vectors must keep.
- With the fixed-quantizer change in the RTL, the second revision's placement
  pulls the register file's read-data registers across the passage, and the
  spare stage found no place for the register-file kit. Its anchor now comes
  from the access registers alone, moves to the nearest free place where the
  median has none, and the floorplan check reads the anchors the stage chose
  and fails on a missing or unparsed file.
- Both revisions signed off from a build folder that was empty: SIGNOFF PASS,
  29 passed each, every own check and every step passing (run 40); the
  release bars passed on the same layouts, the floorplan check's planted
  faults (a memory turned, a short kit) among them (run 41).

Open: nothing; `signoff/pending` lists no item.

Weaknesses:

- The first revision's clk register skew at ss has 5 ps to spare (0.495 ns
  against 0.5, run 40); the second revision's has 56 ps (0.444 ns). One
  early spare flip-flop can share its leaf with a register of the design and
  keep its early clock (run 35). The second revision's port registers lie
  0.292 ns from the register mean at ss, 8 ps inside the own check's 0.3 ns.
- The 8-lane interval is measured, not proved, to stay within the limit: 16
  cycles to spare on the workload and 1,250 random cases (384 of 400, run
  42). A three-pass macroblock that lets the refill go first streams longer
  than 240 cycles, by an amount that is measured only, and the random cases
  do not combine the plan's worst window reads with their pass mixes.
- The loop unit bench has no case of an uncoded macroblock followed by a new
  code; the top-level `ratecontrol` case covers the `quant` repair.
- The spare clock buffers are chosen on the routed round's parasitics and
  held in place through its repairs; a repair that could move them took one
  600 um away in a trial (run 35).
- The spare cells are 5.2 % of the cells of synthesis in `mdu` (2,054) and
  4.8 % in `mdu_r2` (1,904), not about 1 %: covering every cell of synthesis
  within 100 um takes over 200 clusters. They add 0.31 points of starting
  utilization to each revision (run 40).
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
- The sign-off command's mutants are drawn over the whole design; none of
  run 40's survivors lies in the repaired logic, which the directed cases
  named above hold, each seen to fail on the RTL before its repair.
- Weaknesses of Release 1.0 that still hold: the memories have typical views
  only, so paths through them, power and drop are estimates; some memory clock
  pins hang over 400 um from their leaf buffer; the block carries no metal
  fill and sign-off's DRC does not check density; five mutants survive, each
  with its reason in run 09.
