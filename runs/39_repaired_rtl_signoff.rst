Run 39: first layout of the repaired RTL, ended early
=====================================================

``make signoff RECORD="r1 r2"`` at commit 8eee220 with an empty
``build/``: synthesis of rtl/ with the fixed-quantizer mode, revision bits
0x03 and the three repairs (interrupt crossing, ``quant``, record interval),
then both revisions from synthesis to GDS and views.

What it showed before the machine that ran it was stopped:

- bench 16 of 16, four-state runs 12 of 12, the lane runs all passing;
  coverage 98.6 % of lines and 97.6 % of branches, mutants 27 of 30 and 18
  of 20 in control logic;
- ``mdu``: SIGNOFF PASS, 29 passed; setup +0.692 ns, hold +0.092 ns,
  39,679 cells at synthesis; every own check passing, the clk register skew
  at ss 0.495 ns against 0.5;
- ``mdu_r2``: routed with no violation, the flow's slack after the ECO stage
  +0.932 ns at ss, the clk register skew at ss 0.444 ns; its sign-off had not
  ended when the machine was stopped, so this run decided nothing for it.

Its log was lost with the machine. Run 40 repeated it in full on a new
machine from commit 957e216, whose layout files are those of 8eee220, and
gave the same layouts and figures.
