boucle_mme_signoff_4: the top passes sign-off
=============================================

The layout of commit 70dfe9a (the M9 mesh of 2 um straps alternating every
4 um, with the bump feed points of that grid) was signed off whole in both
modes with ``-j 8 --record``, on the configuration of commit e00f122. It ended::

  SIGNOFF PASS boucle_mme

The grid's change cleared the 27 M9.W.5 markers of ``boucle_mme_signoff_3``
and kept the IR drop under the top's 2.5%.

==================================  ===============  ===============
Figure (sign-off)                   signoff_3        signoff_4
==================================  ===============  ===============
Verdict                             FAIL (drc)       PASS
IR drop VDD / VSS                   1.77 / 1.77 %    1.69 / 1.72 %
Setup WNS, SS                       +3.4 ps          +3.8 ps
Hold WNS, FF                        +9.6 ps          +9.7 ps
Mean clock latency, top, SS         407 ps           407 ps
Skew of the top's registers         27.8 ps          27.4 ps
Clock slew at TT                    33.2 ps          33.3 ps
DRC markers judged                  27 (M9.W.5)      0
Router markers                      0                0
Power                               226.9 mW         226.9 mW
Placed cells                        38,172           38,172
Cells of all levels                                  281,710
==================================  ===============  ===============

The run recorded its figures in ``runs/signoff.csv``, so its own record check
was not applicable; the next run compares against them. The IR figures rest on
the SRAMs taken as 8 mW each and are estimates.
