Run 15: two readings of the antenna rule on a memory pin
========================================================

Run 12 left one antenna net in the second revision's trial route, which the
router's own check passed. This run found why the two readings differ and
changed the routing stages so that their repair acts on what sign-off counts.
Both checks were run on the same routed DEF of run 12 (``build/mdu_r2``,
commit 173589e), once in the router and once in the open timer with the same
technology LEF, cell LEF and run-time memory LEFs that sign-off reads.

The net is ``net1920``: the driver ``rebuffer1920`` sits 450 um north of
``u_luma_mem1``; a met4 wire of about 393 um runs south beside the memory,
drops to met3 and met2, and climbs to the memory's read address pin
``addr1[7]`` through a short met4 stub. The router's first antenna repair had
put a load gate ``antload44`` (a ``buf_1``) on the met2 beside the pin.

Router's check::

   Pin:   u_luma_mem1.u_macro/addr1[7] (sky130_sram_2kbyte_1rw1r_32x512_8)
    Layer: met4
      Partial area ratio: 2479.41
      Required ratio: 3312.80 (Side area)

Sign-off's reading (open timer, same DEF)::

   Pin:   u_luma_mem1.u_macro/addr1[7] (sky130_sram_2kbyte_1rw1r_32x512_8)
    Layer: met4
      Partial area ratio: 10569.87
      Required ratio:  400.00 (Side area) (VIOLATED)

Both count the same met4 side area (about 634 um2 over 393 um). They differ
in what they divide it by and in the allowance:

- The router pools the gate areas on the net's met4 component: the memory
  pin's 0.06 um2 from the run-time LEF and the load gate's input, 0.256 um2
  in all, and credits the driver's diffusion, which raises the allowed side
  ratio to 3,313.
- Sign-off's reading judges the memory pin by its own gate area, 0.06 um2,
  and gives it no diffusion credit, so the limit stays at 400. Of the 468
  memory input pins of the layout, 40 got no diffusion credit in this
  reading, all but this one on short wires (ratios of 10 to 66); those with
  a met4 ratio and a credit were allowed 2,736 to 4,408, some with little to
  spare (3,946 against 4,026).

The run-time LEF copies are not the cause: they give every memory input pin
0.06 um2 of gate area, and both readings take it. The load gate is what made
the router's repair end: with it, the router read the net as passing. A
diode-only repair (run 12) left the same wire and the same reading in
sign-off, since a diode's diffusion on the net is not credited to the memory
pin either.

Fix
---

The routing stages (detailed route and ECO) now write the routed layout as
DEF and check it with the open timer exactly as sign-off does
(``flow/antenna_check.tcl``). Each pin over the rule gets a ``buf_2`` beside
it, just outside the memory's edge nearest the pin. The pin is then left on a
short net from that buffer, and the long wire ends on the buffer's input, a
cell gate that both readings judge alike. Only the new buffers move in
legalisation; the two split nets are routed again, and the check repeats, up
to three rounds. A stage fails if any pin is still over the rule.

Tried on run 12's ECO database: the check found the one pin, the buffer was
inserted and routed, and the second reading found none::

   flow: sign-off antenna reading of anttest, round 1, 1 pins over the rule
   flow: u_luma_mem1.u_macro/addr1[7] gets anttest_antenna_buffer_114318
   flow: sign-off antenna reading of anttest, round 2, 0 pins over the rule

=========================================  =============  ==========
antenna nets over the rule, ``mdu_r2``     router         sign-off
=========================================  =============  ==========
run 12 layout                              0              1
after the repair, same database            0              0
=========================================  =============  ==========

Not done: the repair does not keep long met4 wires off memory pins in the
first place, so each new route is checked anew, and a buffer costs its delay
on that path (the ECO stage's timing repair runs before it, so the extracted
timing of the final layout is what counts).
