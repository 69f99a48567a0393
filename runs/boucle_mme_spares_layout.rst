boucle_mme_spares layouts 1 to 13: the top with spare clusters
==============================================================

Each run takes release 1.3's top from synthesis of release 1.1's patched RTL
through the floorplan, placement with the spare insertion, the clock tree,
global and detailed routing, the ECO and the final step with
``make spares-top-final`` (8 threads), about five minutes, on release 1.3's
tile views of the time. Figures are the flow's own reports at one corner a
session, on its extraction. Layouts 1 to 11 ran in the checkout between
commits 01ccf2a and 14fc00c, each with the scripts that the next layout's
paragraph describes; 14fc00c holds those of layouts 12 and 13. The fabric
clock offsets are each stream's
worst hold slack at FF at its inputs (how early the fabric may clock) and at
its outputs (how late), timed as the views' comparison times them: the
routed layout alone at FF on its own parasitics, with the constraints less
the driving cells (``flow/boucle_mme/view_timing.tcl``). The floor is
release 1.1's published offsets.

.. list-table:: Offsets in ps (inputs / outputs) and the flow's final slack
   :header-rows: 1

   * - layout
     - operand
     - command
     - result
     - other
     - setup SS / hold FF
   * - floor (release 1.1)
     - 20.7 / 85.8
     - 21.4 / 71.9
     - 20.8 / 28.3
     - 33.9 / 45.5
     - 
   * - 1
     - **13.1** / **78.4**
     - 25.9 / 84.1
     - 39.7 / 36.5
     - **25.4** / **40.6**
     - +6.7 / +9.0
   * - 2
     - **20.2** / 114.9
     - 50.2 / 136.1
     - 57.5 / 61.4
     - 60.6 / 86.8
     - +6.2 / +9.3
   * - 3
     - **20.5** / 119.2
     - 51.5 / 124.6
     - 57.6 / 58.3
     - 68.0 / 84.0
     - +6.3 / +9.1
   * - 4
     - **14.6** / 121.5
     - 58.5 / 130.8
     - 60.7 / 68.5
     - 70.4 / 90.6
     - **-0.4** / +8.6
   * - 5
     - **16.1** / 120.8
     - 67.4 / 127.5
     - 69.6 / 61.4
     - 58.0 / 85.5
     - +1.5 / +9.7
   * - 7
     - 38.5 / 100.4
     - 60.2 / 125.7
     - 52.2 / 51.8
     - 67.0 / 81.0
     - +2.4 / +11.0
   * - 8
     - 40.2 / 102.2
     - 57.8 / 130.8
     - 44.7 / 56.0
     - 64.4 / 87.9
     - +0.8 / +11.0
   * - 9
     - 20.8 / 114.7
     - 54.7 / 127.8
     - 50.7 / 58.5
     - 59.8 / 84.8
     - +22.4 / +11.0
   * - 10
     - **20.4** / 121.4
     - 57.7 / 139.1
     - 54.6 / 61.7
     - 62.0 / 92.0
     - +8.8 / +11.0
   * - 11
     - 28.8 / 120.6
     - 57.4 / 129.6
     - 54.4 / 58.4
     - 61.8 / 88.2
     - +10.0 / +11.0
   * - 12
     - 26.3 / 127.0
     - 66.4 / 131.9
     - 56.0 / 55.3
     - 58.0 / 84.6
     - +16.6 / +8.7

Layout 1: spares on release 1.1's scripts
-----------------------------------------

With the port buffers sized for their wires (as in the grade) and nothing
else changed. The insertion put 54 clusters in the strip (a 15 x 4 grid up
to the first tile row, points over the SRAMs dropped and a column in the gap)
and 18 channel groups; placement read +42.6 ps at SS. The ECO repaired to
+6.7 ps at SS and +9.0 ps at FF, but four of the eight offsets fell under the
floor: the operand inputs to 13.1 ps (``op_valid[0]``), ``op_ready`` to
78.4 ps, ``scan_in[8]`` to 25.4 ps and ``busy`` to 40.6 ps. Each of those
ports had setup to spare at SS (35 ps or more on every operand input short
of the floor), so the fix was to repair hold at the top against the floor.

Global routing with a quarter of every layer kept back ended with 2,136
tracks of overflow on 2,130 gcell edges, with no edge short of tracks: 1,074
edges on M6 and 1,055 on M7, the rest on M2 and M4 (the router's lines are in
``tools/logs/boucle_mme_spares.txt``).

Routing the same database again with the reserve on M6 and M7 alone changed
(the M2 to M5 reserve left at 25%) read 2,145 tracks of overflow on 2,126
edges at 25%, and none at 10% or 0%. The congestion report puts 1,807 of
those edges over the tiles, 302 in the strip and 13 in the channels; most
carry 7 wires against a capacity of 6 after the reserve, on edges of 8 or 9
real tracks (0.57 um gcells at a 0.064 um pitch). The router counts an edge
"short of tracks" only when its wires exceed the real tracks, so this was
overflow of the reserve, not of the tracks. The reserve is kept for the
detailed router's access to pins. M6 and M7 have no pin over the tiles or
in the strip; their only pins are the inner columns' operand ports on M6 at
the west and east die edges. From layout 2 on, global routing keeps 10% of
M6 and M7 and ends with no overflow, and detailed routing of every later
layout ended with no violation (``route_drc.rpt`` empty), the ports' edges
included.

Layouts 2 to 5: hold floors at the top
--------------------------------------

Each stream's hold repair (after the tree, on global routes and in the ECO)
runs with its minimum port delays moved by its floor and 5 ps. Layout 2
brought every stream over its floor but the operand inputs (``op_valid[10]``
at 20.2 ps). Layout 3 moved the grid points over the SRAMs beside their outer
edges (``spare_checks_1`` had found a cell at the west SRAM's edge 30.4 um
from a cluster) and checked that the budgets' reference of the two-corner
flow session lies on the FF mean (0.0 ps off). ``op_valid[0]`` still read
20.5 ps, against 25.1 ps in the flow: the views time the ports without their
driving cells, and the input buffer then switches 4.6 ps sooner. Layout 4
raised the input floors by 6 ps to cover that, and layout 5 moved the
strip's grid top to the channel under the tiles; both left ``op_valid`` worse
(14.6 and 16.1 ps), with the ECO's hold repair stopping short there: in
layout 5 it ended 9.7 ps under the floor at ``g_tile[3]``'s ``op_valid``
and said that it could not repair every hold miss (the lines are in
``tools/logs/boucle_mme_spares.txt``).

``op_valid`` meets the tile's setup arc (its sequencer's counters, about
280 ps inside the tile at SS) and its hold arc through one wire, where each
hold cell costs about twice its FF delay in SS setup, so the top could not
carry the delay there. Layout 6 was stopped, since its tile
(``mme_tile_spares_layout`` 2) had not moved the pin's hold.

Layouts 7 to 11: the tile's branch, the ECO's rebuild
-----------------------------------------------------

On the tile of ``mme_tile_spares_layout`` 3, whose model asks 12.9 ps less
hold at ``op_valid``, every stream cleared its floor in layout 7, but setup
at SS fell to +2.4 ps (``op_valid[2]``, a hold cell sized up to drive its
wire) and, with the input floors back at 3 ps (layout 8), to +0.8 ps
(``op_data[216]``, four hold cells and 64.6 ps of hold at FF, three times its
floor). The hold cells that the stages before the ECO set on estimated wires
stayed. Layout 9 has the ECO take every hold buffer off the operand inputs
and repair hold on extracted wires against the floors, as the grade's ECO
does: setup rose to +22.4 ps, but ``op_valid[13]`` ended 0.1 ps over its
floor, 3.3 ps under the ECO's target. Layout 10 added 4 ps to the operand
floor and still read 20.4 ps at ``op_valid[6]``: the repairs after placement
had taken out 182 of the 2,119 input port buffers and sized a hold cell up in
their place, and the ECO's rebuild had removed that cell too, so the port
drove its wire directly. Layout 11 keeps the last buffer before the tile pin
as the port's buffer: every stream clears its floor by 8 ps or more, and
setup at SS is +10.0 ps.

Layout 12: the reviewed grid and tile
-------------------------------------

On the tile of ``mme_tile_spares_layout`` 4 (hold margin 8 ps, a flop at
each end of the cluster). The review of the specification's section found a
cell in the strip's band above the SRAMs 29.75 um from a cluster, since every
grid point over an SRAM had moved out beside its outer edge; the top row's
points over an SRAM now move into the rows above it. The ECO took out 3,727
hold buffers on the operand inputs and repaired hold on extracted wires
against the floors. Every stream clears its floor by 5.5 ps or more (operand
inputs 26.3 ps at ``op_data[1222]``), and setup at SS is +16.6 ps
(``op_ready[12]``)::

  eco strip_lag_ps slow -55.5 fast -21.7
  eco strip_delay_change -3 nets_rerouted 1
  eco strip_lag_ps slow -8.9 fast 6.4
  final slow setup_wns_ps 16.6 setup_tns_ps 0.0 hold_wns_ps 28.0 hold_tns_ps 0.0
  final fast setup_wns_ps 174.2 setup_tns_ps 0.0 hold_wns_ps 8.7 hold_tns_ps 0.0
  final slow insertion_ps 444.2 skew_ps 29.0 strip_skew_ps 29.0 sink_slew_ps 46.0 tree_slew_ps 77.9
  final slow cells 40539 area_um2 6442.6 vt_rvt_pct 88.5 vt_lvt_pct 5.1 vt_slvt_pct 6.4

The spare check passes on it: 60 clusters and 18 channel groups, each
cluster within 4 rows and 9.56 um, the farthest strip cell 23.25 um from a
cluster, the farthest cell in the gap 26.83 um and the farthest tile cell
23.94 um; the strip's chains hold 4,647 and 4,594 flops, all 120 strip spare
flops on chain 8, since they share the ungated clock net that the stitching
takes as one branch. Layout 12 is release 1.3's top; it was run once more
after a comment change and the tile's sign-off record (layout 13), with the
same timing figures; layout 13 is the one signed off.
