boucle_mme_metal sign-off runs 1 and 2
======================================

Both runs judge the top of ``boucle_mme_metal_layout_1`` (whose final DEF
layout 2 repeats byte for byte), with release 1.3's tile as its record
sign-off judged it (``mme_tile_spares`` in ``build/signoff``), in the
checkout at 8 jobs.

Run 1, ``boucle_mme_metal_signoff_1`` (``--out build/signoff/metal_try1``,
commit 455acb4), took every check of the command but the function group
(lock, design, bench, coverage, mutants and gate simulation) while the bench
patch was still being written. It took 39 min 46 s and peaked at 13.9 GB.
Every check it ran passed but ``goals``, which had no bench figure to judge::

  PASS  frozen       11 of 11 items passed, 165 s
  PASS  drc          3 of 3 items passed, 2378 s
  ERROR goals        6 of 7 items passed, 0 s
          error bench_macs_per_cycle: this run measured no figure bench_macs_per_cycle
  SIGNOFF FAIL boucle_mme_metal (not signed off): 23 passed; failed: goals; not applicable: antenna

The frozen check found no change to the base layers, placement, ports, pin
shapes, pin order, outline or clock tree, and none on M8, V7, M9 or V8 against
release 1.3's final DEF. The goals it could judge passed: no cell added,
removed, resized or moved, and 9 nets rerouted against the bound of 9.
Equivalence of the fixed layout's netlist with the patched RTL's synthesis
passed, with scan held off and the scan outputs left out, and so did LVS and
the levels check on release 1.3's tile.

Run 2, ``boucle_mme_metal_signoff_2``, is ``signoff run
signoff/boucle_mme_metal.toml --record`` at commit 5d89ba9, with the bench
patch. It took 47 min 44 s (beside the landing checks in a clean clone for
part of it) and peaked at 13.9 GB::

  SIGNOFF PASS boucle_mme_metal: 31 passed; not applicable: antenna, faults, record

It wrote release 1.4's 23 figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (``release_1_3``)
     - ``boucle_mme_metal_signoff_2``
   * - setup at SS / hold at FF
     - +19.5 / +8.8 ps
     - +19.5 / +8.8 ps
   * - hold at SS, shift setup at SS
     - +28.4 ps, +4,972 ps
     - +28.4 ps, +4,972 ps
   * - mean clock arrival SS / TT / FF
     - 399.7 / 304.5 / 253.4 ps
     - 399.7 / 304.5 / 253.4 ps
   * - skew, port skew, clock slew at TT
     - 26.0, 15.4, 32.5 ps
     - 26.0, 15.4, 32.5 ps
   * - IR drop (SRAMs at 8 mW, estimate), power with the tiles
     - 1.75%, 231.3 mW
     - 1.75%, 231.3 mW
   * - placed cells, DRC
     - 40,539, 0
     - 40,539, 0
   * - cells added / removed / resized / moved, nets rerouted
     - 
     - 0 / 0 / 0 / 0, 9
   * - bench, 512 MACs a cycle at B = 64, K = 4,096
     - 512.000
     - 512.000
   * - mutants, all / control
     - 100% / 85%
     - 100% / 85%

The fix's worst setup path at SS in the sign-off is the design's, as in
release 1.3: the path through ``job_start`` into ``packet_valid`` that the
fix lengthens reads 17.0 ps in the layout flow's timing (``make
metal-paths``), so in the sign-off's timing it has at least the worst
19.5 ps. No check was left out of run 2, and its gate simulation check on
the fixed netlist passed (24 of 24 items). Coverage is 100% of lines and
branches, and the control mutants' 85% (17 of 20) are release 1.1's three
survivors in the tile sequencer (``tb/README.rst``).
