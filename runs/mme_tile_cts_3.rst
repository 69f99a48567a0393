mme_tile_cts_3: clock tree on SLVT buffers
==========================================

The tile's clock pin sits at the centre of the south edge and the tree has
200 ps at the slow corner to reach the 4,952 flops (the top's H-tree takes the
other 300 ps of the 595 ps insertion limit). The tree is built with a skew
limit of 40 ps and a slew aim of 60 ps at the register pins, with the clock
wires estimated at M5's resistance. The constraints are then read again so
that the port budgets count from the mean arrival at the flops, and timing is
repaired at both corners.

The first tree (``mme_tile_cts_1``) left the buffer choice to the tree
builder, which took RVT buffers in seven levels. It missed the budget by
60 ps. LVT buffers (``mme_tile_cts_2``) landed right at the budget, with
nothing left for routing. SLVT buffers gave five levels and 26 ps in hand,
so the flow keeps them.

================================  ==============  ==============  ==============
Figure (SS unless named)          cts_1 (RVT)     cts_2 (LVT)     cts_3 (SLVT)
================================  ==============  ==============  ==============
Clock buffers, levels             172, 7          184, 6          160, 5
Insertion to the flops            257 to 264 ps   195 to 203 ps   156 to 174 ps
Skew                              7.5 ps          7.2 ps          18.0 ps
Clock pin slew at TT              38.1 ps         41.8 ps         43.8 ps
Hold buffers from repair          957             627             420
Setup WNS                         +17.0 ps        +29.7 ps        +37.2 ps
Hold WNS, FF                      +10.0 ps        +10.0 ps        +8.4 ps
SLVT share of cells               3.7%            4.8%            5.5%
================================  ==============  ==============  ==============

The insertion figures include the 5% late derate. The faster tree also cut the
hold buffers by more than half. The clock gates are reached about 105 ps ahead
of the flops behind them, and the slower trees stretched that gap and the hold
misses across it. The 160 SLVT buffers cost about one point of the SLVT share,
far inside the specification's 28%.
