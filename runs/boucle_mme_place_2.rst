boucle_mme_place_2: logic kept in the strip, scan chains stitched
=================================================================

Starting from ``boucle_mme_place_1``, the channel blockages were made hard for
global placement and soft only afterwards, so that repair buffers can still be
legalised there. That left 113 logic cells in the channels after global
placement and 46 after repair, which legalisation had pushed in. A clean-up
step now holds the repeaters in the channels, makes the blockages hard again
and legalises the rest out.

With the channels closed, the placer parked 763 logic cells in the ring beside
the tiles' pins instead. The ring got the same blockages as the channels, and
with that the whole of the top's logic sits in the strip around the SRAMs.

Two settings changed the timing itself. Long nets over the tiles can use only
M6 and M7, at about 12 ohm/um, while the platform estimates signal wires at
32 ohm/um, so placement now estimates signal wires on M6 and M7. And the scan
enable, which port buffering and repair leave out because it is under case
analysis, gets a port buffer and a tree (``repair_design -case_ports``).

The strip's 8,823 flops became scan flops after the floorplan and were
stitched into chains 8 and 9 (4,412 and 4,411 flops) after global placement.
The column scan returns then missed their half-period budget again, by up to
56 ps, on the way from the north row to the corners. The returns of the inner
columns now come down the channel beside their outer neighbour to pins below
it, about 80 um shorter.

=============================  ===========  ===========  ===========  ===========  ===========
Figure (func, SS)              place_1      no logic in  M6/M7 wires, no logic in  scan chains,
                                            channels     scan_en tree ring         returns
=============================  ===========  ===========  ===========  ===========  ===========
Setup WNS                      -143.7 ps    -132.7 ps    -201.4 ps    +2.4 ps      +27.1 ps
Setup TNS                      -871.7 ps    -1,305.8 ps  -816.0 ps    0            0
Hold WNS (ideal clock)         +31.6 ps     +13.3 ps     +31.5 ps     +21.4 ps     +21.4 ps
Cells (taps aside)             39,597       40,250       38,623       38,086       39,431
Cell area                      5,839.5 um2  5,890.2 um2  5,734.6 um2  5,587.8 um2  6,371.8 um2
=============================  ===========  ===========  ===========  ===========  ===========

The last column is with the tile views rebuilt from the tile's current
layout; with the views before it, the same scripts gave +5.6 ps and 39,345
cells. In shift the worst setup slack is +5,073.6 ps and hold +21.4 ps. The
threshold mix is 86.5% RVT, 8.2% LVT and 5.3% SLVT. ``check_setup`` finds no
unconstrained endpoint in either mode, and no slew, load or fanout limit is
broken.

A trial global route (``make top-congestion``) gives::

  [INFO GRT-9010] 47 gcell edges exceed the adjusted capacity by 48 tracks; all have free tracks.
  routed_wns_ps 29.3

so no edge is over its real track count. The edges lie at the result pins
between the SRAMs. The floorplan check passes, and the sign-off's early run on
``placed.def`` passes lock, placement (taps), exceptions, constrained and sdc.

Not checked here: the clock tree (all slacks are with ideal clocks), hold at
the fast corner, detailed routing, DRC of the power grid's stacked vias (their
cut spacing was read from the via definitions only: V5 46 nm, V6 and V7 46 nm,
V8 74 nm), and IR drop.
