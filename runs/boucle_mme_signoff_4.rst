boucle_mme_signoff_4: SIGNOFF PASS
===================================

The layout of commit 70dfe9a has the M9 mesh of 2 um straps alternating VDD and
VSS every 4 um, within the kit's M9 width rule, and the 1.5 um M8 straps every
2.5 um. The sign-off read the bump feed points that ``pdn.tcl`` writes (297 on
VDD, 240 on VSS), which the configuration's ``boucle_mme.sources.toml`` holds,
and recorded its figures in ``runs/signoff.csv``. It took 47 minutes::

  PASS  ir   drop/VDD 1.6951 % (at most 2.5), 11.9 mV at g_tile[15].u_tile
             drop/VSS 1.7239 % (at most 2.5), 12.1 mV at g_tile[4].u_tile
  PASS  drc  3 of 3 items passed
  SIGNOFF PASS boucle_mme: 30 passed; not applicable: frozen, antenna, faults, record

===========================================  ==========================
Figure (sign-off)                            signoff_4
===========================================  ==========================
Setup WNS, func SS / TT / FF                 +3.8 / +142.6 / +203.0 ps
Hold WNS, func SS / TT / FF                  +23.6 / +14.7 / +9.7 ps
Setup WNS, shift SS                          +4,739 ps
Clock latency of the top's registers, SS     407 ps (TT 313, FF 263)
Skew of the top's registers                  27.4 ps
Port register skew, SS                       11.8 ps (at most 44.65)
Clock slew at TT                             33.3 ps (at most 60)
IR drop VDD / VSS                            1.70 / 1.72 %
DRC markers judged / router markers          0 / 0
Power at TT                                  226.9 mW (215.7 in tiles and SRAMs)
Placed cells / cell area                     38,172 / 6,165.5 um2
Utilisation                                  61.7 %
===========================================  ==========================

The flow's own figures on the same layout, at SS: tile clock pins 282 to 286 ps
(300 ps planned), tile flops 429 to 432 ps (pin plus the view's
``max_clock_tree_path``), strip registers 422 to 453 ps, insertion 453 ps
(595 ps limit, 500 planned), skew across the hierarchy 31.6 ps at SS and 20.2 ps
at FF (100 ps limit, 60 planned). Threshold mix: 88.0% RVT, 5.2% LVT, 6.8%
SLVT.

Not judged by the command and not checked here: flat timing of the top with
the tiles' own netlists and parasitics, which the sign-off leaves out (the
tiles are timed by their views), and the SRAM's layout, which the kit does not
have (a black box in DRC and LVS).

``make top-signoff`` then ran the committed configuration in the checkout
itself, on the same layout rebuilt by make (45 minutes): SIGNOFF PASS with 31
checks passed, ``record`` among them against the figures above.
