release_1_3_rebuild: releases 1.0 to 1.2 after release 1.3's changes
====================================================================

Release 1.3 changed scripts that the earlier releases share: the top's
placement (a hook for the spares, and spare cells held in the channels'
clean-up), global routing (a setting for the M6 and M7 reserve), the repair
after the tree, on global routes and in the ECO (hold repair through a
procedure that applies per-stream floors where the settings give them, and
ECO settings of its own), and the make include's stamps (placement hooks).
Where the settings of releases 1.0 to 1.2 give none of these, the scripts run
the same commands as before.

In the checkout, with every release 1.3 commit up to 1629e83 and the layouts
of ``release_1_2`` in ``build/``, ``make tile-final tile-abstract top-final
eco-final grade-tile-final grade-tile-abstract grade-top-final`` (8 threads)
ran again every stage whose inputs had changed: the two tiles' stamps were
unchanged, and both tops ran again from the floorplan, and the ECO on
release 1.0's top after them. The five final DEFs equal those of
``release_1_2`` byte for byte::

  53eb330fbc1c1dffce3856f972ac0b57c1fcba1fd6eaa269cacf1e9b0ee0ca57  build/mme_tile/final.def
  5e2c6e65c4061270339d4781df161c55a63c4371c19c083e6c1fb9152a55204c  build/boucle_mme/final.def
  563f72cf800550132db54db9471fde08d9461e8f8e18f27204244c38fad0b005  build/boucle_mme_eco/final.def
  2eef9bc0da7b611d4fbb35c8507616703e20293b013d4c9f83f4d6e4b4ee5c3d  build/mme_tile_1250/final.def
  a0f43882841f1952b334ff35dd347a137ed255795c399bcb1be49df3437175f0  build/boucle_mme_1250/final.def

The views of those releases change (their SDC views are now flat, one a mode
and corner, ``runs/sdc_views_1.rst``); their layouts do not. The release run
from a clean clone compares the same DEFs again (``runs/release_1_3.rst``).
