Run 19: trial with 80 um channels between memories
==================================================

The slew misses of run 17 sit on refill nets that the router led up and down
the 60 um channel between ``u_luma_mem0`` and ``u_luma_mem1``, the most
crowded place of the die. This trial widens the channels between neighbouring
memories to 80 um and keeps the west gap at 60 um, so that ``u_chroma_mem1``
stays 70 um from the notch (80 um west gap as well moved it within 60 um of
the notch, and the floorplan stage stopped).

Both revisions were laid out with ``CHANNEL_GAP=80`` (commit 195596b gives the
setting; the layouts were made at commit 2edfe1e with the same value written
into the settings, 3 threads each), to the final DEF without GDS. The first
revision then got a whole sign-off run (``signoff run signoff/mdu.toml -j 8
--record``, not committed), the second ``--only electrical,slack,routing,
antenna``.

First revision::

   PASS  electrical   19 of 19 items passed, 280 s
   PASS  slack        48 of 48 items passed, 288 s
   FAIL  clocks       11 of 13 items passed, 541 s
         fail slew/func/tt_025C_1v80: 161.81 ps (at most 150), u_refill.refill_cols[5]$_DFFE_PP0P_/CLK; 14 of 11364 pins over
   ERROR drc          0 of 1 items passed, 141 s
         error run: files.gds: there is no file build/mdu/final.gds
   SIGNOFF FAIL mdu (not signed off): 26 passed; failed: drc, lvs, clocks; not applicable: frozen, rebuilt, levels, faults, record

The wider channels cure the slew misses on data nets (``electrical`` passes,
setup +0.625 ns), but 14 register clock pins of ``u_refill`` see 161.8 ps of
clock slew at tt against 150: the tree's leaves in the refill strip now
reach further. Rule deck and LVS were not judged, since the trial stopped
before GDS. Hold at ff came to +0.064 ns, against +0.096 ns in run 17. Global routing ended with 6 tracks
over capacity in the first revision and 1 in the second.

Second revision: ``antenna``, ``electrical``, ``slack`` and ``routing`` pass
(setup +0.721 ns, hold +0.095 ns).

For the next round: the wider channels with a tighter leaf slew in the clock
tree near the refill strip, then one clean ``make signoff`` of both.
