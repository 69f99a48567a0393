boucle_mme_signoff_6: SIGNOFF FAIL (electrical, record)
=======================================================

The first whole sign-off of the top after the job-hold fix ran on the layout
of commit 36ffbd7 with the tile of ``mme_tile_signoff_7`` (46 minutes at 8
jobs). Every check passed but two::

  FAIL  electrical   11 of 13 items passed
          fail slew/func/SS: 24 pins over; worst u_fixup.total[51]$_DFF_P_/SE 0.3775 ns (at most 0.32), rebuffer636/A 0.3767 ns (at most 0.32)
          fail slew/shift/SS: 24 pins over; worst u_fixup.total[51]$_DFF_P_/SE 0.3775 ns (at most 0.32), rebuffer636/A 0.3767 ns (at most 0.32)
  FAIL  record       22 of 24 items passed
          fail listed: 1 figures are not in runs/signoff.csv (--record writes them): bench_contention_stall_cycles
          fail wire_length_um: 6.56e+05, recorded as 6.3573e+05 (within 1.27e+04)

Electrical. One inverter of the scan enable tree (``rebuffer4``, INVx2)
drove 24 SE pins of the fixup and collector 0. The flow repairs slew in
functional mode, where the enable is held at 0 and its tree is a constant net,
so nothing saw it until the flow's own shift-mode report
(``final_shift_slow_electrical.txt``, 390 ps). The shift-mode step after
global routing now runs ``repair_design`` with the enable free, and the
rebuilt layout (commit 8366e8f) has no slew violator in either mode, with
setup +5.7 ps at SS and hold +10.6 ps at FF in the flow's reports.

Record. The new contention run of the top bench brings a figure that the
record does not have yet, and the wire length grew by 3.2% with the new
tile. Both are renewed by the end-to-end run with ``--record``.

==========================================  =======================
Figure (sign-off)                           signoff_6
==========================================  =======================
Setup WNS, func SS / TT / FF                +5.4 / +144.6 / +187.0 ps
Hold WNS, func SS / TT / FF                 +28.8 / +16.9 / +5.75 ps
Setup WNS, shift SS                         +4,645 ps
Clock latency of the top's registers        413 ps SS, 315 TT, 263 FF
Skew of the top's registers                 29.6 ps
Clock slew at TT                            30.7 ps
IR drop                                     1.73 %
DRC markers judged / router markers         0 / 0
Power at TT                                 227.7 mW
Placed cells / cells of all levels          39,118 / 280,938
Die area                                    160,802 um2 (goal 161,700)
==========================================  =======================
