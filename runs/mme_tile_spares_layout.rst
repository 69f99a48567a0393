mme_tile_spares layouts 1 to 4: the tile with spare clusters
=============================================================

Each run takes release 1.1's tile RTL through synthesis, the floorplan,
placement with the spare insertion, the clock tree, routing, the ECO and the
final step with ``make spares-tile-final spares-tile-abstract`` (8 threads),
about two minutes. Figures are the flow's own reports at one corner a
session, on its extraction, and the sign-off runs' records in
``runs/signoff.csv``.

Layout 1: spares
----------------

Synthesis gives release 1.1's netlist (15,893 cells) and the floorplan
release 1.1's 74.52 um tile. After global placement the insertion put nine
clusters on the 3 x 3 grid, and the stitching took the 18 spare flops into
the chains by location::

  Spare clusters: 9, 171 cells
  Scan chain 0: 2487 flops
  Scan chain 1: 2486 flops
  placed func setup_wns_ps 42.5 setup_tns_ps 0.0 hold_wns_ps 18.0
  placed cells 17466 area_um2 3116.7 core_um2 5236.0 utilization_pct 59.5 die_um 74.520 x 74.520

Equivalence of the placed netlist with the RTL (scan enable held at 0, scan
outputs off) passed (``EQUIVALENT``; 806 instances of the placed netlist
were dropped as without function, a count that the report does not break
down). The first sign-off
(``mme_tile_spares_signoff_1``, with ``--record``) read SIGNOFF PASS, 27
checks, among them equivalence, LVS, structure and the RTL check with the
spares in place.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (``release_1_1``)
     - layout 1
   * - setup at SS / hold at FF (sign-off)
     - +40.3 / +8.6 ps
     - +36.8 / +7.0 ps
   * - final cells, utilization (flow)
     - 18,012, 60.6%
     - 18,567, 61.5%
   * - power (sign-off, TT)
     - 12.11 mW
     - 12.215 mW

Layouts 2 and 3: hold on op_valid's short branches
--------------------------------------------------

The top's first layouts could not bring the fabric offset of every
``op_valid`` to its floor (``boucle_mme_spares_layout`` 4 and 5): a hold cell
on that wire costs about twice its FF delay in SS setup, because the pin
feeds both the sequencer's counters (about 280 ps inside the tile at SS, the
setup arc) and ``active``, ``skid_full``, ``preamble`` and ``queued`` (the
hold arc). So the tile's repair after the clock tree runs once more for
``op_valid``.

Layout 2 asked for 15 ps of extra hold on every path from ``op_valid``. Only
four endpoints were short, and the repair put its cell on the shared wire
right behind the input buffer (``input222 -> hold3504``), where the long
branch pays for it too. The model's hold at ``op_valid`` did not fall:
52.2 ps at FF at the table's first entry, against 48.9 ps in release 1.1.

Layout 3 also sets the input's budget 40 ps later while that repair runs,
which leaves the long branch (44 ps of slack at SS) no room, so the cells go
onto the branches. It asks for 30 ps of extra hold. 23 hold buffers went in,
and the model's hold at ``op_valid`` fell by 12.9 ps::

  op_valid hold_rising (FF, first entry): 48.85 release 1.1, 52.23 layout 2, 39.31 layout 3
  eco ss setup_wns_ps 33.2 setup_tns_ps 0.0 hold_wns_ps 22.6 hold_tns_ps 0.0
  eco ff setup_wns_ps 193.0 setup_tns_ps 0.0 hold_wns_ps 9.0 hold_tns_ps 0.0
  eco ss cells 18596 area_um2 3225.5 utilization_pct 61.6 vt_rvt_pct 88.1 vt_lvt_pct 7.7 vt_slvt_pct 4.2

The worst setup path from ``op_valid`` inside the tile kept its slack
(``block_left[8]``, 49.0 ps at SS against a 500 ps budget, timed in OpenROAD
on the final layout). The sign-off of layout 3 (``mme_tile_spares_signoff_2``,
with ``--record``) read SIGNOFF PASS, 27 checks: setup +45.7 ps at SS, hold
+8.1 ps at FF, 12.21 mW, 3,225.5 um2 of cells.

Layout 4: hold margin and cluster order
---------------------------------------

A review of the specification's section found layout 3 over the floorplan
check's utilization: 62.05% of the rows with cells and taps, against 62%,
with 1,014 hold cells (release 1.1: 604). The spare flops on the clock root
change the tree, and at the clock tree stage 534 endpoints missed the 10 ps
hold margin against 288 in release 1.1. Two trial runs outside the checkout
settled the cause: with the spare flops left off the clock, 333 endpoints
missed; with the spare flops clocked and a margin of 8 ps, 359 missed and
762 hold cells remained. Most of the added cells sit on scan links (SI pins
behind a hold cell: 243 in release 1.1, 589 in layout 3). The margin of
10 ps was set to cover the 4 to 6 ps that hold inside a block reads worse
in flat timing at the top, and 8 ps still covers it, so release 1.3's tile
repairs hold to 8 ps. The same review found the cluster's mean position
1.24 um off its segment's centre, with both flops at one end, so the flops
now stand one at each end and the tie cell in the middle.

::

  eco ss setup_wns_ps 32.5 setup_tns_ps 0.0 hold_wns_ps 23.6 hold_tns_ps 0.0
  eco ff setup_wns_ps 193.8 setup_tns_ps 0.0 hold_wns_ps 6.5 hold_tns_ps 0.0
  eco ss cells 18341 area_um2 3216.5 utilization_pct 61.4 vt_rvt_pct 88.9 vt_lvt_pct 7.5 vt_slvt_pct 3.7
  ok   floorplan_tile_utilization  61.9%, target 58% within 4 points

The op_valid repair after the tree, now over an 8 ps margin, put 100 hold
buffers at 70 endpoints, and the model's hold at ``op_valid`` at FF reads
27.2 ps at the table's first entry (48.9 ps in release 1.1). 896 hold cells
remain in all. The sign-off (``mme_tile_spares_signoff_3``, with
``--record``) read SIGNOFF PASS, 27 checks: setup +39.1 ps at SS, hold
+7.3 ps at FF, 12.28 mW. Layout 4 is release 1.3's tile; running its flow
again after a comment change gave the same final DEF byte for byte.

.. list-table::
   :header-rows: 1

   * - figure
     - layout 1
     - layout 3
     - layout 4
   * - hold cells / utilization as the floorplan check counts it
     - 
     - 1,014 / 62.05%
     - 896 / 61.9%
   * - model hold at ``op_valid``, FF, first entry
     - 
     - 39.3 ps
     - 27.2 ps
   * - sign-off setup SS / hold FF
     - +36.8 / +7.0 ps
     - +45.7 / +8.1 ps
     - +39.1 / +7.3 ps
