boucle_mme_1250 layouts 1 to 4: the top at 800 ps
=================================================

Each run takes the grade's top from synthesis of release 1.1's patched RTL
through the floorplan, placement, clock tree, global and detailed routing,
the ECO and the final step with ``make grade-top-final`` (8 threads), about
3.5 minutes, on the grade's tile views of the time. Layouts 1 to 3 ran in the
checkout before commits 1efbcad, 9057627 and 23eccf7, each with the settings
that the next commit holds. Figures are the flow's own reports at one corner
a session, on its extraction.

Layout 1: release 1.1's scripts at 800 ps
-----------------------------------------

On the tile of ``mme_tile_1250_layout_1``, with release 1.1's top scripts
and settings. The top synthesized to 24,695 cells of its own. Placement
reads -376.8 ps at SS with ideal clocks (its paths were not kept), the tree
stage -18.6 ps and global routing -81.2 ps. The ECO found -106.4 ps on the routed top, took out 2,586
hold buffers on failing setup paths and repaired to -12.6 ps. ::

  final slow setup_wns_ps -12.2 setup_tns_ps -91.6 hold_wns_ps 28.9 hold_tns_ps 0.0
  final fast setup_wns_ps 131.5 setup_tns_ps 0.0 hold_wns_ps 10.3 hold_tns_ps 0.0

The ten failing paths are the scan outputs of the north row (``scan_out[1]``,
-12.2 ps: 319.4 ps from the tile's clock pin to its ``scan_out`` pin, then
182 ps through the ring to the port) and operand inputs of the inner columns
(``op_data[1316]`` into tile 10, -2.6 ps: the port's BUFx2 drives 17.7 fF with
144 ps of slew, 80 ps). The strip's clock was 8.7 ps late at SS and 3.5 ps
early at FF.

Fixes for layout 2: the tile's ``scan_out`` share (``mme_tile_1250_layout_2``),
input port buffers sized for their wires after placement, the strip's clock
balanced at SS, and the ECO taking every hold buffer off the operand inputs
before its hold repair.

Layout 2
--------

2,107 port buffers were resized at placement (1,040 to BUFx8, 1,054 left at
BUFx2). The ECO took out 5,040 hold buffers, 5,026 of them on operand inputs,
and repaired to +7.6 ps. ::

  eco strip_lag_ps slow -31.7 fast -11.8
  eco strip_delay_change -3 nets_rerouted 1
  eco strip_lag_ps slow 15.1 fast 16.6
  final slow setup_wns_ps 7.3 setup_tns_ps 0.0 hold_wns_ps 30.1 hold_tns_ps 0.0
  final fast setup_wns_ps 155.8 setup_tns_ps 0.0 hold_wns_ps 10.4 hold_tns_ps 0.0

Two faults remained, both found by the review of the specification's grade
section (rows 25 and 33 of the design review). The ECO moved the strip's
delay in steps of 12 ps, a buffer's worth at the mean of the corners, while
balancing at SS where a buffer is worth 15.6 ps, so it took out three and
left the strip 15.1 ps early at SS. And the worst path, ``op_valid[2]`` at
+7.3 ps, had a BUFx2 on 13.6 fF of extracted wire, because the port buffers
were sized on placement estimates only.

Layout 3
--------

The ECO steps the strip by 15.6 ps at SS and sizes the port buffers again on
extracted wires (1,258 resized). ::

  eco strip_delay_change -2 nets_rerouted 1
  eco strip_lag_ps slow 0.4 fast 8.0
  final slow setup_wns_ps 11.9 setup_tns_ps 0.0 hold_wns_ps 30.1 hold_tns_ps 0.0
  final fast setup_wns_ps 156.8 setup_tns_ps 0.0 hold_wns_ps 10.4 hold_tns_ps 0.0

1,001 hold cells stand on the operand inputs (``operand_paths_2``), against
release 1.1's 3,585. The own checks on this layout passed (flat timing
+11.9 ps setup at SS and +9.5 ps hold at FF, insertion 466.5 ps, skew
34.3 ps). Its sign-off, ``boucle_mme_1250_signoff_1``, was stopped after the
slack check failed: hold at FF -4.3 ps on ``op_data[1422]`` into tile 11, ten
operand inputs short by 10.6 ps in all. The sign-off takes the port budgets'
reference at FF alone (a collector register at 247.8 ps, 21 ps ahead of the
strip's mean), where the ECO's session of two corners had repaired those
inputs to 0 ps against its own reference.

Layout 4
--------

The ECO's hold repair keeps 10 ps in the grade's settings. Placement reads
-685.9 ps at SS: the north tiles' accumulator words into the collectors, on
45 fF wires that are not yet buffered, at ideal clocks. The tree stage's
repair closes them (+0.5 ps), global routing reads -99.0 ps and the ECO
starts from -117.6 ps. ::

  eco cells_added -3012 nets_rerouted 5224
  final slow setup_wns_ps 11.7 setup_tns_ps 0.0 hold_wns_ps 36.7 hold_tns_ps 0.0
  final fast setup_wns_ps 156.7 setup_tns_ps 0.0 hold_wns_ps 14.1 hold_tns_ps 0.0

The margin costs 887 more hold cells on the operand inputs (1,888 in all,
1,017 more cells over the whole top than layout 3), and the worst operand
input falls from +20.3 to +13.0 ps in flat timing at SS. The worst paths at
SS are that input (``op_data[1911]`` into tile 14), a collector's row
register and ``cmd_valid`` into the decoder's packet register, all near
+12 ps.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (893 ps)
     - layout 1
     - layout 2
     - layout 3
     - layout 4
   * - setup at SS (ps)
     - +6.1 (sign-off)
     - -12.2
     - +7.3
     - +11.9
     - +11.7
   * - hold at FF (ps)
     - +5.5 (sign-off)
     - +10.3
     - +10.4
     - +10.4
     - +14.1
   * - strip lag at SS / FF after the ECO (ps)
     -
     - -8.7 / +3.5
     - +15.1 / +16.6
     - +0.4 / +8.0
     - +0.4 / +8.0
   * - hold cells on operand inputs
     - 3,585
     -
     -
     - 1,001
     - 1,888
   * - placed cells
     - 39,143
     - not kept
     - 34,622
     - 34,011
     - 35,028
   * - SLVT / RVT
     - 5.3% / 88.3%
     - not kept
     - 7.6% / 84.2%
     - 7.7% / 84.0%
     - 7.5% / 84.6%
   * - detailed-route markers
     - 0
     - 0
     - 0
     - 0
     - 0

Global routing left 2,535 tracks of overflow on 2,462 gcell edges with no
edge short of tracks in layouts 3 and 4 (release 1.1: 2,200 on 2,182), and
detailed routing and the ECO's reroute ended with no marker. The IR
estimates of the flow (1.14% VDD, 1.91% VSS in layout 4) take the tile's
power from its recorded sign-off and each SRAM at 9 mW; in layout 1 no
grade tile power was recorded yet, so its figure left the tiles out.
