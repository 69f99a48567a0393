release_1_3: every product from a clean clone of 2859443
========================================================

Release 1.3 is commit 2859443. It was cloned into an empty folder outside the
checkout with ``build/`` linked to an empty folder, and ``make signoff
SIGNOFF_JOBS=12`` ran there with an empty environment but ``PATH``,
``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TERM``, the
layout tools at 8 threads, from 02:44:56 to 05:11:25 (8,789 s, 146 minutes
29 seconds). It built release 1.1's tile, release 1.0's top and the ECO on it, the grade's tile and top,
and release 1.3's tile and top from the checkout to GDS, ran the sign-off
command with its release bars at all six configurations, every own check on
each product (the spare check and the fabric offsets check on release 1.3),
and the three sets of views. Its last lines::

  mme_tile: SIGNOFF PASS mme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_eco: SIGNOFF PASS boucle_mme_eco: 31 passed; not applicable: lock, antenna, faults
  mme_tile_1250: SIGNOFF PASS mme_tile_1250: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_1250: SIGNOFF PASS boucle_mme_1250: 30 passed; not applicable: lock, frozen, antenna, faults
  mme_tile_spares: SIGNOFF PASS mme_tile_spares: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_spares: SIGNOFF PASS boucle_mme_spares: 30 passed; not applicable: lock, frozen, antenna, faults
  build/own_checks_boucle_mme_eco flat_timing: flat_timing PASS
  ...
  build/own_checks_boucle_mme_spares spare_check: spare_check PASS
  build/own_checks_boucle_mme_spares fabric_offsets: fabric_offsets PASS
  build/views_1.3 boucle_mme views: built

The lock check is not applicable in a clone outside the project folder, as
in ``release_1_1`` and ``release_1_2``; it passed in the checkout's record
runs. Every record check passed, so each figure that the command keeps in
``runs/signoff.csv`` is within its tolerance of the record runs
(``mme_tile_spares_signoff_4``, ``boucle_mme_spares_signoff_1`` and ``_2``).

Earlier releases byte for byte
------------------------------

The five final DEFs of releases 1.0 to 1.2 are those of ``release_1_2``::

  53eb330fbc1c1dffce3856f972ac0b57c1fcba1fd6eaa269cacf1e9b0ee0ca57  build/mme_tile/final.def
  5e2c6e65c4061270339d4781df161c55a63c4371c19c083e6c1fb9152a55204c  build/boucle_mme/final.def
  563f72cf800550132db54db9471fde08d9461e8f8e18f27204244c38fad0b005  build/boucle_mme_eco/final.def
  2eef9bc0da7b611d4fbb35c8507616703e20293b013d4c9f83f4d6e4b4ee5c3d  build/mme_tile_1250/final.def
  a0f43882841f1952b334ff35dd347a137ed255795c399bcb1be49df3437175f0  build/boucle_mme_1250/final.def

Release 1.3's final DEFs are those of the checkout's record layouts
(``mme_tile_spares_layout_4`` and ``boucle_mme_spares_layout_13``)::

  31d540a7c0343a9ad713239688516b1ab738fd455e36b75881b82e5ccb746b88  build/mme_tile_spares/final.def
  0ead375d6be2a7d55e72700c6d64220e87aa3ff1f56768d8cbbc33c2f258f8b3  build/boucle_mme_spares/final.def

Release 1.3's figures
---------------------

The sign-off figures equal those of the record runs (the command's record
check compared them). The own checks ran on the sign-off command's own
export of each layout (its netlist and its extraction), which the own checks
prefer when a finished sign-off run matches the DEF; ``spares_own_checks_1``
in the checkout ran while the top's sign-off was still running and took the
flow's extraction instead, so its flat timing reads a little differently
(setup at SS +22.2 ps against +16.8 ps here).

.. list-table::
   :header-rows: 1

   * - figure
     - ``mme_tile_spares``
     - ``boucle_mme_spares``
   * - setup at SS / hold at FF (sign-off)
     - +39.1 / +7.3 ps
     - +19.5 / +8.8 ps
   * - shift setup at SS
     - +6,647 ps
     - +4,972 ps
   * - mean clock arrival at the level's registers, SS
     - 135.5 ps
     - 399.7 ps (304.5 at TT, 253.4 at FF)
   * - static IR drop (top: SRAMs at 8 mW, estimate)
     - 0.242%
     - 1.75%
   * - power at TT, workload
     - 12.28 mW
     - 231.3 mW with the tiles
   * - placed cells, DRC violations
     - 18,341, 0
     - 40,539, 0
   * - flat timing across the hierarchy (own check)
     - 
     - setup +16.8 ps at SS and +170.4 ps at FF, hold +23.6 ps at SS and
       +7.2 ps at FF; insertion 442.9 ps, skew 32.6 ps
   * - Vt mix (own check)
     - SLVT 3.7%, RVT 88.9%
     - SLVT 6.4%, RVT 88.5%
   * - utilization, channels (own check)
     - 61.9%
     - channels 11.88 um
   * - spare check
     - 9 clusters, farthest cell 23.94 um
     - 60 clusters and 18 groups, farthest 23.25 um in the strip and
       26.83 um in the gap
   * - fabric offsets, inputs early / outputs late (floor)
     - 
     - operand 26.2 / 127.0 (20.7 / 85.8), command 66.3 / 131.9
       (21.4 / 71.9), result 56.0 / 55.3 (20.8 / 28.3), other 58.0 / 84.6
       (33.9 / 45.5) ps

Commits after 2859443 change only documents and run records.

CI (``.ci/run``) passed in a clean clone of 5bb406d with an empty HOME in
842 s, and at b5d106a in 869 s beside a sign-off run.
