Release 1.5 bench: the twelve-tile engine
=========================================

The twelve-tile engine ``boucle_mme_12`` is verified by release 1.4's bench
with the derivative's patch ``derivative/tb/boucle_mme_tb.patch`` on top
(``make derivative-copy``). ``tb/README.rst``, section Release 1.5, lists
every figure that the patch derives again, the two new cases and each check.
Every run below used the sign-off command from the project's root at 4 jobs,
each with its own ``--out`` folder under ``build/bench12_work``.

First runs
----------

We first ran release 1.4's bench against the twelve-tile top with only the
DUT and the tile count changed (run ``bench12_1``). All twelve runs failed,
most of them in the first hundred cycles::

  FAIL  bench        0 of 12 items passed, 38 s
          fail run/test=workload: BENCH FAIL 21 errors, after: ERROR cycle 2167: tag 89 block 0 row 0: expected 48f98d77498033dfc5a7ae2ac8a4222c, seen 7fc000007fc000007fc000007fc00000
          fail run/test=back_to_back: BENCH FAIL 21 errors, after: ERROR cycle 88: tile 0 took a beat of job tag 91 before its JOB packet was taken
          fail run/test=small: BENCH FAIL 1 errors, after: ERROR cycle 89: no job's results were compared, so the run checked nothing
          fail run/test=fixup: BENCH FAIL 1 errors, after: ERROR cycle 4223: watchdog: no transfer for 4000 cycles with work outstanding

The cause was in the simulator, not the RTL. At twelve tiles Verilator
unrolls the bench's loop that queues a job's operand streams, and in the
unrolled code a push onto ``streams[t].items`` also lands on the lists of the
tiles below t. Tile 0's list then held only the last job, so the bench drove
the wrong beats, whose ignored bytes lean to NaN. A small case with an array
of twelve class handles shows the same, and sixteen handles do not. The patch
pushes through a local handle.

With that fix and no other change (run ``bench12_2``) the eight runs without
sixteen-tile figures passed and four failed on them:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - run
     - first error
   * - ``test=workload``
     - tile 2 took 10924 activation beats in 10937 cycles (and tiles 5 and
       8), then 383.909 MACs a cycle below 384
   * - ``test=back_to_back``
     - 2.820 MACs a cycle below the preamble prediction
   * - ``test=k128,contention``
     - 374.386 below 504.002, then a longest later stall of 35 cycles where
       51 was required
   * - ``test=small``
     - no job's results compared, because CONFIG 16 is illegal

Every compared result beat was right in both runs, and each measured rate and
stall is the one that the specification predicts for twelve tiles, so no
failure pointed at the RTL.

Figures
-------

With the twelve-tile figures every run passes (run ``signoff_12``, 37 s for
the bench check with its build, 2.5 s of simulation for the twelve runs)::

  PASS  lock         3 of 3 items passed, 0 s
  PASS  design       14 of 14 items passed, 18 s
  PASS  bench        15 of 15 items passed, 35 s

.. list-table::
   :header-rows: 1
   :widths: 28 28 22 22

   * - figure
     - release 1.4's figures (``bench12_2``)
     - prediction
     - measured (``signoff_12``)
   * - ``macs_per_cycle``
     - 383.909 from B = 64, fails
     - 384.000 from B = 48
     - 384.000
   * - B = 64, G = 512
     - 383.909, as above
     - 383.909
     - 383.909
   * - back to back
     - 378.943 against 381.763, fails
     - 378.943
     - 378.943
   * - K = 128
     - 374.386 against 504.002, fails
     - 374.386
     - 374.386
   * - contention, steady and first
     - 35 against 51, fails
     - 35 and 39
     - 35 and 39
   * - fixup at G = 64, 5 and 2
     - 17 each
     - 17 each
     - 17 each

The tiles that stall are those of the prediction, for the same number of
cycles: 13, 9 and 9 at tiles 2, 5 and 8 for B = 64; 87, 72, 74 and 17 at
tiles 2, 5, 8 and 11 back to back; 11, 20 and 29 at tiles 2, 5 and 8 at
K = 128.

Release 1.4's bench was changed in the same work so that its random runs
draw illegal packets, drops and CLEARs, and so that every run counts the
jobs it compared. It passes in run ``signoff_metal``::

  PASS  lock         2 of 2 items passed, 0 s
  PASS  design       14 of 14 items passed, 19 s
  PASS  bench        15 of 15 items passed, 41 s

Coverage and mutants
--------------------

Coverage of the RTL at twelve tiles is 100% of its 690 lines and 278
branches (run ``bench12_mutants``). The mutant check ran there on the default
draw and again with ``--seed`` 1, 2 and 3, one draw at a time:

.. list-table::
   :header-rows: 1
   :widths: 16 34 16 16 18

   * - draw
     - run
     - all modules
     - control
     - survivors
   * - default
     - ``bench12_mutants``
     - 30 of 30
     - 18 of 20
     - 98, 104
   * - seed 1
     - ``bench12_mutants_seed1``
     - 30 of 30
     - 17 of 20
     - 94, 99, 109
   * - seed 2
     - ``bench12_mutants_seed2``
     - 28 of 30
     - 18 of 20
     - 10, 13, 92, 99
   * - seed 3
     - ``bench12_mutants_seed3``
     - 30 of 30
     - 17 of 20
     - 94, 101, 102

A first default draw, on the patch before the stall tables and the long
counts (run ``bench12_4``), caught 29 of 30 and 17 of 20. Its survivor 20,
``queued_count[16]`` of tile 2 stuck at 0, is now caught by ``test=reset``:
no job of the bench set a count bit above 11, and the long counts give every
tile 65,538 k-groups among other shares. Its survivor 96, the converter
arbiter's round-robin compare stuck at 1, is now caught by the stall table of
``test=back_to_back``. The default draw's two survivors, and all but one of
the extra draws', change nothing at a port under legal inputs, and
``tb/README.rst`` gives the reason for each, most of them with a scratch copy
of the same change that passes every run. Number 109 of seed 1 stays as a
weakness: collector 1 then wins the partial-buffer port against any other
collector, which moves result beats in four runs but changes no result,
stall or rate that the bench checks.

The four draws took 500 s, 594 s, 572 s and 465 s of the mutant check.

Unchecked
---------

Bits 21 to 29 of a tile's job counters are set by no run of the top bench at
twelve tiles, and the tile bench, which covers them, is not part of the
derivative's configuration. The rate runs and the contention case run one
pattern of traffic each. Release 1.4's bench has neither the stall tables nor
the long counts. The list of unchecked cases in ``tb/README.rst`` holds the
rest.
