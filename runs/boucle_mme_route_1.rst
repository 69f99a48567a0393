boucle_mme_route_1: first routed top, and the fixes behind boucle_mme_route_2
=============================================================================

The top ran from placement to GDS for the first time in two minutes and a
quarter on 8 threads: the clock tree and repair, global routing with the
strip's delay set again on its routes and repair at SS and FF, detailed
routing, fill, the ECO stage and the final extraction. Four faults showed.

* The router left two M8 spacing markers between VDD and VSS under the SRAMs,
  at (141.7, 1.8) to (163.4, 2.6) um and at (190.3, 1.8) to (217.4, 2.6) um
  (the report's lines are in ``tools/logs/boucle_mme.txt``). The core's M5
  straps ended in short stubs between the core's lower edge and each SRAM, and
  the grid generator joined the VSS stubs by an M8 piece 0.77 um under the
  first VDD strap. The SRAMs now stand on the core's lower edge, so no stubs
  are left there (8 um of the strip's height remain above them).
* Extraction read the H-tree's wide wires faster than the placement and route
  estimates had: the tile pins' clock came at 275 ps instead of 355 ps, and the
  strip's registers arrived 44 ps after the tile flops at SS (skew across the
  hierarchy 68 ps). The ECO stage now measures the strip's lag on extracted
  wires, adds or takes out its delay buffers (about 12 ps each), and routes the
  touched nets again before it repairs timing.
* Clock slew at some strip registers was 76 ps at SS, over the 60 ps that
  sign-off allows at TT. The strip's tree is now built for 45 ps at SS.
* Hold in shift mode failed by 30 ps at FF, from ``scan_en`` to the SE pin of
  ``reset_n``, since the functional constraints hold the scan enable low and no
  repair had timed it. A shift-mode step after global routing now puts delay
  buffers behind the enable's port buffer until its tree meets hold (four,
  38.7 ps) and repairs the rest (306 hold buffers where padding every SE pin
  took about 2,500).

=================================  ================  ================
Figure (extracted)                 route_1           route_2
=================================  ================  ================
Setup WNS, SS func                 +0.6 ps           +5.4 ps
Hold WNS, SS / FF func             +22.5 / +9.0 ps   +24.5 / +10.2 ps
Hold WNS, SS / FF shift            not timed         +24.5 / +10.2 ps
Setup WNS, FF func                 +205.3 ps         +201.0 ps
Tile clock pins, SS                270 to 278 ps     269 to 272 ps
Tile flops (pin + view), SS        417 to 424 ps     415 to 418 ps
Strip registers, SS                446 to 484 ps     404 to 437 ps
Insertion, SS / FF                 484 / 308 ps      437 / 276 ps
Skew across the hierarchy, SS/FF   68 / 44 ps        33 / 23 ps
Clock slew at the sinks, SS / FF   76 / 65 ps        45 / 28 ps
Router markers                     2                 0
Cells (fill and taps aside)        38,989            39,076
Cell area                          6,212 um2         6,259 um2
RVT / LVT / SLVT                   86.2/6.4/7.4 %    88.8/5.6/5.6 %
=================================  ================  ================

In ``route_2`` the ECO found the strip 33.5 ps late at SS and 18.0 ps at FF,
took out two delay buffers (lag then -2.4 and +0.9 ps), and repaired 2 cells
for the last setup misses (from -65.5 to +5.1 ps at SS). The tightest paths
are the operand valid inputs to the tiles: 400 ps outside, an input buffer and
three hold buffers, against the tile view's 186 ps of setup.

The first IR estimate (``final_ir.txt``: the top's own cells at SS, 32 mW, fed
at the bump pads) reads 2.10% on VDD and 2.85% on VSS, the worst VSS point in
the bottom row beside SRAM 1, 55 um from the nearest VSS bump row. It leaves
out the tiles and SRAMs, which carry no power in their views, so only the
sign-off's IR figure counts. Not checked here: DRC and LVS (sign-off).
