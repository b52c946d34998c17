Runs
====

One row per run that decided something. Timing is at the slow corner
(ss_100C_1v60) unless the row says otherwise; hold is at the fast corner for
routed rows and at the slow corner with ideal clocks for placed rows. Each
record in this folder gives the run's reports and what followed from it.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area (um2, cells)
   * - 01 first synthesis
     - 5abf084
     - synthesis at 2, 4, 8 lanes
     - met by estimate
     - 0
     - n/a
     - n/a
     - n/a
     - 455,807 at 2 lanes
   * - 02 placement, 4 lanes
     - 39a4e10 and later edits
     - detailed placement
     - -0.01
     - -0.01
     - +0.14
     - n/a
     - n/a
     - 519,568
   * - 03 placement, 2 lanes
     - 9e82dc7
     - detailed placement
     - +0.53
     - 0
     - +0.14
     - n/a
     - n/a
     - 455,807 before placement
   * - 04 testbench
     - 04914cb, 83b6c1c
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 05 mutants
     - 5abf084, 54fcac0
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 06 first route
     - bf0c930 with the routing stages
     - ECO, sign-off routing check
     - +0.660 (flow's extraction)
     - 0
     - +0.108 (flow's extraction)
     - 25
     - 10
     - 612,303
   * - 07 both modes
     - bf0c930 with the routing stages
     - sign-off slack and electrical
     - -0.050
     - -0.050
     - +0.099
     - 7
     - n/a
     - 618,917
   * - 08 whole sign-off
     - e112d1d with the routing stages
     - whole sign-off
     - +0.680
     - 0
     - +0.101
     - 1
     - 0
     - 618,678
   * - 09 mutants
     - 43aa26d
     - RTL simulation
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 10 rebuilt, whole sign-off
     - 60adfe6
     - whole sign-off
     - +0.291
     - 0
     - +0.101
     - 1
     - 0
     - 619,500
   * - 11 whole sign-off, pass
     - 173589e
     - whole sign-off
     - +0.291
     - 0
     - +0.101
     - 1
     - 0
     - 619,500
   * - 12 second revision, trial route
     - 9e546e1
     - whole sign-off of ``mdu_r2``
     - +0.751
     - 0
     - +0.076
     - 92
     - 0
     - 619,120
   * - 13 refill at eight lanes
     - 4af2fee, 1e6e8c9
     - RTL simulation, synthesis at 2 and 8 lanes
     - met by estimate at 8 lanes
     - 0
     - n/a
     - n/a
     - n/a
     - 455,807 at 2 lanes, netlist unchanged; 746,431 at 8 lanes
   * - 14 hand-off views
     - 0b34f77, layouts of runs 11 and 12
     - views and their checks, both revisions
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 15 antenna readings
     - 173589e layout of run 12, repair at 1dae762
     - antenna check of ``mdu_r2`` in both readings, repair on its ECO database
     - n/a
     - n/a
     - n/a
     - n/a
     - 0 after the repair
     - n/a
   * - 16 routing closure trials
     - 0e420d0 to 09188a2
     - global route of both revisions in ten trials; ECO, clock check and sign-off of routing, antenna, slack and electrical
     - +0.722 (``mdu_r2``)
     - 0
     - +0.094 (``mdu_r2``)
     - ``mdu`` 1, ``mdu_r2`` 0 to 3
     - 0
     - n/a
   * - 17 clean sign-off of both revisions
     - 2edfe1e
     - ``make signoff`` from an empty ``build/``; whole sign-off of ``mdu``, ``mdu_r2`` stopped by a make fault
     - +0.653 (``mdu``)
     - 0
     - +0.096 (``mdu``)
     - ``mdu`` 1, ``mdu_r2`` 3
     - 0
     - 614,033
   * - 18 whole sign-off of the second revision
     - 1c25800, layout of run 17
     - whole sign-off of ``mdu_r2``
     - +0.722
     - 0
     - +0.094
     - 3
     - 0
     - 614,100
   * - 19 trial, 80 um channels
     - 2edfe1e with ``CHANNEL_GAP=80`` (setting at 195596b)
     - whole sign-off of ``mdu`` without GDS; routing, antenna, slack, electrical of ``mdu_r2``
     - +0.625 (``mdu``)
     - 0
     - +0.064 (``mdu``)
     - ``mdu`` 6, ``mdu_r2`` 1
     - not judged
     - 610,780
   * - 20 trial, 80 um channels and 0.21 ns clock slew aim
     - 8cce6ea
     - both revisions to the final DEF; routing, antenna, slack, electrical and clocks of each; global-route trials
     - +0.250 (``mdu``)
     - 0
     - +0.086 (``mdu``)
     - ``mdu`` 5, ``mdu_r2`` 2
     - 0
     - n/a
   * - 21 trial, branch drivers, notch step, capture padding
     - 66e017e
     - the same, and three global-route trials
     - +0.693 (``mdu``)
     - 0
     - +0.096 (``mdu``)
     - ``mdu`` 0, ``mdu_r2`` 1
     - 0
     - n/a
   * - 22 trial, memory clock pins on the nearest leaf
     - content of 2e4a01b
     - the same, the own clock, floorplan and pin checks
     - +0.521 (``mdu_r2``)
     - 0
     - +0.094 (``mdu_r2``)
     - ``mdu`` 1, ``mdu_r2`` 1
     - 0
     - n/a
   * - 23 clean sign-off of both revisions
     - a57a438
     - ``make signoff RECORD="r1 r2"`` from an empty ``build/``: both whole sign-offs and every own check
     - +0.600 (``mdu``), +0.521 (``mdu_r2``)
     - 0
     - +0.103 (``mdu``), +0.094 (``mdu_r2``)
     - ``mdu`` 1, ``mdu_r2`` 1
     - 0
     - 622,159 (``mdu``), 622,198 (``mdu_r2``)
   * - 24 release run of ``mdu``
     - a57a438, layout of run 23
     - ``signoff run --release``: every check, the own checks' faults, the record
     - +0.600
     - 0
     - +0.103
     - 1
     - 0
     - 622,159
   * - 25 release run of ``mdu_r2``
     - a57a438, layout of run 23
     - ``signoff run --release``: every check and the record
     - +0.521
     - 0
     - +0.094
     - 1
     - 0
     - 622,198
   * - 26 whole last global route; clean sign-off of both revisions
     - 0210123
     - ``make signoff RECORD="r1 r2"`` from an empty ``build/``: both whole sign-offs and every own check
     - +0.580 (``mdu``), +0.527 (``mdu_r2``)
     - 0
     - +0.102 (``mdu``), +0.096 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 622,153 (``mdu``), 622,152 (``mdu_r2``)
   * - 27 clean sign-off of both revisions under the release bars
     - 57ab3a9 (layout files of 0210123)
     - ``make signoff RELEASE=1`` from an empty ``build/``: ``mdu_r2`` SIGNOFF PASS; ``mdu`` SIGNOFF FAIL on one planted fault whose input was not built yet (fixed in c342ef8)
     - +0.580 (``mdu``), +0.527 (``mdu_r2``)
     - 0
     - +0.102 (``mdu``), +0.096 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 622,153 (``mdu``), 622,152 (``mdu_r2``)
   * - 28 release run of both revisions (Release 1.0)
     - ac7b76b (layout files of 0210123)
     - ``make signoff RELEASE=1`` from an empty ``build/``: SIGNOFF PASS at both levels (``mdu`` 31 passed with all 6 planted faults caught, ``mdu_r2`` 30), every own check passed
     - +0.580 (``mdu``), +0.527 (``mdu_r2``)
     - 0
     - +0.102 (``mdu``), +0.096 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 622,153 (``mdu``), 622,152 (``mdu_r2``)
   * - 29 Release 1.1 bases of both revisions
     - 1fcafef
     - both bases with spares, reserved chains and revision ties, synthesis to GDS and views; whole sign-off SIGNOFF PASS at both levels (29 passed each)
     - +0.453 (``mdu``), +0.635 (``mdu_r2``), flow's extraction
     - 0
     - +0.104 (``mdu``), +0.102 (``mdu_r2``), flow's extraction
     - ``mdu`` 0, ``mdu_r2`` 0
     - router 0
     - 17,404 (``mdu``) and 16,602 (``mdu_r2``) of spares, ties and chains
   * - 30 the change in metal, signed off
     - 1fcafef
     - change made on both bases; ``make signoff-level CHANGE=1`` with ``--record``: ``mdu`` SIGNOFF PASS (30 passed), ``mdu_r2`` SIGNOFF FAIL on ``electrical`` alone (29 passed)
     - +0.444 (``mdu``), +0.792 (``mdu_r2``)
     - 0
     - +0.106 (``mdu``), +0.089 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0 (bases)
     - 0
     - 648,896 (``mdu``)
   * - 31 bases and change again, six layouts
     - 79b22c1, 8291ce1, d065030
     - register kits beside their inputs' drivers, chains across the passage box at fixed stops, met1 share 0.15, the change with a wire budget a net, views tabulated again; changed layouts pass ``electrical``, ``slack`` and ``frozen`` (``--only``)
     - +0.769 (``mdu``), +0.902 (``mdu_r2``), changed layouts
     - 0
     - +0.087 (``mdu``), +0.102 (``mdu_r2``), changed layouts
     - ``mdu`` 0, ``mdu_r2`` 0; 3, 1 and 63 to 76 in the layouts that failed
     - router 0
     - 17,404 (``mdu``) and 16,528 (``mdu_r2``) of spares, ties and chains
   * - 32 whole sign-off of both bases
     - b9c36fc (layouts of 79b22c1)
     - ``make signoff-base RECORD="r1 r2"``: SIGNOFF PASS at both levels (29 passed each); own clock check misses ``mdu_r2``'s clk register skew (0.537 ns, spare flip-flops earliest); three attempts on it, none better
     - +0.770 (``mdu``), +0.904 (``mdu_r2``)
     - 0
     - +0.087 (``mdu``), +0.102 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 639,043 (``mdu``), 641,640 (``mdu_r2``)
   * - 33 one clean run, recorded
     - f475ee1 (layouts of 79b22c1, 8291ce1, d065030)
     - fresh clone, ``make signoff RECORD="r1 r2"``: both bases and the change built from committed files, SIGNOFF PASS on both changed layouts (29 passed each), ``frozen`` all 0; own checks pass but for ``mdu_r2``'s clk register skew (0.542 ns)
     - +0.769 (``mdu``), +0.902 (``mdu_r2``)
     - 0
     - +0.087 (``mdu``), +0.102 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 639,043 (``mdu``), 641,640 (``mdu_r2``)
   * - 34 release bars
     - f475ee1 (the layouts of run 33)
     - ``make signoff RELEASE=1`` in run 33's clone: SIGNOFF PASS at both levels (32 passed each), every planted fault caught, every recorded figure equal; own checks as in run 33
     - +0.769 (``mdu``), +0.902 (``mdu_r2``)
     - 0
     - +0.087 (``mdu``), +0.102 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 639,043 (``mdu``), 641,640 (``mdu_r2``)
   * - 35 spare clock buffers
     - 758fbb7 (trials in a copy of db148d7)
     - a clock buffer ahead of each leaf that clocks early spare flip-flops alone, timed on the routed round's parasitics; clk register skew at ss 0.433 ns (``mdu``) and 0.488 ns (``mdu_r2``) in the bases, 0.433 and 0.493 ns after the change; a first trial without holding the buffers in place 1.827 ns
     - +0.641 (``mdu``), +0.781 (``mdu_r2``), flow
     - 0
     - +0.102 (``mdu``), +0.108 (``mdu_r2``), flow
     - ``mdu`` 0, ``mdu_r2`` 0
     - router 0
     - not measured
   * - 36 whole sign-off of both bases, again
     - 22c7d60 (layouts of 758fbb7)
     - ``make signoff-base RECORD="r1 r2"``: SIGNOFF PASS at both levels (29 passed each), every own check passes; clk register skew at ss 0.433 ns (``mdu``), 0.488 ns (``mdu_r2``)
     - +0.770 (``mdu``), +0.903 (``mdu_r2``)
     - 0
     - +0.087 (``mdu``), +0.102 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 639,209 (``mdu``), 642,032 (``mdu_r2``)
   * - 37 one clean run, recorded
     - 5ace0b3 (layouts of 79b22c1, 8291ce1, d065030, 758fbb7)
     - fresh clone, ``make signoff RECORD="r1 r2"``: both bases and the change built from committed files, SIGNOFF PASS on both changed layouts (30 passed each), ``frozen`` all 0, every own check and every step passing; clk register skew at ss 0.433 and 0.493 ns
     - +0.769 (``mdu``), +0.901 (``mdu_r2``)
     - 0
     - +0.087 (``mdu``), +0.102 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 639,209 (``mdu``), 642,032 (``mdu_r2``)
   * - 38 release bars
     - 5ace0b3 (the layouts of run 37)
     - ``make signoff RELEASE=1`` in run 37's clone: SIGNOFF PASS at both levels (32 passed each), every planted fault caught, every recorded figure equal, every own check and every step passing
     - +0.769 (``mdu``), +0.901 (``mdu_r2``)
     - 0
     - +0.087 (``mdu``), +0.102 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 639,209 (``mdu``), 642,032 (``mdu_r2``)
   * - 39 repaired RTL
     - 8eee220
     - ``make signoff RECORD="r1 r2"``: ``mdu`` SIGNOFF PASS (29 passed); ``mdu_r2`` routed, its sign-off cut short when the machine was stopped
     - +0.692 (``mdu``)
     - 0
     - +0.092 (``mdu``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 39,679 cells at synthesis
   * - 40 repaired RTL, clean
     - 957e216 (layout files of 8eee220)
     - ``make signoff RECORD="r1 r2"`` with an empty build folder: SIGNOFF PASS at both levels (29 passed each), every own check and every step passing
     - +0.692 (``mdu``), +1.095 (``mdu_r2``)
     - 0
     - +0.092 (``mdu``), +0.100 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 629,176 (``mdu``), 654,441 (``mdu_r2``)
   * - 41 release bars
     - 6a6fba5 (the layouts of run 40)
     - ``make signoff RELEASE=1`` on run 40's layouts: SIGNOFF PASS at both levels (``mdu`` 31 passed, seven planted faults caught; ``mdu_r2`` 30), every recorded figure equal, every own check and every step passing
     - +0.692 (``mdu``), +1.095 (``mdu_r2``)
     - 0
     - +0.092 (``mdu``), +0.100 (``mdu_r2``)
     - ``mdu`` 0, ``mdu_r2`` 0
     - 0
     - 629,176 (``mdu``), 654,441 (``mdu_r2``)
   * - 42 8-lane interval
     - 9824664
     - ``make lanes`` and random cases at 2, 4 and 8 lanes: longest interval 384 at 8 lanes (limit 400), none over; 2-lane netlist byte for byte that of 957e216, so no layout
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 39,679 cells at synthesis (unchanged)
