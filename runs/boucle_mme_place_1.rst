boucle_mme_place_1: first placement of the top
==============================================

The first placement used the floorplan as first written: channel blockages
made soft before global placement, no blockage over the ring, signal wires
estimated at the platform's average resistance, and the scan enable left
unbuffered by repair (it is under case analysis in func).

The floorplan check found two faults on it. The placer had left 208 logic
cells in the channels between tiles, mostly the collectors' word multiplexers
and ready gates, drawn to the tiles' south-edge pins; and the bump columns had
been taken from the M9 strap grid rather than from the SRAMs, so no bump stood
over either SRAM::

  FAIL channel contents: 208 logic cells, such as [('_27902_', 'AND2x2_ASAP7_75t_R'), ...]
  FAIL bumps over g_ram[0].u_partial_ram.u_macro: rails []

Setup missed by 144 ps. The worst paths were the column scan returns from the
north row to the ``scan_out`` pins in the south corners (half a period outside),
the splitter's job bus to tile 15, and a collector's ``acc_ready`` to the far
tiles.

A trial with each collector's registers held in a region under its own tile
column made things worse: the row buses of 228 bits then crossed half the
strip to the converter and SRAMs, and the semaphore and fixup paths stretched.

======================  ==============  ==================
Figure (func, SS)       place_1         collector regions
======================  ==============  ==================
Setup WNS               -143.7 ps       -247.9 ps
Setup TNS               -871.7 ps       -41,858.5 ps
Hold WNS (ideal clock)  +31.6 ps        +19.4 ps
Cells (taps aside)      39,597          48,324
Cell area               5,839.5 um2     6,983.5 um2
======================  ==============  ==================

We dropped the regions and kept logic out of the channels and ring instead
(``boucle_mme_place_2``). A later trial of the regions with hard channel
blockages stopped in legalisation (DPL-0036, 23,833 sites short), so the
collectors of the outer columns stay by the SRAMs.

Not checked here: routing, the clock tree, hold at the fast corner.
