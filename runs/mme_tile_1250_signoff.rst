mme_tile_1250_signoff_1 and _2: the grade's tile signs off
==========================================================

The whole sign-off of ``signoff/mme_tile_1250.toml`` ran twice with
``--record`` (8 jobs, about 7.3 minutes each) on the tile of
``mme_tile_1250_layout_2``. The first run's rows of ``runs/signoff.csv``
were lost from the checkout before they were committed, so the second ran
on the same layout to write them again; its tile had been rebuilt from the
floorplan after a change of the settings file's text and is byte for byte
the first's (final DEF, LEF and the three Liberty views). Both read::

  PASS  slack        30 of 30 items passed, 47 s
  PASS  clocks       10 of 10 items passed, 142 s
  PASS  drc          3 of 3 items passed, 405 s
  PASS  mutants      2 of 2 items passed, 420 s
  PASS  ir           2 of 2 items passed, 442 s
  PASS  goals        1 of 1 items passed, 0 s
  SIGNOFF PASS mme_tile_1250: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 tile (893 ps, ``release_1_1``)
     - grade tile (800 ps)
   * - setup at SS
     - +40.3 ps
     - +27.0 ps, ``op_valid`` into ``skid_data[77]``
   * - hold at FF
     - +8.6 ps
     - +9.5 ps, a scan link in the accumulator bank
   * - ``scan_out`` in ``func`` at SS
     - 
     - +42.7 ps against 650 ps outside
   * - mean clock at SS, port registers' spread
     - 145 ps
     - 146.3 ps, 8.7 ps
   * - clock slew at TT
     - 41.6 ps
     - 41.0 ps
   * - IR drop, VDD and VSS (limit 0.5%)
     - 0.28%
     - 0.333% and 0.357%
   * - power at TT, workload
     - 12.11 mW
     - 13.76 mW
   * - synthesized / routed cells
     - 15,893 / 18,012
     - 15,791 / 18,183
   * - die area (goal)
     - 5,553.2 um2 (5,600)
     - 5,553.2 um2 (5,860)
   * - mutants, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

The bench ran release 1.1's patched copy through the top (15 of 15) and
the tile's own bench, and gate-level simulation passed every run from three
random starts and all ones. DRC ran on 36 of the tile's 64 windows, as for
release 1.1; 12,257 markers lie in the 8 rules that stock blocks break and
are not judged.
