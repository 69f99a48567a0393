release_1_4: every product from a clean clone of de6e08d
========================================================

Release 1.4's sign-off is commit de6e08d. It was cloned into an empty folder
outside the checkout with ``build/`` linked to an empty folder, and ``make
signoff`` ran there with the Makefile's defaults and an empty environment but
``PATH``, ``HOME``, ``FLOW_HOME``, ``PDK_ROOT``, ``PYTHON_EXE`` and ``TERM``,
from 12:24:24 to 15:04:05 (9,581 s, 159 minutes 41 seconds). The two chains
ran side by side, releases 1.1 and 1.2 in one and releases 1.3 and 1.4 in the
other, with the layout tools at 8 threads and the sign-off command at 7 jobs
in each. A top's sign-off peaked at 13.9 GB, so two side by side fit the
machine's 47 GB. The run built release 1.1's tile, release 1.0's top and the
ECO on it, the grade's tile and top, release 1.3's tile and top and release
1.4's fix from the checkout to GDS, ran the sign-off command with its
release bars at all seven configurations, every own check on each product
and the four sets of views. Its last lines, shortened::

  mme_tile: SIGNOFF PASS mme_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_eco: SIGNOFF PASS boucle_mme_eco: 31 passed; not applicable: lock, antenna, faults
  mme_tile_1250: SIGNOFF PASS mme_tile_1250: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_1250: SIGNOFF PASS boucle_mme_1250: 30 passed; not applicable: lock, frozen, antenna, faults
  mme_tile_spares: SIGNOFF PASS mme_tile_spares: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
  boucle_mme_spares: SIGNOFF PASS boucle_mme_spares: 30 passed; not applicable: lock, frozen, antenna, faults
  boucle_mme_metal: SIGNOFF PASS boucle_mme_metal: 31 passed; not applicable: lock, antenna, faults
  ...
  build/own_checks_boucle_mme_metal spare_check: spare_check PASS
  build/own_checks_boucle_mme_metal fabric_offsets: fabric_offsets PASS
  build/own_checks_boucle_mme_metal gds_compare: gds_compare PASS
  ...
  build/views_1.4 boucle_mme views: built

Every own check of every product passed (36 verdict lines), and the make
call exited 0. The lock check is not applicable in a clone outside the
project folder, as in every earlier release run; it passed in the
checkout's record runs. Every record check passed, so each figure that the
command keeps in ``runs/signoff.csv`` is within its tolerance of the record
runs (release 1.4's: ``boucle_mme_metal_signoff_2``).

Final DEFs
----------

The seven final DEFs of releases 1.0 to 1.3 are those of ``release_1_3``, and
release 1.4's is that of the checkout's record layout
(``boucle_mme_metal_layout_1`` and ``_2``)::

  53eb330fbc1c1dffce3856f972ac0b57c1fcba1fd6eaa269cacf1e9b0ee0ca57  build/mme_tile/final.def
  5e2c6e65c4061270339d4781df161c55a63c4371c19c083e6c1fb9152a55204c  build/boucle_mme/final.def
  563f72cf800550132db54db9471fde08d9461e8f8e18f27204244c38fad0b005  build/boucle_mme_eco/final.def
  2eef9bc0da7b611d4fbb35c8507616703e20293b013d4c9f83f4d6e4b4ee5c3d  build/mme_tile_1250/final.def
  a0f43882841f1952b334ff35dd347a137ed255795c399bcb1be49df3437175f0  build/boucle_mme_1250/final.def
  31d540a7c0343a9ad713239688516b1ab738fd455e36b75881b82e5ccb746b88  build/mme_tile_spares/final.def
  0ead375d6be2a7d55e72700c6d64220e87aa3ff1f56768d8cbbc33c2f258f8b3  build/boucle_mme_spares/final.def
  04759e3f313798cb731988f0a819b1cced8e090a7653400200917d259e1c9a0a  build/boucle_mme_metal/final.def

The GDS files carry their write time and were not compared byte for byte.
Release 1.4's top read the tile GDS that release 1.3's tile sign-off judged
in the same run, and its levels check passed on it.

Release 1.4's figures
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.4 (``release_1_4``)
   * - top setup at SS / hold at FF (sign-off)
     - +19.5 / +8.8 ps; hold at SS +28.4 ps, shift setup +4,972 ps
   * - tile setup at SS / hold at FF (release 1.3's tile)
     - +39.1 / +7.3 ps
   * - frozen, goals
     - 11 of 11 (base layers, placement, ports, pins, pin order, outline,
       clock tree, M8, V7, M9, V8 unchanged); 7 of 7 (0 cells added,
       removed, resized or moved, 9 nets rerouted, die area, throughput)
   * - flat timing, SS / FF
     - setup +16.8 / +170.4 ps, hold +23.6 / +7.2 ps; insertion 442.9 ps,
       skew 32.6 ps
   * - mean clock arrival SS / TT / FF, skew, port skew, clock slew at TT
     - 399.7 / 304.5 / 253.4 ps, 26.0 ps, 15.4 ps, 32.5 ps
   * - IR drop (SRAMs at 8 mW, estimate), power with the tiles
     - 1.75%, 231.3 mW
   * - Vt mix, top
     - SLVT 6.4%, RVT 88.5%
   * - DRC
     - 0
   * - bench, coverage, mutants (top / tile)
     - 512.000 MACs a cycle; 100% lines and branches; 100% and 85% / 29 of
       30 (96.7%) and 100%
   * - spares used
     - ``spare_4_and2``, ``spare_4_ao22``, ``spare_4_nand2_0``,
       ``spare_4_inv_0``
   * - masks changed
     - M1 to M5 and V1 to V4
   * - fabric offsets at FF (inputs early / outputs late), against the floor
     - operand 26.2 / 127.0 (20.7 / 85.7), command 66.4 / 132.0
       (21.4 / 71.7), result 56.0 / 55.3 (20.8 / 28.1), other 58.0 / 84.6
       (33.9 / 45.5)

At a release the sign-off command does not count the tile's own bench, so
the tile's mutants read 29 of 30 here, with ``row_reserved[1]`` of
``tile_drain_buffer`` stuck at 0 surviving, which only ``mme_tile_tb``
catches (``tb/README.rst``). The fabric offsets are release 1.3's within
0.12 ps (integration note, section Release 1.4). The flat timing here ran on
the sign-off command's own export of each layout; the checkout's first own
check of release 1.4 ran before any sign-off of it and took the flow's
extraction, so it read setup +17.0 ps at SS and insertion 444.2 ps.
