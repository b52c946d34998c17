Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and
who received only the requirements and the plan. Each of them worked concrete
cases through it: ordinary operation; limits, errors and mode changes; and
budgets. A second reading of the plan added the cases F1 to F5. Every finding
below was checked against the plan and the kit's views, and the plan and
:doc:`spec` carry each fix.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - R1
     - The quantizer memory turned against the notch's south edge puts the 74
       pins of its read-write port on an edge that is blocked on every layer,
       and the current-macroblock memory flush against the notch's west edge
       hides its read address. Neither can be routed.
     - blocks sign-off
     - No macro edge lies within 60 um of a notch edge. ``u_cur_mem`` has a
       60 um strip of rows to the notch. ``u_quant_mem`` sits between the
       east luma memories and the notch, at least 100 um east of the inner
       corner, with rows on both data edges.
     - floorplan check in CI: pass (run 03, every keep-out and the 60 um
       rule); routing and antenna of the first full layout: pass after the
       grid straps over ``u_quant_mem``'s pins were moved (run 06); routing,
       antenna, DRC and LVS of the whole sign-off of both revisions: pass
       (run 26)
   * - R2
     - At 8 lanes one read port of ``u_cur_mem`` gives 4 pels a cycle and the
       two ports of ``u_quant_mem`` give 4 reciprocals, against 8 needed, so a
       macroblock takes at least 656 cycles against a limit of 400.
     - breaks function
     - ``LANES = 8`` adds a register copy of the current macroblock and of the
       picture's two active reciprocal tables, and reads the window through
       both ports. Its refill writes a beat a cycle over two write channels,
       one for each line parity (run 13).
     - workload at the lane counts not laid out (``make lanes``): 654 of 720
       cycles at 4 lanes; at 8 lanes 847 against 400 while the refill wrote
       one word a cycle (run 04), 384 of 400 with the two channels (run 13)
   * - R3
     - The cycle table counted 27 words where field prediction with both field
       selects on one parity needs 30 from one chroma memory in a 16-cycle
       block, left out dual-prime chroma (27), and gave luma frame-order
       blocks of the field pass 18. Together these reach 722 cycles against
       720.
     - breaks function
     - The prediction former reads every window memory through both ports,
       and refill writes use the read-write port only in the cycles left and
       only the eighth slot. The worst block then needs 15 words in 16 cycles
       per port.
     - word count asserted in the model: worst 30 chroma and 18 luma words of
       32 (tests/cases); the workload with those vectors meets its limit
       (run 04), and the laid-out 2 lanes at 1,294 of 1,360 cycles in the
       whole sign-off (run 26)
   * - R4
     - An APB reset during a held table write lets the APB side raise the next
       request at once. The core then finishes the old write and acknowledges,
       and the APB side takes that acknowledge as the new write's, which is
       lost.
     - breaks function
     - The core copies the request and acknowledges only when the access is
       done; it drops a request that falls before its acknowledge; after its
       own reset the APB side waits for the acknowledge to be low for two
       ``pclk`` cycles. Table accesses are refused during a picture.
     - testbench runs ``core_reset`` and ``apb_reset``: pass (run 04), and in
       the bench of the whole sign-off (run 26)
   * - R5
     - Waiting for every window column stops the first I picture, which has no
       reference, and the first macroblock of each row, whose left columns are
       never sent. A vector inside the window's range at the picture's edge
       reads another row's columns without an error.
     - breaks function
     - The sequencer waits only for in-picture columns that the vectors can
       reach; I pictures need no window. A vector that reaches outside the
       picture removes its candidate and sets the error status.
     - testbench run ``edges`` (I picture first, first and last macroblocks
       of a row, vectors at the picture's edges): pass (run 04), and in the
       bench of the whole sign-off (run 26)
   * - R6
     - The locked cell limit of 74,000 is a planned size that synthesis may
       exceed by half, so a netlist of three times the estimate would pass.
     - costs margin
     - Not changed. The figure is a ceiling at twice the estimate, because
       synthesis settings alone move the count by half. The planned size is
       held by choosing ``LANES`` from the first synthesis and reporting the
       count against 37,000.
     - cell counts at 2, 4 and 8 lanes: 39,751, 45,746 and 80,883; 2 lanes
       laid out (run 01); 39,743 cells in the size check of the whole
       sign-off (run 26)
   * - R7
     - The drop analysis adds 4 mW to each SRAM's own Liberty power, so each
       SRAM counts about 8 mW instead of 4.
     - costs margin
     - Not changed. It is stricter than the requirement, and the estimated
       drop on met5 leaves room within 3 %.
     - static drop of the whole sign-off runs, within 3 %: VGND 0.357 %,
       VPWR 0.336 % (``mdu``); VGND 0.344 %, VPWR 0.313 % (``mdu_r2``), run 26
   * - F1
     - Registering ``dec_ready`` before use makes the output stage learn of a
       transfer one cycle late, so a record moves twice while the receiver
       holds ready high.
     - breaks function
     - ``dec_ready`` is the one input that is not registered first: it steers
       the next state of ``u_out``'s output registers directly.
     - testbench runs ``backpressure`` (ready held high, ready raised only
       after valid, single-cycle ready pulses): pass (run 04), and in the bench
       of the whole sign-off (run 26)
   * - F2
     - Acknowledging a read before it is done returns the previous read
       result for one alignment of the clocks.
     - breaks function
     - The core raises the acknowledge only when read data and the error flag
       are final, and holds them until the request falls.
     - testbench run ``registers`` at two clock phases, reading back every
       table word it wrote: pass (run 04), and in the bench of the whole sign-
       off (run 26)
   * - F3
     - A settings write during a picture changes the scan order mid-block, and
       a table read during a picture takes a port the quantizer needs.
     - breaks function
     - Settings are copied to working registers at ``START`` and apply from
       the next picture; table reads and writes during a picture are refused
       with ``pslverr``.
     - testbench run ``registers`` (table access and settings written during
       a picture): pass (run 04), and in the bench of the whole sign-off (run
       23)
   * - F4
     - An APB reset that clears the held address bit by bit while the core
       copies it turns a pending write into a write to another register.
     - breaks function
     - The held address, data and write flag have no reset and load only when
       a new request is raised.
     - testbench run ``apb_reset``: pass (run 04), and in the bench of the
       whole sign-off (run 26)
   * - F5
     - After a core reset in mid-traffic the sender and the unit disagree on
       where the next macroblock starts, so every later macroblock is
       shifted.
     - breaks function
     - The stream ready outputs stay low after a core reset until firmware
       starts a picture, and senders restart at that picture's first word.
     - testbench run ``core_reset``: pass (run 04), and in the bench of the
       whole sign-off (run 26)

Release 1.1
-----------

The plan of Release 1.1, spare cells in a new base and the fixed-quantizer
change made in metal on it, was read the same way before work began. E1 to E4
came from that reading; E5 comes from the layout tools' notes on ECO rounds.

.. list-table::
   :header-rows: 1
   :widths: 6 38 10 26 20

   * - id
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - E1
     - An override ahead of step 7's non-linear map turns a fixed code of 8
       into 12 with ``q_scale_type`` = 1 (``quantiser_scale`` 16, not 8); every
       code but 20 and 21 moves, and 26 to 31 can never be set. Linear-only
       tests pass.
     - breaks function
     - The fixed code replaces the code after the linear or non-linear select,
       at the scale-code register's input; a code of 0 is loaded as 1 at
       ``START``.
     - model self-tests and the ``fixed`` case (codes 1, 8, 20, 31 and 0 in
       both scale types, I and P pictures) on the changed RTL: pass; a copy of
       the RTL with the code mapped fails ``fixed`` (run 30); the same runs in
       the bench of the changed layouts' sign-off (runs 30, 33 and 37)
   * - E2
     - The change's two ends lie 1.3 to 1.6 mm apart along the way round the
       memories; a spare flip-flop reaches the 0.75 ns slew limit at about
       55 fF, some 250 to 340 um of wire, and the passage above
       ``u_quant_mem`` has little routing to spare.
     - blocks sign-off
     - Eight reserved chains of repeaters from the register file to the
       decision unit in the base, repeater kits along their path, a reach of
       240 um from any driver of the change, 60 um from a weak one, and at
       most one and a half reaches of wire on one net of the change.
     - floorplan check of the bases and changed layouts, longest chain step
       250.2 um (``mdu``) and 255.3 um (``mdu_r2``) (runs 31, 33 and 37); sign-off
       ``electrical`` and ``slack`` of the changed layouts (runs 33 and 37); the
       change's nets with their spans and slacks in the records of runs 31 and 37
   * - E3
     - One mux to a cluster cannot hold the change: each of the 12 new register
       bits needs a 2:1 mux, plus 5 for the override, 12 of them at the
       register file.
     - blocks sign-off
     - Local kits: at least 16 flip-flops, 16 muxes and 40 simple gates
       within 150 um of the register file, 8 muxes and 16 simple gates within
       150 um of the scale-code register, and a small kit beside the driver
       of each register input that a change takes over.
     - floorplan check of both bases, which counts each kind in each zone and
       fails on a short kit: pass (runs 31 to 33, 36 and 37); the planted fault
       ``spare_kit_short`` caught at both levels of the release runs (runs 34
       and 38)
   * - E4
     - An own component-list check and netlist equivalence would repeat
       sign-off's ``frozen`` and equivalence checks; a fresh synthesis of the
       changed RTL could restructure logic whose points are proved only by
       random runs.
     - blocks sign-off
     - Sign-off judges the change: ``[frozen]`` from the base's final layout
       with base layers, pins, ports and outline kept, ``equiv`` against the
       resynthesized changed RTL, and ``rtl`` against the changed RTL.
     - ``frozen``, ``equiv`` and ``rtl`` of the changed layouts' sign-off
       (runs 30, 33 and 37); the resynthesized netlist proved equal, so the
       frozen netlist with a patch was not needed as the reference
   * - E5
     - An ECO round that runs antenna repair adds diodes, which are base-layer
       cells, so the change would no longer be metal-only.
     - blocks sign-off
     - The change runs no repair of any kind; an antenna violation would be
       mended by layer changes or by a spare diode of the kits.
     - the router's own antenna count after the change: 0 in both revisions
       (runs 31 and 37); sign-off ``frozen`` (base layers) and ``antenna``
       (runs 30, 33 and 37)

Found sound
-----------

The design review checked these and found them sound: the macro area (2.089 mm2) and the
outline at 45 %; the strip of the second revision (about 162 um) with every
macro east of it; pins per edge against pitch; the port budgets inside the
block; the half-cycle SRAM read; the 11-cycle loop; the window's range against
its seven slots; slot rotation at a row's end; the refill rate; the test logic
against the functional-mode rule; and the limits' formula, corners, layers,
uncertainty, names, modes, drivers and loads.
