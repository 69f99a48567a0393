Earlier releases after the top scripts took the row count
==========================================================

Release 1.5 lays out the twelve-tile top with the sixteen-tile top's own
scripts. The floorplan, clock tree and floorplan check now count the tile
instances of the netlist and take the number of rows from them, the top
module's name comes from the make variable ``TOP_NAME`` (``boucle_mme``
unless set), which the layout setup and the synthesis script read, and a
comment of the power grid script no longer counts the tiles. Every top stage of every earlier
release reads one of these files, so every top stamp changed, while the tile
flows read none of them.

In the checkout with release 1.4's layouts built, each earlier top was then
rebuilt from synthesis to its final database, one after the other at 8
threads::

  make top-final        18:42:59   synthesis, floorplan ... final: all stages ran
  make eco-final        18:44:22   the ECO's synthesis, patch, layout and final
  make grade-top-final  18:44:50   all stages of the grade's top
  make spares-top-final 18:46:42   all stages of release 1.3's top
  make metal-final      18:48:50   the fix's synthesis, layout and final; done 18:49:38

Every log line "inputs changed" was printed for each top stage, so each tool
ran again. The eight final DEFs then had the SHA-256 sums of the release run
``release_1_4`` (``runs/release_1_4.rst``), byte for byte::

  53eb330fbc1c1dffce3856f972ac0b57c1fcba1fd6eaa269cacf1e9b0ee0ca57  build/mme_tile/final.def
  5e2c6e65c4061270339d4781df161c55a63c4371c19c083e6c1fb9152a55204c  build/boucle_mme/final.def
  563f72cf800550132db54db9471fde08d9461e8f8e18f27204244c38fad0b005  build/boucle_mme_eco/final.def
  2eef9bc0da7b611d4fbb35c8507616703e20293b013d4c9f83f4d6e4b4ee5c3d  build/mme_tile_1250/final.def
  a0f43882841f1952b334ff35dd347a137ed255795c399bcb1be49df3437175f0  build/boucle_mme_1250/final.def
  31d540a7c0343a9ad713239688516b1ab738fd455e36b75881b82e5ccb746b88  build/mme_tile_spares/final.def
  0ead375d6be2a7d55e72700c6d64220e87aa3ff1f56768d8cbbc33c2f258f8b3  build/boucle_mme_spares/final.def
  04759e3f313798cb731988f0a819b1cced8e090a7653400200917d259e1c9a0a  build/boucle_mme_metal/final.def

With four rows the new expressions give the old numbers exactly (for
example ``$tile_rows * $tile_height`` with ``tile_rows`` 4 for the literal
4), and the sums confirm it. The tiles' DEFs are listed for completeness;
their stamps did not change and their flows did not run. GDS files carry
their write time and were not compared. A release run from a clean clone
compares the same sums again.
