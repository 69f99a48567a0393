mme_tile_signoff_5: the tile passes sign-off with its own bench
===============================================================

The whole sign-off ran again on the layout of ``mme_tile_signoff_4`` (no
layout input had changed) after the tile's own testbench became an extra bench
of its checks and the K = 128 run gained its check against the specification's
prediction. It ran with ``-j 6 --record`` at commit af746b7 in about ten minutes
and ended::

  SIGNOFF PASS mme_tile: 26 passed; not applicable: frozen, macros, antenna,
  rebuilt, levels, goals, faults, record

The record check is not applicable in a recording run, so ``runs/signoff.csv``
now holds the new bench figure (``bench_k128_round_predicted_macs_per_cycle``)
and the next run compares against it. Setup, hold, clock and IR figures are
those of ``mme_tile_signoff_2``.
