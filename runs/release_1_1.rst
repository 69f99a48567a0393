release_1_1: make signoff of release 1.1 from a clean clone
==========================================================

Commit 14db3ea was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache``, and ``make signoff`` ran there at its
pinned thread counts (8 for the layout steps, the sign-off runs and the
views, 4 for the own checks). ``signoff/pending`` was empty, so the target
ran the sign-off command with ``--release``. It rebuilt release 1.0's tile
and top from synthesis to their final databases and GDS, applied the ECO to
the top (the patched copy, synthesis of the patched RTL, the patch data, the
layout ECO, the final step and the GDS), signed off the tile and then the
ECO's top, ran every own check on the ECO's layout and built release 1.1's
views. Wall time: 56 minutes 17 seconds (about 1 minute for the tile's
layout, 7 for its sign-off, 2 for the top's layout and the ECO, 43 for the
ECO's sign-off and 2 for own checks and views). The target's closing lines::

  mme_tile: SIGNOFF PASS mme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_eco: SIGNOFF PASS boucle_mme_eco: 31 passed; not applicable: lock, antenna, faults
  flat_timing: flat_timing PASS
  vt_mix: vt_mix PASS
  final_floorplan: final_floorplan PASS
  scan_flush: scan_flush PASS
  reset_unknowns: reset_unknowns PASS
  mme_tile views: built
  boucle_mme views: built

The tile's final DEF, release 1.0's top DEF and the ECO's DEF are byte for
byte those of the project's checkout, where the record runs were made
(``runs/eco_clear_1.rst``), so ``record`` passed at the ECO's top (25 of 25
items) and at the tile. The ECO's top passed its frozen table (7 of 7 items)
and its goals (7 of 7: cells added 17 of at most 26, removed 1 of at most
25, none moved or resized, 48 nets rerouted of at most 199, and the locked
goals of throughput and die area). The views' manifests name commit
14db3ea with a clean checkout.

Not judged in this run: ``lock`` is not applicable in a clone outside the
project's own folder, which has no locked files beside it (the lock check
passes in the project's checkout, ``signoff lock``: 25 locked files equal).
The DRC deck ran on the windows that the command draws (36 of 64 in the
tile, 324 of 1,620 at the top), and the SRAM is a black box taken as its LEF
pins. The tile's own bench does not count at a release.

======================================  ==================  ====================
Figure (sign-off, release bars)         mme_tile            boucle_mme_eco
======================================  ==================  ====================
Setup WNS, func SS / TT / FF            +40.3 / +138.3 /    +6.1 / +145.2 /
                                        +187.7 ps           +187.3 ps
Hold WNS, func SS / TT / FF             +29.1 / +17.0 /     +28.8 / +16.9 /
                                        +8.6 ps             +5.5 ps
Setup WNS, shift SS                     +6,624 ps           +4,854 ps
Mean clock arrival SS / TT / FF         145 / 109 / 89 ps   413 / 315 / 263 ps
Clock slew at TT                        41.6 ps             31.1 ps
IR drop (limit)                         0.28 % (0.5 %)      1.73 % (2.5 %)
DRC markers judged / router markers     0 / 0               0 / 0
Power at TT                             12.11 mW            227.7 mW
Synthesized / placed cells              15,893 / 18,012     26,804 / 39,143
Cells of all levels                                         280,993
Die area (goal)                         5,553.2 um2         160,802 um2
                                        (5,600)             (161,700)
Coverage, lines / branches              100 % / 100 %       100 % / 100 %
Mutants, all / control                  96.7 % / 100 %      100 % / 85 %
======================================  ==================  ====================

The bench check of the ECO's top runs the patched bench: 512.000 MACs a
cycle in the workload, 508.031 back to back, 504.002 at K = 128, an
``op_ready`` stall of 51 cycles under contention and a fixup of 17 cycles,
all as in ``release_1``, with the CLEAR cases of ``tb/README.rst`` passing.

Own checks on the ECO's layout, with the sign-off command's export of this
run: flat timing func SS setup +12.6 ps and hold +28.8 ps, FF setup +182.0
ps and hold +2.5 ps (``res_data[19]``), shift passing at both corners;
clock insertion 463.0 ps (limit 595) and skew 33.9 ps (limit 100) across
the hierarchy; Vt mix SLVT 5.3 % and RVT 88.3 % at the top, 3.1 % and
90.3 % in the tile; channels 11.88 um; every one of the 10 top and 2 tile
chains shifts 256 bits through with none wrong; no control output unknown
after reset in the patched RTL from three random starts.

Against ``release_1`` (the README's table before this run), setup at SS
moves from +6.0 to +6.1 ps and hold at FF from +5.2 to +5.5 ps at the top;
flat timing from +12.8 to +12.6 ps of setup at SS and from +2.7 to +2.5 ps
of hold at FF, within the 2 ps that release 1.1 may give away. The top
gains 16 placed cells and 55 synthesized ones (the patched synthesis), and
the command's count of all levels goes from 280,938 to 280,993. Every
other figure of the table is unchanged.
