mme_tile_eco_1: a trial of the ECO stage's repair
=================================================

The ECO stage runs on the routed tile and has had nothing to repair so far,
so its repair branch was tried once on a scratch copy of the routed results,
with the clock in the copied constraints cut from 893 ps to 860 ps. Nothing of
this trial is kept in the flow.

::

  eco before slow setup_wns_ps -9.3 setup_tns_ps -31.2 hold_wns_ps 29.6 hold_tns_ps 0.0
  eco before fast setup_wns_ps 148.5 setup_tns_ps 0.0 hold_wns_ps 9.4 hold_tns_ps 0.0
  eco repair setup_misses 1 hold_misses 0
  eco cells_added 331 nets_rerouted 796
  eco after slow setup_wns_ps 10.1 setup_tns_ps 0.0 hold_wns_ps 29.6 hold_tns_ps 0.0
  eco after fast setup_wns_ps 152.2 setup_tns_ps 0.0 hold_wns_ps 12.0 hold_tns_ps 0.0

Setup was repaired by resizing and threshold swaps. The repair also padded
hold at the fast corner up to the 10 ps margin, which took most of the 331 new
cells, so any ECO that starts will pay for that margin too. Detailed routing
of the 796 touched nets ended with no violations and no antenna faults, in
seconds.

The first try of this trial printed ``cells_added -20250``, because the
count was taken before the fillers were removed. The count now starts after
that.
