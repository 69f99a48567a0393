Boucle-MME design review
========================

The plan was read against the requirements before any design work, in three
independent passes by readers who had no part in it. They worked concrete
cases through it (ordinary operation, limits and mode changes, and the
budgets) and reported only faults they could show. That gave the first nine
rows. A second review of the plan, working cases through the tiles, the top
and the port timing, gave four more. Every fix is in the specification, and
none eases a requirement.

"Covered by" names the run that checks each fix on the released design, with
its result. Every run named is part of the release run ``release_1``, one
``make signoff`` from a clean clone (``runs/release_1.rst``): the bench runs
are from its bench checks, where every run passes, and the layout results
from its sign-off runs and own checks on the final layouts.

The job-hold fix of the tile after the RTL freeze (a job ends when its last
beat is taken) made the tile follow the interface as it was written, and
changed no port or rule of the interface, so it raised no finding here. The
tile bench's ``test=port_hold`` covers it.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 1
     - One collector at one word a cycle, with every result written to and
       read back from the single-port SRAMs. At K = 128 sixteen tiles end 16
       partials every 64 cycles, the collector needs 256 cycles for them, and
       the engine runs at about 128 MACs a cycle.
     - high
     - A collector per tile column assembling rows. Whole blocks go straight
       to the converter, and only segments of split blocks use the partial
       buffer, at most two a tile a job.
     - ``test=back_to_back`` (508.031 MACs a cycle) and ``test=k128,contention``
       (504.002), both passing and both as predicted
   * - 2
     - Jobs could not overlap. With N = 64 and K = 512 each job has 256 busy
       cycles and about 350 idle ones (drain, fixup, divisions, dispatch,
       preamble), about 215 MACs a cycle.
     - medium
     - Two jobs in flight. The splitter works out the next split while a job
       runs, each tile queues one job, slots and semaphores carry the job's
       parity, and result beats carry its tag.
     - ``test=back_to_back``, ``test=random,seed=1``,
       ``test=random,seed=2``, all passing
   * - 3
     - The throughput figure counted MACs retired between the first and last
       operand beat. The last beats retire after that window, so a run with
       no stall gives 511.75 against 512.
     - medium
     - The figure counts 32 MACs for each activation beat a tile accepts,
       over the cycles from its first to its last, both included, summed over
       tiles. No bubble is allowed.
     - ``test=workload``, 512.000 MACs a cycle
   * - 4
     - ``scan_en`` was held constant in both modes, so the paths to every SE
       pin were never timed, and a constant enable fails sign-off's
       constrained check.
     - medium
     - ``func`` holds ``scan_en`` at 0. ``shift`` leaves it free with its
       port budget.
     - sign-off timing in shift at both levels with ``scan_en`` free:
       both levels pass their slack checks in shift (``release_1``: setup
       +6,624 ps at the tile and +4,854 ps at the top, hold equal to func's)
   * - 5
     - A goal of 512 MACs a cycle can only be met with 16 tiles, although 12
       to 16 are allowed.
     - medium
     - The goal is 32 x NUM_TILES, which reads 512 at 16 tiles and is
       restated if the first synthesis sets fewer.
     - ``test=workload`` (512.000) and the first-synthesis counts, which keep
       NUM_TILES at 16
   * - 6
     - No margin outside the tile array. The outer tiles' operand pins and
       the north row's scan outputs sat on the die edge behind tiles that
       block M1 to M5, with no room for about 1,040 port buffers a side.
     - high
     - A 12 um ring on the west, east and north sides for port buffers, taps
       and scan returns. The die grew to about 392 x 484 um in the first
       estimate and is 357.696 x 449.55 um from the measured tile.
     - ``boucle_mme_place_2`` with the ring kept free of logic, the
       floorplan check in CI, and the own check ``final_floorplan`` in
       ``release_1``, passing
   * - 7
     - The cell limits are twice the estimates, so a 60,000-cell tile would
       pass and double the die.
     - medium
     - None in the limits, because synthesis settings alone move a count by
       half. The estimate is held by the first-synthesis counts and the
       tile-count rule.
     - first-synthesis counts: tile 15,904, top 26,107; at the release the
       tile synthesizes to 15,893 cells and all levels hold 280,938
       (``release_1``)
   * - 8
     - Clock insertion (595 ps) and skew (100 ps) were in no limit, and
       sign-off at the top counts only the top's registers, so a 240 ps tile
       tree under a 370 ps top tree would pass at both levels.
     - medium
     - None in the limits, for that reason. The flat-timing script measures
       insertion to every flop and skew across the hierarchy, and a miss is
       listed as pending. The budget is 300 ps to the tile pins and 200 ps
       inside a tile.
     - the flat-timing check in ``release_1``: insertion 463.0 ps at SS to
       the latest flop, skew 33.9 ps across the hierarchy, both passing. The
       tile's own tree has a mean of 145 ps at SS
   * - 9
     - The IR split (tile 1.0%, top 2.0%) rested on average power density.
       The two 8 mW SRAMs with the fixup unit between them reach about
       3.5 W/mm2, about 2.6% of drop at the top.
     - medium
     - Tile 0.5% and top 2.5%, with the bump grid aligned so that a VDD and
       a VSS bump stand over each SRAM.
     - the IR check at both levels in ``release_1``: the tile 0.28%, the top
       1.73% with the bumps as sources and every tile drawing its own run's
       power, both passing
   * - 10
     - A third job can reuse the parity of a job still running. Job 0
       (parity 0) stalls on one tile, job 1 finishes first, and job 2 gets
       parity 0 under the older-job rule, so it overwrites job 0's slots and
       semaphores.
     - high
     - A JOB is admitted only when the previous job of the same parity has
       sent its last result beat, whatever the number in flight.
     - ``test=out_of_order``, passing (jobs finish in the order 1, 0, 2)
   * - 11
     - Tiles must return the job's parity but were never given it, and a
       tile that skips a job (no iterations, or beyond A) would lose count
       if it toggled its own.
     - high
     - ``job_parity`` on the job bus and the tile's ports, latched with each
       current or queued job and returned in bit 59 of every word.
     - ``test=skip_tiles``, passing
   * - 12
     - A collector held the converter for a whole block while its rows
       arrived every four cycles, 13 cycles a block. At K = 256 that limits
       the engine to about 315 MACs a cycle.
     - medium
     - Each collector buffers a whole partial (16 x 57 bits, which the
       strip's area includes) and asks for the converter only when all four
       rows can go in consecutive cycles. The next partial enters behind
       them.
     - ``test=back_to_back``, 508.031 MACs a cycle
   * - 13
     - The port budgets named no clock reference. From the clock pin they
       cannot be met: with 500 ps of insertion an output register launches
       after the 448 ps that a 445 ps output delay leaves.
     - high
     - Port delays are referenced to the mean clock arrival at the
       registers of each level, at each corner. The specification publishes
       that latency (about 500 ps at SS, to be measured) and holds the
       fabric's registers to within 50 ps of it.
     - the flat-timing check in ``release_1`` (clock arrival 429.0 to 463.0 ps at
       SS over every flop) and the top's sign-off, which reads the mean
       arrival at the top's own registers as 413 ps at SS (``release_1``)

Other rules of the specification have runs of their own, although no finding
names them, and all pass in the same run: ``test=fixup`` checks a
two-segment fixup with the assertion of the 20-cycle limit (17 cycles from
the macro write), ``test=special`` the NaN, subnormal and largest values and
K = 65,536, ``test=small`` jobs with fewer iterations than tiles,
``test=commands`` the command rules and ``test=reset`` the reset rules.

Release 1.1: CLEAR
------------------

CLEAR changes the interface, so its specification was read against the
requirements and the specification before the RTL patch was written, by a
reader who had no part in the change. The reader worked every case where
CLEAR meets another packet, a reset or a job cycle by cycle, and reported the
five faults of rows 14 to 18. Sixteen other cases showed no fault, among them CLEAR
behind a JOB that a reset abandons, CLEAR and illegal packets alternating
back to back, and a CLEAR sent to a release 1.0 engine, which sets
``cmd_error`` there. Row 19 was found while the bench's CLEAR cases were
written. Every fix is in the interface or the specification, and the bench
runs named check it on the patched design.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 14
     - A CLEAR taken at the end of cycle 0 with ``cmd_error`` low is in the
       register only in cycle 1 and leaves at its end. The text said it had
       no effect "beyond the two cycles it occupies the register", so a bench
       would expect ``busy`` high for two cycles.
     - medium
     - The row says the CLEAR holds the register for one cycle, with
       ``busy`` high and ``cmd_ready`` low in the cycle after it is taken.
     - ``test=commands``, which checks ``cmd_ready`` and ``busy`` in the
       cycles after every CLEAR, passing in ``release_1_1``
   * - 15
     - Job 0 in flight, then a CLEAR and JOB 1 back to back. JOB 1 is
       admitted 2 cycles later than without the CLEAR, so its partials meet
       job 0's at the collectors and the converter in other cycles, and job
       0's result cycles can change. The text promised the same result
       cycles "as without the CLEAR".
     - medium
     - The row compares with a NOP in place of the CLEAR, and adds that a
       CLEAR with no packet behind it changes no result and no result cycle.
     - ``test=commands``, whose three jobs return their 64 result beats in
       the same cycles with a CLEAR as with a NOP, passing in ``release_1_1``
   * - 16
     - The specification's Verification section listed release 1.0's runs
       as passing with ``test=commands`` covering "every kind of illegal
       packet", while the interface now makes opcode 3 a CLEAR. A reader
       would take the release 1.1 rules as verified by those runs.
     - medium
     - The section says its runs and figures are release 1.0's, and section
       Release 1.1 lists the CLEAR cases of each run. The model decodes
       CLEAR, with release 1.0's decoding as an option.
     - the model's CLEAR tests (``make model-test``, passing) and the
       CLEAR cases of section Release 1.1, passing in ``release_1_1``
   * - 17
     - The example said ``busy`` is high in cycle 1 "unless a job is in
       flight", but it is high in cycle 1 either way, and with ``cmd_valid``
       held high a later illegal packet sets the flag again two cycles on.
     - low
     - The example says ``busy`` is high in cycle 1, and in cycle 2 only with
       a job in flight, and that the flag stays low until an illegal packet
       sent later leaves the register.
     - ``test=commands``, which compares ``busy`` and ``cmd_error`` with
       the bench's model at every edge, passing in ``release_1_1``
   * - 18
     - The port table's "since reset or the last CLEAR" does not say whether
       the CLEAR counts when it is taken or when it leaves. Read as taken,
       the flag would read low one cycle before the register table clears
       it.
     - low
     - The port table counts from the edge where the CLEAR leaves the
       register.
     - ``test=commands`` and ``test=reset``, where the flag must read
       changed two edges after the CLEAR is taken, passing in ``release_1_1``
   * - 19
     - A CLEAR behind a waiting CONFIG: the job's last result beat moves at
       edge 5,317 of ``test=commands``, the CONFIG leaves at 5,318 and the
       CLEAR is taken at 5,319. The interface said only that the CONFIG
       "then leaves", so a bench could not tell a decoder that let it leave
       several edges late. Found while the bench's CLEAR cases were written.
     - low
     - The Commands table gives the edge at which a waiting CONFIG leaves,
       and the admission paragraph the edge at which a JOB that waits for
       the job two admissions back leaves.
     - ``test=commands``, which checks both edges and the CLEAR taken at
       the next edge, passing in ``release_1_1``

Row 13's window of 50 ps either side of the published latency was wider than
the routed top's hold slack at FF allows (about 21 ps at the operand and
command inputs and 28 ps at the result outputs in ``release_1``). The
integration note, section Fabric clock offset, now gives for each stream the
offset that its hold slack allows, and what the fabric must add for 50 ps.
