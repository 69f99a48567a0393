Release 1.6 record sign-offs
============================

Each level of release 1.6 was signed off in the checkout without the release
bars and with ``--record`` (7 jobs), so that its figures stand in
``runs/signoff.csv`` for a release run to compare with. The tiles ran first,
since the tops' levels check reads them::

  signoff run signoff/mme_tile_drain.toml --record -j 7
  signoff run signoff/mme_tile_1250_drain.toml --record -j 7
  signoff run signoff/boucle_mme_drain.toml --record -j 7
  signoff run signoff/boucle_mme_12_drain.toml --record -j 7
  signoff run signoff/boucle_mme_1250_drain.toml --record -j 7
  signoff run signoff/boucle_mme_1250_drain.toml --record -j 7   # round 6

Runs that decided something
---------------------------

* Tiles, first runs (round 2 tiles): SIGNOFF FAIL at coverage and mutants
  alone. The tile bench, which runs under those two checks, still modelled
  the unmended drain and failed ``test=random`` and ``test=reset``
  (``runs/drain_bench_1.rst``). The other 25 checks passed. The tile bench
  was patched and the 1.12 GHz tile laid out again (round 3).
* Sixteen-tile and twelve-tile tops on their round 3 layouts: SIGNOFF PASS
  (+7.9 and +10.2 ps of setup at SS, +9.8 and +10.9 ps of hold at FF).
  The own spare check then failed on both, because the repairs had moved
  three channel groups apart, so both were laid out again with the spares
  firm (round 4, ``runs/release_1_6_layout.rst``).
* The 1.25 GHz top, first run: 29 checks passed and ``rebuilt`` failed. Its
  tile is one row wider than release 1.2's, so the die and its bumps differ
  from the committed bump file. The configuration now names the grade's own
  (``signoff/boucle_mme_1250_drain.sources.toml``), and the layout stayed.
* The twelve-tile top on round 4: 29 checks passed and ``electrical``
  failed::

    fail port_buffers: 1 ports meet logic with no buffer or pad between: op_valid[10]

  The ECO had taken out the hold cell that an earlier repair had put in
  place of the port buffer, because it lay on a failing setup path. That top
  now keeps such drivers (``flow/boucle_mme_12_drain/settings.tcl``) and was
  laid out again (round 5).
* The 1.25 GHz top on round 2 (``boucle_mme_1250_drain_signoff_2``): SIGNOFF
  PASS with +2.8 ps of setup at SS and +6.7 ps of hold at FF, but the own
  flat timing check then read -6.2 ps of hold at FF on 47 result outputs,
  against a tile flop 44 ps later than the top's reference. The grade's top
  now repairs the result outputs to a floor of 45 ps and was laid out again
  (round 6). Its record sign-off ``boucle_mme_1250_drain_signoff_3`` is the
  one below.

The sign-offs
-------------

::

  SIGNOFF PASS mme_tile_drain: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS mme_tile_1250_drain: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
  SIGNOFF PASS boucle_mme_drain: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS boucle_mme_12_drain: 30 passed; not applicable: frozen, antenna, faults, record
  SIGNOFF PASS boucle_mme_1250_drain: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1
   :widths: 24 15 15 16 15 15

   * - figure
     - ``mme_tile_drain`` (round 3)
     - ``mme_tile_1250_drain`` (round 2)
     - ``boucle_mme_drain`` (round 4)
     - ``boucle_mme_12_drain`` (round 5)
     - ``boucle_mme_1250_drain`` (round 6)
   * - setup at SS, func
     - +42.2 ps, a reduction tree's stage 3 to its sum
     - +25.2 ps, ``op_valid`` to the skid register
     - +4.3 ps, ``op_valid[7]`` into tile 7
     - +10.5 ps, ``op_valid[3]`` into tile 3
     - +9.8 ps, ``op_data[1106]`` into tile 8
   * - hold at FF, func
     - +7.4 ps
     - +7.9 ps
     - +11.7 ps, the converter arbiter's ``owner[2]`` scan link
     - +9.5 ps, the splitter's ``remainder[0]`` scan link
     - +1.4 ps, ``op_data[868]`` into tile 6
   * - setup at SS, shift
     - +6,618 ps
     - +6,664 ps
     - +4,456 ps
     - +5,110 ps
     - +4,839 ps
   * - mean clock arrival SS / TT / FF
     - 151.6 / 114.2 / 93.9 ps
     - 137.2 / 102.3 / 83.9 ps
     - 412.9 / 317.6 / 266.6 ps
     - 400.2 / 308.6 / 260.2 ps
     - 396.0 / 305.9 / 258.4 ps
   * - clock skew, port skew, clock slew at TT
     - 9.0, 5.0, 40.8 ps
     - 14.6, 8.4, 43.1 ps
     - 38.7, 22.9, 38.0 ps
     - 36.5, 20.2, 33.2 ps
     - 34.9, 19.1, 33.8 ps
   * - power at TT, workload
     - 12.21 mW
     - 13.80 mW
     - 230.4 mW with the tiles and SRAMs
     - 179.8 mW with the tiles and SRAMs
     - 258.1 mW with the tiles and SRAMs (9 mW each)
   * - static IR drop (estimate at the tops)
     - 0.242%
     - 0.290%
     - 1.74% (VSS at tile 4)
     - 1.74% (VSS at tile 4)
     - 1.99% (VSS at tile 4)
   * - die, placed cells, synthesis cells
     - 5,553.2 um2, 18,210, 15,897
     - 5,593.5 um2, 18,740, 16,027
     - 160,802 um2, 41,405, 26,793
     - 129,897 um2, 36,375, 23,821
     - 161,675 um2, 37,126, 26,705
   * - bench rates
     - the sixteen-tile bench: 512.000, 508.031, 504.002, contention 51
     - the same
     - 512.000, 508.031 (predicted 508.031), 504.002 (predicted 504.002), contention 51, fixup 17 cycles
     - 384.000, 383.909 at B = 64 (predicted 383.909), 378.943, 374.386, contention 35
     - 512.000, 508.031, 504.002, contention 51, fixup 17 cycles
   * - coverage, mutants (control)
     - 100%, 100% (100%)
     - 100%, 100% (100%)
     - 100%, 100% (85%)
     - 100%, 100% (85%)
     - 100%, 100% (85%)
   * - equivalence with the RTL
     - 4,973 of 4,973 registers
     - 4,955 of 4,955 registers
     - 9,145 of 9,145 registers
     - 8,874 of 8,874 registers
     - 9,121 of 9,121 registers
   * - DRC
     - 0
     - 0
     - 0
     - 0
     - 0

The sixteen-tile top keeps 4.3 ps of setup at SS, against release 1.4's
19.5 ps. Its worst paths are the operand valid bits into the inner tiles
through their port buffers and wires across the outer tiles; the flow's own
timing read +7.6 ps there. The bench rates equal releases 1.4's and 1.5's,
and the control mutants that survive are listed in ``tb/README.rst``,
section Release 1.6.

The 1.25 GHz top of round 6 passes every check of the sign-off with 9.8 ps
of setup at SS and 1.4 ps of hold at FF, both at operand inputs. Round 2 had
kept 6.7 ps of hold there. The ECO repairs operand hold to a margin of 10 ps
in its own session of two corners on its own extraction, and its worst hold
at FF was +12.7 ps in both rounds, so the flow does not see the loss. At
``op_data[868]`` the port buffer drives tile 6's pin with no hold cell. The
cause of the gap between the flow's figure and the sign-off's was not
looked into further.
The result outputs keep 54 ps or more of hold at FF against the top's
reference (``cmd_error`` is the worst output there), and every own check
passes: flat timing reads setup +6.6 ps at SS and +136.8 ps at FF, hold
+24.7 ps at SS and +7.5 ps at FF (at ``cmd_error``), insertion 446.0 ps and
skew 38.8 ps across the hierarchy, Vt mix SLVT 6.9% and 7.2%, RVT 77.5%
and 86.3%, and the floorplan, scan flush and reset checks pass.

The tops' DRC took 4,464 to 5,000 s beside two other top sign-offs and, for
part of the time, a landing check in a clean clone.

The sixteen-tile and twelve-tile tops' final step read the tile's power from
its first record (12.187 mW, on the round 2 tile) for the flow's own IR
estimate. The second record renewed it to 12.207 mW, which a rebuild takes.
The sign-off computes its own power and IR.
