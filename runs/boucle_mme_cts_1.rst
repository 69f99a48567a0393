boucle_mme_cts_1: first clock tree, gated branches and the strip's delay
=========================================================================

The tree follows the specification's clock plan. ``clock_tree.tcl`` places a
trunk from the clock pin at the south-west corner up to the strip's middle
height, east to the array's centre line and up the central channel, then an
H-tree whose inner nodes fall into the vertical channels and whose 16 leaf
buffers sit in the channel under each tile's clock pin. The trunk and the
H-tree are SLVT buffers (``BUFx16f``), routed on M6 and M7 with a rule of
0.16 um width and 0.144 um spacing: double width (0.064 um) is an even multiple
of M6's least width, which the kit's width table and its rule M6.W.3 forbid.
The strip hangs on a tap at the trunk's turn, and the tree builder works only
below that tap and below the 80 clock gates (``clock_tree_synthesis
-clk_nets``). The SRAMs' clock pins are kept off its nets and joined to the
nearest leaf of the strip's tree afterwards.

The first trial, on the ``place_2`` database, showed three faults:

* The gated branches were not balanced against the free registers. Their
  arrivals spread from 451 to 506 ps at SS::

    g_collector[3].u_collector.g_word[8].u_clock_gate.u_cell   57  451.1 .. 451.8 ps
    u_converter_arbiter.u_input_gate.u_cell                    248  505.1 .. 506.5 ps
    clock_strip_free                                          2223  487.5 .. 492.7 ps

* The constraints were read before the wire estimates, so ``at_mean_arrival``
  picked a reference register far from the mean, and inputs missed hold by up
  to 57 ps at FF.
* With a hold margin of 10 ps the repair at FF took 5,944 buffers, most of them
  on scan links between branches and on the tiles' operand inputs.

The fixes: the free registers get a buffer level of their own, standing in for
the gates' delay; ``strip_gates.tcl`` then adds delay buffers before each
gate's clock pin until every branch is within half a buffer of the latest (six
rounds at most); ``strip_delay.tcl`` sets the strip's delay so that its mean
arrival meets the tile flops' (tile pin arrival plus the tile view's
``max_clock_tree_path``) as the mean of SS and FF; the constraints are read
again after the wire estimates; hold keeps 5 ps. The chains were restitched by
clock branch (``boucle_mme_place_3``).

============================  ==============  ==============
Figure                        first trial     cts_2
============================  ==============  ==============
Strip arrival spread, SS      451 to 506 ps   453 to 477 ps
Tile pin arrival, SS          331 ps          305 ps
Strip skew, SS / FF           55 / 39 ps      24 / 15 ps
Hold buffers after repair     5,944           1,565
Setup WNS, SS                 +6.5 ps         +11.5 ps
Hold WNS, FF                  +10.0 ps        +10.4 ps
Clock slew in the tree, SS    87.6 ps         87.1 ps
Clock slew at the sinks, SS   not split out   44.0 ps
============================  ==============  ==============

These figures rest on placement estimates. The tile pin arrival is reckoned
with the trunk's wide wires; after extraction it is 270 ps (``route_1``).
