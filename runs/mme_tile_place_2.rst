mme_tile_place_2: scan pins aligned and tile pins spread
========================================================

In the first placement the pin placer packed each interface two tracks apart,
so the 130 operand pins took only 12 um of the 74.5 um west edge, and both scan
outputs landed in the north-west corner, far from the scan inputs at the centre
of the south edge. A column of four tiles would then need jogs in every channel
to join its chains.

We fixed each scan output exactly above its scan input (3 um either side of
the clock pin) and gave the pin placer a spacing of five tracks. The operand
pins now spread over 31 um of the west edge, and the job and accumulator buses
over 14 to 16 um of the south edge.

==============================  ================  ================
Figure                          place_1           place_2
==============================  ================  ================
Setup WNS, func, SS             +41.8 ps          +44.6 ps
Setup TNS                       0                 0
Hold WNS                        +1.1 ps           +3.8 ps
Cells (taps aside)              16,850            16,906
Cell area                       3,055.9 um2       3,075.3 um2
Utilization, taps included      58.8%             59.2%
RVT / LVT / SLVT                87.2 / 8.3 / 4.5  88.0 / 8.3 / 3.8
Operand pins along west edge    12.4 um           31.0 um
==============================  ================  ================

The worst setup path moved into a reduction tree
(``g_column[2].u_tree.stage3_carry[2]`` to ``g_column[2].u_tree.sum[33]``,
44.6 ps), and the weight-buffer select paths now come after it. The floorplan
check and both equivalence checks passed.

Not checked here: routing, the clock tree and hold at the fast corner.
