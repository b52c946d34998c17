Run 31: the bases and the change again, for the second revision's misses
========================================================================

Run 30 left three misses: the changed ``mdu_r2`` failed sign-off's
``electrical`` on two weak drivers of the read path, six of its reserved
chains stepped up to 283.6 um over the passage box above ``u_quant_mem``,
and ``mdu``'s views missed the 10 ps tolerance by 0.4 ps at ``pready``. This
run is the series of layouts that closed them, each of both revisions from
the base's placement on, made with ``make signoff-layout-r1
signoff-layout-r2`` and ``make signoff-change-r1 signoff-change-r2``, and
judged at global route, by the router's own count, by the flow's limits report
and by ``signoff run ... --only slack,electrical,frozen`` on the changed
layouts. The layout inputs of the last are those of commits 79b22c1 (base),
8291ce1 (change) and d065030 (views).

Causes
------

- The register kits stood beside each register, pushed out of the keep-out
  box and off the memory corners by the search for a free place. In
  ``mdu_r2`` four read-data registers (``access_rdata[1]``, ``[2]``, ``[4]``,
  ``[5]``) and their drivers stand inside the passage box, and those of
  ``access_rdata[0]`` and ``[7]`` by a corner of ``u_cur_mem``. The drivers
  are ``o21ai_0`` cells, which reach a pin only some 25 um off within the
  0.75 ns slew limit at ss.
- The change took its gates in the order of the logic, so the setting
  registers' muxes could take a register kit's mux before the read-back took
  it.
- The chains' corridor stood 60 um above the scale code. In ``mdu_r2``,
  whose scale code lies 41 um lower, the chains left the passage box inside
  ``u_quant_mem``'s 45 um clearance, and the search for a free place pushed
  their repeaters there north, which added the rise to the step over the
  box.
- The model writer thins each clock-to-output table and raises the whole late
  table by the largest shortfall the thinning leaves.

Layouts
-------

========  ==========================================  ==================================================
layout    what changed                                result
========  ==========================================  ==================================================
a         kits beside the D input's driver, allowed   ``mdu``: global route 0 tracks over.
          into the keep-out boxes but kept off        ``mdu_r2``: 3 met1 tracks over, two at the first
          memory corners; chains along the middle     channel's mouth ((901, 510) to (908, 531)) and
          of the passage with a repeater 5 um         one in the passage ((1874, 994) to (1881, 1001)).
          before and after the box; views tabulated
          again; met1 share 0.28
b         met1 share 0.2                              Both: 0 tracks over, router 0 violations. Floorplan
                                                      check PASS on both, ``mdu_r2``'s longest chain step
                                                      254.4 um. Views PASS on both, largest difference
                                                      1.1 ps. Changed ``mdu``: ``electrical``, ``slack``
                                                      and ``frozen`` pass. Changed ``mdu_r2``:
                                                      ``electrical`` fails, 12 pins up to 0.855 ns: a
                                                      chain repeater tapped part way drove its next
                                                      repeater 248 um on and a branch of 240 um; kit muxes
                                                      60 and 44 um from two ``o21ai_0`` drivers (0.81 and
                                                      0.79 ns), whose kits the corners had pushed off; a
                                                      NOR2 of a kit drove six repeaters and chain inputs
                                                      (0.80 ns).
c         kits allowed by memory corners; the change  ``mdu_r2``: 1 met1 track over in the passage
          takes its take-over gates first, bundles    ((1902, 987) to (1909, 994)).
          the groups past the fanout limit, and
          cuts a tapped chain behind the tap
d         a met1 share of 0.1 in the two keep-out     Both revisions: 63 and 76 gcell edges over, all
          boxes alone (region adjustment)             along the boxes' edges. Dropped.
e         met1 share 0.15 everywhere                  Both: 0 tracks over, router 0 violations. Changed
                                                      ``mdu_r2``: the change stopped on a repeater that
                                                      it had not freed of its do-not-touch mark; mended.
                                                      Then the limits report showed a tapped ``buf_2``
                                                      driving three repeaters 84 to 250 um off at 1.04 ns,
                                                      the bundle of far groups having followed its first
                                                      group's chain.
f         a wire budget a net (one and a half         Both: no pin over any limit in the flow's report;
          reaches for its pins and far groups, each   sign-off ``electrical`` 19 of 19, ``slack`` 48 of
          far group counted at the reach) and a       48, ``frozen`` 4 of 4 on both changed layouts.
          fanout buffer beside the driver for the
          rest
========  ==========================================  ==================================================

In layout c the share stayed 0.2; the cell density in the passage box is
40.5 % in ``mdu_r2`` and 39.1 % in ``mdu``, under the 47 % of the logic
beside it, so its met1 demand comes from nets passing through, not from
crowded cells.

Figures of layout f
-------------------

==============================================  ===========  ===========
figure                                          ``mdu``      ``mdu_r2``
==============================================  ===========  ===========
global route, tracks over                       0            0
router's count, base and change                 0, 0         0, 0
changed layout: setup slack (sign-off, ss)      +0.769 ns    +0.902 ns
changed layout: hold slack (sign-off, ff)       +0.087 ns    +0.102 ns
``frozen``: cells added, removed, resized,      0            0
moved
spares used by the change                       107          124
of them repeaters and fanout buffers            27 and 18    42 and 20
nets routed again                               194          220
nets of the change listed                       144          161
longest span from a driver                      261.2 um     256.4 um
worst setup slack through a net of the change   +0.527 ns    +1.093 ns
(flow, ss)
worst hold slack through a net of the change    +0.273 ns    +0.229 ns
(flow, ff)
longest chain step (own check)                  250.2 um     255.3 um
views, largest difference of an arc             1.1 ps       1.1 ps
(own check, base and changed)
==============================================  ===========  ===========

The nets are listed in ``runs/31_change_nets_mdu.txt`` and
``runs/31_change_nets_mdu_r2.txt`` (``make change-report``). The worst setup
slack through a net of the change in ``mdu``, +0.527 ns, is a path of the base
through ``_02809_``, a net of 12 loads that gained one load of the change.
The flow's own worst setup slack of the base layout is +0.641 ns.

The floorplan check passes on all four layouts; the listed misses are gone
from ``scripts/listed_misses.txt``. In the changed layouts it reports chain 6
as tapped at repeater 5 and cut behind it.

Checks seen to fail
-------------------

- The floorplan check's rule for a chain cut by a change was run on a base
  layout of ``mdu`` in which ``spare_chain3_4``'s input had been moved from
  its chain to ``spare_tie_g0_0_low``: ``chain 3 repeaters, longest step``
  MISS, check FAIL (a base is not a changed layout, so no cut is accepted).
- The faults of ``signoff/mdu_eco.toml`` and the new one of
  ``signoff/mdu_r2_eco.toml`` were each planted in a copy of the project with
  its small build files and the files they need, and their commands run
  before and after: each passed before and failed after with the text the
  configuration expects.
