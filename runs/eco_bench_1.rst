Release 1.1 bench: the CLEAR cases on the released and the patched RTL
======================================================================

The bench patch (``eco/boucle_mme_tb.patch``, commit 14db3ea) was run with
the sign-off command's design, bench and coverage checks on two copies: the
patched copy of ``make eco-copy`` (release 1.1's configuration), and a scratch
copy with the released RTL and the patched bench. Each run had its own
output folder, at 4 jobs. ``tb/README.rst``, section Release 1.1, describes
every case and check.

On the released RTL (run ``eco_bench_released_2``) three runs fail, each
where a CLEAR should have lowered the flag::

  FAIL  bench        12 of 15 items passed
          fail run/test=random,seed=2: BENCH FAIL 21 errors, after: ERROR cycle 1933: cmd_error 1, expected 0
          fail run/test=commands: BENCH FAIL 21 errors, after: ERROR cycle 4417: cmd_error 1, expected 0
          fail run/test=reset: BENCH FAIL 21 errors, after: ERROR cycle 30562: cmd_error 1, expected 0

The released decoder takes opcode 3 as illegal and keeps ``cmd_error`` high,
as release 1.0's interface says. On the patched RTL (run
``eco_bench_patched_2``) every run passes, with 100% of the 690 lines and 278
branches covered::

  PASS  design       14 of 14 items passed
  PASS  bench        15 of 15 items passed
  PASS  coverage     3 of 3 items passed

The checks that the released decoder never reaches (the CLEAR's exact edge,
the leave edge of a waiting CONFIG or JOB, the result cycles with a CLEAR
against a NOP, the CLEAR in a reset's first cycle) were each seen to fail in
a scratch copy of the bench with the expected edge or case changed.

Mutants of the patched design
-----------------------------

Four draws, each ``--only mutants`` with its own seed. The bars are 26 of 30
over all modules and 14 of 20 in control logic.

==========================  ===========  =========  ======================
run                         all modules  control    survivors
==========================  ===========  =========  ======================
``eco_mutants_default_2``   30 of 30     17 of 20   103, 107, 109
``eco_mutants_seed1_2``     30 of 30     19 of 20   105
``eco_mutants_seed2_2``     27 of 30     20 of 20   6, 24, 26
``eco_mutants_seed3_2``     27 of 30     19 of 20   10, 28, 30, 92
==========================  ===========  =========  ======================

Every draw passes its bars. All eleven survivors lie outside the decoder
and are the kinds that release 1.0's draws left, argued in
``tb/README.rst``. Every mutant of the decoder in the draws is caught; the
one in the CLEAR term of the flag (seed 2) only by ``test=commands`` and
``test=reset``. The default draw's control figure falls from 18 to 17 of 20
against release 1.0's, because the draw moved: mutant 109 was in the
released decoder's flag logic and now lands on a tile sequencer's skid parity
register, which only the tile bench catches.

Not checked: the leave edge is checked only for a CLEAR behind the waiting
packet, a JOB that waits for the splitter is not checked to the edge, the
timing comparisons run one traffic pattern, and the random runs send almost
no CLEAR (``tb/README.rst`` lists them).
