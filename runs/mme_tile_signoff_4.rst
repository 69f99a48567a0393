mme_tile_signoff_4: the tile passes sign-off
============================================

``make tile-signoff`` found every stage of the tile up to date and ran the
whole sign-off in both modes on 8 cores, in about 15 minutes. It ended::

  SIGNOFF PASS mme_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

The layout is the one of ``mme_tile_signoff_2``. A clean build of the tile
into a scratch folder, from the committed files, gave the same ``final.def``
and ``final.v`` byte for byte in under two minutes.

The run before it (``mme_tile_signoff_3``) failed on two things that were not
in the layout. The gate-level runs had started to pass, once the fixup unit's
latency check stopped firing from the all-ones start, so their open rows had
to go. The bench had also gained seven figures (the back-to-back and K = 128
rates and the fixup cycle counts) that the sign-off record lacked, and a
bench-only run with ``--record`` added them.

=================================  ====================  ====================
Figure                             signoff_3             signoff_4
=================================  ====================  ====================
Verdict                            FAIL                  PASS
gatesim                            24 of 26 (stale rows) 24 of 24
record                             15 of 16              23 of 23
Setup slack, func, SS              +27.2 ps              +27.2 ps
Hold slack, FF                     +9.3 ps               +9.3 ps
Mutants caught                     one survivor noted    one survivor noted
=================================  ====================  ====================

Still unchecked at this level: timing of the tile inside the top, flat or by
its views, which waits for the top's routed layout.
