mme_tile_spares sign-off runs 1 to 3
====================================

Each run is ``signoff run signoff/mme_tile_spares.toml --record`` on the tile
layout of its time, in the checkout, which renews the configuration's rows of
``runs/signoff.csv`` (the release bars refuse to). The configuration includes
the locked ``signoff/mme_tile.limits.toml`` as it is and names release 1.1's
tile design and bench.

Every run read SIGNOFF PASS with 27 checks passed. Equivalence, LVS, the
structure check and the RTL check passed with the 171 spares in the layout;
none of them needed an entry of the configuration for them. ::

  SIGNOFF PASS mme_tile_spares: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - run (layout)
     - setup SS
     - hold FF
     - cells, utilization
     - power at TT
   * - ``mme_tile_spares_signoff_1`` (layout 1)
     - +36.8 ps
     - +7.0 ps
     - 18,567
     - 12.22 mW
   * - ``mme_tile_spares_signoff_2`` (layout 3)
     - +45.7 ps
     - +8.1 ps
     - 18,596
     - 12.21 mW
   * - ``mme_tile_spares_signoff_3`` (layout 4)
     - +39.1 ps
     - +7.3 ps
     - 18,341, 61.9%
     - 12.28 mW

Run 3 is on release 1.3's tile. Its other figures: hold at SS +23.6 ps, shift
setup at SS +6,647 ps, clock arrival at the flops 135.5 ps at SS (mean, from
the clock pin), skew 14.6 ps, clock slew 40.0 ps, static IR drop 0.242%,
clock power 1.55 mW of the 12.28 mW, 0 DRC violations, lines and branches
100% and mutants 100% (the tile's own bench, as for ``mme_tile``; a run with
``--release`` does not count that extra bench, and there the tile's mutants
read 29 of 30, with ``row_reserved[1]`` of ``tile_drain_buffer`` stuck at 0
surviving, which only the tile's own bench catches, ``tb/README.rst``). Release
1.1's tile (``release_1_1``) read +40.3 / +8.6 ps, 0.28% and 12.11 mW; the
spares and the hold margin of 8 ps (``mme_tile_spares_layout.rst``) cost it
1.2 ps of setup and 1.3 ps of hold.
