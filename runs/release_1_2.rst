release_1_2: both products from a clean clone of a241142
========================================================

Release 1.2 is commit a241142. It was cloned into an empty folder outside the
checkout with ``build/`` linked to an empty folder, and ``make signoff`` ran
there with an empty environment but ``PATH``, ``HOME``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TERM``, 8 threads, from 20:00:32 to
21:43:24 (6,172 s, 102 minutes 52 seconds). It built release 1.1's tile,
release 1.0's top and the ECO on it, and the grade's tile and top, from the
checkout to GDS, ran the sign-off command with its release bars at all four
configurations, every own check on release 1.1's layouts and on the grade's,
and both sets of views. Its last lines::

  mme_tile: SIGNOFF PASS mme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_eco: SIGNOFF PASS boucle_mme_eco: 31 passed; not applicable: lock, antenna, faults
  mme_tile_1250: SIGNOFF PASS mme_tile_1250: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_1250: SIGNOFF PASS boucle_mme_1250: 30 passed; not applicable: lock, frozen, antenna, faults
  build/own_checks_boucle_mme_eco flat_timing: flat_timing PASS
  ...
  build/own_checks_boucle_mme_1250 reset_unknowns: reset_unknowns PASS
  build/views mme_tile views: built
  build/views boucle_mme views: built
  build/views_1.2 mme_tile views: built
  build/views_1.2 boucle_mme views: built

The lock check is not applicable in a clone outside the project folder, as
in ``release_1_1``; it passed at both grade levels in the checkout's record
runs (3 of 3). Every record check passed, so each figure that the command
keeps in ``runs/signoff.csv`` is within its tolerance of the record runs.

Release 1.1 rebuilds byte for byte
----------------------------------

The three final DEFs of release 1.1 are those of ``release_1_1``::

  53eb330fbc1c1dffce3856f972ac0b57c1fcba1fd6eaa269cacf1e9b0ee0ca57  build/mme_tile/final.def
  5e2c6e65c4061270339d4781df161c55a63c4371c19c083e6c1fb9152a55204c  build/boucle_mme/final.def
  563f72cf800550132db54db9471fde08d9461e8f8e18f27204244c38fad0b005  build/boucle_mme_eco/final.def

and its sign-off figures those of ``release_1_1``: setup at SS +40.3 and
+6.1 ps, hold at FF +8.6 and +5.5 ps, IR 0.28% and 1.70% / 1.73%, 12.11 and
227.7 mW.

The grade
---------

The grade's final DEFs are those of the checkout's record runs
(``mme_tile_1250_layout_2`` and ``boucle_mme_1250_layout_4``)::

  2eef9bc0da7b611d4fbb35c8507616703e20293b013d4c9f83f4d6e4b4ee5c3d  build/mme_tile_1250/final.def
  a0f43882841f1952b334ff35dd347a137ed255795c399bcb1be49df3437175f0  build/boucle_mme_1250/final.def

.. list-table::
   :header-rows: 1

   * - figure
     - ``mme_tile_1250``
     - ``boucle_mme_1250``
   * - setup at SS / hold at FF
     - +27.0 / +9.5 ps
     - +9.8 / +1.4 ps
   * - IR drop, VDD / VSS
     - 0.333% / 0.357% (limit 0.5%)
     - 1.93% / 1.96% (limit 2.5%, estimate)
   * - power at TT, workload
     - 13.76 mW
     - 257.8 mW
   * - synthesized cells, die area
     - 15,791, 5,553.2 um2 (goal 5,860)
     - 24,610 of its own, 160,802 um2 (goal 167,500)
   * - bench
     - 512.000 MACs a cycle, back to back 508.03, K = 128 504.00, fixup 17 cycles
     - the same runs
   * - own checks
     -
     - flat timing +14.6 ps setup at SS and +5.8 ps hold at FF, insertion
       465.9 ps, skew 38.0 ps, Vt SLVT 7.1% / 7.5% and RVT 79.7% / 84.6%,
       floorplan, scan flush and reset: all PASS

These are the README's figures of release 1.2 and its table's, and they
equal the record runs' (``runs/mme_tile_1250_signoff.rst``,
``runs/boucle_mme_1250_signoff.rst``, ``runs/grade_own_checks_1.rst``).

Not checked in this run: DRC ran on the command's drawn windows (36 of 64
in a tile, 324 of 1,620 at the top), and the SRAM is a black box with a
typical timing view, as in ``release_1_1``.

CI
--

The first ``.ci/run`` in a clean clone with an empty HOME, at 46c0c18, failed
after 774 s: ``make check-grade`` ran the lock check of the grade's tile
configuration alone, which is not applicable outside the project folder, and
a run that judges nothing fails::

  SIGNOFF FAIL mme_tile_1250 (not signed off): 0 passed, and a run that judges nothing fails; not applicable: lock; ...

Commit e1f9fe2 runs the lock checks beside checks that judge (the tile's
early sign-off and the top configuration's design check); ``.ci/run`` then
passed in a clean clone in 747 s, both runs beside the release run, and
again at 52b2219 in 705 s with nothing else running.
