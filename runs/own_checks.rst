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
``parasitics/SS.spef`` and ``FF.spef``), but only from a finished run whose
report holds the checksum of the flow's current ``final.def``. Otherwise it
reads the flow's ``final.v``, ``final.def`` and ``final.spef``. A first
version compared dates instead, which would have taken a sign-off export as
current after the flow rewrote the top's DEF during the sign-off run.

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

First runs on the routed layouts
--------------------------------

The checks ran at commit aedf6e1 on two routed tops in turn. Both times the
tile came from its sign-off run's export (``build/signoff/mme_tile``, of the
tile's ``final.def`` with sha256 ``e5abb1194397``), and the top from its flow
(``build/boucle_mme/final.v``, ``final.spef`` and ``final.def``). The first top
missed hold in shift mode on one endpoint::

  MISS flat_timing_hold_shift_ss  worst hold slack -22.9 ps
  MISS flat_timing_hold_shift_ff  worst hold slack -31.8 ps

  0.0    359.3 v input external delay
  0.9    360.1 v scan_en (in)
  44.5   404.6 v scan_en_input9189/Y (BUFx4_ASAP7_75t_R)
  2.6    407.2 v reset_n$_DFF_P_/SE (SDFHx3_ASAP7_75t_SL)
         409.4 ^ reset_n$_DFF_P_/CLK, with 8.0 ps uncertainty and 12.7 ps hold

The port budget counts from the mean clock arrival at the registers (359.3 ps
at SS), while the strip's reset register is clocked 50 ps later, and
``scan_en`` reached its SE pin through the port buffer alone. The top's flow
had repaired hold in ``func`` only. It now repairs shift-mode hold after
global routing too (f979c2d), and the next top (``final.v`` sha256
``12744934428e``) passed every check. Both misses stood in
``signoff/pending`` while that top was the latest and were taken out after.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - figure
     - first top
     - next top
     - limit
   * - setup slack, func SS
     - 13.1 ps
     - 9.4 ps
     - 0
   * - hold slack, func SS
     - 24.3 ps
     - 24.2 ps
     - 0
   * - setup slack, shift SS
     - 4861.9 ps
     - 4868.6 ps
     - 0
   * - hold slack, shift SS
     - -22.9 ps
     - 24.2 ps
     - 0
   * - setup slack, func FF
     - 207.1 ps
     - 208.1 ps
     - 0
   * - hold slack, func FF
     - 9.3 ps
     - 9.3 ps
     - 0
   * - setup slack, shift FF
     - 5860.4 ps
     - 5867.5 ps
     - 0
   * - hold slack, shift FF
     - -31.8 ps
     - 9.3 ps
     - 0
   * - clock insertion at SS, latest flop (of 88,355)
     - 439.6 ps
     - 438.6 ps
     - 595 ps
   * - clock insertion at SS, earliest flop
     - 400.9 ps
     - 399.9 ps
     -
   * - skew across the hierarchy at SS
     - 38.7 ps
     - 38.7 ps
     - 100 ps
   * - insertion and skew at FF
     - 277.1, 24.4 ps
     - 276.8, 24.8 ps
     -
   * - clock slew, largest of 95,995 clock pins, SS and FF
     - 94.0, 78.0 ps
     - 95.7, 80.1 ps
     - none in the SDC
   * - Vt mix of the top's own cells, SLVT and RVT
     - 5.6%, 88.5%
     - 5.6%, 88.8%
     - at most 28%, at least 35%
   * - Vt mix of the tile, SLVT and RVT
     - 4.3%, 87.5%
     - 4.3%, 87.5%
     - at most 28%, at least 35%
   * - tile utilization
     - 60.9%
     - 60.9%
     - 58% within 4 points
   * - widest channel
     - 11.88 um
     - 11.88 um
     - 12 um

Every parasitic net was annotated in every session. The latest flops are the
strip's (405.5 to 438.6 ps on the next top) and the tiles' flops arrive at
399.9 to 423.4 ps. The largest clock slew is at the input of a strip leaf
buffer, not at a register. The worst setup path at SS runs from ``op_valid[4]``
into the sequencer of ``g_tile[4]`` (9.4 ps), which neither level's own timing
sees whole.

The scan flush shifted 256 bits through each chain of both layouts with no
wrong or unknown bit: two tile chains of 2,476 flops, eight column chains of
9,904 flops through four tiles each, and the strip's chains of 4,675 and
4,446 flops, 88,353 scan flops in all. The reset check passed three seeds at
each level, with 290 to 650 result beats a run.

Later run
---------

The top was routed again with its clock tree's nets renamed (9b075e8), and
``make own-checks`` passed at commit 0b1fee1 on the flow's files of both
levels (top ``final.v`` sha256 ``69eaecd2365e``, tile ``4ba50331970e``), the
tile's sign-off export having been emptied by a new sign-off run. The build
just before it, which the top's sign-off run had exported with parasitics that
the command extracts afresh, was timed on that export with the same tile, and
passed there too, with up to 8 ps less slack.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - flow's files
     - sign-off export
   * - setup and hold slack, func SS
     - 5.7, 24.5 ps
     - 4.0, 24.7 ps
   * - setup and hold slack, func FF
     - 207.8, 9.4 ps
     - 200.2, 6.8 ps
   * - hold slack, shift SS and FF
     - 24.5, 9.4 ps
     - 24.7, 6.8 ps
   * - insertion and skew at SS
     - 437.3, 35.8 ps
     - 442.4, 36.5 ps
   * - largest clock slew, SS and FF
     - 93.6, 77.7 ps
     - 99.4, 83.7 ps

What was not checked
--------------------

The SDC sets no clock-path slew limit, so the clock slew is measured at each
corner and mode but judged against nothing. The typical corner is not run.
Insertion and skew are judged at SS on the late arrivals, with the SDC's 5%
derate in them. The reset check starts every register unknown, which stands
for every concrete start state at once. A two-state run from a random start
could show no unknown at all, so none was made.

Run on the top's 2 um M9 grid
-----------------------------

``make own-checks`` ran again on the top's layout of commit 70dfe9a (the M9
mesh of 2 um straps) with the tile's sign-off export of ``mme_tile_signoff_5``.
Every check passed in 82 seconds:

=====================================  ==================  ==============
Figure                                 SS                  FF
=====================================  ==================  ==============
func setup / hold                      +16.8 / +23.3 ps    +198.6 / +9.3 ps
shift setup / hold                     +4,725.4 / +23.3 ps +5,795.7 / +9.3 ps
Insertion, latest of 88,355 flops      453.2 ps (595)      286.7 ps
Skew across the hierarchy              40.4 ps (100)       24.9 ps
Largest clock-tree slew                88.1 ps             not judged
Vt mix, top (SLVT / RVT)               6.8% / 88.0%
Vt mix, tile (SLVT / RVT)              4.3% / 87.5%
Tile utilization, channels             60.9%, 11.88 um
=====================================  ==================  ==============

Every chain shifted 256 bits through with no wrong or unknown bit, and the
four-state reset runs passed at both levels. The clock slew is measured but
not judged, because the SDC sets no clock-path slew limit.
