Sign-off record runs: mme_tile_signoff_8 and boucle_mme_signoff_7
=================================================================

The release bars compare every figure with ``runs/signoff.csv`` and refuse to
renew it, so both levels ran once with ``--record`` and without the bars, on
the layouts of commit 8366e8f (the tile of ``mme_tile_signoff_7`` and the top
with the shift-mode repair). The end-to-end build from a clean clone gives
the same layouts: its top DEF is byte-identical to this one.

``mme_tile_signoff_8`` (9.5 minutes at 6 jobs) reads SIGNOFF PASS with 27
checks passed. ``boucle_mme_signoff_7`` (41 minutes at 8 jobs, run beside
it) passed every check but one::

  FAIL  levels       0 of 1 items passed
          fail mme_tile: build/signoff/mme_tile_release_trial/report.json says FAIL

The check takes the newest tile run under ``build/signoff``, and that was a
trial of the release bars written to a folder of its own, which had failed
on the record alone. The folder was deleted. The end-to-end run builds in
an empty folder, where only its own tile run stands.

=======================================  ====================  ====================
Figure (sign-off)                        mme_tile_signoff_8    boucle_mme_signoff_7
=======================================  ====================  ====================
Setup WNS, func SS / TT / FF (ps)        +40.3 / +138.3 /      +6.0 / +145.0 /
                                         +187.7                +187.6
Hold WNS, func SS / TT / FF (ps)         +29.1 / +17.0 / +8.6  +28.8 / +16.9 / +5.2
Setup WNS, shift SS (ps)                 +6,624                +4,854
Mean clock arrival SS / TT / FF (ps)     145 / 109 / 89        413 / 315 / 263
Skew of the level's registers (ps)       10.9                  31.0
Clock slew at TT (ps)                    41.6                  31.1
IR drop                                  0.28 % (1.96 mV)      1.73 % (12.1 mV)
DRC markers judged / router markers      0 / 0                 0 / 0
Power at TT (mW)                         12.11                 227.7
Placed cells                             18,012                39,127
Cells of all levels                                            280,938
Die area (um2)                           5,553.2 (goal 5,600)  160,802 (goal 161,700)
=======================================  ====================  ====================

The top's worst setup path at SS runs from ``op_data[1650]`` into tile 12
through its port buffer and three hold buffers (+6.0 ps), and its worst hold
path at FF from ``op_valid[0]`` into tile 0 (+5.2 ps). Both are operand
inputs of the tiles, which need 49 to 69 ps of hold at their pins at FF, so
the top pads them for hold at FF and pays for it in setup at SS.
