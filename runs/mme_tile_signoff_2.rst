mme_tile_signoff_2: whole sign-off of the routed tile
=====================================================

The tile was rebuilt by make with double-spaced clock wiring
(``mme_tile_route_2``), and the whole sign-off ran in both modes on 8 cores in
about nine minutes. It ended::

  SIGNOFF OPEN mme_tile (not signed off): 24 passed; open: gatesim, structure

The run was recorded (``--record``), which wrote the tile's rows of
``runs/signoff.csv``.

==================================  ==================  ==================
Figure                              Sign-off            Limit
==================================  ==================  ==================
Setup slack, func, SS               +27.2 ps            0
Hold slack, func and shift, FF      +9.3 ps             0
Hold slack, SS                      +29.3 ps            0
Mean clock arrival at SS            139 ps              200 ps in the tile
Skew at the flops                   19.3 ps
Port registers from the mean        9.8 ps              30 ps
Clock pin slew at TT                42.8 ps             60 ps
Static IR drop                      0.26% (1.8 mV)      0.5%
Power at TT, workload               12.1 mW
DRC and router violations           0                   0
Placed cells                        17,886
Utilization                         60.9%
==================================  ==================  ==================

Open items, each with its row in ``signoff/pending``:

- ``structure:constant_output``: ``acc_data[63:60]`` are zero by the
  accumulator word's format. The entry that allows them belongs in the tile's
  sign-off configuration.
- ``gatesim:synth/test=workload`` and ``gatesim:final/test=workload``: from
  the all-ones start the fixup unit's latency assertion in the top fires at
  0 ns, before reset has acted. The three random starts pass on both netlists.
  The assertion and the bench are outside the tile's layout.

Hold at the fast corner is 9.3 ps, against the 10 ps that repair aims for.
Flat timing at the top reads hold inside a block 4 to 6 ps worse, so about
3 ps would be left there. The mutant run passed with 86.7% of all mutants and
75% of the control ones caught. Not checked here: flat timing across the top,
which needs the top's layout.
