Earlier releases after release 1.4's changes
============================================

Release 1.4 adds its own make include, patches, design file, layout
scripts and sign-off configuration, and changes only shared files that no
earlier layout reads: the Makefile's sign-off targets, the own checks' make
include (a used-spare list and the GDS comparison), and the fabric offsets
check, whose floor is release 1.1's published figures as corrected in the
integration note. Release 1.1's patches in ``eco/`` and the copy in
``build/eco`` are untouched, since release 1.4's patches sit in
``eco/metal`` and go to ``build/eco_metal``.

After those changes, in the checkout with release 1.3's layouts built, one
make call took every earlier level to its final stage::

  make tile-final tile-abstract top-final eco-final grade-tile-final grade-tile-abstract \
    grade-top-final spares-tile-final spares-tile-abstract spares-top-final

It finished in 1.6 s and ran no tool: every stage stamp, which holds the
checksums of the stage's inputs and settings, was unchanged. The seven final
DEFs then have the SHA-256 sums of the release run ``release_1_3``
(``runs/release_1_3.rst``)::

  53eb330fbc1c1dffce3856f972ac0b57c1fcba1fd6eaa269cacf1e9b0ee0ca57  build/mme_tile/final.def
  5e2c6e65c4061270339d4781df161c55a63c4371c19c083e6c1fb9152a55204c  build/boucle_mme/final.def
  563f72cf800550132db54db9471fde08d9461e8f8e18f27204244c38fad0b005  build/boucle_mme_eco/final.def
  2eef9bc0da7b611d4fbb35c8507616703e20293b013d4c9f83f4d6e4b4ee5c3d  build/mme_tile_1250/final.def
  a0f43882841f1952b334ff35dd347a137ed255795c399bcb1be49df3437175f0  build/boucle_mme_1250/final.def
  31d540a7c0343a9ad713239688516b1ab738fd455e36b75881b82e5ccb746b88  build/mme_tile_spares/final.def
  0ead375d6be2a7d55e72700c6d64220e87aa3ff1f56768d8cbbc33c2f258f8b3  build/boucle_mme_spares/final.def

The stamps prove only that nothing that the stages read changed. The release
run ``release_1_4`` rebuilds every level from a clean clone and compares the
same sums (``runs/release_1_4.rst``). GDS files are not compared byte for
byte, because each carries its write time.
