mme_tile_1250 layouts 1 and 2: the tile synthesized and laid out for 800 ps
===========================================================================

Both runs take the tile from the RTL through synthesis, floorplan, placement,
clock tree, global and detailed routing and the ECO stage with
``make grade-tile-final grade-tile-abstract`` (8 threads), about 80 s each.
Layout 1 ran in the checkout before commit 1efbcad, with the grade's
constraints as release 1.1's but for the period. Layout 2 ran with the
constraints of 1efbcad, which give the scan outputs 650 ps outside in
``func``.

Layout 1
--------

Synthesis at 800 ps, at the higher effort, gave 15,791 cells, 4,955 of them
registers, and 2,673.4 um2, or 3,034.6 um2 with every flop at its scan twin's
size. The floorplan script then makes the same 72.36 um core and 74.52 um
tile as release 1.1's (15,893 cells there), so the outline does not grow. ::

  Tile floorplan: 15791 instances, 4955 flops, 3034.6 um2 with scan, core 72.360 um, die 74.520 um
  placed func setup_wns_ps 25.8 setup_tns_ps 0.0 hold_wns_ps 17.9
  route ss setup_wns_ps 18.5 setup_tns_ps 0.0 hold_wns_ps 24.3 hold_tns_ps 0.0
  route ff setup_wns_ps 132.6 setup_tns_ps 0.0 hold_wns_ps 8.0 hold_tns_ps 0.0
  eco nothing to repair

The mix is 6.6% SLVT and 80.4% RVT, the clock 160.7 ps mean at SS with
15.9 ps of skew. This run's path reports were overwritten by layout 2, whose
synthesis differs only in the scan outputs' constraint.

The top built on this tile missed on ``scan_out[1]`` (-12.2 ps, run
``boucle_mme_1250_layout_1``). Inside the tile that path is 171 ps from the
last chain flop's clock to the pin: an SDFHx1 driving 2.9 fF (114.5 ps to
QN) and a BUFx2 on the pin (56.0 ps). With half a period outside, the tile's
own check passed it at +190 ps, so nothing sized it.

Layout 2
--------

The fix is a budget, not a flow setting. The tile's scan outputs get 650 ps
outside in ``func`` (the top's 400 ps, about 180 ps of return wiring through
the ring and 70 ps of margin; the specification's section Release 1.2), in
the constraints and in the sign-off configuration. ::

  placed func setup_wns_ps 31.4 setup_tns_ps 0.0 hold_wns_ps 17.9
  route ss setup_wns_ps 23.3 setup_tns_ps 0.0 hold_wns_ps 26.5 hold_tns_ps 0.0
  route ff setup_wns_ps 59.6 setup_tns_ps 0.0 hold_wns_ps 8.4 hold_tns_ps 0.0
  eco nothing to repair

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (893 ps)
     - layout 1
     - layout 2
   * - synthesized cells
     - 15,893
     - 15,791
     - 15,791
   * - setup at SS, routed
     - +40.3 ps (sign-off)
     - +18.5 ps
     - +23.3 ps
   * - hold at FF, routed
     - +8.6 ps (sign-off)
     - +8.0 ps
     - +8.4 ps
   * - routed cells
     - 18,012
     - 18,027
     - 18,183
   * - SLVT / RVT
     - 3.1% / 90.3%
     - 6.6% / 80.4%
     - 7.1% / 79.7%
   * - tile die
     - 74.52 um
     - 74.52 um
     - 74.52 um

The sequencer's down-counters, release 1.1's worst routed paths
(``job_left[28]``, +27.2 ps at 893 ps), no longer lead. Synthesis for the
shorter clock builds their next state from two levels of OA332 gates behind
the ``op_valid`` input, and the ten worst routed paths at SS are that input
into the counters (``block_left[6]``, +23.3 ps, through 190 ps of logic from
the pin) and the operand bits into the skid register, both at the tile's
500 ps operand budget, and one scan output. No path of the reduction trees is
among them.

The FF setup figure falls from 132.6 to 59.6 ps because the scan outputs'
650 ps budget applies at FF as well; it is the scan output path. Layout 2 is
the grade's tile as signed off in ``mme_tile_1250_signoff_1``.

Not checked here: the paths' figures are the flow's own reports on its
extraction, not the sign-off's.
