Run 10: whole sign-off of the layout rebuilt from the checkout
==============================================================

The layout of run 08 was rebuilt from an empty build folder at commit
60adfe6, with ``make final gds views FLOW_THREADS=8`` and nothing else, and
the whole sign-off was run on it (``signoff run signoff/mdu.toml -j 8
--record``). Synthesis to GDS took 4 min 51 s of wall time on 8 threads.
The sign-off run took 60 minutes, 59 of them in the rule deck.

Verdict::

   SIGNOFF OPEN mdu (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels, faults, record
   OPEN  mutants      1 of 2 items passed, 1226 s
         fail all: 83.333 % (at least 85), 25 of 30 caught (5 others proved equivalent)

Every layout, timing, logic and deck check passed. The slew miss of run 08 did
not return: the ECO stage's second pass over its own nets on their global
routes left no slew, load or fanout miss, and ``electrical`` passed 19 of 19.
The drop check read the supply feeds of the frozen outline and passed. The
only open item was the mutant bar, which the directed checks of run 09 answer
(run 11 repeats the whole run with them).

==============================  ============================================
figure (sign-off)               value
==============================  ============================================
setup slack, func, ss           +0.291 ns (``u_luma_mem3`` read data)
hold slack, func, ff            +0.101 ns
setup / hold, shift             +13.625 ns (ss) / +0.101 ns (ff)
electrical                      19 of 19
clock tree (own check, ss)      skew 0.446 ns, insertion 3.89 to 4.33 ns
static drop, VGND / VPWR        0.371 % / 0.344 % (at most 3 %)
power, workload, tt             115.2 mW
routing rules, opens, shorts    0, 0, 0
DRC, LVS, antenna               pass, pass (11 of 11), 0 nets
coverage, lines / branches      98.6 % / 97.5 %
cells at synthesis, cell area   39,743, 619,500 um2
final utilization (own check)   48.90 % over the L-core
mb_cycle_margin                 66 cycles (1,294 against 1,360)
==============================  ============================================

The flow's detailed router still counts 100 markers, one for each pin on the
two notch edges, where the pin shape touches the routing obstruction that
keeps wires out of the notch. The sign-off routing, DRC and LVS checks find
nothing there, as in run 06.

Paths through the memories, the power and the drop rest on the memories'
typical views and the 4 mW a memory that the limits state, so they are
estimates. The scan shift simulation through all eight chains of the final
netlist and the utilization check passed.
