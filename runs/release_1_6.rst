release_1_6: every release 1.6 product from a clean clone of 4ad32cc
=====================================================================

Release 1.6's sign-off is commit 4ad32cc. It was cloned into an empty folder
outside the checkout, and ``make signoff`` ran there with the Makefile's
defaults and an empty environment but ``PATH``, ``HOME``, ``FLOW_HOME``,
``PDK_ROOT``, ``PYTHON_EXE`` and ``TERM``, from 13:30:41 to 15:58:49 (8,888 s,
2 hours 28 minutes 8 seconds). ``signoff/pending`` was empty, so every
sign-off ran with the release bars. The two chains ran side by side: the
1.12 GHz tile and its sign-off, then the sixteen-tile and twelve-tile tops
side by side; and the 1.25 GHz tile and top. The layout tools ran at 8
threads, the sign-off command at 7 jobs, and at most two top sign-offs at a
time, so the grade's top waited for a slot. The run built the two mended
tiles and the three tops from the patched copies to GDS, ran the sign-off
command at all five configurations, every own check on each product and the
three sets of views. Its last lines, shortened::

  mme_tile_drain: SIGNOFF PASS mme_tile_drain: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_drain: SIGNOFF PASS boucle_mme_drain: 30 passed; not applicable: lock, frozen, antenna, faults
  boucle_mme_12_drain: SIGNOFF PASS boucle_mme_12_drain: 30 passed; not applicable: lock, frozen, antenna, faults
  mme_tile_1250_drain: SIGNOFF PASS mme_tile_1250_drain: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_1250_drain: SIGNOFF PASS boucle_mme_1250_drain: 30 passed; not applicable: lock, frozen, antenna, faults
  build/own_checks_boucle_mme_drain flat_timing: flat_timing PASS
  ...
  build/own_checks_boucle_mme_1250_drain reset_unknowns: reset_unknowns PASS
  build/views_1.6 mme_tile views: built
  ...
  build/views_1.6_1250 boucle_mme views: built
  rc=0 seconds=8888

Every own check of every product passed (19 verdict lines: seven on each
1.12 GHz product and five on the grade), all six sets of views of the three
products were built, and the make call exited 0. The lock check is not
applicable in a clone outside the project folder, as in every earlier
release run; it passed in the checkout's record runs. Every record check
passed, so each figure that the command keeps in ``runs/signoff.csv`` is
within its tolerance of the record runs (``runs/release_1_6_signoff.rst``).

Final DEFs
----------

The five final DEFs equal those that the record sign-offs in the checkout
judged, byte for byte::

  21fb91bead64c463ca492c5cd0013e111655b3d1f2e6999f587cfa86c9e7542d  build/mme_tile_drain/final.def
  d89259c9d163e877c88548ef7cb08b813c362a8a0249ea41988760f256a21707  build/boucle_mme_drain/final.def
  fb8e1fc4171c94cd867551de3ed9c812dc32c84c27d5cb765a7f45785f088719  build/boucle_mme_12_drain/final.def
  3e8e0cb4f1b3afce6521fc645127ea79a2bdcd598104f40e0ede09835db2d592  build/mme_tile_1250_drain/final.def
  6f759945df1acbac89c505e5a061363613814b93e59f5b7316f6f14592f3e627  build/boucle_mme_1250_drain/final.def

The GDS files carry their write time and were not compared byte for byte.
Each top read the tile GDS that its tile's sign-off judged in the same run,
and its levels check passed on it.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - sixteen tiles, 1.12 GHz
     - twelve tiles, 1.12 GHz
     - sixteen tiles, 1.25 GHz
   * - tile setup SS / hold FF
     - +42.2 / +7.4 ps
     - the same tile
     - +25.2 / +7.9 ps
   * - top setup SS / hold FF, func
     - +4.3 / +11.7 ps
     - +10.5 / +9.5 ps
     - +9.8 / +1.4 ps
   * - top hold FF, shift; setup SS, shift
     - +4.2 ps (``scan_en`` to a spare flop's SE); +4,456 ps
     - +9.5 ps; +5,110 ps
     - +1.4 ps; +4,839 ps
   * - throughput (bench)
     - 512.000; back to back 508.031, K = 128 504.002, contention 51
     - 384.000; back to back 378.943, K = 128 374.386, contention 35
     - 512.000; back to back 508.031, K = 128 504.002, contention 51
   * - die, placed cells
     - 160,802 um2, 41,405
     - 129,897 um2, 36,375
     - 161,675 um2, 37,126
   * - mean clock arrival SS / TT / FF, skew, port skew, clock slew at TT
     - 412.9 / 317.6 / 266.6 ps, 38.7, 22.9, 38.0 ps
     - 400.2 / 308.6 / 260.2 ps, 36.5, 20.2, 33.2 ps
     - 396.0 / 305.9 / 258.4 ps, 34.9, 19.1, 33.8 ps
   * - power at TT with the tiles, IR drop (estimate)
     - 230.4 mW, 1.74%
     - 179.8 mW, 1.74%
     - 258.1 mW, 1.99%
   * - flat timing, setup SS / FF, hold SS / FF
     - +4.7 / +197.1, +22.3 / +7.4 ps
     - +17.4 / +205.0, +22.3 / +7.4 ps
     - +6.6 / +136.8, +24.7 / +7.5 ps
   * - insertion, skew across the hierarchy (SS)
     - 467.4 ps, 40.8 ps
     - 449.3 ps, 39.7 ps
     - 446.0 ps, 38.8 ps
   * - Vt mix, tile / top
     - SLVT 4.0% / 5.2%, RVT 87.3% / 90.2%
     - top SLVT 6.6%, RVT 88.1%
     - SLVT 6.9% / 7.2%, RVT 77.5% / 86.3%
   * - DRC, coverage, mutants (control) at the top
     - 0, 100%, 100% (85%)
     - 0, 100%, 100% (85%)
     - 0, 100%, 100% (85%)

Every figure of the sign-offs equals its record run's, apart from the tiles'
mutant figures below. Flat timing here ran
on the sign-off command's own export of each layout, with a parasitics file
a corner; the twelve-tile top's own check in the checkout had read +17.3 ps
of setup at SS, insertion 448.8 ps and skew 40.8 ps.

What differed from the record runs
----------------------------------

At a release the sign-off counts only each configuration's own bench, and
not the tile bench that the tile configurations add for coverage and
mutants. Both tiles' mutant checks therefore read 29 of 30 caught (96.7%,
the bar is 85%) where the record runs read 30 of 30, and their coverage
ran on the top bench alone (still 100% of lines and branches). The survivor
is the same in both tiles' draws::

  note: survivor 19 (all): build/drain/rtl/tile_drain_buffer.sv:122: u_drain.row_reserved[1] stuck at 0 (Yosys's $dff, pin Q, bit 1 of 4)

The tile bench catches it at once: on a copy of the mended RTL with that
register bit held at 0, ``test=drain`` fails at cycle 40 with ``op_ready 1,
expected 0``, and so do ``test=random``, ``test=reset``, ``test=port_hold``
and ``test=pause``, while ``test=stream`` passes (it never waits for a
row). The top bench does not see it. At the top a collector holds
``acc_ready`` low inside a partial only after its word 0, so rows 1 to 3
of a partial always leave at one word a cycle, and a row-1 beat of the next
partial that goes in early is written only after row 1 has left. It then
only moves a few cycles of a tile's stall from its row-1 beat to its row-2
beat, which changes no result and no rate, and every stall stays inside the
bench's bounds. That it changes no result was reasoned, not proved. A top
bench case that pins each beat's handshake cycle in a run of short partials
would catch it; that case is not written yet (``tb/README.rst``, section
Release 1.6).
