spare_checks_1: release 1.3's spare check, fabric offset check and channel rule
===============================================================================

Release 1.3 adds three checks. ``scripts/spare_check.py`` reads the final
DEFs of both levels and checks the spare clusters and channel groups (counts
by master and cluster, whole sets, a cluster box of 3 rows by 15 um, tie
nets, unloaded outputs, spare flops on the chains, the ungated clock and the
scan enable tree) and the largest distance from a standard cell to a whole
cluster (26 um in the tile and the strip, 30 um in the gap between the SRAMs).
``scripts/fabric_offsets.py`` reads the views' port timing at FF and holds
each stream's hold slack to release 1.1's published offsets, on the layout's
figures and on the view's. The top's floorplan check now admits tie cells
named ``spare_*`` in the channels. Each was run on the real layouts where
they exist and on bad inputs, in the working tree on top of commit 076caa7.

The spare check has changed since those runs. Its cluster box is now 8 rows
by 15 um, the strip region ends at the lower edge of the placement blockage
in the channel under the first tile row, and ``--tile-only`` checks a placed
tile at a landing. Later, on top of commit b6bb712, the spare check was
extended for a metal-only fix and the fabric offsets check for a moved mean
clock arrival (sections Used spares and Shift of the mean clock arrival).

Spare check
-----------

The run on release 1.3's layouts took the tile from the sign-off export
(``build/signoff/mme_tile_spares/layout/final.def``) and the top from
``build/boucle_mme_spares/final.def``::

  OWN_TOP_LAYOUT=boucle_mme_spares OWN_TILE_LAYOUT=mme_tile_spares \
    python3 scripts/spare_check.py --lef <R, L and SL cell LEFs> <fakeram_256x128.lef> \
    --tile-clusters 9 --top-clusters 54 --top-channel-groups 18

It fails on two points and passes the rest::

  MISS spare_tile_together  box 3 rows by 15.0 um; most rows 5 (cluster 6), widest 9.02 um (cluster 5); 7 outside: ...
  MISS spare_top_together  box 3 rows by 15.0 um; most rows 6 (cluster 18), widest 9.88 um (cluster 12); 4 outside: ...
  MISS spare_top_distance_strip  23626 cells in the strip outside the gap: farthest 30.44 um from a cluster, at _28014_ (144.37, 1.22), limit 26.0 um
  ok   spare_tile_distance  18396 cells in the tile: farthest 24.02 um from a cluster, at u_accumulator.g_bank[1].values[187]$_DFF_P_ (47.92, 25.24), limit 26.0 um
  ok   spare_top_distance_gap  7445 cells in the gap between the SRAMs: farthest 29.40 um from a cluster, at output9309 (194.32, 1.22), limit 30.0 um
  ok   spare_top_scan  108 spare flops on the scan chains
  spare_check FAIL

The legalizer spreads the cells of a cluster, which are inserted as one row
segment, over 4 to 6 rows (7 of the tile's 9 clusters, 4 of the top's 54),
though never wider than 9.9 um. The strip's worst cell stands at the
west SRAM's west edge, 17.7 um east and 12.7 um south of cluster 5, because
the grid's next point is over the SRAM and dropped. Both are open items of the
layout or of the box, not of the check. Counts, whole sets, tie nets,
unloaded outputs, the clock and the scan enable passed at both levels. The
chains are 2,487 and 2,486 flops in the tile, 9,948 or 9,944 in each column
chain of the top (all in tiles) and 4,715 and 4,514 in the strip's two.

The report is ``build/own_checks_boucle_mme_spares/spare_check.rpt``.
Release 1.1's layouts, which have no spares, fail as expected (``0 clusters,
expected 9``, report in ``build/own_checks_boucle_mme_eco``).

Hand-made inputs
~~~~~~~~~~~~~~~~

Before the real layouts existed, spares were added to copies of release
1.1's final DEFs (``build/mme_tile/final.def`` and
``build/boucle_mme_eco/final.def``) by a small generator kept outside the
checkout. It places 9 tile clusters and, at the top, 60 clusters on its own
grid and 18 channel groups, ties their inputs, stitches the spare flops into
the chain after an ungated flop nearest each cluster and puts their CLK and
SE on that flop's nets. The cells overlap the existing ones, which the check
does not look at. With ``--top-clusters 60`` the clean pair passes
(``spare_check PASS``, farthest cell 24.27 um in the tile, 24.67 um in the
strip and 29.40 um in the gap, all hand-made figures). The faulty pair fails
on each planted fault:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - fault
     - report line
   * - tile cluster 0 left out
     - ``MISS spare_tile_clusters  8 clusters (indices 1 to 8), expected 9``,
       ``MISS spare_tile_distance ... farthest 41.23 um ... limit 26.0 um``
   * - ``spare_4_xor2`` left out
     - ``MISS spare_tile_whole  7 of 8 clusters whole ...; cluster 4: 18 cells,
       missing ['xor2']``
   * - ``spare_6_ao22`` moved 20 um
     - ``MISS spare_tile_together ... cluster 6 over 1 row by 25.94 um``
   * - ``spare_2_nand2_0`` B off the tie net
     - ``MISS spare_tile_ties  cluster 2: 1 pin off spare_2_tie_net``
   * - ``spare_3_inv_0`` Y driving a cell
     - ``MISS spare_tile_outputs  spare_3_inv_0/Y drives ['_25788_/A']``
   * - ``spare_5_flop_1`` left out of the chain
     - ``MISS spare_tile_scan  1 spare flop off the chains``
   * - cluster 8's flops on a gated clock net
     - ``MISS spare_tile_clock  CLK of 2 spare flops off the ungated clock
       tree from clk``
   * - cluster 7's SE open
     - ``MISS spare_tile_scan_enable  SE of 2 spare flops off the scan enable
       tree from scan_en``
   * - top clusters 14, 20 and 29 left out
     - ``MISS spare_top_clusters  57 clusters (indices 0 to 59), expected 60``,
       ``MISS spare_top_distance_gap ... farthest 49.86 um ... limit 30.0 um``
   * - channel group 5 without its tie cell
     - ``MISS spare_top_channel_whole ... channel group 5: 2 cells, missing
       ['tie']``
   * - channel group 3's ``buf_1`` A off the tie net
     - ``MISS spare_top_channel_ties  channel group 3: 1 pin off
       spare_channel_3_tie_net``
   * - a component line without its dash
     - ``MISS ...tile_unparsed.def:39487: unparsed line ...``
   * - a tile DEF that does not exist
     - ``MISS missing input ...``
   * - the clean pair with ``--top-clusters 54``
     - ``MISS spare_top_clusters  60 clusters (indices 0 to 59), expected 54``

Each of these runs ends in ``spare_check FAIL`` with exit status 1.

Used spares
~~~~~~~~~~~

A metal-only fix puts some spares to work, so their inputs leave the tie net
and their outputs drive loads. The fix commits a list of them under ``eco/``,
one instance name a line with ``#`` comments, and the check takes it with
``--used FILE`` for the top's spares or ``--tile-used FILE`` for the tile's
(also with ``--tile-only``). The two levels' clusters share names, so each
level has its own option, and ``--used`` with ``--tile-only`` is a usage
error. Used spares still count for the counts, whole sets, box, chains, clock
and scan enable, but the tie rule and the unloaded-output rule skip them. A
used tie cell may also drive other loads. A name that is not a spare
instance of that level's DEF fails as ``spare_<level>_used``.

The inputs are hand-made copies, outside the checkout, of the tile's sign-off
export (``build/signoff/mme_tile_spares/layout/final.def``) and of
``build/boucle_mme_spares/final.def`` as they stood at the run. In each, the
B input of one cluster's ``nand2_0`` was moved off the tie net onto a
two-pin signal net, and the net's former load was put on the spare's Y
through a new net:

- tile: ``spare_4_nand2_0`` B on ``_06263_`` (driven by ``_18615_``), Y
  driving ``_18616_/A``
- top: ``spare_27_nand2_0`` B on ``_27506_`` (driven by ``_44965_``), Y
  driving ``_44966_/A``

A third copy of the tile also has ``spare_4_flop_0``'s SI taken off its net.
The tile runs used ``--tile-only --lef <R, L and SL cell LEFs>
--tile-clusters 9 --tile-def <copy>``, the top runs the full command above
with ``--top-clusters 60`` and the unchanged tile copy.

.. list-table::
   :header-rows: 1
   :widths: 30 25 45

   * - input
     - list
     - report lines
   * - tile copy
     - none
     - ``MISS spare_tile_ties  cluster 4: 1 pin off spare_4_tie_net, such
       as ['spare_4_nand2_0/B']``, ``MISS spare_tile_outputs
       spare_4_nand2_0/Y drives ['_18616_/A'] on eco_spare_4_nand2_0_y``,
       ``spare_check FAIL``
   * - tile copy
     - ``spare_4_nand2_0``
     - ``ok   spare_tile_ties ...; 1 used spare exempt``, ``ok
       spare_tile_outputs  143 combinational spare outputs ...; 1 used
       spare exempt``, ``spare_check PASS``
   * - tile copy
     - ``spare_4_nand2_0``, ``spare_9_inv_0``, ``_18616_``
     - ``MISS spare_tile_used  3 used spares ...; 2 not a spare instance of
       the tile's DEF: ['spare_9_inv_0', '_18616_']``
   * - tile copy with SI open
     - ``spare_4_nand2_0``, ``spare_4_flop_0``
     - ties and outputs ok, ``MISS spare_tile_scan  chain from scan_in[1]
       ends at net _02488_ after 1205 flops; 8 spare flops off the
       chains``
   * - tile copy
     - two names on one line
     - ``MISS ...used_two.txt:1: unparsed line ...``
   * - top copy
     - none
     - ``MISS spare_top_ties  cluster 27: 1 pin off spare_27_tie_net``,
       ``MISS spare_top_outputs  spare_27_nand2_0/Y drives ['_44966_/A']``
   * - top copy
     - ``spare_27_nand2_0``
     - ``ok   spare_top_used``, ``ok   spare_top_ties ...; 1 used spare
       exempt``, ``ok   spare_top_outputs  959 ...; 1 used spare exempt``
   * - top copy
     - ``spare_27_nand2_0``, ``spare_60_nand2_0``
     - ``MISS spare_top_used  2 used spares ...; 1 not a spare instance of
       the top's DEF: ['spare_60_nand2_0']``

Every top run also fails on ``spare_top_together`` and
``spare_top_distance_strip``, as the unmodified top copy does (section
Current layouts), so a top run with its list reads ``spare_check FAIL`` for
those two alone. Without a list the report is unchanged: the check before
and after this change writes identical output on the unmodified and the
modified top copy. No input had a used tie cell or a used channel group
buffer, so those two cases have not been run.

Current layouts
~~~~~~~~~~~~~~~

The check without a list on the layouts present at the time of the runs
above, the tile from ``build/mme_tile_spares/final.def`` (its sign-off
export was no longer current) and the top from
``build/boucle_mme_spares/final.def``, fails on two points::

  MISS spare_top_together  box 8 rows by 15.0 um; most rows 11 (cluster 19), widest 10.75 um (cluster 8); 1 outside: cluster 19 over 11 rows by 9.18 um
  MISS spare_top_distance_strip  23858 cells in the strip outside the gap: farthest 29.75 um from a cluster, at g_collector[2].u_collector.g_word[4].stored[49]$_DFF_P_ (197.40, 90.59), limit 26.0 um
  spare_check FAIL

The tile passes (at most 5 rows and 9.40 um a cluster, farthest cell
23.94 um), and so do the ties, outputs, chains, clock and scan enable at the
top. These layouts were being rebuilt during the runs, so the figures hold
for those DEFs only. The report is
``build/own_checks_boucle_mme_spares/spare_check.rpt``.

Fabric clock offsets
--------------------

``fabric_offsets.py --views FOLDER`` reads ``work/boucle_mme/compare/`` of
the views (``layout_ff.tsv`` and ``view_ff.tsv``) and the views' manifest,
which must name the top layout under check. The layout's figure is the
worst hold slack of a stream's inputs (early) and outputs (late). The view's
table is timed on an ideal clock at the pin, so the view's figure is the
layout's slack at each port moved by the view's difference from the layout
there. Figures are compared with the floor at its 0.1 ps. The 23 ports
without a hold path in either table (``cmd_data[30:31]``,
``cmd_data[40:59]`` and ``scan_en``) are listed and left out.

.. list-table::
   :header-rows: 1
   :widths: 16 10 10 22 22 20

   * - stream, side
     - floor
     - release 1.1 layout
     - release 1.1 view
     - release 1.2 layout
     - release 1.2 view
   * - operand, early
     - 20.7
     - 20.74
     - 20.74
     - 11.43
     - 11.43
   * - operand, late
     - 85.8
     - 85.83
     - 85.73 (FAIL)
     - 52.94
     - 52.92
   * - command, early
     - 21.4
     - 21.42
     - 21.42
     - 24.39
     - 24.39
   * - command, late
     - 71.9
     - 71.89
     - 71.75 (FAIL)
     - 71.02
     - 70.84
   * - result, early
     - 20.8
     - 20.80
     - 20.80
     - 14.63
     - 12.22
   * - result, late
     - 28.3
     - 28.28
     - 28.13 (FAIL)
     - 48.36
     - 48.34
   * - other, early
     - 33.9
     - 33.91
     - 33.91
     - 33.06
     - 33.06
   * - other, late
     - 45.5
     - 45.51
     - 45.50
     - 49.39
     - 49.24

Release 1.1's layout figures (``build/views``, ``OWN_TOP_LAYOUT=boucle_mme_eco``)
round to the published offsets exactly. Its view figures at three outputs
are 0.10 to 0.15 ps lower, because the FF Liberty's early clock-to-output at
``op_ready[11]``, ``cmd_ready`` and ``res_data[19]`` is that much earlier than
the routed layout's, so release 1.1 itself fails on the view::

  MISS fabric_offsets_operand_late  layout 85.8 ps, view 85.7 ps, floor 85.8 ps; view below the floor
  MISS fabric_offsets_command_late  layout 71.9 ps, view 71.8 ps, floor 71.9 ps; view below the floor
  MISS fabric_offsets_result_late  layout 28.3 ps, view 28.1 ps, floor 28.3 ps; view below the floor
  fabric_offsets FAIL

Release 1.2 (``build/views_1.2``, ``OWN_TOP_LAYOUT=boucle_mme_1250``, report in
``build/own_checks_boucle_mme_1250``) fails on
five figures, among them::

  MISS fabric_offsets_operand_early  layout 11.4 ps, view 11.4 ps, floor 20.7 ps; layout and view below the floor
  MISS fabric_offsets_result_early  layout 14.6 ps, view 12.2 ps, floor 20.8 ps; layout and view below the floor
  fabric_offsets FAIL

A copy of release 1.1's tables without the result outputs fails with ``MISS
fabric_offsets_result_late  no outputs of the result stream in the layout's
or the view's table``. Release 1.3 has no views yet, so the check has not run
on it.

Shift of the mean clock arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port delays of each release's views count from that release's own mean
clock arrival at the top's registers, which the compare tables carry as
``# mean_arrival`` at each corner. A fabric that keeps release 1.1's clock
placement is clocked from release 1.1's mean at FF, 258.52 ps, which the
script keeps as a constant taken from ``release_1_1``'s views
(``build/views``). With the shift s equal to the release's own FF mean less
258.52 ps, a fabric register clocked t after release 1.1's mean stands at
t - s from the release's own mean. Its inputs then keep their hold slack less
s, and its outputs their hold slack plus s. The check now judges each stream
on both figures, each on the layout and on the view, and fails if any of
the four is below the floor. The report also gives the release's own mean at
SS and FF.

.. list-table::
   :header-rows: 1
   :widths: 22 16 16 12 34

   * - views
     - mean at SS
     - mean at FF
     - shift
     - result
   * - ``build/views`` (release 1.1)
     - 410.23 ps
     - 258.52 ps
     - +0.00 ps
     - FAIL, the same three view figures as before, equal on both means
   * - ``build/views_1.2``
     - 408.95 ps
     - 256.64 ps
     - -1.88 ps
     - FAIL, the same five figures as before

Release 1.2's layout figures on both means:

.. list-table::
   :header-rows: 1
   :widths: 24 12 20 24 20

   * - stream, side
     - floor
     - own mean
     - release 1.1's mean
     - result
   * - operand, early
     - 20.7
     - 11.43
     - 13.31
     - FAIL
   * - operand, late
     - 85.8
     - 52.94
     - 51.06
     - FAIL
   * - command, early
     - 21.4
     - 24.39
     - 26.27
     - pass
   * - command, late
     - 71.9
     - 71.02
     - 69.14
     - FAIL
   * - result, early
     - 20.8
     - 14.63
     - 16.51
     - FAIL
   * - result, late
     - 28.3
     - 48.36
     - 46.48
     - pass
   * - other, early
     - 33.9
     - 33.06
     - 34.94
     - FAIL (own mean)
   * - other, late
     - 45.5
     - 49.39
     - 47.51
     - pass

Hand-made copies of release 1.1's manifest and compare tables, outside the
checkout, with only the mean lines changed, fail as follows
(``OWN_TOP_LAYOUT=boucle_mme_eco``):

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - change
     - report lines
   * - FF mean 263.52 ps (shift +5)
     - every input side fails on release 1.1's mean alone, such as ``MISS
       fabric_offsets_operand_early  layout 20.7 ps, view 20.7 ps; from
       release 1.1's mean layout 15.7 ps, view 15.7 ps; floor 20.7 ps``
   * - FF mean 253.52 ps (shift -5)
     - every output side fails on release 1.1's mean, such as ``MISS
       fabric_offsets_other_late  layout 45.5 ps, view 45.5 ps; from release
       1.1's mean layout 40.5 ps, view 40.5 ps; floor 45.5 ps``
   * - no mean line in ``layout_ss.tsv``
     - ``MISS .../layout_ss.tsv: no mean_arrival line with a number``

Each ends in ``fabric_offsets FAIL`` with exit status 1. The reports under
``build/own_checks_boucle_mme_eco`` and ``build/own_checks_boucle_mme_1250``
are those of the real views, run last. Release 1.3's views
(``build/views_1.3``) did not exist when these runs ended, so the shift of
release 1.3 is still unmeasured.

Channel contents
----------------

``flow/boucle_mme/check_floorplan.py`` was run by hand with ``top-check``'s
arguments on ``build/boucle_mme/placed.def`` (releases 1.0 and 1.1, whose ECO
keeps this placement) and on ``build/boucle_mme_1250/placed.def`` (release
1.2) with their own tile LEFs and bumps. Both end in ``0 failed``. On copies
of release 1.2's placed DEF with one TIELOx1 added at the crossing of the
channels between tiles 0, 1, 4 and 5 (92.016, 184.41 um)::

  channel_fix_tie:      FAIL channel and ring contents: 1 logic cells, such as [('channel_fix_tie', 'TIELOx1_ASAP7_75t_R')]
  spare_channel_0_tie:  PASS channel and ring contents: buffers, inverters, taps and spare ties only

Release 1.3's placed top (``build/boucle_mme_spares/placed.def``) passes
(``0 failed``), where the check before this change fails it on its 18
channel group ties.
