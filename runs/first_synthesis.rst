First synthesis of the compute tile
===================================

The tile was synthesized from its full RTL (the tile units as of commit
``62c4c7a``: staging, 32 lanes, four reduction trees, sixteen 56-bit
accumulators, the drain buffer and the sequencer) at the slow corner, with the
func constraints and all three threshold flavours allowed. Nothing was cut or
reduced. ``make tile-synth`` rebuilds it in about two seconds.

================================  ============  ==========
Cells                             Count         Share
================================  ============  ==========
Flip-flops (plain, before scan)   4,952         31%
Full adders and majority cells    1,547         10%
Buffers and inverters             2,087         13%
Clock gates                       17
Tie cells                         6
Other logic                       7,295         46%
Total                             15,904
================================  ============  ==========

The cell area is 2,672 um2, or 3,033 um2 once every flop is counted at the size
of its scan twin. The threshold mix of the netlist is 89% RVT, 8% LVT and 3%
SLVT. Synthesis estimated the clock as met with nothing to spare, the latest
path running through the carry-propagate add of a reduction tree (stage 3 to
the 40-bit column sum).

Against the estimates
---------------------

The specification (Floorplan) estimated 27,000 cells and about 4,000 um2 with
scan and repair for a tile. The count is 59% of that estimate and well inside
the specification's limit of 54,000.
Registers make up almost a third of the cells: the two weight buffers, the
pipeline of the lanes and trees, the accumulators and the drain buffer hold
4,952 bits, and they set most of the area.

At 58% utilization the smaller area gives a square die of 74.52 um, where the
first estimate was 83 um. The array of sixteen tiles with 12 um channels is
then 4 x 74.52 + 3 x 12 = 334 um on a side, against 368 um.

By the rule of the specification's Tile count section, NUM_TILES is the value
from 12 to 16 that brings NUM_TILES x 15,904 plus the top's cells nearest to
448,000. Even 16 tiles give 254,464 cells before the top's own, so the rule
keeps NUM_TILES at 16.

Not yet known
-------------

The count will grow with the clock tree, hold buffers and repair after
placement. Placement added 6% (see the placement records); routing will add
more.
