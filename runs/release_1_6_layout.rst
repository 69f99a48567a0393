Release 1.6 layouts: the mended tiles and their three tops
==========================================================

Every level of release 1.6 was laid out again from synthesis of the patched
RTL in the checkout (``make drain-tile-final``, ``drain1250-tile-final``,
then ``drain-top-gds``, ``drain12-top-gds`` and ``drain1250-top-gds``, 8
threads), with the scripts and settings of the release that each one mends.
The figures are the layout flow's own reports, one corner a session on its
own extraction. The sign-offs are in ``runs/release_1_6_signoff.rst``.

Six rounds were needed. The first ran on the mend's first form, whose
hand-over bubble the review found (design review row 77), and was dropped
with that form. The second, on the final RTL patch, left the sixteen-tile
top short at its scan outputs. The third sized the 1.12 GHz tile's scan
outputs and closed all three tops, and both 1.12 GHz tops passed their
record sign-offs, but the own spare check then failed on them. The fourth
held the spares in place and is the one signed off at sixteen tiles. At
twelve tiles its record sign-off then refused ``op_valid[10]``, which the ECO
had left without a port buffer, and a fifth round of that top kept it.
The grade's top was signed off on round 2, but flat timing across the
hierarchy then missed hold on its result outputs, and a sixth round of that
top repaired them.

Round 1: the mend's first form
------------------------------

Both tiles and all three tops closed in the flow (tile setup +42.9 and
+19.5 ps at SS, tops +8.2, +12.5 and +5.2 ps at SS, hold at FF +7.6 ps or
more). The layouts were not signed off, because the RTL changed.

Round 2: the final RTL
----------------------

The 1.12 GHz tile read +23.5 ps at SS and +8.2 ps of hold at FF, the 1.25 GHz
tile +15.1 and +8.1 ps. The twelve-tile top closed at +11.5 ps, the grade's
top at +5.4 ps. The sixteen-tile top's ECO repaired to -6.8 ps at SS (TNS
-17.1 ps) and stopped, because further steps gained less than they cost::

  eco after slow setup_wns_ps -6.8 setup_tns_ps -17.4 hold_wns_ps 32.7 hold_tns_ps 0.0

The four failing endpoints were the north row's scan outputs in functional
mode (``scan_out[0]`` -6.7 ps, ``[2]`` -5.5, ``[6]`` -3.4, ``[4]`` -1.5)::

  g_tile[12].u_tile/clk           281.0
  g_tile[12].u_tile/scan_out[0]   647.6   (366.6 ps inside the tile)
  five repeaters and the port buffer to scan_out[0]   823.3
  required                        816.6   (445 ps budget outside)

Inside the tile, chain 0 ended on ``stage1_shift[2]`` of a lane, an
SDFHx1 driving 7.0 fF at 118.8 ps of slew (141.6 ps from clock to QN) behind
the BUFx2 on the pin. The tile's own budget for the pin is half a period, so
at +38.4 ps the tile's repair left it as it was, while at the top the pin
meets about 180 ps of ring wiring back to the south edge. This is the cause
that release 1.2 met at its grade (``runs/mme_tile_1250_layout.rst``).

Fix for round 3: the mended 1.12 GHz tile's repair behind the clock tree
(``flow/mme_tile_drain/cts_post.tcl``) runs with the 1.25 GHz grade's 650 ps
outside on the scan outputs, and the constraints are read again after it.
The sign-off keeps the specification's budget.

Round 3
-------

The tile's chain 0 now ends through a BUFx3 near the flop, 99.0 ps from clock
to QN and 294 ps from the tile's clock to the pin against 381 ps before.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level
     - synthesis cells
     - placed cells
     - global route overflow (tracks)
     - detailed route violations
     - setup SS (ps)
     - hold FF (ps)
   * - ``mme_tile_drain``
     - 15,897
     - 18,210
     -
     - 0
     - +33.8
     - +7.4
   * - ``mme_tile_1250_drain`` (round 2)
     - 16,027
     - 18,740
     -
     - 0
     - +15.1
     - +8.1
   * - ``boucle_mme_drain``
     - 26,811
     - 40,823
     - 2
     - 0
     - +7.7
     - +10.5
   * - ``boucle_mme_12_drain``
     - 23,835
     - 35,495
     - 8
     - 0
     - +10.8
     - +10.9
   * - ``boucle_mme_1250_drain``
     - 26,723
     - 36,633
     - 2,158 over the adjusted capacity, all with free tracks
     - 0
     - +5.3
     - +12.7

The 1.12 GHz tile has 61.1% utilization and 87.3% RVT, 4.0% SLVT; the
1.25 GHz tile 61.2%, 77.5% RVT and 6.9% SLVT. The sixteen-tile top's own
synthesis has 9,121 registers and its spare insertion 60 clusters (1,140
cells), as in release 1.3. The tops' clock insertion at SS is 469.1, 439.9
and 447.4 ps with 51.4, 41.5 and 43.7 ps of skew at the strip, and the flow's
own static IR analysis reads 1.40%, 0.89% and 1.37%. The grade's global
route overflow has the form of release 1.2's (2,535 tracks there,
``runs/boucle_mme_1250_layout.rst``), and detailed routing ended clean.

Round 4: spares held in place
-----------------------------

Both 1.12 GHz tops of round 3 read SIGNOFF PASS in their record sign-offs,
and the own spare check then failed on each::

  MISS spare_top_channel_together  box 8 rows by 15.0 um; most rows 29 (channel group 13), ...;
       1 outside: channel group 13 over 29 rows by 4.43 um                      (sixteen tiles)
  MISS spare_top_channel_together  ...; 2 outside: channel group 9 over 23 rows by 6.91 um;
       channel group 10 over 22 rows by 9.45 um                                 (twelve tiles)

These are the repeater groups where the channels meet the west and east
rings. The placed DEF still had each group in one row; between the clock
tree and the route, the repairs at global route put buffers beside the
operand ports there, and their legalization pushed the spares, which were
only PLACED, aside by up to 6 um. Releases 1.3 and 1.5 had not met it.

Fix: the mended tops' settings (``flow/boucle_mme_drain``) run release
1.3's spare insertion and then make every spare firm, so that no later
legalization moves it. Round 4 relaid both tops from the floorplan on the
round 3 tile; both spare checks pass.

.. list-table::
   :header-rows: 1
   :widths: 22 13 13 13 13 13 13

   * - level
     - synthesis cells
     - placed cells
     - global route overflow (tracks)
     - detailed route violations
     - setup SS (ps)
     - hold FF (ps)
   * - ``boucle_mme_drain``
     - 26,811
     - 41,405
     - 0
     - 0
     - +7.6
     - +12.0
   * - ``boucle_mme_12_drain``
     - 23,835
     - 36,370
     - 17
     - 0
     - +13.2
     - +9.6

Clock insertion at SS is 465.7 and 448.8 ps with 40.2 and 37.2 ps of skew at
the strip, and the flow's own IR analysis reads 1.45% and 1.46%.

Round 5: the twelve-tile top's port driver
------------------------------------------

The record sign-off of the twelve-tile top of round 4 failed one check::

  fail port_buffers: 1 ports meet logic with no buffer or pad between: op_valid[10]

The port's net went through an input buffer at placement, a hold cell at the
clock tree stage (a repair had taken out the port buffer and sized a hold
cell up in its place) and straight to tile 10's pin after the ECO. The ECO
keeps the last buffer of each operand input as the port's driver, but it
also takes out every hold buffer on a failing setup path, and ``op_valid[10]``
into tile 10 was one. The twelve-tile top's settings
(``flow/boucle_mme_12_drain/settings.tcl``) now keep such drivers in both
removals; the other tops do not set it, and their ECO is unchanged. Round 5
relaid that top from the floorplan: flow timing +13.9 ps at SS and +9.6 ps
of hold at FF, 36,375 cells, every operand port buffered, and the spare
check passes.

Round 6: the grade's result outputs
-----------------------------------

The grade's top of round 2 passed its record sign-off with +37.8 ps of hold
at FF on ``res_data[11]``, counted from the mean arrival at the top's own
registers. The own flat timing check, which reads both levels' netlists and
parasitics in one session, read -6.2 ps on 47 result outputs in both modes::

  Endpoint: res_data[11] (output port clocked by clk)
   235.6  235.6   clock network delay (propagated)
         283.8   data arrival time
   290.9  290.9   clock network delay (propagated)
  ...aligned[35]$_DFF_P_/CLK (SDFHx1_ASAP7_75t_R)
          -6.2   slack (VIOLATED)

Flat, the port budgets' reference is a tile flop at the mean of both
levels, 44 ps after the top's reference at FF. The grade balances the
strip's clock to the tile flops at SS, so at FF the strip, and the result
registers most of all, run ahead of the tiles. The sixteen-tile and
twelve-tile tops do not show this, because release 1.3's settings already
repair the result stream to a floor of 33.3 ps.

Fix: the grade's own settings (``flow/boucle_mme_1250_drain/settings.tcl``)
keep release 1.2's and add a hold floor of 45 ps over the top's reference
on the result outputs. Round 6 relaid that top from the floorplan on the
round 2 tile (layout ``boucle_mme_1250_drain_layout_3``).

.. list-table::
   :header-rows: 1
   :widths: 34 22 22

   * - figure (layout flow, own extraction)
     - round 2
     - round 6
   * - setup at SS, final
     - +5.3 ps
     - +10.3 ps
   * - hold at FF, final
     - +12.7 ps
     - +12.7 ps
   * - placed cells
     - 36,633
     - 37,126
   * - global route overflow (tracks), detailed route violations
     - 2,158, 0
     - 2,037 (all with free tracks), 0
   * - flat timing on the flow's extraction, setup SS / hold FF
     - not run
     - +8.3 / +7.9 ps (hold inside a tile, no result output among the
       worst 20 paths)

The flow's own static IR analysis reads 1.41% on VDD and 2.13% on VSS,
against 1.37% and 1.87% in round 2, with the same tile power (13.80 mW).
The cause of the rise on VSS was not looked into; the sign-off's own IR
check judges it. The sign-off and its own checks are in
``runs/release_1_6_signoff.rst``.

.. image:: ../doc/images/boucle_mme_drain_routed.png
   :width: 420

The routed sixteen-tile top of round 4 (``make drain-picture``).
