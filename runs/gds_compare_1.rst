gds_compare_1: GDS comparison of a metal-only fix with release 1.3's top
=========================================================================

Release 1.4 is made in metal on release 1.3's routed top, so its GDS may
differ from release 1.3's only in the signal metal and vias of the top cell.
``scripts/gds_compare.py`` reads both GDS files with KLayout's Python and
compares them cell by cell from the top down, each cell name once. The 16
tiles are one cell, ``mme_tile``, compared once, and their placements are
compared in the top. The via cells that the DEF merge writes (cells with
routing layers only, 48 in release 1.3's GDS, all named ``VIA_*``) are matched
by content, not by name, and count as geometry of the cell that places them.
Every other instance is compared by cell name and transformation. On each
layer the check compares a cell's own shapes with their multiplicity, and
where they or its vias differ, it compares the flat geometry of the cell and
its vias near the differences by XOR. Shapes that differ but cover the same
area (a path written as two boxes, a box drawn over an existing stripe) count
as no change and are listed as such. The net names that the DEF merge attaches
to shapes as properties are ignored. The runs were made in the working tree on
top of commit 3fb2488.

The command, as a make target would run it::

  $(PYTHON_EXE) scripts/gds_compare.py --before build/boucle_mme_spares/final.gds \
    --after build/boucle_mme_metal/final.gds --top boucle_mme \
    --report build/own_checks_boucle_mme_metal/gds_compare.rpt

It writes the report alone and ends with ``gds_compare PASS`` (exit status 0)
or ``gds_compare FAIL`` (exit status 1).

Layer classes
-------------

The GDS numbers of the metals, vias, BOUNDARY and DIEAREA are those of the
flow's KLayout layer map for ASAP7. The base layers are those that the kit's
cell GDS files carry, named after the kit's layer properties. Every layer
found in either file is put in a class and listed in the report.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - class
     - layers (GDS layer/datatype)
     - a change
   * - base
     - well 1/0 and pin 1/251, fin 2/0, substrate pin 3/251, GATE 7/0, gate
       cut 10/0, active 11/0, n and p select 12/0 and 13/0, LIG 16/0, LISD
       17/0, V0 18/0, SDT 88/0, SLVT 97/0, LVT 98/0, and every layer that is
       not in the map
     - fails, in any cell
   * - outline
     - BOUNDARY 100/0, DIEAREA 235/0
     - fails, in any cell
   * - power
     - V7 75, M8 80, V8 85, M9 90, each with its label (2) and pin (251)
       datatypes
     - fails, in any cell
   * - metal
     - M1 to M7 (19, 20, 30, 40, 50, 60, 70) and V1 to V6 (21, 25, 35, 45,
       55, 65) and V9 95, datatypes 0, 2 and 251
     - listed with shapes and area added and removed in the top cell, fails
       in a child cell

Release 1.3's GDS holds one layer outside the map, 31/0. Its 10 boxes in
the top are the soft placement blockages of the channels, which KLayout's
DEF reader writes on a layer of its own. They are compared as a base layer.
Any change to the contents of a child cell (a standard cell, the tile or the
SRAM) fails, on any layer, and so does any difference in the placed cells of
any cell.

Runs on release 1.3's top
-------------------------

``before`` was release 1.3's top, ``build/boucle_mme_spares/final.gds``
(sha256 755236f1..., the checksum its GDS stamp records), in every run. The
re-streamed copy was made in a scratch folder from a copy of
``build/boucle_mme_spares/final.def`` with the same LEFs, cell GDS files and
tile GDS (``build/mme_tile_spares/final.gds``) as ``top-gds``, through
``generate_klayout_tech.py`` and ``def2stream.py`` (13 s). It differs from
release 1.3's file in 2,118 bytes, all in the time stamps of the library
and cell records. The other copies were written by a small generator kept
outside the checkout, which reads release 1.3's GDS with KLayout's Python,
makes one change and writes the file again. The NAND2x1 used below is the middle one, ordered by position,
of the top's NAND2x1_ASAP7_75t_R instances, with its box at (176.742,
18.068) to (177.105, 18.382) um. The top's M8 stripes are 1.5 um wide with
1 um between them.

.. list-table::
   :header-rows: 1
   :widths: 34 10 56

   * - after
     - result
     - report lines
   * - release 1.3's file itself
     - PASS
     - ``ok   gds_compare_metal  0 of 21 metal and via layers changed in
       boucle_mme``
   * - release 1.3 re-streamed
     - PASS
     - the same
   * - release 1.3 written again by KLayout
     - PASS
     - the same
   * - net name property of one M3 path changed
     - PASS
     - the same
   * - via cell ``VIA_VIA23`` renamed ``VIA_M2_M3``
     - PASS
     - the same
   * - M3 box of 0.018 by 0.5 um added in the top at (175, 200) um
     - PASS
     - ``changed M3 30/0: added 1 shape 0.0090 um2, removed 0 shapes
       0.0000 um2``
   * - an M3 path of 35.15 um in the top written as two boxes
     - PASS
     - ``shapes differ, geometry equal: boucle_mme M3 30/0``, no layer
       changed
   * - a ``VIA_VIA23`` instance added in the top at (175.009, 200.75) um
     - PASS
     - ``changed M2 20/0: added 2 shapes 0.0005 um2 ...``, and the same for
       V2 and M3
   * - M8 box of 0.5 by 0.5 um added in the top, wholly on a stripe
     - PASS
     - ``shapes differ, geometry equal: boucle_mme M8 80/0``
   * - GATE box of 0.018 by 0.216 um added in the top, inside the NAND2x1's
       area
     - FAIL
     - ``MISS gds_compare_base ... 1 difference``, ``boucle_mme GATE 7/0:
       added 1 shape 0.0039 um2``
   * - active box of 0.05 by 0.05 um added in the cell INVx2_ASAP7_75t_R
     - FAIL
     - ``MISS gds_compare_base``, ``MISS gds_compare_cells  304 child cells
       of boucle_mme: 1 differ: INVx2_ASAP7_75t_R``
   * - the NAND2x1 moved 0.054 um (one site) east
     - FAIL
     - ``MISS gds_compare_instances ... 2 instances in one file only``,
       ``NAND2x1_ASAP7_75t_R at (176.742, 18.360) r0 mirrored only in
       before``, ``... at (176.796, 18.360) r0 mirrored only in after``
   * - cell TAPCELL_ASAP7_75t_R renamed
     - FAIL
     - ``MISS gds_compare_instances ... 27972 instances in one file only``
   * - M8 box of 0.5 by 0.5 um added in the top between two stripes
     - FAIL
     - ``MISS gds_compare_power``, ``boucle_mme M8 80/0: added 1 shape
       0.2500 um2``
   * - a ``VIA_via7_8_120_1154_6_1_78_78`` instance added in the top
     - FAIL
     - ``MISS gds_compare_power``, V7 and M8 added, and M7 listed as
       changed
   * - M3 box added in the cell ``mme_tile``
     - FAIL
     - ``MISS gds_compare_cells ... 1 differ: mme_tile``
   * - a second top cell with one M3 box
     - FAIL
     - ``MISS after: top cells besides boucle_mme are not compared: stray``
   * - top cell renamed
     - FAIL
     - ``MISS after: no cell boucle_mme``
   * - a file that does not exist
     - FAIL
     - ``MISS after: no file ...``
   * - the first half of release 1.3's file
     - FAIL
     - ``MISS after: ... cannot be read: Unexpected end-of-file ...``
   * - an empty ``boucle_mme`` on both sides
     - FAIL
     - ``MISS boucle_mme holds no shapes and no instances in either file,
       nothing to compare``
   * - an empty ``boucle_mme``
     - FAIL
     - every class fails, such as ``DIEAREA 235/0: ... removed 1 shape
       160802.2368 um2``

Each passing run lists 305 cells (the top and 304 child cells) and 45 layers
compared, and 323,020 placed instances other than vias (283,729 in the top
and 39,291 in the tile). The lines of the self-comparison::

  ok   gds_compare_base  layers below the first metal: unchanged in every cell
  ok   gds_compare_outline  cell boundaries and die area: unchanged in every cell
  ok   gds_compare_power  M8, M9, V7 and V8 with their labels and pins: unchanged in every cell
  ok   gds_compare_instances  placed cells by name and transformation: unchanged in every cell
  ok   gds_compare_cells  304 child cells of boucle_mme: identical
  ok   gds_compare_metal  0 of 21 metal and via layers changed in boucle_mme
  summary: 305 cells and 45 layers compared in 24 s; 0 metal or via layers changed in boucle_mme; ...
  gds_compare PASS

Release 1.4
-----------

Release 1.4's top, ``build/boucle_mme_metal/final.gds`` (sha256
ba02e946...), had been built by the time these runs ended. Against release
1.3's top it passes with nine layers changed, M1 to M5 and V1 to V4::

  ok   gds_compare_metal  9 of 21 metal and via layers changed in boucle_mme: M1, M2, V1, V2, M3, V3, M4, V4, M5
    changed M1 19/0: added 58 shapes 0.0115 um2, removed 52 shapes 0.0103 um2
    changed M2 20/0: added 155 shapes 0.2388 um2, removed 125 shapes 0.1089 um2
    changed V1 21/0: added 58 shapes 0.0094 um2, removed 52 shapes 0.0084 um2
    changed V2 25/0: added 50 shapes 0.0081 um2, removed 30 shapes 0.0049 um2
    changed M3 30/0: added 108 shapes 0.7379 um2, removed 42 shapes 0.0860 um2
    changed V3 35/0: added 34 shapes 0.0073 um2, removed 2 shapes 0.0004 um2
    changed M4 40/0: added 53 shapes 0.6432 um2, removed 3 shapes 0.0000 um2
    changed V4 45/0: added 8 shapes 0.0023 um2, removed 0 shapes 0.0000 um2
    changed M5 50/0: added 10 shapes 0.3778 um2, removed 0 shapes 0.0000 um2
  gds_compare PASS

M4's three removed shapes lie wholly within release 1.4's M4, so no M4 area is
removed. The figures hold for that file only.

Timings
-------

A comparison of two full files took 22 to 29 s of wall time (28.7 s with
27.0 s user time and 1.37 GB resident at most for release 1.4), one core,
on the shared machine. Reading the two files takes about 5 s of it. The
failing runs on a missing, cut or renamed top took 0.2 to 6 s. The empty top
against release 1.3 took 213 s, because every layer is then flattened over
the whole die (6.7 million V1 cuts).

Not compared
------------

- GDS properties (the net names on shapes), text size and font, and the
  library name and time stamps.
- The power grid's stripes and vias on M5 to M7, which are compared as
  signal metal. A change there passes and is listed with the metal layers.
- A shape drawn wholly over existing geometry on the same layer changes no
  mask and passes, as the M8 box on a stripe shows.
- Cells outside the named top. A second top cell fails the run rather than
  being compared.
- Datatypes of the metal layers other than 0, 2 and 251 (such as the
  blockage datatype 4) are not in the map and would be compared as base
  layers. Neither file holds one.
- Release 1.4's GDS was compared once, as it stood at the end of these runs.
  The check has not run in a make target.
