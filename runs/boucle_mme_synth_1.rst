First synthesis of the engine top
=================================

The top was synthesized from its full RTL (``rtl/``, with ``mme_tile`` kept as
a black box known by its placed abstract) at the slow corner, with the func
constraints and all three threshold flavours allowed. ``make top-synth``
rebuilds it in about six seconds.

================================  ============  ==========
Cells                             Count         Area (um2)
================================  ============  ==========
Flip-flops (plain, before scan)   8,823         2,573
Clock gates                       80            21
Buffers and inverters             5,402         239
Full adders and majority cells    217           41
Other logic and ties              11,585        1,464
Standard cells in all             26,107        4,338
Tiles and SRAMs                   16 + 2        50,616 + 2,752
================================  ============  ==========

Against the estimates
---------------------

The specification (Floorplan) estimated 16,000 cells of the top's own. The
count is 63% over that, mostly in registers: the four collectors' partial
buffers hold 3,648 bits, and the command decoder, splitter, semaphores, fixup
and result buffer the rest. It stays inside the sign-off's size bar
(1.5 x 32,000 synthesized cells). The area, 4,338 um2, matches the estimate of
about 4,000 um2, so the strip keeps its room.

The estimate of the layout missed the clock by 12 to 14 ps, on the path from a
tile's ``op_ready`` straight to the ``op_ready`` port, which the RTL does not
register at the top.
