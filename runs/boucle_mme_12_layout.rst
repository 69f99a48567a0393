boucle_mme_12 layout 1: the twelve-tile top, first synthesis to GDS
===================================================================

The first layout of release 1.5 ran in the checkout at 893 ps from its first
step, with ``make top12-synth``, ``top12-place``, ``top12-congestion``,
``top12-picture``, ``top12-grt``, then ``top12-final top12-gds
top12-routed-picture`` (8 threads), on release 1.3's tile views and with
release 1.3's top settings (spare clusters, port buffer drive, global-route
reserve on M6 and M7, the ECO's operand hold rebuild, and the fabric hold
floors). The scripts were those of commit d9d2793. Figures are the flow's own
reports at one corner a session on its own extraction; the sign-off's are in
``runs/boucle_mme_12_signoff.rst``.

Synthesis gave 23,787 cells of the top's own (8,853 registers, 45,545 um2 of
cell area with the tiles as black boxes), against a ceiling of 32,000 and
26,767 for release 1.0's sixteen-tile top synthesized from the same scripts.
Its estimate missed 893 ps by 1 ps, at the path from tile 1's ``op_ready`` to
the port.

Floorplan and placement
-----------------------

The floorplan is 357.696 x 363.150 um (129,897 um2), the 4 x 3 array with
11.88 um channels, the 12 um ring and the 92.07 um strip, the SRAMs mirrored
about the centre line, 231 VDD and 210 VSS feed points under the bumps. The
placed top passed every floorplan check (``make top12-check``: 12 tiles in 4
columns x 3 rows, orientations, channels 11.880 um, ring 12.000 / 11.976 /
11.862 um, SRAMs upright and facing, pins by side (1,810 pins), layers,
keep-outs, bumps). Spare insertion put 60 clusters (1,140 cells) in the strip
and 13 channel groups (39 cells), where the sixteen-tile top has 18.

.. image:: ../doc/images/boucle_mme_12_placed.png
   :width: 420

The strip's logic fills the same place as in the sixteen-tile top, between
and beside the SRAMs, with the channels and ring free. The trial global route
of the placed top left 7 congested gcell edges (123 in release 1.3's top),
and its estimate of setup was +19.1 ps.

Clock tree
----------

The trunk has 4 buffers and turns at (178.86, 43.10) under the centre line;
the root stands on the middle row's leaf line at (178.86, 184.43). The strip
branch carries 86 clock gates on its tap and 1,833 registers behind the free
buffer. After the tree (placement parasitics):

.. list-table::
   :header-rows: 1

   * - corner
     - tile clock pins
     - insertion to any flop, skew
     - setup / hold
   * - SS
     - 277.4 to 284.8 ps
     - 445.7 ps, 28.2 ps
     - +6.1 / +35.0 ps
   * - FF
     - 196.7 to 200.4 ps
     - 290.0 ps, 24.5 ps
     - +190.5 / +8.0 ps

The twelve tile pins lie within 7.4 ps of each other at SS, so the two
quarter nodes of each side, one with four leaves and one with two, differ by
little.

Global and detailed routing
---------------------------

Global routing with the repairs read +0.6 ps of setup at SS and +12.9 ps of
hold at FF, and left 17 tracks over on 17 gcell edges, each one track over,
all in the strip between x = 196 and 207 um and y = 65 and 70 um, beside
the east SRAM's pins (for example capacity 2, usage 3 at (196.08, 65.55)).
The detailed router has the quarter of M2 to M5 that global routing keeps
back there, as in release 1.3's top, which went to detailed routing with 81
such tracks and routed clean. Detailed routing ended with 0 violations and
0 antenna violations. The worst setup paths at global route were operand
inputs with four or five hold buffers from the fabric floors, which the ECO
rebuilds on extracted wires.

The ECO found setup -14.7 ps at SS on extracted wires before its work,
reset the strip's delay (lag -22.3 ps at SS to -6.8 ps), rebuilt the 3,712
operand hold buffers (2,216 cells fewer in all) and ended at +24.2 ps.

.. list-table:: First routed run, flow timing on its extraction
   :header-rows: 1

   * - figure
     - boucle_mme_12 layout 1
   * - setup SS / hold FF, func
     - +23.1 / +13.8 ps (hold SS +36.1 ps)
   * - setup SS / FF, shift
     - +5,336.7 / +6,143.3 ps
   * - insertion, skew SS
     - 428.8 ps, 35.9 ps (FF 268.8 ps, 27.2 ps)
   * - tile clock pins SS / FF
     - 253.0 to 265.2 ps / 164.0 to 171.7 ps
   * - cells, area
     - 35,644 placed cells, 6,015.8 um2 of standard cells
   * - Vt mix
     - RVT 90.6%, LVT 4.1%, SLVT 5.3%
   * - static IR drop (estimate, SRAMs at 8 mW)
     - 1.20% VDD, 1.38% VSS
   * - detailed route
     - 0 violations, 0 antenna

The worst setup path at SS runs from tile 2 to ``op_ready[2]``; the worst
hold path at FF is inside column 3's collector (``partial_slot[5]`` to
``owner_table[8]``).

.. image:: ../doc/images/boucle_mme_12_routed.png
   :width: 420

The flow's floorplan check (``flow/boucle_mme/check_floorplan.py`` with
``--tiles 12``, as ``make top12-check`` runs it on the placed DEF) passes on
the final DEF too, with every line as at placement: pin sides, layers,
keep-outs (channel and ring contents), SRAM orientation and bumps. Given a
tile count that the DEF does not hold, it fails: ``--tiles 16`` on this DEF
gives "FAIL tiles: 12 tiles placed, 16 in the netlist", and ``--tiles 12`` on
release 1.4's final DEF "FAIL tiles: 16 tiles placed, 12 in the netlist".

This layout went to sign-off as it stands (``runs/boucle_mme_12_signoff.rst``).
