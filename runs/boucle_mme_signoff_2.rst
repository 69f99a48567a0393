boucle_mme_signoff_2: sign-off with the bumps as sources
========================================================

The layout of commit b5f9b44 (SRAM clock buffers, 5 ps of setup kept in the
ECO, via stacks of six rows, 4 um M9 and 2 um M8 straps) was signed off with
two entries that the top's configuration still lacks: the bump feed points
that ``pdn.tcl`` writes to ``build/boucle_mme/power_sources.toml`` as
``[power] sources``, and an ``[[allow]]`` of the 22 reserved ``cmd_data`` bits
as unread inputs. The run took 45 minutes and recorded its figures. Every
check but one passed::

  SIGNOFF FAIL boucle_mme (not signed off): 28 passed; failed: ir
  fail drop/VDD: 2.6694 % (at most 2.5), 18.7 mV at g_tile[7].u_tile (309.048, 227.628)
  fail drop/VSS: 2.8719 % (at most 2.5), 20.1 mV at g_tile[8].u_tile (48.48, 314.028)

The tiles now draw the 12.08 mW of their own run each (227 mW in all, 216 mW
of it in the tiles and SRAMs), which the first run had left out. The worst
points are tiles of the outer columns. The flow's own estimate with the same
sources read 1.80% and 2.09%, so sign-off reads about 1.4 times higher; more
source points under each pad changed nothing in the estimate, so the drop lies
in the mesh, not at the feed. The grid now has 6 um M9 straps and 1.5 um M8
straps every 5 um, and the estimate falls to 1.26% and 1.46%
(``boucle_mme_signoff_3`` checks it).

========================================  =========================  =========================
Figure (sign-off)                         signoff_1                  signoff_2
========================================  =========================  =========================
Setup WNS, SS / TT / FF                   -0.3 / +145.3 / +208.8 ps  +8.0 / +135.8 / +191.9 ps
Hold WNS, SS / TT / FF                    +24.7 / +15.5 / +10.2 ps   +22.1 / +13.5 / +8.7 ps
Clock latency of the top's registers, SS  392 ps                     389 ps
Skew of the top's registers               31.6 ps                    28.1 ps
Clock slew at TT                          33.3 ps                    31.5 ps
IR drop VDD / VSS                         0.42 / 0.46 %              2.67 / 2.87 %
DRC markers judged / router markers       1,267 / 0                  0 / 0
Power                                     28.0 mW                    226.7 mW
Cell area                                 6,258.9 um2                6,159.1 um2
========================================  =========================  =========================

In ``signoff_1`` the IR check fed each rail over all its M9 straps and counted
no tile power, so its figures are not comparable. The shift mode's slacks
equal func's at hold and are over 4.7 ns at setup.
