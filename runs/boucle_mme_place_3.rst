boucle_mme_place_3: placement without crosstalk cures, chains by clock branch
==========================  ==================  ==================
Figure (func, SS)           place_2             place_3
==========================  ==================  ==================
Setup WNS                   +27.1 ps            +48.2 ps
Hold WNS (ideal clock)      +21.4 ps            +29.2 ps
Cells (taps aside)          39,431              32,830
Cell area                   6,371.8 um2         5,622.8 um2
RVT / LVT / SLVT            86.5 / 8.2 / 5.3 %  89.5 / 6.8 / 3.6 %
==========================  ==================  ==================

The SRAMs also moved down onto the core's lower edge (see
``boucle_mme_route_1``), which the floorplan check passes. ``make top-ci``
passes: no unconstrained endpoint in either mode and no open supply pin.
