boucle_mme_signoff_1: first whole sign-off of the top
======================================================

``signoff run signoff/boucle_mme.toml -j 8`` on the layout of commit 9b075e8
took 55 minutes. The checkout then held two lists of open items, which the
command refuses, so the run read a copy of the committed tree whose two lists
were joined; nothing else differed. The verdict was FAIL::

  SIGNOFF FAIL boucle_mme (not signed off): 22 passed; failed: gatesim, equiv,
  rtl, structure, drc, slack, levels, record

=======================  ====================================================  ======================================
Item                     Figure                                                Cause and fix
=======================  ====================================================  ======================================
equiv:macros             both SRAMs' ``clk`` differ from the netlist           SRAM clock on the nearest leaf, a
rtl:macros               the same against the RTL                              gated one; now a buffer of its own
rtl:registers            2 fixup registers undecided                           fed from the free registers' tree
gatesim:final/test=*     9 tests, wrong FP32 results from cycle 168 on         (commit e0adc64)
slack:setup/func/SS      -0.25 ps, ``op_valid[4]`` to tile 4                   the ECO now keeps 5 ps (9ae2d14)
drc:rule/M6.W.2          1,267 markers, M6 over 0.64 um tall                   M5 to M8 via stacks as tall as the
                                                                               1 um M8 strap; six rows of cuts at
                                                                               most (b5f9b44)
structure:unread_input   22 reserved ``cmd_data`` bits                         the configuration lacks their
                                                                               ``[[allow]]`` entry
levels:mme_tile          no run of the tile had judged this GDS                the tile's run folder was being
                                                                               rewritten at the time
record                   no row for boucle_mme in ``runs/signoff.csv``         the next run records
=======================  ====================================================  ======================================

The rest passed, with setup at SS -0.25 ps, hold at FF +10.2 ps, skew of the
top's registers 31.6 ps, clock slew 33.3 ps at TT and router markers 0. The IR
check passed at 0.46%, but it fed each rail over all its M9 straps and counted
no tile power (the tile's run was missing), so it said little.

IR with the real feed was estimated before the next run: with the bumps as
sources and each tile drawing its recorded 12.08 mW at TT, the drop read 2.4%
on VDD and 4.4% on VSS, worst in the strip's lower half, 55 um from the VSS
bump row. The grid now has 4 um M9 and 2 um M8 straps and bump rows that put
both rails near the strip's lower half; the estimate reads 1.80% and 2.06%.
The next run (``boucle_mme_signoff_2``) gives the IR check the bumps as
sources and the reserved bits their ``[[allow]]`` entry.
