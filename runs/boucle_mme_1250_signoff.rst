boucle_mme_1250_signoff_1 and _2: the grade's top
=================================================

``boucle_mme_1250_signoff_1`` ran the whole sign-off of
``signoff/boucle_mme_1250.toml`` with ``--record`` on
``boucle_mme_1250_layout_3`` (8 jobs). It was stopped after 7.5 minutes,
once its slack check had failed and the layout it judged was being
replaced::

  FAIL  slack        34 of 36 items passed, 162 s
        fail hold/func/FF: -0.004253 ns (at least 0), op_data[1422] to g_tile[11].u_tile/op_data[14]; 10 of 21648 endpoints miss, by 0.01062 ns in all
        fail hold/shift/FF: -0.004253 ns (at least 0), op_data[1422] to g_tile[11].u_tile/op_data[14]; 10 of 30871 endpoints miss, by 0.01062 ns in all

The ten are operand inputs of tiles 0, 3 and 11 without a hold cell. The
sign-off takes the port budgets' reference at FF alone, here a collector
register at 247.8 ps, 21 ps ahead of the strip's mean at FF. The ECO's hold
repair, in a session with SS and FF loaded, had brought them to 0 ps against
its own reference. Every check that had ended by then passed, among them
equiv, rtl, bench, coverage, power and LVS. The fix is the ECO's hold margin
of 10 ps in the grade's settings (``boucle_mme_1250_layout_4``).

``boucle_mme_1250_signoff_2`` ran the whole sign-off on layout 4 (8 jobs,
39 minutes), with the tile of ``mme_tile_1250_signoff_2``::

  PASS  slack        36 of 36 items passed, 172 s
  PASS  ir           2 of 2 items passed, 642 s
  PASS  mutants      2 of 2 items passed, 1649 s
  PASS  drc          3 of 3 items passed, 2332 s
  PASS  levels       1 of 1 items passed, 0 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS boucle_mme_1250: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 top (``release_1_1``)
     - signoff_1 (layout 3)
     - signoff_2 (layout 4)
   * - setup at SS
     - +6.1 ps
     - passed
     - +9.8 ps, ``op_data[1119]`` into tile 8
   * - hold at FF
     - +5.5 ps
     - -4.3 ps
     - +1.4 ps, ``op_valid[0]`` into tile 0
   * - output hold at FF
     -
     -
     - +49.0 ps, ``res_data[29]``
   * - setup in ``shift`` at SS
     - +4,854 ps
     -
     - +5,564 ps
   * - mean clock at SS / TT / FF
     - 413 / 315 / 263 ps
     -
     - 415.6 / 318.3 / 266.2 ps
   * - port registers' distance from the mean
     - 17.9 ps
     -
     - 9.6 ps (216 port registers)
   * - clock slew at TT
     - 31.1 ps
     -
     - 32.2 ps
   * - IR drop, VDD / VSS (limit 2.5%, SRAMs 8 and 9 mW)
     - 1.73%
     -
     - 1.93% / 1.96%
   * - power at TT, workload
     - 227.7 mW
     -
     - 257.8 mW
   * - cells, buffers and ties aside / placed
     - 26,801 / 39,143
     -
     - 24,607 / 35,028
   * - mutants, all and control
     - 30 of 30, 17 of 20
     -
     - 30 of 30, 17 of 20, the same three survivors
   * - DRC windows drawn
     - 324 of 1,620
     -
     - 324 of 1,620

The power and IR figures are estimates, because they rest on each SRAM taken
as 9.0 mW. The DRC deck ran on its drawn windows; 143,638 markers lie in the
14 rules that stock blocks break and are not judged.
