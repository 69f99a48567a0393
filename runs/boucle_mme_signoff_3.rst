boucle_mme_signoff_3: the wider grid passes IR and breaks M9's width rule
==========================================================================

The layout of commit f6364a4 has 6 um M9 straps and 1.5 um M8 straps every
5 um. It was signed off as ``boucle_mme_signoff_2`` was, with the bumps as
sources and the reserved command bits allowed. The IR drop fell to 1.77% on
both rails, under the top's 2.5%, and every check but DRC passed::

  fail rule/M9.W.5: 27 of 'Max. width of M9 : 2000nm' at (124.85, 224.95) ...
  SIGNOFF FAIL boucle_mme (not signed off): 29 passed; failed: drc

The kit's widest M9 is 2 um. Its deck shrinks a shape twice by 1 um, so a
strap up to 4 um wide passes unmarked, which is how the 4 um straps of
``signoff_2`` came through. The grid keeps to the rule's 2 um: the M9 mesh is
now 2 um straps alternating VDD and VSS every 4 um (the same metal per rail as
6 um every 25 um), and each 16 um pad covers two straps of its rail. The flow's
IR estimate is unchanged by it (1.28% and 1.47% with the sign-off's sources,
against 1.29% and 1.49%), and ``boucle_mme_signoff_4`` checks it.

==================================  ===============  ===============
Figure (sign-off)                   signoff_2        signoff_3
==================================  ===============  ===============
IR drop VDD / VSS                   2.67 / 2.87 %    1.77 / 1.77 %
Setup WNS, SS                       +8.0 ps          +3.4 ps
Hold WNS, FF                        +8.7 ps          +9.6 ps
DRC markers judged                  0                27 (M9.W.5)
Power                               226.7 mW         226.9 mW
==================================  ===============  ===============
