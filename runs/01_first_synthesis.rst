Run 01: first synthesis at three lane counts
============================================

Synthesis of the complete RTL at 2, 4 and 8 lanes, slow corner, 13.333 ns,
with registers kept for the equivalence check (``make synth-lanes``, commit
5abf084, RTL complete).

===== ======= ========== ============================ ==========================
lanes cells   registers  area with macros (um2)       clock by the layout estimate
===== ======= ========== ============================ ==========================
2     39,751  11,363     2,544,463                    met, 0.01 ns spare
4     45,746  12,293     2,606,445                    met, 0.03 ns spare
8     80,883  21,630     2,814,097                    met, 0.40 ns spare
===== ======= ========== ============================ ==========================

The planned size is about 37,000 cells, and the plan lays out the lane count
nearest to it, so ``LANES = 2`` became the top's default. At 2 lanes a
macroblock may take 1,360 cycles, so a chip built from this revision needs
five units instead of three for a 1080i stripe rate; the requirements accept
2 to 8 lanes with the unit count following. The 4-lane count is 24 % over the
plan: the transpose and scan double buffers and the prediction former's block
buffers hold most of its 12,293 registers.

The size limit of the specification is twice the planned size, so every
count but the 8-lane one is within it.
