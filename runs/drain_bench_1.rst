Release 1.6 bench run 1: the drain mend's cases, without and with the mend
==========================================================================

The two new cases of the top bench (``eco/drain/boucle_mme_tb.patch``) and the
changed tile bench (``eco/drain/mme_tile_tb.patch``) ran on copies of
releases 1.1, 1.4 and 1.5 with their bench patches, once with the release
RTL and once with the mend's three tile patches (commit ad06e0b's RTL, which
equals that of ``build/drain``, ``build/drain_12`` and ``build/drain_1250``).
The cases come from the fault report: a pause on tile 0 kept tile 4 stalled
for the whole pause, and a fabric that offers one beat at a time hung.

Top bench
---------

The cases were run on copies of releases 1.1, 1.4 and 1.5 with the bench
patch, once without the mend and once with it. All three give the same
figures. The longest stall is that of another tile of the paused tile's
column (tile 4 in the first three cases, tile 8 in the last two), and the
job time counts from the JOB's handshake.

.. list-table:: ``test=operand_pause``
   :header-rows: 1
   :widths: 36 16 16 16 16

   * - case
     - longest stall without the mend
     - with the mend
     - job time without the mend
     - with the mend
   * - A = 5, B = 10, G = 2, tile 0 paused 100 cycles after beat 8 (row 0 of
       partial 0's last k-group)
     - 111
     - 3
     - 263
     - 234
   * - the same, paused 1,500 cycles
     - 1,511
     - 3
     - 1,663
     - 1,634
   * - A = 5, B = 20, G = 1, tile 0 paused 400 cycles after beat 12 (row 0
       of partial 2)
     - 375
     - 19
     - 583
     - 554
   * - A = 9, B = 18, G = 2, tile 4 paused 400 cycles after beat 10 (row 2
       of partial 0)
     - 405
     - 11
     - 577
     - 538
   * - A = 9, B = 12, G = 3, tile 4 paused 400 cycles after beat 9 (row 1 of
       partial 0, a continuing segment)
     - 408
     - 15
     - 580
     - 550

.. list-table:: ``test=one_beat_fabric``
   :header-rows: 1
   :widths: 34 10 10 26 20

   * - A and jobs (B, G)
     - beats
     - time-out
     - without the mend
     - with the mend
   * - 16, then (40, 3), (30, 3) and (40, 2)
     - 1,352
     - 3,004
     - 1 of 3 jobs done, a beat held on tile 14 for 2,060 cycles
     - done in 1,579 cycles, longest wait of a beat 24
   * - 16, then (31, 3), (45, 3) and (36, 1)
     - 1,248
     - 2,796
     - 2 of 3 done, tile 13 held 1,588 cycles
     - 1,427, wait 22
   * - 10, then (11, 2), (23, 3), (33, 3) and (30, 1)
     - 1,040
     - 2,480
     - 3 of 4 done, tile 9 held 1,454 cycles
     - 1,228, wait 16
   * - 10, then (34, 3), (29, 1), (23, 1) and (38, 1)
     - 928
     - 2,256
     - 1 of 4 done, tile 4 held 1,640 cycles
     - 1,204, wait 15

Without the mend the first error of each run on release 1.4's copy reads as
follows. Release 1.1's copy gives the same lines, and release 1.5's gives
``more than 39 cycles`` at cycle 158 and, for its first list, the A = 10 line
at cycle 2496.

.. code-block:: text

   ERROR cycle 174: operand pause: tile 4 op_ready low for more than 55 cycles, tile 0 of its column paused from cycle 106
   ERROR cycle 3020: one-beat fabric: A = 16, jobs (40, 3) (30, 3) (40, 2): 1 of 3 jobs done by the time-out, 3004 cycles after the JOBs were queued, beat held on tile 14 for 2060 cycles, op_ready bfff

The sign-off's bench check of each copy ran with the release 1.6 design
files pointed at it (``--only design,bench``). Without the mend the two runs
that carry the cases fail and the other ten pass. With it all twelve pass,
also in the bench checks of the tile configurations of releases 1.4 and
1.1. The figures above come from each case run
alone in the simulator on the same copies. The checks that the unmended engine
does not reach were seen to fail in copies of the bench. With the pause made
endless, each case of ``test=operand_pause`` fails with ``operand pause: job
tag 89 not complete by the time-out, 32 of 40 result beats seen``, while the
other tiles of the column still keep their stalls at the figures above. With
the fabric's holds removed, ``test=one_beat_fabric`` stops at cycle 20 with
``bench: one-beat fabric offers beats on tiles ffff at once``.

Every earlier run of the top bench passes with the mend, with the same rates,
stall tables and contention figures as before. The total cycles of
``test=reset`` on release 1.4's copy fall by 15, and those of
``test=random`` move by up to about 1,100 cycles, because its later draws
follow the cycles in which earlier jobs finish. The other runs keep their
cycle counts.


Tile bench
----------

As released, the tile bench's own drain model offers word 0 once row 0 is
written, so on the mended tile ``test=random`` (seeds 1 and 2) and
``test=reset`` failed (first errors at cycles 8193, 2142 and 183,
``acc_valid 0, expected 1``), while ``drain``, ``stream`` and ``port_hold``
passed. With the patched model, the word 0 timing check and the gap check,
every run passes on the mended tile, and the coverage check (both benches)
reads 100% of lines and branches. On release 1.1's tile RTL:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - run
     - mended tile
     - release 1.1's tile
   * - ``test=random``, seeds 1 and 2
     - pass
     - fail, 21 errors each
   * - ``test=drain``, ``test=stream``, ``test=port_hold``
     - pass
     - pass (no word 0 waits for its row-3 beat there)
   * - ``test=reset``
     - pass
     - fail, 19 errors
   * - ``test=pause``
     - pass (211 partials whose word 0 waited for its row-3 beat)
     - fail, 21 errors

The first lines on release 1.1's tile:

.. code-block:: text

   ERROR cycle 8193: word 0 of partial 150 on acc_valid in cycle 8193, expected 8194 (t 8186, u 8192, last word 15 taken 8160)
   ERROR cycle 42: word 0 of partial 1 on acc_valid before its row-3 beat was taken
   ERROR cycle 46: word 4 of a partial whose word 0 was taken is not on acc_valid while acc_ready is high

Each new check was also seen to fail on a bad input: the tile RTL without
``last_row_held`` (the mend's first form) fails the word 0 timing at cycle
87, ``test=pause`` with its pause chance at 0 fails with ``no partial whose
word 0 waited for its row-3 beat``, and with pauses and operand gaps off with
``op_valid never paused inside a partial's last k-group``.

What the cases leave unchecked is listed in ``tb/README.rst``, section
Release 1.6.
