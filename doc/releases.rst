Boucle-MME releases
===================

Release 1.0 is the engine as first signed off. Release 1.1 adds the CLEAR
command as an ECO on release 1.0's routed top, release 1.2 is a 1.25 GHz
speed grade of release 1.1, and release 1.3 is release 1.1 laid out again
with spare cells. Release 1.4 is a metal-only fix on release 1.3, and release
1.5 a twelve-tile derivative with release 1.4's function on release 1.3's
tile. Release 1.6 mends the tile's drain buffer in the three products that
the project delivers, the sixteen-tile engine with release 1.4's function,
the twelve-tile engine and the 1.25 GHz grade, each laid out again at both
levels. Every release up to 1.5 builds from the one checkout, and each change
has left the earlier releases' final DEFs byte for byte as released. The
README gives release 1.6's targets against their measured results.

Release 1.6: the drain buffer mend
----------------------------------

Release 1.6 mends the tile's drain buffer, which offered a partial's word 0
before its row-3 beat had arrived, so that a collector could wait inside a
partial for that tile's operand stream. A pause on one tile then stalled the
other tiles of its column for the length of the pause, and a fabric that
offers one beat at a time could hang the engine. The mended tile offers word
0 only once the row-3 beat has been taken (the Boucle-MME specification,
section Release 1.6). Every product that the project delivers carries it:

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - product
     - function of
     - top
     - tile
   * - sixteen tiles, 1.12 GHz
     - release 1.4
     - ``boucle_mme_drain``
     - ``mme_tile_drain``
   * - twelve tiles, 1.12 GHz
     - release 1.5
     - ``boucle_mme_12_drain``
     - ``mme_tile_drain``
   * - sixteen tiles, 1.25 GHz
     - release 1.2
     - ``boucle_mme_1250_drain``
     - ``mme_tile_1250_drain``

Releases 1.0 to 1.5 lack the mend and stay as released. Their targets
(``make signoff-1.0`` to ``make signoff-1.5``) are outside ``make signoff``
and ``make ci`` and last ran in release 1.5's release run, at commit 6428b2b
(``runs/release_1_5.rst``), with release 1.1's ECO and release 1.4's metal
fix, which release 1.6's layouts do not need.

.. image:: images/boucle_mme_drain_routed.png
   :width: 420

The picture is the routed sixteen-tile top of release 1.6 (``make
drain-picture``, with the twelve-tile and 1.25 GHz tops in
``doc/images/boucle_mme_12_drain_routed.png`` and
``doc/images/boucle_mme_1250_drain_routed.png``).

How it is made
~~~~~~~~~~~~~~

``make drain-copy``, ``drain12-copy`` and ``drain1250-copy`` copy the patched
copies of releases 1.4, 1.5 and 1.1 and apply the patches of ``eco/drain``:
three for the tile's RTL, one for the top bench and one for the tile bench.
Each level is synthesized from its copy and laid out with the scripts and
settings of the release that it mends, in build folders of their own. The
1.12 GHz tile adds a repair of its scan outputs behind the clock tree
(``flow/mme_tile_drain``). The review of the mend found a one-cycle loss at
every hand-over of its first form, which the RTL patch then removed
(``doc/design_review.rst``, rows 77 and 78). The new bench cases and their
failures on the unmended engine are in ``runs/drain_bench_1.rst``, the
layouts in ``runs/release_1_6_layout.rst`` and the sign-offs in
``runs/release_1_6_signoff.rst``.

Figures and status
~~~~~~~~~~~~~~~~~~

Every level of the three products reads SIGNOFF PASS in its record
sign-off in the checkout, without the release bars: the 1.12 GHz tile
(setup +42.2 ps at SS, hold +7.4 ps at FF), the 1.25 GHz tile (+25.2 and
+7.9 ps), the sixteen-tile top (+4.3 and +11.7 ps, 512 MACs a cycle,
160,802 um2, 230.4 mW, IR 1.74%), the twelve-tile top (+10.5 and +9.5 ps, 384 MACs a cycle, 129,897 um2,
179.8 mW, IR 1.74%) and the 1.25 GHz top (+9.8 and +1.4 ps at 800 ps, 512
MACs a cycle, 161,675 um2, 258.1 mW, IR 1.99%). Every own check passes on
all three products. The grade's top was laid out a sixth time, because on
its round 2 layout flat timing read -6.2 ps of hold at FF on 47 result
outputs, against a port reference that flat timing takes in a tile; its
result outputs are now repaired to a hold floor of 45 ps
(``runs/release_1_6_layout.rst``).

Release 1.6's sign-off is commit 4ad32cc. One ``make signoff`` in a clean
clone of it, with the Makefile's defaults (two chains side by side, the
layout tools at 8 threads, the sign-off at 7 jobs and at most two top
sign-offs at a time), built and signed off every product in 148 minutes 8
seconds (run ``release_1_6``, ``runs/release_1_6.rst``): SIGNOFF PASS with
the release bars at all five configurations, every own check passing on
each product, the three products' views built, and the five final DEFs
byte for byte those of the record sign-offs. Without the tile bench, which a
release does not count, both tiles' mutant checks read 29 of 30, and the
survivor (``row_reserved[1]`` stuck at 0) is listed in ``tb/README.rst``.

Control mutant 96, the one survivor that the mend brought, is proved
equivalent to the RTL by ``formal/drain_word0`` (``make check-formal``, part
of ``make ci``), whose run on the unmended rule fails with a
counterexample.

The landing checks (``make ci``), which judge release 1.6 alone, passed in
a clean clone with an empty HOME at commit 9af35be in 1,296 s (21 min 36 s),
with the formal proof, on an otherwise idle machine; earlier, without it, at
49c8557 in 1,220 s and at 66ab18b in 1,431 s beside two top sign-offs.

Release 1.5: the twelve-tile derivative
---------------------------------------

Release 1.5 is the engine with twelve tiles in a 4 x 3 array,
``boucle_mme_12``, for the accelerator's lower-cost parts (the Boucle-MME
specification, section Release 1.5). A hand-written top module instantiates
release 1.4's engine with ``NUM_TILES`` = 12, and the tile is release 1.3's
as released. Every target holds at 893 ps except the two that follow from
the tile count, 384 MACs a cycle and the outline of 357.696 x 363.150 um. The
review of its plan is rows 62 to 65 of ``doc/design_review.rst``, the faults
in the plan's figures that the specification found rows 66 to 71, and the
review of the specification's section rows 72 to 76.

.. image:: images/boucle_mme_12_routed.png
   :width: 420

The picture is the routed top of layout 1 (``make derivative-picture``).

How it is made
~~~~~~~~~~~~~~

``make derivative-copy`` copies release 1.4's patched copy to
``build/derivative`` and adds ``derivative/rtl/boucle_mme_12.sv`` and the
bench patch of ``derivative/tb``, applied after release 1.4's. The top's own
scripts lay it out in ``build/boucle_mme_12`` (``make top12-STAGE``): the
floorplan, pins, grid, clock tree, spare insertion and floorplan check count
the tile instances of the netlist and take three rows from them, so one set
of scripts lays out both engines. After that change every earlier top was
rebuilt from synthesis and gave release 1.4's final DEFs byte for byte
(``runs/release_1_5_rebuild.rst``). The clock tree keeps the H-tree's
geometry with its root on the middle row's leaf line, so every leaf has
571.2 um of route, one tile pitch less than at sixteen tiles. The derivative
needed no RTL change; its bench at twelve tiles first failed on a simulator
fault in the bench's own code and then on the sixteen-tile figures, which
the specification derives again (``runs/bench_12.rst``).

Figures
~~~~~~~

The first layout (``runs/boucle_mme_12_layout.rst``) went to sign-off as it
stood. Its record sign-off ``boucle_mme_12_signoff_2``
(``runs/boucle_mme_12_signoff.rst``) reads SIGNOFF PASS with 30 checks
passed: setup +24.2 ps at SS, hold +13.1 ps at FF, 180.8 mW, static IR drop
1.75% (estimate), 384 MACs a cycle at B = 48 and 383.909 at B = 64 against
the specification's prediction of 383.909, die 129,897 um2, DRC 0,
equivalence of the layout's netlist with the derivative's RTL, mutants 100%
and 90% in control, coverage 100%. Every own check passed on the layout
(flat timing setup +24.2 ps at SS and hold +7.2 ps at FF, insertion 428.8 ps
and skew 46.2 ps across the hierarchy, the Vt mix, the floorplan, scan
flush through all ten chains, the reset check with 40 controls, the spare
check and the fabric offsets from its own views), and its views were built
(``make views-1.5``).

Release 1.5's sign-off is commit 6428b2b. One ``make signoff`` in a clean
clone of it, with the Makefile's defaults (three chains side by side, the
layout tools at 8 threads, the sign-off at 7 jobs and at most two top
sign-offs at a time), built and signed off every product in 197 minutes 46
seconds (run ``release_1_5``, ``runs/release_1_5.rst``): SIGNOFF PASS with
the release bars at all eight configurations, every own check passing on
each product, the five sets of views built, the eight earlier final DEFs
byte for byte those of ``release_1_4`` and release 1.5's that of layout 1.
Its figures equal those above; its flat timing, on the sign-off's own
export, reads setup +30.8 ps at SS and +213.5 ps at FF, hold +23.6 and
+7.2 ps, insertion 426.5 ps and skew 43.8 ps. A first run of the same kind
ran three top sign-offs at once and ran out of memory, so it was stopped.

Release 1.4: command handling after an error
--------------------------------------------

Release 1.4 drops every JOB and CONFIG packet taken while ``cmd_error`` is
high, until a CLEAR, so that a command stream that has fallen out of step
with the driver runs no misread job (the Boucle-MME interface, section
Packets after an error). It is a metal-only fix on release 1.3's routed top.
Its logic is four of release 1.3's spare cells, wired in metal and vias, and
the base layers and the tile stay as they are (the Boucle-MME specification,
section Release 1.4). The review of its plan is rows 47 to 51 of
``doc/design_review.rst``, and the review of the specification's section
rows 52 to 61.

.. image:: images/boucle_mme_metal_fix.png
   :width: 420

The picture is the corner of the strip that the fix touches (``make
fix-picture``): cluster 4's four used spares near the bottom and the nine
nets whose wires changed, highlighted, running up to the decoder's gates.

How it is made
~~~~~~~~~~~~~~

The decoder patch and the bench patch are in ``eco/metal``, which ``make
metal-copy`` applies after release 1.1's patches to ``build/eco_metal``. The
patched RTL is synthesized with the top's script. ``scripts/metal_patch.py``
compares that synthesis with release 1.3's routed netlist and finds 80
registers with a new next state (decoder 25, splitter 23, converter arbiter
32) and the three nets that carry the rule's terms (``job_start``,
``config_apply`` and the packet register's hold term). The layout script
``flow/boucle_mme_metal/metal_eco.tcl`` gates each of them with an AND of the
flag's QN from cluster 4 (``spare_4_and2``, ``spare_4_ao22`` with its B
inputs tied, ``spare_4_nand2_0`` with ``spare_4_inv_0``), moves every load,
destroys the wires of the 9 nets whose pins changed and routes them by an
incremental global route and a detailed route. The router moved no other
net, and the final DEF differs from release 1.3's in those 9 nets alone
(``runs/boucle_mme_metal_layout.rst``).

Figures
~~~~~~~

Release 1.4's sign-off (``boucle_mme_metal_signoff_2``,
``runs/boucle_mme_metal_signoff.rst``) reads SIGNOFF PASS with 31 checks
passed, among them equivalence of the fixed layout's netlist with the patched
RTL's synthesis, the frozen check (base layers, placement, ports, pins, pin
order, outline, clock tree, and M8, V7, M9 and V8 unchanged) and the goals
(0 cells added, removed, resized or moved, 9 nets rerouted). Its timing,
power and IR figures equal release 1.3's: setup +19.5 ps at SS, hold +8.8 ps
at FF, 231.3 mW, 1.75% (estimate). The changed paths are timed on both
databases by ``make metal-paths``: the path through ``job_start`` into
``packet_valid`` falls from 129.6 to 17.0 ps at SS, and the ``cmd_error``
output's setup slack from 136.7 to 91.2 ps, while the ``cmd_valid`` paths
and the whole top's worst paths keep their figures.

The own checks on release 1.4 (``build/own_checks_boucle_mme_metal``) all
pass: flat timing (setup +17.0 ps at SS, hold +7.2 ps at FF, insertion
444.2 ps, skew 33.7 ps), the Vt mix, the floorplan, scan shift through every
chain, the four-state reset, the spare check with the list of used spares,
the fabric offsets against release 1.1's floor (within 0.12 ps of release
1.3's, integration note section Release 1.4), and the GDS comparison with
release 1.3's top, which lists M1 to M5 and V1 to V4 as changed, nine masks
(``runs/gds_compare_1.rst``). The bench fails on release 1.3's RTL and passes
on the patched copy with 100% coverage, and every decoder mutant is caught
(``runs/metal_bench_1.rst``). The views are in ``build/views_1.4``.

After release 1.4's changes the earlier releases' final DEFs equal
``release_1_3``'s (``runs/release_1_4_rebuild.rst``).

Release 1.4's sign-off is commit de6e08d. One ``make signoff`` in a clean
clone of it, with the Makefile's defaults (two chains side by side, the
layout tools at 8 threads and the sign-off at 7 jobs in each), built and
signed off every product in 159 minutes 41 seconds (run ``release_1_4``,
``runs/release_1_4.rst``): SIGNOFF PASS with the release bars at all seven
configurations, every own check passing on each product, the four sets of
views built, and the eight final DEFs byte for byte those of ``release_1_3``
and of release 1.4's record layout. Its figures equal those above, and its
flat timing, run on the sign-off's own export, reads setup +16.8 ps at SS
and +170.4 ps at FF, hold +23.6 and +7.2 ps, insertion 442.9 ps and skew
32.6 ps. At a release the tile's mutants read 29 of 30, because the command
does not count the tile's own bench there.

Release 1.3: spare cells
------------------------

Release 1.3 is release 1.1's engine at 1.12 GHz (893 ps), laid out again at
both levels with spare cells in the base layers, so that a small logic or
timing fix can later be made in metal alone. It has release 1.1's RTL (the
tile from ``rtl/``, the top from the patched copy in ``build/eco``), bench,
constraints (``constraints/mme_tile.sdc``, ``constraints/boucle_mme.sdc``), pins
and outline, and is signed off by ``signoff/mme_tile_spares.toml`` and
``signoff/boucle_mme_spares.toml`` on the specification's own locked limits.
Its layout settings are ``flow/mme_tile_spares/`` and ``flow/boucle_mme_spares/``,
its build folders ``build/mme_tile_spares`` and ``build/boucle_mme_spares``. The
specification's section Release 1.3 derives the cluster, the grids and the
margins, and its review is rows 34 to 46 of ``doc/design_review.rst``.

A cluster is one row segment of 19 RVT cells (9.18 um, 2.48 um2): two
INVx2, two BUFx4, two NAND2x1, two NOR2x1, AND2x2, OR2x2, XOR2x1, XNOR2x1,
AOI21x1, OAI21x1, AO22x1, AOI22x1, two SDFHx1 and the TIELOx1 whose net ties
every spare input. ``flow/spares/spare_cells.tcl`` inserts them after global
placement and before the scan chains are stitched, on the free row segment
nearest each grid point, and the legalizer places the rest around them. The
spare flops take the ungated clock and sit in the scan chains.

.. list-table::
   :header-rows: 1

   * - level
     - clusters
     - spare cells
     - spare flops
     - farthest standard cell from a whole cluster
   * - tile (each of 16)
     - 9, on a 3 x 3 grid of 24.1 um
     - 171
     - 18
     - 23.94 um (limit 26)
   * - top, strip
     - 60: a 15 x 4 grid (23.7 x 22.7 um), one column in the gap between the SRAMs
     - 1,140
     - 120
     - 23.25 um, 26.83 um in the gap (limits 26 and 30)
   * - top, channels
     - 18 groups of two BUFx4 and a TIELOx1, at the 9 crossings and where the channels meet the ring
     - 54
     - none
     -
   * - all levels
     - 204 clusters and 18 groups
     - 3,930
     - 408
     -

The chains grow to 2,487 and 2,486 flops in the tile, 9,948 and 9,944 in
the top's column chains, and 4,647 and 4,594 in the strip's two (all 120
strip spare flops on chain 8). ``doc/integration.rst``, section Release 1.3,
has the spare map (positions by level, and the picture below) and how a
metal-only fix uses it; the fix lists the spares that it used in a file
under ``eco/``, which the spare check reads.

.. image:: images/boucle_mme_spares_map.png
   :alt: Spare map of the top

How the release closed (``runs/mme_tile_spares_layout.rst``,
``runs/boucle_mme_spares_layout.rst``):

* No margin that integration relies on narrows. Release 1.1's published
  fabric clock offsets by stream are release 1.3's floor, and each stream's
  hold repair at the top runs against its floor plus a few ps. The operand
  valid bits could not carry that delay at the top (a hold cell there costs
  about twice its FF delay in SS setup), so the tile holds it on
  ``op_valid``'s short branches: the tile model's hold at ``op_valid`` at FF fell
  from 48.9 ps (release 1.1) to 27.2 ps. The ECO takes the operand inputs'
  hold cells out and repairs them on extracted wires against the floors,
  keeping each port's wire driver. The strip's clock stays balanced at the
  mean of SS and FF, as in release 1.1.
* The spare flops on the tile's clock root raised its hold cells from 604
  to 1,014 and its utilization over the floorplan check's 62%; the tile
  repairs hold to 8 ps (still over the 4 to 6 ps that hold reads worse in
  flat timing at the top): 896 hold cells, 61.9%.
* Global routing of the top kept 25% of every layer back and ended with
  2,136 tracks of "overflow" on 2,130 gcell edges, nearly all on M6 and M7
  over the tiles and in the strip, each with 7 wires on 6 tracks of reduced
  capacity but within its 8 or 9 real tracks, which is why the router found
  no edge short of tracks. M6 and M7 have pins only at the die edges, so
  release 1.3 keeps 10% of them back and routes with no overflow. Release
  1.2's record reports its 2,535 tracks in the same form; that top was not
  routed again to confirm it.

Fabric clock offsets at FF with d = 0 and h = 0, inputs early and outputs
late, by the fabric offsets check on release 1.3's views (``make views-1.3``,
``build/views_1.3``), against release 1.1's floor as corrected in release
1.4; the check also judges them from release 1.1's mean clock arrival, since
release 1.3's strip clocks 15.1 ps earlier at FF (243.5 ps against
258.5 ps):

.. list-table::
   :header-rows: 1

   * - stream
     - floor
     - release 1.3
     - from release 1.1's mean
   * - operand
     - 20.7 / 85.7 ps
     - 26.2 / 127.0 ps
     - 41.3 / 111.9 ps
   * - command
     - 21.4 / 71.7 ps
     - 66.3 / 131.9 ps
     - 81.4 / 116.9 ps
   * - result
     - 20.8 / 28.1 ps
     - 56.0 / 55.3 ps
     - 71.0 / 40.2 ps
   * - other
     - 33.9 / 45.5 ps
     - 58.0 / 84.6 ps
     - 73.0 / 69.5 ps

Release 1.3's sign-off is commit 2859443. One ``make signoff`` in a clean
clone of it, with ``build/`` linked to an empty folder and the layout tools at
8 threads, built and signed off every product: release 1.1 and the grade as
released (their five final DEFs byte for byte those of ``release_1_2``) and
release 1.3, whose final DEFs are those of the checkout's record layouts.
Run ``release_1_3``, 146 minutes 29 seconds, ``runs/release_1_3.rst``:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``mme_tile``, ``boucle_mme_eco`` (release 1.1), ``signoff run --release``
     - SIGNOFF PASS (27 and 31 passed)
   * - ``mme_tile_1250``, ``boucle_mme_1250`` (release 1.2), ``signoff run --release``
     - SIGNOFF PASS (27 and 30 passed)
   * - ``mme_tile_spares``, ``boucle_mme_spares`` (release 1.3), ``signoff run --release``
     - SIGNOFF PASS (27 and 30 passed)
   * - own checks on each product, with the spare check and the fabric offsets check on release 1.3
     - every one PASS
   * - hand-off views of every product (``make views-1.1``, ``views-1.2``, ``views-1.3``)
     - built, with manifests; the flat SDC check and the top's Liberty check PASS

The figures below are ``release_1_3``'s, which equal those of the record runs
(``mme_tile_spares_signoff_3`` and ``_4``, ``boucle_mme_spares_signoff_1``
and ``_2``, ``runs/mme_tile_spares_signoff.rst``,
``runs/boucle_mme_spares_signoff.rst``).
Commits after 2859443 up to release 1.4's change only documents and run
records.
``signoff/pending`` is empty. To build and sign off release 1.3 alone, run
``make signoff-1.3``; every product, ``make signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - clock
     - 893 ps in ``func``, 10 ns in ``shift``
     - both levels signed off at 893 ps
     - ``release_1_3``
   * - throughput, B = 64, K = 4,096
     - 512 MACs a cycle
     - 512.000
     - ``release_1_3``, bench ``test=workload``
   * - tile die area, top die area
     - 5,600 um2, 161,700 um2
     - 5,553.2 um2, 160,802 um2 (release 1.1's outline)
     - ``release_1_3``
   * - tile utilization, channels
     - 58% at the floorplan, channels at most 12 um
     - 58% at the floorplan, 61.9% final; 11.88 um
     - own check ``final_floorplan``, ``release_1_3``
   * - tile setup / hold slack (sign-off)
     - 0 / 0
     - +39.1 ps at SS / +7.3 ps at FF
     - ``release_1_3``
   * - top setup / hold slack (sign-off)
     - 0 / 0
     - +19.5 ps at SS / +8.8 ps at FF
     - ``release_1_3``
   * - shift-mode setup, SS
     - 0
     - tile +6,647 ps, top +4,972 ps
     - ``release_1_3``
   * - flat timing across the hierarchy, SS / FF
     - 0
     - setup +16.8 / +170.4 ps, hold +23.6 / +7.2 ps
     - own check ``flat_timing``, ``release_1_3``
   * - clock insertion to any flop, skew across the hierarchy, SS
     - 595 ps, 100 ps
     - 442.9 ps, 32.6 ps
     - own check ``flat_timing``, ``release_1_3``
   * - static IR drop, tile / top (SRAMs at 8 mW)
     - 0.5% / 2.5%
     - 0.242% / 1.75% (estimate)
     - ``release_1_3``
   * - Vt mix, tile / top
     - SLVT at most 28%, RVT at least 35%
     - SLVT 3.7% / 6.4%, RVT 88.9% / 88.5%
     - own check ``vt_mix``, ``release_1_3``
   * - DRC
     - none
     - 0 at both levels
     - ``release_1_3``
   * - scan chains with the spare flops
     - every chain shifts
     - 256 bits through each chain of both levels
     - own check ``scan_flush``, ``release_1_3``
   * - spare cells
     - counts, whole clusters, ties, unloaded outputs, chains, reach
     - all pass
     - own check ``spare_check``, ``release_1_3``
   * - fabric clock offsets by stream
     - release 1.1's
     - all at least 5.5 ps over the floor
     - own check ``fabric_offsets``, ``release_1_3``
   * - power at TT, workload
     -
     - tile 12.28 mW, top 231.3 mW with the tiles
     - ``release_1_3``

Closed in release 1.3: the specification's section with its review, the
spare insertion at both levels with its configurations, both levels to
SIGNOFF PASS, the spare check and the fabric offsets check (each seen to
fail, ``runs/spare_checks_1.rst``), every own check on release 1.3, its
views, flat SDC views for every release (``runs/sdc_views_1.rst``), the
integration note's section, CI for release 1.3's tile, and releases 1.0 to
1.2 rebuilding byte for byte after release 1.3's changes
(``runs/release_1_3_rebuild.rst``).

Open in release 1.3, with their figures:

* The top's record sign-off (``boucle_mme_spares_signoff_1``) failed its
  ``levels`` check once, because the tile's flow had written its GDS again
  after the tile's sign-off (the GDS carries its write time); a sign-off of
  the tile as it stood and of the top's ``levels``, ``power`` and ``ir`` followed,
  and the release run signs off both levels in one sequence.
* The tile's hold margin is 8 ps, against release 1.1's 10 ps; flat timing
  across the hierarchy reads +7.2 ps of hold at FF.
* The spare flops' scan links took hold cells in places (on the layouts
  reviewed, 6 of the tile's 18 spare-flop scan inputs and 1 of the top's
  120 sit behind one), and the strip's spare flops all sit on chain 8.
* The spare check's reach limits (26 and 30 um) allow 2 um over the grid's
  own reach for a cluster's move to free sites; the measured figures keep
  2.06 um, 2.75 um and 3.17 um of that.
* Release 1.1's own views read 0.10 to 0.15 ps under its published offsets
  at three outputs (the views' Liberty against the routed layout), so the
  fabric offsets check failed on release 1.1's views by that much
  (``runs/spare_checks_1.rst``). Release 1.4 lowers those three published
  offsets to the views' figures (85.7, 71.7 and 28.1 ps), and the floor with
  them.
* The items of release 1.1 below that are not release-specific (SRAM model,
  DRC windows, the tile clock rule, outer collectors, the lock in a clone
  outside the project folder) hold for release 1.3 as well.

Release 1.2: the 1.25 GHz grade
-------------------------------

Release 1.2 is release 1.1's engine for the accelerator's high-bin parts,
at 1.25 GHz (800 ps). It has release 1.1's RTL (the tile from ``rtl/``, the
top from the patched copy in ``build/eco``), bench, pins and outline, and its
own implementation of both levels: constraints at 800 ps
(``constraints/mme_tile_1250.sdc``, ``constraints/boucle_mme_1250.sdc``), layout
settings (``flow/mme_tile_1250/config.mk``, ``flow/boucle_mme_1250/settings.tcl``)
and build folders (``build/mme_tile_1250``, ``build/boucle_mme_1250``), signed
off by ``signoff/mme_tile_1250.toml`` and ``signoff/boucle_mme_1250.toml`` on the
grade's locked limits. The specification derives its budgets in section
Release 1.2: the port budgets stay in picoseconds (operand 400, command 360,
result 445 ps, the others half the period), so the port paths lose the whole
93 ps, and the outline from the grade's first synthesis at 58% is release
1.1's (tiles of 74.52 um, a die of 160,802 um2).

Where the time came from (``runs/mme_tile_1250_layout.rst``,
``runs/boucle_mme_1250_layout.rst``, ``runs/operand_paths.rst``):

* The tile, synthesized and repaired for 800 ps at the higher effort, needs
  no more area; its down-counters no longer lead, and its scan outputs get a
  share of their own in ``func`` (650 ps outside), since they return from the
  north row through the ring.
* The operand inputs were treated as one path across the boundary. Flat
  timing of release 1.1 shows the tile pin's setup arc at a weight-column
  register behind the skid multiplexer and its hold arc at the skid
  register, and that the delay ahead of the fork (port buffer, the top's
  three hold cells, a tile hold cell) was the cost. The grade's top sizes
  its port buffers for their wires (at placement and again on extracted
  wires), balances the strip's clock at SS, and its ECO takes all 5,026 hold
  buffers off the operand inputs and repairs hold again on extracted wires
  with 10 ps of margin: 1,888 remain, against release 1.1's 3,585.

.. image:: images/boucle_mme_1250_routed.png
   :alt: Routed top of the grade

Release 1.2 is commit a241142. One ``make signoff`` in a clean clone of it,
with ``build/`` linked to an empty folder and 8 threads, built and signed off
both products: release 1.1 as released (its three final DEFs byte for byte
those of ``release_1_1``) and the grade, whose final DEFs are those of the
checkout's record runs. Run ``release_1_2``, 102 minutes 52 seconds,
``runs/release_1_2.rst``:

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``mme_tile``, ``boucle_mme_eco`` (release 1.1), ``signoff run --release``
     - SIGNOFF PASS (27 and 31 passed)
   * - ``mme_tile_1250``, ``signoff run --release``
     - SIGNOFF PASS (27 passed)
   * - ``boucle_mme_1250``, ``signoff run --release``
     - SIGNOFF PASS (30 passed)
   * - own checks on release 1.1 and on the grade (flat timing, Vt mix, floorplan, scan flush, reset)
     - every one PASS, for both
   * - hand-off views of both levels of both products (``make views-1.1``, ``make views-1.2``)
     - built, with manifests; the grade top's Liberty check PASS

The figures below are the grade's in ``release_1_2``, which equal those of its
record runs (``mme_tile_1250_signoff_2``, ``boucle_mme_1250_signoff_2``,
``runs/mme_tile_1250_signoff.rst``, ``runs/boucle_mme_1250_signoff.rst``) and of
the own checks on the same layouts (``grade_own_checks_1``). Commits after
a241142 up to release 1.3's change only documents, run records, the make
target of the README pictures and the CI target (``make check-grade``). ``signoff/pending`` is empty.
To build and sign off the grade alone, run ``make signoff-1.2``; both products,
``make signoff``.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - clock
     - 800 ps in ``func``, 10 ns in ``shift``
     - both levels signed off at 800 ps
     - ``release_1_2``
   * - throughput, B = 64, K = 4,096
     - 512 MACs a cycle
     - 512.000
     - ``release_1_2``, bench ``test=workload``
   * - back-to-back jobs, K = 256 / one job, K = 128
     - 508.031 / 504.002 predicted
     - 508.031 / 504.002
     - ``release_1_2``, bench
   * - fixup, two segments
     - 20 cycles
     - 17 from the macro write
     - ``release_1_2``, bench ``test=fixup``
   * - tile die area
     - at most 5,860 um2
     - 5,553.2 um2 (74.52 um square)
     - ``release_1_2``
   * - top die area
     - at most 167,500 um2
     - 160,802 um2 (357.696 x 449.55 um)
     - ``release_1_2``
   * - tile utilization, channels
     - 58% at the floorplan, channels at most 12 um
     - 58% at the floorplan, 61.6% final; 11.88 um
     - own check ``final_floorplan``, ``release_1_2``
   * - cells of all levels
     - about 448,000 planned
     - 277,167
     - ``release_1_2``
   * - tile setup slack, SS
     - 0
     - +27.0 ps
     - ``release_1_2``
   * - tile hold slack, FF
     - 5 ps kept for flat timing
     - +9.5 ps
     - ``release_1_2``
   * - top setup slack, SS
     - 0
     - +9.8 ps (``op_data[1119]`` into tile 8)
     - ``release_1_2``
   * - top hold slack, FF
     - 0
     - +1.4 ps (``op_valid[0]`` into tile 0)
     - ``release_1_2``
   * - shift-mode setup, SS
     - 0
     - tile +6,660 ps, top +5,564 ps
     - ``release_1_2``
   * - flat timing across the hierarchy, SS / FF
     - 0
     - setup +14.6 / +138.9 ps, hold +26.3 / +5.8 ps
     - own check ``flat_timing``, ``release_1_2``
   * - clock insertion to any flop, SS
     - 595 ps
     - 465.9 ps
     - own check ``flat_timing``, ``release_1_2``
   * - skew across the hierarchy, SS
     - 100 ps
     - 38.0 ps
     - own check ``flat_timing``, ``release_1_2``
   * - top clock latency at its registers
     - 500 ps planned at SS
     - 415.6 ps at SS, 318.3 at TT, 266.2 at FF (mean)
     - ``release_1_2``
   * - tile clock pin to its flops, SS
     - 200 ps
     - 146.3 ps mean
     - ``release_1_2``
   * - static IR drop, tile
     - 0.5%
     - 0.333% VDD, 0.357% VSS
     - ``release_1_2``
   * - static IR drop, top (SRAMs at 9.0 mW)
     - 2.5%
     - 1.93% VDD, 1.96% VSS (estimate)
     - ``release_1_2``
   * - Vt mix, tile
     - SLVT at most 28%, RVT at least 35%
     - SLVT 7.1%, RVT 79.7%
     - own check ``vt_mix``, ``release_1_2``
   * - Vt mix, top
     - SLVT at most 28%, RVT at least 35%
     - SLVT 7.5%, RVT 84.6%
     - own check ``vt_mix``, ``release_1_2``
   * - DRC and router markers
     - none
     - 0 and 0 at both levels
     - ``release_1_2``
   * - scan chains
     - tile 2, top 10
     - every chain shifts 256 bits through
     - own check ``scan_flush``, ``release_1_2``
   * - power at TT, workload
     -
     - tile 13.76 mW, top 257.8 mW with the tiles
     - ``release_1_2``

Closed in release 1.2: the specification's section on the grade with its
review (rows 20 to 33 of ``doc/design_review.rst``), constraints at 800 ps by
mode and interface, the two sign-off configurations on the locked limits,
both levels to SIGNOFF PASS, the operand paths' analysis and fix
(``runs/operand_paths.rst``: the tile model's arcs and the top's hold cells
before and after), the own checks on the grade's layouts, the grade's views
(``make views-1.2``), its section in the integration note (port budgets,
latencies, fabric clock offsets by stream), CI for the grade, and release 1.1
rebuilding byte for byte (``runs/release_1_1_rebuild.rst``).

Open in release 1.2, with their figures:

* Hold at the top is thinner than release 1.1's: +1.4 ps at FF at
  ``op_valid[0]`` in the sign-off, with the tile's model, and +5.8 ps in flat
  timing. The fabric's clock may be off the published latency by only
  11.4 ps early at the operand inputs and 48.4 ps late at the result
  outputs (integration note, section Release 1.2).
* The tile's 81 hold cells on the shared segment of its operand pins were
  not moved onto the branches that need them, and no hold delay was added on
  the skid register's branch (``runs/operand_paths.rst``). The top carries
  1,888 hold cells on its operand inputs instead, and its worst operand
  input keeps +9.8 ps of setup at SS.
* No Vt recovery step runs after timing: the mix after the last ECO (SLVT
  7.1% and 7.5%, RVT 79.7% and 84.6%) keeps about 20 points to each limit
  without one.
* The release 1.1 items below that are not release-specific (SRAM model,
  DRC windows, the tile clock rule, outer collectors, the lock in a clone
  outside the project folder) hold for the grade as well.

Release 1.1
-----------

Release 1.1 adds the CLEAR command (opcode 3), which clears ``cmd_error``
without a reset, so that software no longer drops every job in flight to
clear an error. Nothing else changes: no port, register width, latency, tile
or SRAM. It is made as a functional ECO on release 1.0's routed top, the way
a block changes after hand-off. The released RTL, bench and scripts stay as
they are, and ``make`` still rebuilds release 1.0 exactly. The RTL and bench
changes are patches in ``eco/``, applied to a copy in ``build/eco``; the layout
ECO (``flow/boucle_mme/clear_eco.tcl``) adds 17 cells and removes one beside
the command decoder, moves no released cell and routes 48 nets again
(``runs/eco_clear_1.rst``, and the specification, section Release 1.1).

.. image:: images/boucle_mme_eco_detail.png
   :alt: The ECO's cells in the strip

Release 1.1 is commit 14db3ea. One ``make signoff`` in a clean clone of it,
with ``build/`` linked to an empty folder and 8 threads, rebuilt release 1.0's
tile and top, applied the ECO, ran the sign-off command with its release bars
at the tile and at the ECO's top, ran the project's own checks on the ECO's
layout and built release 1.1's hand-off views (run ``release_1_1``, 56 minutes,
``runs/release_1_1.rst``):

.. list-table::
   :header-rows: 1

   * - step
     - verdict
   * - ``mme_tile``, ``signoff run --release``
     - SIGNOFF PASS (27 passed)
   * - ``boucle_mme_eco``, ``signoff run --release``, frozen table and ECO goals
     - SIGNOFF PASS (31 passed)
   * - own check ``flat_timing`` (SS and FF, ``func`` and ``shift``)
     - PASS
   * - own check ``vt_mix``
     - PASS
   * - own check ``final_floorplan``
     - PASS
   * - own check ``scan_flush`` (every chain)
     - PASS
   * - own check ``reset_unknowns`` (patched RTL)
     - PASS
   * - hand-off views of both levels (``make views-1.1``)
     - built, with manifests

Commits after 14db3ea up to the grade's change only documents and run
records, and the grade's changes leave release 1.1's final DEFs byte for byte
as released (``runs/release_1_1_rebuild.rst``). To build and sign off release
1.1 alone, run ``make signoff-1.1`` (at 14db3ea it was ``make signoff``); for
release 1.0, ``make signoff-1.0``. Release 1.0's top
configuration ``signoff/boucle_mme.toml`` is kept, and with the lock now
holding the released RTL and bench it passes again with the release bars
(run ``boucle_mme_signoff_8``, ``runs/boucle_mme_signoff_8.rst``).

Closed in release 1.1: CLEAR in the interface (reviewed before the patch
was written, findings 14 to 18 in ``doc/design_review.rst``, and 19, found
while the bench was written), the reference
model with CLEAR and its tests, the RTL and bench patches, the bench patch
seen to fail on the released RTL (three runs, ``tb/README.rst``) and to pass
on the patched one, the mutant draws on the patched design, the ECO stage on
the released routed database, its own sign-off configuration
(``signoff/boucle_mme_eco.toml``, with a frozen table and the ECO's size
goals), release 1.1's views, and the integration note's fabric clock
offsets by stream (section Fabric clock offset), which replace the 50 ps
window that the hold slack at FF did not give.

Open, with their reasons:

* Hold at the top is thin: +5.5 ps at FF at the operand inputs (sign-off),
  and flat timing reads +2.5 ps at the result outputs at FF, because the
  tiles need 49 to 69 ps of hold at their operand pins. The fabric's clock may
  be off the published latency only by the offsets by stream in
  ``doc/integration.rst`` (20.7 ps early at the operand inputs, 28.1 ps late
  at the result outputs, with the fabric's own clock-to-output and hold time
  counted). What would widen the top's setup margin next is in
  ``runs/release_1.rst``.
* The bench's CLEAR cases leave some cases unchecked (``tb/README.rst``,
  section Release 1.1): the leave edge is checked only for a CLEAR behind the
  waiting packet, a JOB that waits for the splitter is not checked to the
  edge, the result-cycle comparison runs one traffic pattern, and the random
  runs send almost no CLEAR.
* Mutant survivors that no port shows are listed with their reasons in
  ``tb/README.rst``, among them tile-sequencer mutants that only the tile bench
  catches; release 1.1's default draw reads 17 of 20 in control logic
  (release 1.0's 18), because the draw moved off the decoder.
* The ECO's patch data finds the registers with a new next state by 4,096
  random values of register outputs and ports; the sign-off's equivalence
  checks then prove the ECO's netlist equal to the patched synthesis and to
  the patched RTL, so a change that the random values missed would fail
  there, not pass unseen.
* The tile's clock wiring rule is double spacing at minimum width, because
  the kit's width table on M2 to M5 has no double width.
* The collectors of columns 0 and 3 sit beside the SRAMs, not under their
  columns, because holding them there cost setup.
* The SRAM has a typical timing view and no layout in the kit, so the paths
  through it, its IR and the GDS's black box are estimates. DRC at release
  ran on the command's drawn windows (36 of 64 in the tile, 324 of 1,620 at
  the top). The lock check is not applicable in a clone outside the project
  folder; it passes in the checkout.
* The first layout of the top's Liberty views showed 5.8 ps of extra hold at
  ``cmd_valid`` at FF, with no cause found (``runs/boucle_mme_views_1.rst``); on
  both release layouts every arc is within 1.3 ps.

Targets and measured results of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Sign-off figures are the command's own, from release 1.1's release run
``release_1_1`` (commit 14db3ea): the tile's and the ECO's top's; the bench
figures are from the same run's bench check (the patched bench), the own
checks' from the same run, and the first-synthesis counts from the runs
named. Release 1.0's figures (``release_1``) differ only where the last column
says.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run
   * - throughput, B = 64, K = 4,096
     - 512 MACs a cycle
     - 512.000
     - ``release_1_1``, bench ``test=workload``
   * - back-to-back jobs, K = 256
     - 508.031 predicted
     - 508.031
     - ``release_1_1``, bench ``test=back_to_back``
   * - one job, K = 128
     - 504.002 predicted
     - 504.002
     - ``release_1_1``, bench ``test=k128``
   * - collector contention
     - op_ready low at most 51 cycles (55 for a first partial)
     - 51 (55)
     - ``release_1_1``, bench ``test=k128,contention``
   * - fixup, two segments
     - 20 cycles
     - 17 from the macro write (18 from the landing)
     - ``release_1_1``, bench ``test=fixup``
   * - CLEAR (release 1.1)
     - interface, section Clearing an error
     - every case passes; three runs fail on the released decoder
     - ``release_1_1`` bench; ``eco_bench_released_2``
   * - ECO cells added
     - at most 26
     - 17
     - ``release_1_1``, goals
   * - ECO cells removed
     - at most 25
     - 1
     - ``release_1_1``, goals
   * - ECO cells moved / resized
     - 0 / 0
     - 0 / 0
     - ``release_1_1``, goals and frozen placement
   * - ECO nets rerouted
     - at most 199
     - 48
     - ``release_1_1``, goals
   * - ECO frozen: ports, pins, pin order, outline, clock tree, placement
     - unchanged but the removed cell
     - 7 of 7 items pass
     - ``release_1_1``, frozen
   * - tile cells at first synthesis
     - about 27,000 (54,000 limit)
     - 15,904
     - ``first_synthesis``
   * - top cells at first synthesis
     - about 16,000 (32,000 limit)
     - 26,107
     - ``boucle_mme_synth_1``
   * - NUM_TILES
     - 12 to 16, nearest 448,000 cells
     - 16 (280,571 cells)
     - ``first_synthesis``
   * - tile die area
     - at most 5,600 um2
     - 5,553.2 um2 (74.52 um square)
     - ``release_1_1``
   * - tile utilization
     - 58% at the floorplan
     - 58% at the floorplan, 61.0% final
     - ``release_1_1``
   * - top die area
     - at most 161,700 um2
     - 160,802 um2 (357.696 x 449.55 um)
     - ``release_1_1``
   * - channels and ring
     - at most 12 um, 12 um ring
     - 11.88 um channels, 11.86 to 12.00 um ring
     - own check ``final_floorplan``, ``release_1_1``
   * - cells of all levels
     - about 448,000 planned
     - 280,993 (release 1.0: 280,938)
     - ``release_1_1``
   * - tile setup slack, SS
     - 0
     - +40.3 ps
     - ``release_1_1``
   * - tile hold slack, FF
     - 5 ps kept for flat timing
     - +8.6 ps
     - ``release_1_1``
   * - top setup slack, SS
     - 0, and release 1.0's less 2 ps
     - +6.1 ps (release 1.0: +6.0)
     - ``release_1_1``
   * - top hold slack, FF
     - 0, and release 1.0's less 2 ps
     - +5.5 ps (release 1.0: +5.2)
     - ``release_1_1``
   * - shift-mode setup, SS
     - 0
     - tile +6,624 ps, top +4,854 ps
     - ``release_1_1``
   * - flat timing across the hierarchy, SS / FF
     - 0, and release 1.0's less 2 ps
     - setup +12.6 / +182.0 ps, hold +28.8 / +2.5 ps (release 1.0: +12.8 / +182.2, +28.8 / +2.7)
     - own check ``flat_timing``, ``release_1_1``
   * - clock insertion to any flop, SS
     - 595 ps
     - 463.0 ps
     - own check ``flat_timing``, ``release_1_1``
   * - skew across the hierarchy, SS
     - 100 ps
     - 33.9 ps
     - own check ``flat_timing``, ``release_1_1``
   * - top clock latency at its registers
     - 500 ps planned at SS
     - 413 ps at SS, 315 at TT, 263 at FF (mean)
     - ``release_1_1``
   * - tile clock pin to its flops, SS
     - 200 ps
     - 145 ps mean
     - ``release_1_1``
   * - static IR drop, tile
     - 0.5%
     - 0.28%
     - ``release_1_1``
   * - static IR drop, top
     - 2.5%
     - 1.73%
     - ``release_1_1``
   * - Vt mix, tile
     - SLVT at most 28%, RVT at least 35%
     - SLVT 3.1%, RVT 90.3%
     - own check ``vt_mix``, ``release_1_1``
   * - Vt mix, top
     - SLVT at most 28%, RVT at least 35%
     - SLVT 5.3%, RVT 88.3%
     - own check ``vt_mix``, ``release_1_1``
   * - DRC and router markers
     - none
     - 0 and 0 at both levels
     - ``release_1_1``
   * - scan chains
     - tile 2, top 10
     - every chain shifts 256 bits through
     - own check ``scan_flush``, ``release_1_1``
   * - power at TT, workload
     -
     - tile 12.11 mW, top 227.7 mW with the tiles
     - ``release_1_1``

IR figures at the top rest on the SRAMs taken as 8 mW each, so they are
estimates.

Release 1.0
-----------

Release 1.0 is commit 008ef98 (run ``release_1``, ``runs/release_1.rst``): one
``make signoff`` in a clean clone of it (now ``make signoff-1.0``) rebuilt both
levels from synthesis to GDS, ran the sign-off command with its release bars
at both levels (both SIGNOFF PASS), every own check (all PASS) and built the
hand-off views. Its configuration ``signoff/boucle_mme.toml`` stays, and its
RTL and bench are the locked files in ``rtl/`` and ``tb/``.

Closed in release 1.0: the specification, interface, design review and
integration note (``doc/``), the reference model, the RTL of both levels at
full size (``NUM_TILES`` = 16), the top-level testbench (12 runs) and the
tile's own bench (6 runs, ``port_hold`` among them), 100% line and branch
coverage, mutants at both levels, both levels from synthesis to GDS from
``make``, the die-area goals, the hand-off views of both levels (GDS, LEF,
Liberty at SS, TT and FF, netlists, SPEF, SDC by mode, Vt-mix report), and
the project's own checks. The RTL was frozen at commit 786ad1e and changed
once after that, in the tile's sequencer (commit 672ff40), because the tile
bench's ``test=port_hold`` failed: the tile ignored a job pulse while the
running job's last beat waited in the skid register.
