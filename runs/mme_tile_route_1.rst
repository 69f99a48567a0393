mme_tile_route_1: first routed tile and its sign-off
====================================================

The tile went from the SLVT clock tree (``mme_tile_cts_3``) through global
routing, detailed routing, fill, the ECO stage and the GDS merge in about two
minutes on 8 threads. Global routing had no overflow (the tightest area was at
86% of what detailed routing can fill), and detailed routing ended with no
violations after four iterations. The ECO stage found nothing to repair::

  eco before slow setup_wns_ps 24.0 setup_tns_ps 0.0 hold_wns_ps 29.6 hold_tns_ps 0.0
  eco before fast setup_wns_ps 180.7 setup_tns_ps 0.0 hold_wns_ps 9.2 hold_tns_ps 0.0
  eco nothing to repair

The whole sign-off (``mme_tile_signoff_1``) passed timing, clocks, IR drop,
DRC, LVS and routing, and failed three checks:

- ``structure``: ``acc_data[63:60]`` are constant outputs. They are zero by
  the accumulator word's format, and need an ``[[allow]]`` entry.
- ``gatesim``: the workload run fails from the all-ones start on both
  netlists, at 0 ns, on the fixup unit's latency assertion in the top. The
  three random starts pass. This is outside the tile's layout.
- ``record``: there was no row for the tile in ``runs/signoff.csv`` yet.

Clock wiring rule
-----------------

The clock nets were given a rule of double width and double spacing on M2 to
M5. The router drew almost all of it at the least width instead::

  [WARNING DRT-9973] Wires of wide rules on M2 M3 M4 M5 keep the least width and are
  written as taper, without the rule's spacing, since the cuts under them have to be
  as wide as the metal, or the layer's table of widths lacks theirs.
  [INFO DRT-9922] 8999 um of the wire of nets with a non-default rule are written as TAPER.

The kit's width tables allow 0.018 um and then 0.09 um on M2 and M3, and
0.024 um and then 0.12 um on M4 and M5, so a wire of twice the least width
can't be drawn. The rule now keeps the least width and doubles the spacing
(``mme_tile_route_2``), and the router keeps it on all but 596 um near pins.
Wider clock wires would take the table's next width, five times the least,
which we have not tried.

===============================  ================  ================
Figure                           route_1           route_2
===============================  ================  ================
Clock rule                       2x width, 2x      1x width, 2x
                                 spacing           spacing
Clock wire drawn as taper        8,999 um          596 um
Setup WNS, SS (extracted)        +24.0 ps          +23.7 ps
Hold WNS, FF (extracted)         +8.0 ps           +8.0 ps
Insertion at SS                  145 to 165 ps     144 to 165 ps
Router violations                0                 0
===============================  ================  ================
