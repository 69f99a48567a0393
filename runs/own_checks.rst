own_checks: the project's own sign-off checks
=============================================

The sign-off command times each level alone and does not trace scan chains,
so five short scripts in ``scripts/`` cover the rest. ``make own-checks`` runs
them on whatever is built, and ``make signoff`` runs them after both levels
have been through the command. Each writes ``build/own_checks/NAME.rpt``,
whose last line is ``NAME PASS`` or ``NAME FAIL``, and exits non-zero on a
miss. A missing input, an unparsed line, a crash or a time-out is a miss.

Every check prefers the sign-off command's own export of a level
(``build/signoff/LEVEL/layout/final.v``, ``final.def`` and
``parasitics/SS.spef`` and ``FF.spef``), but only from a finished run that is
newer than the flow's ``final.def``. Otherwise it reads the flow's
``final.v``, ``final.def`` and ``final.spef``.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - check
     - what it measures
   * - ``flat_timing``
     - The top's final netlist linked with the tile's, the tile's parasitics
       on each of the 16 instances by path and the top's own, at SS and FF in
       ``func`` and ``shift``, one session each, with the project's SDC. Worst
       setup and hold slack, nets left without parasitics, the late clock
       arrival at every flop of both levels (insertion, at most 595 ps at SS)
       and its spread (skew, at most 100 ps at SS), and the slew at every pin
       of the clock network against the SDC's clock-path limit where it sets
       one.
   * - ``vt_mix``
     - The cells of each level's final netlist by threshold flavour, taps,
       fill, decaps, tiles and SRAMs aside: SLVT at most 28%, RVT at least
       35%.
   * - ``final_floorplan``
     - The tile's cells and taps over its rows (58%, within the 4 points that
       the placed tile's floorplan check allows), and the channels between
       the 16 tiles of the top's final DEF (at most 12 um, and no overlap).
   * - ``scan_flush``
     - Each chain traced in the routed netlists from its scan output back to
       its scan input through flops, buffers, inverters and tiles, with every
       scan flop on a chain. The simulator then shifts 256 random bits in at
       10 ns with ``scan_en`` high and compares each output with its input
       after the chain's length, inverted where the chain holds an odd count
       of inversions. Cells run from the kit's models, read in place, with
       run-time copies under the LVT and SLVT names.
   * - ``reset_unknowns``
     - The RTL in four states from an unknown start, with data inputs unknown
       whenever their valid is low, three seeds a level. After reset no
       control output (``cmd_ready``, ``op_ready[*]``, ``res_valid``,
       ``busy``, ``cmd_error``, and every tile's ``op_ready`` and
       ``acc_valid``) may be unknown in any cycle, and results must leave the
       design.

Seen to fail
------------

Each check was run once on a bad input made under ``build/own_checks/bad``
and failed as it should.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - check
     - bad input
     - result
   * - ``flat_timing``
     - the placed top (``placed.v``, no clock tree) with parasitics estimated
       from its placement
     - ``MISS flat_clock_insertion_func_ss 7601.3 ps``, ``MISS
       flat_clock_skew_func_ss 4781.3 ps``, setup and hold misses, and 28
       tie-cell nets without parasitics
   * - ``flat_timing``
     - a netlist path given relative to the wrong folder, so the timer's
       script stopped at ``read_verilog``
     - the timer exited 0 without its summary's last line, which was reported
       as a failed session; the script now passes absolute paths
   * - ``vt_mix``
     - the tile's final netlist with every RVT cell renamed to SLVT
     - ``MISS vt_mix_slvt_mme_tile SLVT 91.8%`` and ``MISS vt_mix_rvt_mme_tile
       RVT 0.0%``
   * - ``final_floorplan``
     - the top's DEF with tile column 1 moved 1 um east
     - ``MISS floorplan_channel_width widest 12.880 um``
   * - ``final_floorplan``
     - the tile's final DEF with every other row removed
     - ``MISS floorplan_tile_utilization 121.7%``
   * - ``scan_flush``
     - the tile's final netlist with the SE pin of one scan flop
       (``g_column[0].g_lane[0].u_lane.aligned[0]``) tied low
     - the trace still found 4,952 flops on two chains of 2,476, and the
       simulation gave ``MISS scan_flush_mme_tile_chain_0 ... 138 wrong``
   * - ``reset_unknowns``
     - ``command_decoder.sv`` with the reset of ``cmd_error`` replaced by a
       hold (``--replace``)
     - ``MISS reset_unknowns_boucle_mme_seed_1 cmd_error unknown in 687
       cycles from cycle 0``
