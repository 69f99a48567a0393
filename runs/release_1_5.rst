release_1_5: every product from a clean clone of 6428b2b
========================================================

Release 1.5's sign-off is commit 6428b2b. It was cloned into an empty folder
outside the checkout with ``build/`` linked to an empty folder, and ``make
signoff`` ran there with the Makefile's defaults and an empty environment but
``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TERM``,
from 21:11:18 to 00:29:04 the next day (11,866 s, 3 hours 17 minutes 46 seconds). The three chains ran side by side: releases
1.1 and 1.2 in one; release 1.3's tile and its sign-off, then releases 1.3
and 1.4 in one chain beside release 1.5 in another. The layout tools ran at
8 threads, the sign-off command at 7 jobs, and at most two top sign-offs at
a time. The run built release 1.1's tile, release 1.0's top and the ECO on
it, the grade's tile and top, release 1.3's tile and top, release 1.4's fix
and release 1.5's twelve-tile top from the checkout to GDS, ran the sign-off
command with its release bars at all eight configurations, every own check
on each product and the five sets of views. Its last lines, shortened::

  mme_tile: SIGNOFF PASS mme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_eco: SIGNOFF PASS boucle_mme_eco: 31 passed; not applicable: lock, antenna, faults
  mme_tile_1250: SIGNOFF PASS mme_tile_1250: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_1250: SIGNOFF PASS boucle_mme_1250: 30 passed; not applicable: lock, frozen, antenna, faults
  mme_tile_spares: SIGNOFF PASS mme_tile_spares: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_spares: SIGNOFF PASS boucle_mme_spares: 30 passed; not applicable: lock, frozen, antenna, faults
  boucle_mme_metal: SIGNOFF PASS boucle_mme_metal: 31 passed; not applicable: lock, antenna, faults
  boucle_mme_12: SIGNOFF PASS boucle_mme_12: 30 passed; not applicable: lock, frozen, antenna, faults
  ...
  build/own_checks_boucle_mme_12 fabric_offsets: fabric_offsets PASS
  ...
  build/views_1.5 boucle_mme_12 views: built

Every own check of every product passed (32 verdict lines), and the make call exited 0.
The lock check is not applicable in a clone outside the project folder, as
in every earlier release run; it passed in the checkout's record runs. Every
record check passed, so each figure that the command keeps in
``runs/signoff.csv`` is within its tolerance of the record runs (release
1.5's: ``boucle_mme_12_signoff_2``).

The first run of the same kind, from commit 9dd2f16 at 20:32:54, ran three
top sign-offs side by side (release 1.1's ECO, release 1.3's top and release
1.5's) from about 20:46. At about 20:52 the machine's 47 GB ran out and the
kernel killed one process of release 1.3's top sign-off (10.9 GB resident),
whose log then stopped after its ``equiv`` check. That run was stopped. The
Makefile now lets at most two top sign-offs run at a time (``SIGNOFF_SLOTS``,
commit 6428b2b), and this run is the one that counts.

Final DEFs
----------

The eight final DEFs of releases 1.0 to 1.4 are those of ``release_1_4``,
byte for byte, and release 1.5's equals the checkout's layout 1
(``runs/boucle_mme_12_layout.rst``)::

  53eb330fbc1c1dffce3856f972ac0b57c1fcba1fd6eaa269cacf1e9b0ee0ca57  build/mme_tile/final.def
  5e2c6e65c4061270339d4781df161c55a63c4371c19c083e6c1fb9152a55204c  build/boucle_mme/final.def
  563f72cf800550132db54db9471fde08d9461e8f8e18f27204244c38fad0b005  build/boucle_mme_eco/final.def
  2eef9bc0da7b611d4fbb35c8507616703e20293b013d4c9f83f4d6e4b4ee5c3d  build/mme_tile_1250/final.def
  a0f43882841f1952b334ff35dd347a137ed255795c399bcb1be49df3437175f0  build/boucle_mme_1250/final.def
  31d540a7c0343a9ad713239688516b1ab738fd455e36b75881b82e5ccb746b88  build/mme_tile_spares/final.def
  0ead375d6be2a7d55e72700c6d64220e87aa3ff1f56768d8cbbc33c2f258f8b3  build/boucle_mme_spares/final.def
  04759e3f313798cb731988f0a819b1cced8e090a7653400200917d259e1c9a0a  build/boucle_mme_metal/final.def
  6bac809ebe53249a2ca735e725eb229a7c95a6977d7637eb301b3d6694a3f8a3  build/boucle_mme_12/final.def

The GDS files carry their write time and were not compared byte for byte.
Release 1.5's top read the tile GDS that release 1.3's tile sign-off judged
in the same run, and its levels check passed on it.

Release 1.5's figures
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (``release_1_5``)
     - release 1.4 (``release_1_4``)
   * - top setup at SS / hold at FF (sign-off)
     - +24.2 / +13.1 ps; hold at SS +35.5 ps, shift setup +5,347 ps
     - +19.5 / +8.8 ps; hold at SS +28.4 ps, shift setup +4,972 ps
   * - throughput (bench)
     - 384.000 MACs a cycle at B = 48; 383.909 at B = 64 against 383.909
       predicted; back to back 378.943, K = 128 374.386, as predicted
     - 512.000 at B = 64
   * - die
     - 129,897 um2 (goal at most 130,700)
     - 160,802 um2
   * - flat timing, SS / FF
     - setup +30.8 / +213.5 ps, hold +23.6 / +7.2 ps; insertion 426.5 ps,
       skew 43.8 ps
     - setup +16.8 / +170.4 ps, hold +23.6 / +7.2 ps; insertion 442.9 ps,
       skew 32.6 ps
   * - mean clock arrival SS / TT / FF, skew, port skew, clock slew at TT
     - 379.9 / 290.6 / 242.9 ps, 30.6 ps, 17.5 ps, 34.1 ps
     - 399.7 / 304.5 / 253.4 ps, 26.0 ps, 15.4 ps, 32.5 ps
   * - IR drop (SRAMs at 8 mW, estimate), power with the tiles
     - 1.75%, 180.8 mW
     - 1.75%, 231.3 mW
   * - Vt mix, top
     - SLVT 5.3%, RVT 90.6%
     - SLVT 6.4%, RVT 88.5%
   * - cells
     - 23,773 at synthesis, 35,644 placed
     - 26,752 at synthesis, 40,539 placed
   * - DRC
     - 0
     - 0
   * - bench, coverage, mutants
     - 100% lines and branches; 100% and 90% in control
     - 100% lines and branches; 100% and 85% in control
   * - fabric offsets at FF (inputs early / outputs late), own mean
     - operand 33.3 / 119.2, command 62.4 / 134.1, result 49.2 / 53.7,
       other 64.3 / 85.2 ps, no floor
     - operand 26.2 / 127.0, command 66.4 / 132.0, result 56.0 / 55.3,
       other 58.0 / 84.6 ps, against release 1.1's floor

Every release 1.5 figure of the sign-off equals its record run's. The flat
timing here ran on the sign-off command's own export of the layout, with a
parasitics file a corner; the checkout's own check on layout 1 took the
flow's extraction and read setup +24.2 ps at SS, insertion 428.8 ps and skew
46.2 ps.
