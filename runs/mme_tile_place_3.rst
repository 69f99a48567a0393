mme_tile_place_3: a buffer tree for the scan enable
===================================================

In the earlier placements the scan enable reached its last SE pin through
seven levels of repair buffers, 680 ps after the port. That was acceptable in
shift at 10 ns, but the layout flow now times the enable at the functional
period as well (it stays free there so that the shift paths get hold repair),
and a 680 ps chain would not fit in the 446 ps that its port budget leaves.

The scan stitching script now builds the enable's tree itself after global
placement. It splits the 4,969 SE pins (4,952 scan flops and 17 clock gates)
by location into 256 clusters of about 20, puts a buffer at the centre of each
cluster, groups those 16 to a branch buffer and drives the 16 branches from one
root buffer at the port.

The first attempt stopped with::

  [ERROR FLW-0903] Scan enable pins are on 197 nets

Timing-driven global placement had already buffered the enable. The script now
walks the enable from its port through buffers and inverters, checks that every
SE pin is reached through an even number of inverters, removes those cells and
builds its tree in their place.

======================================  ================  ================
Figure                                  place_2           place_3
======================================  ================  ================
Setup WNS, SS, flow mode                +44.6 ps          +34.2 ps
Hold WNS, SS                            +3.8 ps           +18.7 ps
Cells (taps aside)                      16,906            16,994
Scan enable, port to last SE pin (SS)   680 ps            121 ps (routed)
======================================  ================  ================

Setup is now read with the enable free, so it includes the enable's own paths
into the clock gates, and hold was repaired at both corners. The floorplan
check and both equivalence checks passed.
