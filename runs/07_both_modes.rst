Run 07: timing in both modes
============================

The routed design of run 06 went through the sign-off slack and electrical
checks (``signoff run signoff/mdu.toml --only slack,electrical``). Setup
passed in every mode and corner (+0.781 ns), but hold and slew did not::

    fail hold/shift/ss_100C_1v60: -1.6378 ns (at least 0), u_regs.u_apb.access_wdata[13]$_DFFE_PP_/Q
         to u_regs.u_core.wdata_copy[13]$_DFFE_PP0P_/D; 42 of 23222 endpoints miss
    fail output_hold/shift/ss_100C_1v60: -1.0425 ns (at least 0), u_regs.u_apb.pslverr$_DFF_PP0_/Q to pslverr
    fail slew/func/ss_100C_1v60: 5086 pins over; worst scan_enable_2_3_buffer/A 2.665 ns (at most 0.75)

In scan shift one tester clock drives both clock ports, so the register
crossings between ``pclk`` and ``clk``, which the functional constraints
leave without a hold check, become hold paths between the ``pclk`` tree
(1.6 ns of latency) and the ``clk`` tree (4.2 ns). The APB outputs are
launched by the short tree and timed against the mean arrival of all
registers, which the long tree sets. The layout stages had timed the
functional mode alone, so nothing repaired these paths.

The slew misses were the scan enable tree. Scan stitching builds it of
``buf_4`` cells that later repairs must not touch, because under the
functional case analysis the enable is a constant that a repair would tie
off. Its second level spans the die, so its branches were far too slow.

Every stage from the clock tree on now times both modes at both corners,
``shift`` in scenes of its own, and repairs them together. With both modes
loaded the enable is no longer one constant, so the clock-tree stage frees
the enable buffers for repair. The router's timer still gives no slew to a
net that case analysis holds, so slew, load and fanout are repaired with the
test controls' case analysis lifted for that step alone.

The first run with both modes (before the case analysis was lifted for the
slew repair) gave::

    fail setup/func/ss_100C_1v60: -0.050306 ns (at least 0), rst_n to _31549_/A1; 1 of 23224 endpoints miss
    fail slew/func/ss_100C_1v60: 251 pins over; worst u_luma_mem3.rw_rdata[5]$_DFF_P_/SCE 2.018 ns (at most 0.75)

The setup miss is the raw reset into the test-mode reset multiplexer, bound
by one core period from a launch at the mean clock arrival plus the port's
4 ns. It runs 1.7 mm from the south pin through the channel between
``u_luma_mem1`` and ``u_luma_mem2`` to the reset synchronizer, and the
repairs had left pairs of ``clkbuf_1`` and ``buf_6`` along it. The flow's own
extraction read +0.072 ns there, 0.12 ns better than sign-off, so the ECO
stage now repairs setup to a margin of 0.15 ns.

====================================  ===========  ==============
figure (sign-off, ss unless noted)    run 06       both modes
====================================  ===========  ==============
setup slack, func                     +0.781 ns    -0.050 ns
hold slack, shift                     -1.638 ns    +0.099 ns
output hold slack, shift              -1.043 ns    met
pins over the slew limit              5,086        251
====================================  ===========  ==============

Paths through the memories rest on their typical views and are estimates.
