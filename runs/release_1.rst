release_1: make signoff from a clean clone
==========================================

Commit 008ef98 was cloned into an empty folder, with ``build/`` linked to an
empty folder under ``/var/cache``, and ``make signoff`` ran there at its
pinned thread counts (8 for the layout steps, the sign-off runs and the
views, 4 for the own checks). ``signoff/pending`` was empty, so the target
ran the sign-off command with ``--release`` at both levels. It rebuilt both
levels from synthesis to GDS, signed off the tile and then the top, ran the
own checks and built the hand-off views. Wall time: 59 minutes 11 seconds
(about 5 minutes of layout, 10 of the tile's sign-off, 46 of the top's, 3
of own checks and views). The target's closing lines::

  mme_tile: SIGNOFF PASS mme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme: SIGNOFF PASS boucle_mme: 30 passed; not applicable: lock, frozen, antenna, faults
  flat_timing: flat_timing PASS
  vt_mix: vt_mix PASS
  final_floorplan: final_floorplan PASS
  scan_flush: scan_flush PASS
  reset_unknowns: reset_unknowns PASS
  mme_tile views: built
  boucle_mme views: built

The layouts are the ones of the record runs (``runs/signoff_record_1.rst``):
the flow rebuilt them byte for byte, and every sign-off figure below equals
the recorded one, so ``record`` passed at the top (25 of 25 items) and at
the tile.

Not judged in this run: ``lock`` is not applicable in a clone outside the
project's own folder, which has no locked limits beside it (the lock check
passes in CI and in the project's checkout). The DRC deck ran on the windows
that the command draws (36 of 64 in the tile, 324 of 1,620 at the top), and
the SRAM is a black box taken as its LEF pins, since the kit has no layout
for it. The tile's own bench does not count at a release, so coverage and
mutants rest on the top bench there (coverage 100% of lines and branches at
both levels; mutants 96.7% and 100% at the tile, 100% and 90% at the top).

======================================  ==================  ====================
Figure (sign-off, release bars)         mme_tile            boucle_mme
======================================  ==================  ====================
Setup WNS, func SS / TT / FF            +40.3 / +138.3 /    +6.0 / +145.0 /
                                        +187.7 ps           +187.6 ps
Hold WNS, func SS / TT / FF             +29.1 / +17.0 /     +28.8 / +16.9 /
                                        +8.6 ps             +5.2 ps
Setup WNS, shift SS                     +6,624 ps           +4,854 ps
Mean clock arrival SS / TT / FF         145 / 109 / 89 ps   413 / 315 / 263 ps
Skew of the level's registers           10.9 ps             31.0 ps
Clock slew at TT                        41.6 ps             31.1 ps
IR drop (limit)                         0.28 % (0.5 %)      1.73 % (2.5 %)
DRC markers judged / router markers     0 / 0               0 / 0
Power at TT                             12.11 mW            227.7 mW
Synthesized / placed cells              15,893 / 18,012     26,749 / 39,127
Cells of all levels                                         280,938
Die area (goal)                         5,553.2 um2         160,802 um2
                                        (5,600)             (161,700)
======================================  ==================  ====================

The bench checks of both runs give 512.000 MACs a cycle in the workload,
508.031 back to back, 504.002 at K = 128, an ``op_ready`` stall of 51
cycles under collector contention and a fixup of 17 cycles.

Own checks on the same layouts:

==========================================  ===============================
Check                                       Result
==========================================  ===============================
Flat timing, func SS                        setup +12.8 ps, hold +28.8 ps
Flat timing, func FF                        setup +182.2 ps, hold +2.7 ps
Flat timing, shift SS / FF                  setup +4,860 / +5,876 ps,
                                            hold +28.8 / +2.7 ps
Insertion and skew across the hierarchy     463.0 ps (limit 595), 33.9 ps
                                            (limit 100), 88,403 flops
Vt mix, tile                                SLVT 3.1 %, RVT 90.3 %
Vt mix, top                                 SLVT 5.3 %, RVT 88.3 %
Floorplan                                   tile 61.0 % final (58 % at the
                                            floorplan), channels 11.88 um
Scan flush                                  2 tile chains (2,478 and 2,477),
                                            10 top chains (9,908 to 9,912,
                                            4,675 and 4,446), 0 wrong bits
Four-state reset                            every control output known after
                                            reset, 3 seeds at each level
==========================================  ===============================

The views' manifests name commit 008ef98 and a clean checkout, and the top's
Liberty check passes on this layout: every stream's setup, hold and
clock-to-output arcs are within 1.2 ps of the routed top's timing, under
the check's 3 ps tolerance.

The README's target table takes its sign-off, own-check and bench figures
from this run, so they equal the ones above. Against the README at commit
e58ce41 (layouts of commit 70dfe9a), setup at SS rose at both
levels (tile +27.2 to +40.3 ps, top +3.8 to +6.0 ps), hold at FF fell at
both (tile +9.3 to +8.6 ps, top +9.7 to +5.2 ps, flat +9.3 to +2.7 ps), and
the top's IR drop rose from 1.72% to 1.73%.

Worst paths
-----------

At the top the worst setup path at SS runs from ``op_data[1650]`` through
its port buffer and three hold buffers into tile 12 (+6.0 ps), and the worst
hold path at FF from ``op_valid[0]`` through its port buffer and a hold
buffer into tile 0 (+5.2 ps). Both are operand inputs of the tiles, whose
views ask 49 to 69 ps of hold at their operand pins at FF, so the top adds
hold buffers there and pays for them in setup at SS. In the tile the worst
setup path at SS is the sequencer's job counter (``job_left[0]`` to
``job_left[28]``, +40.3 ps), and the worst hold path at FF runs between
accumulator registers of two banks (``g_bank[0].values[105]`` to
``g_bank[3].values[105]``, +8.6 ps). In
flat timing the worst hold at FF is the result outputs (``res_data[19]``,
+2.7 ps), which the flat check counts from the mean arrival over every flop,
tiles included.

To widen the top's setup margin at SS we would next lower the tiles' hold
requirement at the operand pins: repair hold inside the tile against an
input arriving at the tile's clock pin rather than at its mean register
arrival, so that the top's operand paths need no hold buffers (the three on
the worst path cost about 115 ps at SS). After that, the strip's clock delay
could be balanced at SS rather than at the mean of SS and FF, and the port
buffers of the operand valid bits, which are BUFx2 on 19 fF wires, sized up.
