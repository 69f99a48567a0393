release_1_1_rebuild: release 1.1 rebuilds byte for byte after the grade's changes
=================================================================================

The grade shares release 1.1's make includes and layout scripts. The changes
that it needed in them (overridable build folders, constraints and settings
files in ``tools/flow.mk`` and ``tools/top.mk``, the settings hook in
``flow/boucle_mme/setup.tcl``, the port-buffer, strip-balance and hold-margin
switches in ``place.tcl``, ``strip_lags.tcl`` and ``eco.tcl``, and the tile
level and SRAM power of the IR estimate in ``final.tcl``) leave every default
as it was. To show it, ``make top-final eco-final`` ran in the checkout at
commit 23eccf7 with 8 threads. Every stage of the top and of the ECO saw its
inputs changed and ran again (2 minutes), and the tile's stamps were
unchanged, so it did not::

  top floorplan: inputs changed
  ...
  top final: inputs changed
  eco synth: inputs changed
  ...
  eco final: inputs changed

The final DEFs are byte for byte those of the clean clone of ``release_1_1``
(SHA-256)::

  53eb330fbc1c1dffce3856f972ac0b57c1fcba1fd6eaa269cacf1e9b0ee0ca57  build/mme_tile/final.def
  5e2c6e65c4061270339d4781df161c55a63c4371c19c083e6c1fb9152a55204c  build/boucle_mme/final.def
  563f72cf800550132db54db9471fde08d9461e8f8e18f27204244c38fad0b005  build/boucle_mme_eco/final.def

The release run of the grade, ``release_1_2``, rebuilt release 1.1 again
from a clean clone and compares the same three files (``runs/release_1_2.rst``).
