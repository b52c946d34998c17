Run 14: hand-off views of both revisions
========================================

The hand-off views were built at commit 0b34f77 from the final databases of
run 11 (``mdu``, the layout of 173589e) and run 12 (the trial layout of
``mdu_r2``), with the layout files named as old so that nothing was laid out
again (``make -o build/mdu/final.def -o build/mdu/final.gds views``, and the
same with ``REVISION=r2``). Each revision's abstract, netlist with supply pins,
two constraint files, and three models with their parasitics took under 50 s
on 4 threads. ``make check-views`` then held the views of each revision to its
final layout in 13 s.

What changed
------------

The models used to extract their own parasitics and delete them, while the
views carried the ECO stage's slow and fast SPEF and no typical one. Each
model session now keeps its extraction as the corner's parasitics view
(``mdu_slow.spef``, ``mdu_typical.spef``, ``mdu_fast.spef``), so a model and
its SPEF are one extraction. The kept slow extraction differs from the ECO
stage's in the sixth significant digit of 2,125 values. The views also gain
``mdu_pg.v``, the netlist with supply pins and every physical cell.

The second revision's abstract had ``FOREIGN mdu -162.840 0``. Read with its
GDS by the kit's LEF/DEF reader in KLayout, as the chip's GDS merge does, a
block placed at x = 500 um got its layout at 662.84 um, 325.68 um east of its
abstract. With ``FOREIGN mdu 162.840 0`` the GDS shape of ``clk`` lies exactly
on the abstract's pin, at x 2,021.07 to 2,021.37 um. The abstract stage now
writes the positive offset, and ``check-views`` checks it.

The timing model stage leaves out every ``set_driving_cell`` of the
constraints, the clock ports' ``clkbuf_8`` included: the session's own
``write_sdc`` held none. With this router the model written with the driving
cells kept was byte for byte the one written without them, so its model
writer does not count them. OpenROAD's ``write_timing_model`` on the same DEF,
parasitics and constraints does: keeping the drivers moved its clock-to-output
arcs by 0.53 ns at ``ss_100C_1v60``.

The first comparison read each model without the constraints' derates and
missed every clock-to-output arc by about 5 % (0.41 ns at ``ref_ready``),
while setup and hold agreed to 0.1 ps. The model's check arcs hold the
block's derates, and its delay arcs do not. The model is now read with the
same constraints as the flat layout, derates included, and the integration
notes tell the chip to derate the model as any cell.

Comparison with flat timing
---------------------------

At each corner the model is read alone in a wrapper by the static timer, the
flat layout by the router's timer with the same constraints (driving cells
left out) and the corner's SPEF. The setup and hold arcs of 217 inputs and
the late and early clock-to-output of 111 outputs are compared. The limit is
10 ps. Largest difference by kind, model less flat, in ps:

=========== ================ ============= ============ ====================== =======================
revision    corner           setup         hold         clock-to-output, late  clock-to-output, early
=========== ================ ============= ============ ====================== =======================
``mdu``     ``ss_100C_1v60`` +0.1 paddr[5] 0.0          +7.2 scan_out[2]       -5.5 scan_out[4]
``mdu``     ``tt_025C_1v80`` +0.3 penable  0.0          +1.2 dec_data[21]      -3.2 ref_ready
``mdu``     ``ff_n40C_1v95`` +0.7 penable  0.0          +2.2 prdata[0]         -1.0 prdata[0]
``mdu_r2``  ``ss_100C_1v60`` +0.1 paddr[0] 0.0          +8.3 cur_ready         -5.5 scan_out[4]
``mdu_r2``  ``tt_025C_1v80`` +0.2 paddr[1] 0.0          +4.4 scan_out[2]       -2.8 scan_out[0]
``mdu_r2``  ``ff_n40C_1v95`` +0.3 paddr[0] 0.0          +2.6 scan_out[2]       -1.0 prdata[18]
=========== ================ ============= ============ ====================== =======================

From the log of ``mdu_r2``::

   views: abstract size 3327.640 by 2181.44 um, origin -162.840 0, FOREIGN mdu 162.840 0 (outline 3327.64 by 2181.44, west edge at 162.84)
   views: abstract pins 338, layout pins 338, differing 0
   views: L-shaped core of 5364973 um2 blocked on met1 to met5, shapes in the notch 0
   views: ss_100C_1v60 clock_to_output_max  111 arcs, largest difference +0.0083 ns at cur_ready (model 6.1705, flat 6.1622)
   views: ss_100C_1v60 ports without an arc in either view: clk {mv_data[63]} pclk presetn rst_n scan_en {scan_in[0]} test_mode
   views: PASS

Setup and hold agree within 0.7 ps, the clock-to-output arcs within 8.3 ps.
The larger differences of the clock-to-output arcs, which the model gives
underated and the timer derates as a whole, were not traced further.

Bad inputs
----------

The check was seen to fail on three bad inputs:

======================= ===============================================================
input                   result
======================= ===============================================================
doctored arc            the first late table of ``dec_valid`` in the ``mdu`` model at
                        ``ss_100C_1v60`` made 0.05 ns later: ``MISS dec_valid
                        clock_to_output_max on clk, model 5.3484 ns, flat 5.2963 ns``,
                        FAIL
OpenROAD's model        the ``mdu`` model at ``ss_100C_1v60`` written by OpenROAD with
                        the driving cells: FAIL, 656 of 656 arcs beyond 10 ps, largest
                        +0.834 ns (``dec_data[49]``, late clock-to-output), and 0.423
                        ns without the driving cells
abstract of run 12      ``mdu_r2`` with ``FOREIGN mdu -162.840 0``: ``MISS the
                        abstract's size, origin or FOREIGN offset does not follow the
                        outline``, FAIL
======================= ===============================================================

Faults of the project's own checks
----------------------------------

``signoff/mdu.toml`` now lists a release fault for each check of the
project's own that runs in minutes. Each plants its bad input with
``tests/cases/faults/plant.tcl``, which finds its target by pattern, so the
faults should hold on a new layout.

============================ ===================== ==================================================
fault                        check                 bad input
============================ ===================== ==================================================
``memory_turned``            ``check-floorplan``   ``u_cur_mem`` turned from FS to N
``kept_pin_moved``           ``compare-pins``      ``dec_valid`` of ``mdu_r2`` 0.46 um north
``outline_shrunk``           ``check-utilization`` outline scaled to 70 %, cells in place
``leaf_clock_buffer_shrunk`` ``check-clocks``      first leaf buffer of ``clk`` given ``clkbuf_1``
``scan_chain_cut``           ``scan-sim``          first scan flip-flop fed from its data input
``model_arc_shifted``        ``check-views``       the doctored arc above
============================ ===================== ==================================================

``signoff validate`` accepts both ``signoff/mdu.toml`` and
``signoff/mdu_r2.toml``. A release run refuses ``--only`` ("a release runs
every check: drop --only"), and a run without ``--release`` plants no release
fault, so the faults were run from an uncommitted copy of
``signoff/mdu.toml`` without its ``release`` lines (``signoff run COPY --only
faults -j 1 --out build/signoff/views_faults``)::

   PASS  faults       6 of 6 items passed, 369 s
   SIGNOFF PARTIAL mdu (not signed off): 1 passed; not run: lock, design, ...

Every fault's command passed on the clean copy and failed on the planted
one, with 7 clock misses for the shrunk leaf buffer (skew 3.774 ns at
``ss_100C_1v60``) and 100.27 % utilization for the shrunk outline.

Left open
---------

- The flat reference is the router's timer. OpenROAD's timer, on the same DEF,
  SPEF and constraints, reads three arcs of the ``mdu`` model at
  ``ss_100C_1v60`` beyond 10 ps: ``penable`` setup by 14.3 ps and hold by
  26.9 ps, on its long buffered net, and the late clock-to-output of
  ``ref_ready`` by 10.5 ps. A chip timed with the open timer can see that
  much.
- ``rst_n``, ``presetn`` and ``scan_in[0]`` reach only paths under a maximum
  delay, which both views leave out of the comparison. The model writer warns
  that it leaves out exceptions with ``-through`` or ``-to``.
- The models cover the functional mode only; scan shift is timed flat.
- Paths through the memories rest on their typical view and are estimates.
- The views of ``mdu_r2`` come from its trial layout, which is not signed off
  (antenna and clock skew misses, run 12).
- ``make signoff`` was not run with ``check-views`` in it; the views were
  built and checked on copies of the layouts of runs 11 and 12.
