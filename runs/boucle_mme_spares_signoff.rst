boucle_mme_spares sign-off runs 1 and 2
=======================================

``boucle_mme_spares_signoff_1`` is ``signoff run
signoff/boucle_mme_spares.toml --record`` (8 jobs) on the top of
``boucle_mme_spares_layout_13``, with the tile of
``mme_tile_spares_layout_4``, in the checkout at commit 9a2693a. It took
about 40 minutes. Every timing, layout and function check passed, among them
equivalence, LVS and the structure check with the 1,194 spare cells in the
layout, but the run failed on one check::

  FAIL  levels       0 of 1 items passed, 0 s
          fail mme_tile: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL boucle_mme_spares (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, faults, record

The tile's flow had been run once more after its sign-off
(``mme_tile_spares_signoff_3``), for a change of comments in its settings.
The final DEF came out byte for byte the same, but the GDS did not (the
stream carries its write time), so no sign-off of the tile had judged the
GDS that the top read. Without that run the top also had no power for its
tiles, and its power and IR figures (34.7 mW, 0.60%) left them out. The
figures that do not depend on the tiles' power stand:

.. list-table::
   :header-rows: 1

   * - figure
     - ``boucle_mme_spares_signoff_1``
     - release 1.1 (``release_1_1``)
   * - setup at SS / hold at FF
     - +19.5 / +8.8 ps
     - +6.1 / +5.5 ps
   * - hold at SS, shift setup at SS
     - +28.4 ps, +4,972 ps
     - 
   * - clock arrival at the top's registers, SS / TT / FF (mean)
     - 399.7 / 304.5 / 253.4 ps
     - 413 / 315 / 263 ps
   * - skew, port skew, clock slew at TT
     - 26.0, 15.4, 32.5 ps
     - 31.0, 31.1 ps (release 1.0)
   * - placed cells, cell area
     - 40,539, 6,442.6 um2
     - 39,143, 6,259.3 um2
   * - DRC violations
     - 0
     - 0
   * - mutants, control mutants
     - 100%, 85%
     - 30 of 30 and 17 of 20 in ``release_1_2``

The fix was a sign-off of the tile as it stood (``mme_tile_spares_signoff_4``,
with ``--record``), then ``--only levels,power,ir --record`` on the top
(``boucle_mme_spares_signoff_2``), which renews those checks' figures in
``runs/signoff.csv``: SIGNOFF PARTIAL with those three passed, 231.26 mW for
the top with its sixteen tiles and 1.75% of static IR drop (estimate, SRAMs
at 8 mW). The release run from a clean clone
(``runs/release_1_3.rst``) signs off every check of both levels in one
sequence, the tile first.
