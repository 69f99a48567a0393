Boucle-MME design review
========================

The plan was read against the requirements before any design work, in three
independent passes by readers who had no part in it. They worked concrete
cases through it (ordinary operation, limits and mode changes, and the
budgets) and reported only faults they could show. That gave the first nine
rows. A second review of the plan, working cases through the tiles, the top
and the port timing, gave four more. Every fix is in the specification, and
none eases a requirement.

The speed-grade plan of release 1.2 was read the same way, in one pass by a
reader with no part in it, against the requirements and its two limits
files. That gave rows 20 to 23. The specification's section on the grade
was then read against the requirements and the rest of the specification,
again by a reader with no part in it, before the grade's layouts were signed
off. That gave rows 24 to 33.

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
   * - 20
     - The grade's port budgets were scaled by 800/893 (operand 359 ps,
       command 323 ps, result 399 ps). An operand input closed at zero slack
       against 359 ps misses by 41 ps once the fabric takes its 400 ps, and
       a result output by 46 ps. No requirement lets the fabric's share
       shrink with our period.
     - high
     - The grade keeps 400, 360 and 445 ps, and half the period (400 ps) for
       the other ports, so the port paths lose the whole 93 ps.
     - the grade's top sign-off in ``func`` and its flat timing (``release_1_2``)
   * - 21
     - Moving the operand inputs' hold repair from the top into the tile
       was credited with about 115 ps on the top's worst path. Where that
       delay sits on the part of the path that the tile's longest and
       shortest paths from the pin share, the model's setup at the pin rises
       by as much and the path gains nothing: recomputed at 800 ps the path
       is then about -87 ps.
     - high
     - No credit until flat timing at SS and FF shows which tile registers
       set the pin's setup and hold arcs. Where they differ, hold delay goes
       on the short branch and the top's hold cells go; where they are one
       path, the fix acts on the model's or the constraints' reference or on
       the capture clock.
     - ``operand_paths_1`` and ``operand_paths_2`` (scripts/operand_paths.py),
       and the grade's top sign-off
   * - 22
     - The grade kept release 1.1's outline goal (tile at most 5,600 um2,
       0.8% over the tile's 5,553 um2), which leaves about 27 um2 of cell
       area at 58% utilization. Hold cells on 129 operand inputs and
       parallel counters alone can use that up, and a correct 800 ps tile
       would then fail utilization or the die-area goal.
     - high
     - The outline follows the grade's own first synthesis at 58%, with
       growth capped near 5.5% of tile area: tile at most 5,860 um2, die at
       most 167,500 um2.
     - the grade's first synthesis (``mme_tile_1250_layout_1``), the
       floorplan check and the die-area goals of both grade levels
   * - 23
     - The IR check kept each SRAM at 8 mW, a 1.12 GHz figure, while every
       other current scales with the clock, so the region that sets the
       top's drop was modelled about 10% light.
     - low
     - 9.0 mW a SRAM in the grade's top limits (8 mW x 1250/1120, rounded
       up), and the IR results marked as estimates that rest on it.
     - the ``ir`` check of ``boucle_mme_1250`` (``release_1_2``)
   * - 24
     - The section said the top's three hold cells on ``op_data[1650]`` were
       not needed at all. They add 47.2 ps at FF, and without them the pin
       misses hold by 4.6 ps, so only about 42 ps at FF (about 100 ps at SS)
       of them is spare.
     - medium
     - The section gives the spare share with its figures. The grade's ECO
       takes every hold buffer off the operand inputs and its hold repair
       on extracted wires puts back what the final clock needs (1,888 cells
       with 10 ps of margin, against release 1.1's 3,585).
     - ``operand_paths_3`` and the grade's top sign-off at FF
   * - 25
     - The ECO moved the strip's delay in steps of 12 ps, one buffer's worth
       at the mean of the corners, while balancing at SS, where a buffer is
       worth 15.6 ps: round(-31.7 / 12) took out three buffers and left the
       strip 15.1 ps early at SS. The section also left out what the
       balance costs ``op_ready``, the accumulator words and hold at FF.
     - medium
     - The settings give a buffer's worth at the balanced corner
       (15.6 ps): two buffers go and the strip stands 0.3 ps from the tile
       flops at SS. The section states the trade and what it costs at FF.
     - ``boucle_mme_1250_layout_3``, the grade's flat timing and top
       sign-off
   * - 26
     - The tile's 650 ps share for ``scan_out`` was derived as the top's
       400 ps plus 180 ps of ring, which is 580 ps, and the 70 ps left over
       was not accounted for.
     - low
     - The table and text give the 70 ps as margin for the strip's clock
       offset before the ECO balances it, and cite the measured 171 ps and
       182 ps of the grade's first layout.
     - ``mme_tile_1250_signoff_1`` (the tile's ``scan_out`` at 650 ps) and
       the grade's top sign-off
   * - 27
     - "The grade is reported at the frequency that it reaches" would sell
       the part against a target that was never met, where the statement of
       work keeps the target, lists the miss and says that the design is
       not signed off.
     - medium
     - A miss stays at 800 ps in ``signoff/pending`` with its best figure,
       and the README says that the grade is not signed off and at what
       frequency it closes.
     - ``signoff/pending`` and the release 1.2 section, now in
       ``doc/releases.rst``
   * - 28
     - The section said nothing of the grade's hand-off views or of the
       integration figures, though release 1.1's fabric clock offsets rest
       on release 1.1's hold slack and strip clock.
     - medium
     - Subsection Hand-off lists the views in ``build/views_1.2`` and points
       to the integration note's section on the grade, with its own
       latencies and offsets by stream.
     - ``make views-1.2`` in ``release_1_2`` and the integration note
   * - 29
     - The budget table lost 88 ps against 731 ps, not the "exactly 93 ps"
       of the text, and the text called the top's +6.1 ps an internal
       figure, while it is the ``op_data[1650]`` input. The command inputs
       and ``res_ready`` also miss at 800 ps on release 1.1's figures and
       were not named.
     - low
     - The text gives 88 ps, the tile's miss of about 50 ps, and each port
       group's figure at 893 ps with its miss at 800 ps.
     - the grade's top sign-off (``release_1_2``)
   * - 30
     - "Every target other than the clock is release 1.1's" left out the
       die-area goals, the SRAM power and the half-period budgets, which
       the grade's limits change.
     - low
     - A table lists every target that differs.
     - the ``goals`` and ``ir`` checks of both grade levels
   * - 31
     - The die formula's constants (59.64 and 151.52 um) give 160,831 um2,
       not the die's 160,802, and a tile of 76.55 um is not a whole number
       of rows.
     - low
     - The constants are 59.616 and 151.47 um, and the largest tile in
       whole rows inside 5,860 um2 is 76.41 um (5,838.5 um2).
     - the floorplan check of the grade's top
   * - 32
     - Three runs that the section cited had no record, and the top's cell
       count (24,713) was the estimate's, which counts buffers left to
       layout, not the synthesized 24,610 of its own.
     - low
     - The runs are recorded in ``runs/`` and the count is the netlist's.
     - ``runs/mme_tile_1250_layout.rst``, ``runs/boucle_mme_1250_layout.rst``,
       ``runs/operand_paths.rst``
   * - 33
     - Port buffers were sized for their wires at placement only. On
       extracted wires ``op_valid[2]``'s BUFx2 drove 13.6 fF, 5.4 fF a unit
       of drive against the setting's 2.5, with 86 ps of slew, and was the
       top's worst path at +7.3 ps.
     - low
     - The ECO sizes the port buffers again on extracted wires (1,258
       resized in ``boucle_mme_1250_layout_3``).
     - ``boucle_mme_1250_layout_3`` and the grade's top sign-off

Row 13's window of 50 ps either side of the published latency was wider than
the routed top's hold slack at FF allows (about 21 ps at the operand and
command inputs and 28 ps at the result outputs in ``release_1``). The
integration note, section Fabric clock offset, now gives for each stream the
offset that its hold slack allows, and what the fabric must add for 50 ps.

Release 1.3: spare cells
------------------------

The spare-cell plan of release 1.3 was read against the requirements and the
rest of the plan in one independent pass that had no part in writing it. It
found the five faults of rows 34 to 38. Every fix is in the specification,
section Release 1.3: spare cells, and none eases a requirement. The runs
named under "covered by" are release 1.3's, and their results are filled in
as the runs are recorded.

The section was read again later, with release 1.3's first layouts and the
checks' reports beside it, in a second independent pass. That pass found
the eight faults of rows 39 to 46. Rows 44 and 45 needed only the text. For
the others the layout or the checks changed as well, and the section gives
the figures of the runs named.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 34
     - The plan held release 1.1's fabric clock offsets as release 1.3's
       floor, and also took the grade's top methods, which narrow them. With
       the strip balanced at SS and hold repaired to 10 ps of margin, the
       grade allows the operand inputs 11.4 ps early (floor 20.7),
       ``res_ready`` 14.6 ps early (floor 20.8) and ``op_ready`` 52.9 ps late
       (floor 85.8). The strip has one balance point, so it cannot be set
       stream by stream.
     - high
     - The floor stands. The strip keeps release 1.1's balance at the mean
       of SS and FF. Each stream's hold repair at the top works to its floor
       plus 5 ps (inputs 3 ps more), and ``op_valid``, whose setup at the
       top cannot carry the hold delay, gets it on the tile's short branches.
       A check in ``make signoff`` computes the offsets from the views and
       fails below the floor.
     - the fabric offsets check in ``make signoff`` on release 1.3's views,
       and the top's sign-off at SS and FF (``release_1_3``). The check on
       ``build/views_1.3`` in ``spares_own_checks_1`` (layout
       ``boucle_mme_spares_layout_13``) reads 26.2 and 127.0 ps at the
       operand stream, 66.3 and 131.9 ps at command, 56.0 and 55.3 ps at
       result and 58.0 and 84.6 ps at the others, inputs early and outputs
       late
   * - 35
     - Channel groups of two BUFx4 and a TIELOx1 at the channel crossings
       and at the ring fail the top's floorplan check, which admits only
       BUF, INV, HB, TAPCELL, FILLER and DECAP masters in the channels. Every
       layout with the groups would fail it.
     - medium
     - The channel rule and its check admit tie cells named ``spare_``, with
       the reason in the specification.
     - the floorplan check in CI on a tie cell without the ``spare_`` name
       in a channel, which must fail (``spare_checks_1``: on a copy of
       release 1.2's placed top, a TIELOx1 named ``channel_fix_tie`` at a
       channel crossing fails and ``spare_channel_0_tie`` at the same spot
       passes), and on release 1.3's placed top
       (``boucle_mme_spares_layout``), which passes with its 18 channel tie
       cells in ``spare_checks_1`` and failed the check before the rule
       changed
   * - 36
     - About 45 strip clusters at a 24 um pitch covered only the rows beside
       the SRAMs. None stood in the 33.3 x 84 um gap between them, where the
       fixup unit and the converter are, so a cell there was about 45 um
       from a cluster, past a macro that blocks M1 to M4, against the 24 um
       claimed.
     - medium
     - One column of clusters on the gap's centre line, and the grid points
       over an SRAM moved 6 um beyond its outer edge, 60 clusters in the
       strip. The grid's reach is about 23 um in the strip and 27 um in the
       gap, and the spare check's limits are 26 um and 30 um.
     - the spare check's largest distance on release 1.3's top
       (``boucle_mme_spares_layout_13``: 23.25 um in the strip and
       26.83 um in the gap, and 23.94 um in the tile, whose limit is 26 um)
   * - 37
     - The plan had ``make signoff`` drop release 1.1, although the sign-off
       rebuilds every level, ECOs included, and release 1.3's top is built
       from release 1.1's patched copy.
     - medium
     - ``make signoff`` rebuilds and signs off release 1.1 with its ECO, the
       grade and release 1.3, and each has a target of its own.
     - the release run from a clean clone (``release_1_3``)
   * - 38
     - A 4 x 4 grid of clusters in the tile adds 0.76 points of
       utilization, from release 1.1's 61.0% to 61.8%, about 0.2 points
       under the floorplan check's 62% before the hold cells of the new scan
       links. The plan also gave about 130 spare flops where its grids make
       602.
     - medium
     - A 3 x 3 grid in the tile (9 clusters, 171 cells, 0.43 points, to
       about 61.5%), and the flop count restated: 18 in each tile, 288 in
       the sixteen and two in each strip cluster.
     - the floorplan check on release 1.3's tile
       (61.9% in ``mme_tile_spares_layout_4`` and in the own check
       ``final_floorplan`` of ``spares_own_checks_1``) and the spare check's
       counts, with its failing inputs in ``spare_checks_1``
   * - 39
     - Release 1.3's tile ended at 62.05% utilization as the floorplan check
       counts it (cells and taps over rows), with 1,014 hold cells, over the
       check's 62% (``mme_tile_spares_layout_3``). The spare flops on the
       clock root changed the tree, and at the clock tree stage 534
       endpoints missed the 10 ps hold margin, against 288 in release 1.1
       and 333 in a trial with the spare flops off the clock.
     - high
     - Release 1.3's tile repairs hold to 8 ps of margin, still over the 4
       to 6 ps by which hold inside a block reads worse in flat timing at
       the top. The tile has 896 hold cells and 61.9%, with +32.5 ps of
       setup at SS and +6.5 ps of hold at FF in the flow's report.
     - the floorplan check (``final_floorplan``) on
       ``mme_tile_spares_layout_4``, and the tile's sign-off
       (``mme_tile_spares_signoff_3`` and ``mme_tile_spares_signoff_4``:
       SIGNOFF PASS with 27 checks, setup +39.1 ps at SS, hold +7.3 ps at
       FF, 12.28 mW at TT and 0.242% static IR drop)
   * - 40
     - Cells in the strip's band above the SRAMs (y 85.1 to 92.07 um) were
       up to 29.75 um from a cluster, against the limit of 26 um, because
       the grid moved every point over an SRAM out beside that SRAM's outer
       edge, in the top row too.
     - high
     - The top row's points over an SRAM move into the rows above it (y of
       about 88.6 um).
     - the spare check on ``boucle_mme_spares_layout_12``: farthest cell
       23.94 um in the tile, 23.25 um in the strip and 26.83 um in the gap,
       each cluster within 5 rows in the tile and 4 at the top
   * - 41
     - A metal-only fix takes the spares that it uses off the tie net and
       loads their outputs, so the spare check would fail every fixed layout
       on its tie and unloaded-output rules.
     - medium
     - The check takes the list of the spares that a fix used (``--used
       FILE`` for the top, ``--tile-used FILE`` for the tile). Those still
       count and must stay whole, in their box and in the chains, but are
       exempt from the tie and unloaded-output rules. A name that is not a
       spare of that level fails.
     - ``spare_checks_1``, section Used spares, on fixed copies of both
       levels with and without the list and with unknown names
   * - 42
     - The cluster had both flops at its east end, so the mean of its cell
       centres, to which the check measures, sat 1.24 um west of the
       segment's centre and used most of the 2 um allowed for a cluster's
       move (tile centroids 0.87 to 1.23 um off their points).
     - medium
     - A flop at each end and the tie cell in the middle (4.48 to 4.64 um of
       the 9.18 um segment).
     - the spare check on ``boucle_mme_spares_layout_12``, with the
       figures of row 40
   * - 43
     - The offsets were checked against release 1.3's own mean clock
       arrival, which moved. The strip's mean at FF was about 4.8 ps earlier
       than release 1.1's on the layout reviewed (15.1 ps on
       ``boucle_mme_spares_layout_13``), so a fabric placed on release 1.1's
       latency would see the outputs' late offsets shrink by as much.
     - medium
     - The fabric offsets check also judges every stream against release
       1.1's mean arrival at FF (258.52 ps, from release 1.1's views). The
       integration note gives release 1.3's own latency and offsets in its
       section Release 1.3.
     - ``spare_checks_1``, section Shift of the mean clock arrival, and the
       check on release 1.3's views in ``make signoff`` (``release_1_3``).
       In ``spares_own_checks_1``, on ``build/views_1.3`` from
       ``boucle_mme_spares_layout_13``, the offsets from release 1.1's mean,
       inputs early and outputs late, are 41.3 and 111.9 ps at the operand
       stream, 81.4 and 116.9 ps at command, 71.0 and 40.2 ps at result and
       73.0 and 69.5 ps at the others
   * - 44
     - The section said that the spare flops cost clock power and nothing
       else. On the layouts reviewed, 6 of the tile's 18 spare-flop SI pins
       and 1 of the top's 120 were behind a hold cell, and all of the
       strip's 120 spare flops sat on chain 8, because they share the
       ungated clock net, which the stitching treats as one branch.
     - low
     - The section states both.
     - the spare check's chain trace on ``boucle_mme_spares_layout_12``
       (strip chains of 4,647 and 4,594 flops)
   * - 45
     - The text on the global route's overflow did not add up. Its 2,145
       tracks on 2,126 edges are not one track an edge, its counts by region
       added to 2,122, and an edge has 8 or 9 real tracks (0.57 um gcells at a
       0.064 um pitch), not 8. It also argued for a change over the whole
       die from the tiles alone.
     - low
     - The figures as the run record gives them (the flow's 2,136 tracks on
       2,130 edges, the trial route's 2,145 on 2,126), and the reason: M6
       and M7 have pins only at the west and east die edges (the inner
       columns' operand ports).
     - ``boucle_mme_spares_layout`` 1 (the flow's and the trial's route),
       and the detailed routing of every later layout, which ended with no
       violation
   * - 46
     - The inputs' allowance of 3 ps was under the 4.6 ps that it covers,
       by which an input buffer switches sooner on the views' constraints.
     - low
     - The operand inputs, where the floor binds, carry 4 ps more (floor
       plus 12 ps in all).
     - ``boucle_mme_spares_layout_12``, where every stream's offset is at
       least 5.5 ps over its floor (operand inputs 26.25 ps at
       ``op_data[1222]``, floor 20.7 ps), and the fabric offsets check on
       release 1.3's views in ``spares_own_checks_1`` (operand inputs
       26.2 ps on ``boucle_mme_spares_layout_13``)

Release 1.4: command handling after an error
--------------------------------------------

Release 1.4 drops every JOB and CONFIG packet taken while ``cmd_error`` is
high, until a CLEAR (interface, section Packets after an error), and is made
as a metal-only fix on release 1.3's routed top. The review of its plan found
the five faults of rows 47 to 51. The runs named under "covered by" are
release 1.4's, and each of them passed in the release run ``release_1_4``
(``runs/release_1_4.rst``).

The specification's section Release 1.4 and the interface's section Packets
after an error were then read against the requirements and the rest of the
specification in one pass that had no part in writing them, before the fixed
layout was signed off. It worked the packet cases through the patched
decoder cycle by cycle, the wiring table through the fixed netlist and the
timing figures through the flow's timing of both databases, and found the
ten faults of rows 52 to 61. The decoder rule, the wiring and the nine
rerouted nets held.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 47
     - Release 1.1's bench patch expects a legal JOB to run behind an
       illegal packet when no CLEAR comes between them. In ``test=commands``
       an illegal packet taken at edge n is followed by a NOP and a JOB of
       B = 2 and G = 5, which is taken at edge n + 4 and dropped at n + 5.
       The bench has already made the job's record and queued its operand
       beats by then, so its wait for idle never returns. ``test=reset``,
       ``test=random`` and the CLEAR timing comparison in ``test=commands``
       also send legal packets behind illegal ones with no CLEAR between.
       The CLEAR
       cases also count CLEARs taken with the flag high behind a waiting
       CONFIG or JOB, and release 1.4 never holds such a packet.
     - high
     - Release 1.4's bench patch, applied after release 1.1's, drops every
       JOB and CONFIG that follows an illegal packet with no CLEAR between,
       when it offers the packet. It makes no job record and no operand
       stream for it, and leaves the A of its model as it was. The cases
       above are rewritten for the new rule, and drop cases take the place
       of the counts of CLEARs behind a waiting packet. Release 1.1's patch
       stays as it is.
     - ``metal_bench_1`` (``runs/metal_bench_1.rst``), the bench on the
       patched RTL and the same bench failing on release 1.3's RTL
   * - 48
     - A fabric that follows release 1.3's interface feeds every legal JOB.
       After an illegal packet the driver sends JOB P (B = 4, G = 3), a
       CLEAR and JOB Q. The engine drops P, but such a fabric offers P's
       beats to tile 0, which takes them as Q's. Q returns wrong results
       under a valid tag, and tile 0 stays out of step until reset. A
       dropped CONFIG 5 leaves the engine at A = 16 (from reset) while such a fabric
       splits the next job over 5 tiles.
     - high
     - The interface and the integration note state the rule at the port.
       The fabric sends no beats for a JOB whose handshake saw ``cmd_error``
       high, and keeps the previous A for a CONFIG taken so. The flag cannot
       change between the handshake and the decoder's judgement, because
       the register is empty in the handshake cycle.
     - the interface's section Packets after an error, and the bench of
       ``metal_bench_1``, which sends no operand stream for a dropped JOB
   * - 49
     - The make include applies every patch in ``eco/`` to the copy in
       ``build/eco``, from which releases 1.2 and 1.3 also synthesize their
       tops. A release 1.4 patch placed there would change all three
       products. Release 1.1's patch data (``scripts/eco_patch.py``) would
       then find about 80 registers with a new next state where it expects
       ``cmd_error`` alone, and no earlier top would rebuild byte for byte.
     - medium
     - Release 1.4's patches have a folder of their own (``eco/metal``).
       They are applied after release 1.1's to a copy of their own
       (``build/eco_metal``), which a design file of their own names.
     - ``release_1_4_rebuild`` (``runs/release_1_4_rebuild.rst``), the
       earlier releases' final DEFs against their records after release
       1.4's changes, and the release run ``release_1_4``
   * - 50
     - A list of ``job_start``'s loads made by hand (the splitter's start,
       the parity, the flags of the jobs in flight and the tags) misses the
       converter arbiter's two block counters, which load ``job_blocks`` at
       ``job_start``. Eighty registers in the decoder, the splitter and the
       converter arbiter get a new next state (``metal_patch`` report). A wiring table drawn
       from the hand list would leave the counters' 32 bits on the ungated
       net, and equivalence would fail on them.
     - medium
     - The changed registers come from a comparison of release 1.3's
       netlist with the synthesis of the patched RTL, and every load of
       each changed net moves to the new driver. The new terms stay off the
       ``cmd_valid`` paths, which have 21.3 ps of setup at SS to their
       worst register (87.1 ps into the packet register), where one AO22x1
       would add 35 to 50 ps. They read 21.2 and 86.9 ps after the fix
       (``make metal-paths``).
     - release 1.4's sign-off of the fixed top
       (``runs/boucle_mme_metal_signoff.rst``),
       with equivalence of the fixed layout and the patched RTL and the
       timing of the changed paths at SS
   * - 51
     - A GDS stream records the time it was written, so a tile rebuilt
       from the same DEF gets a new GDS, and release 1.3's top failed its
       levels check on that once (``boucle_mme_spares_signoff_1``). A
       byte-for-byte check of release 1.3's tile GDS would fail in every
       run from a clean clone.
     - low
     - Earlier releases are held byte for byte by their final DEFs, and
       their GDS by its layer geometry. The fixed top reads the tile GDS
       that the tile's sign-off judged in the same run.
     - ``release_1_4_rebuild``, and the release run from a clean clone
       (``release_1_4``, ``runs/release_1_4.rst``)
   * - 52
     - The specification gave the setup slack of the path from the
       splitter's state through ``job_start`` into ``packet_valid`` as 87.2
       ps in release 1.3. That is the ``cmd_valid`` path's figure. The path
       through ``job_start`` has 129.6 ps there, so it loses 112.6 ps, not
       70 ps, and the gate delays given (45 and 44 ps) did not add up to the
       stated loss.
     - medium
     - The timing table now comes from ``make metal-paths``, which times
       each changed path on both databases, one corner a session.
     - ``make metal-paths`` (reports ``changed_paths_1.3_slow`` and
       ``changed_paths_1.4_slow``)
   * - 53
     - This table's row 50 gave the ``cmd_valid`` path into the packet
       register about 12 ps of setup at SS. Release 1.3 has 87.1 ps there
       and 21.3 ps from ``cmd_valid`` to its worst register.
     - low
     - Row 50 gives the measured figures.
     - ``make metal-paths``
   * - 54
     - The flag's QN net gains three inputs and a wire to cluster 4, and the
       ``cmd_error`` output's setup slack at SS falls from 136.7 to 91.2 ps.
       The specification's timing section did not mention it while the
       interface said that nothing changes at the pins.
     - low
     - The timing table lists the output, and the integration note says
       that the pins and budgets stay and the output's timing moves inside
       its budget.
     - ``make metal-paths``, and the fabric offsets check on release 1.4's
       views
   * - 55
     - The specification said that the sign-off's equivalence check proves
       the fixed netlist and that the sign-off's figures are in the
       release's record, before any sign-off of the fix had run, and named
       no run for its timing figures.
     - medium
     - The section says what each check does and names the run of each
       figure. The sign-off's results are in the fix's sign-off record.
     - ``boucle_mme_metal_signoff`` (``runs/boucle_mme_metal_signoff.rst``)
   * - 56
     - Hold through the new gates was said to hold because every new path
       is longer than an old one. The new paths start at the flag's
       register, which had no path to those registers before.
     - low
     - The figure stands on the timing report alone.
     - ``make metal-paths``
   * - 57
     - The section Masks named no layer and no run.
     - low
     - It gives the layers that the GDS comparison lists on the fixed top.
     - the own check ``gds_compare`` on release 1.4
   * - 58
     - Row 48 says that the integration note states the rule at the port,
       but the note's section Errors and CLEAR did not. A fabric built from
       the note would still send beats for a dropped JOB.
     - medium
     - The integration note gains a release 1.4 section with the rule and
       what the fabric must do, and Errors and CLEAR points to it.
     - the integration note, section Release 1.4
   * - 59
     - The interface's port timing table gave every ``cmd_*`` port the 360
       ps input budget, which by its name covers the ``cmd_error`` output.
       The constraints give ``cmd_error`` and ``busy`` the output budget of
       their own line.
     - low
     - The table gives the two outputs their own budget.
     - the interface's port timing table against
       ``constraints/boucle_mme.sdc``
   * - 60
     - In Clearing an error, the row of a CLEAR while a job is in flight
       said that its comparison with a NOP holds only while the flag is low.
       With the flag high and only NOPs behind the CLEAR, the results still
       come in the same cycles. The comparison fails only when a JOB or
       CONFIG follows.
     - low
     - The row names that case.
     - ``metal_bench_1``
   * - 61
     - The drop rule was stated in about six places, and the specification
       repeated the interface's reasons for it.
     - low
     - The rule is given once, in the interface's section Packets after an
       error, and the other places point to it.
     - the interface and the specification's section Release 1.4

Release 1.5: the twelve-tile derivative
---------------------------------------

The plan of the twelve-tile derivative was read against the requirements,
the rest of the plan and the released RTL, bench, model and scripts in one
independent pass that had no part in writing it. It confirmed the outline,
the operand wires across the outer tiles, the partial buffer's rows, CONFIG
legality above 12, the power estimate and the RTL's widths at twelve tiles,
and found the four faults of rows 62 to 65.

Deriving the specification's section Release 1.5 from the RTL then showed
that some of the plan's own figures were wrong (rows 66 to 71). The cycle
model of the flow control that the reference model gained for it gives
release 1.0's sixteen-tile figures exactly and, at twelve tiles, the figures
of a simulation of the derivative's RTL.

The specification's section and the interface's section Release 1.5 were
then read against the requirements and the rest of the specification in one
pass that had no part in writing them, before the derivative's layout was
signed off. It simulated the derivative's RTL at the port for every rate
run, recomputed the outline, pins, split, drain stalls, converter and
clock-tree lengths, and found the five faults of rows 72 to 76. Every rate
that the sections attach to a bench run held.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 62
     - At twelve tiles the requirements' job (B = 64, G = 512) gives tiles
       0 to 7 2,731 k-groups and tiles 8 to 11 2,730, so tiles 2, 5 and 8
       end their shares 1, 2 and 2 k-groups into blocks 16, 32 and 48.
       Each such short last partial follows a block end sooner than the
       drain buffer frees, ``op_ready`` falls, and the job gives less than
       384 MACs a cycle. The back-to-back run loses more than the bench's
       tolerance of 1 MAC a cycle against its preamble-only prediction.
       Neither happens at sixteen tiles, where every tile gets whole blocks.
     - high
     - ``FIGURE macs_per_cycle`` comes from a job of B = 48 and G = 512,
       which gives every tile four whole blocks. The B = 64 job prints its
       own figure, and each rate run is checked against the
       specification's prediction with its stalls (section Rates of the
       bench's runs).
     - the derivative's ``test=workload`` and ``test=back_to_back`` and the
       goal ``bench_macs_per_cycle`` of at least 384 in the sign-off
   * - 63
     - The plan said the result stream and collectors are fully busy at
       G = 12. A B = 64 job at twelve tiles has split blocks, each holding
       the FP32 converter for 4S + 3 cycles (S segments) instead of 4, and
       each tile sends 6 or 7 partials. At G = 12 the converter needs 312
       cycles a job against 260 of tile time.
     - medium
     - The specification derives converter and collector time from whole
       and split blocks and the real partial counts for each run (section
       Converter, port and collectors), and the K = 128 prediction uses it.
     - the derivative's ``test=k128`` against its prediction
   * - 64
     - The bench carries sixteen-tile figures that fail or test nothing at
       twelve tiles: the K = 128 prediction (504.002, with tile 15's single
       stall), the contention run's 51-cycle stall bound, the small-shapes
       run that opens with CONFIG 16 (illegal at twelve, after which every
       packet is dropped and the run checks no job), the wide special job
       whose split block needs tiles 14 and 15, and the four-state reset
       check's 52 controls.
     - high
     - Each figure is derived for twelve tiles in the specification and in
       the derivative's bench patch (A = 12 in the small shapes, B = 2,300
       and G = 3 for the wide job, 35 and 39 cycles for contention), the
       reset check takes its tile count from the design (40 controls), and
       every run counts the jobs whose results it compared and fails at
       zero.
     - the derivative's bench runs, and the own check ``reset_unknowns`` on
       release 1.5
   * - 65
     - The plan gave the far tile's clock route as about 180 um shorter
       than at sixteen tiles. Every leaf of the sixteen-tile H-tree has
       657.6 um of route, and the twelve-tile far leaf 571.2 um, one tile
       pitch (86.4 um) shorter.
     - low
     - The clock budget uses 86.4 um (section Clock tree of release 1.5).
     - the own check ``flat_timing`` on release 1.5 (insertion and skew)
   * - 66
     - The plan gave the drain stalls of the B = 64 job as 15, 11 and 11
       cycles and about 383.89 MACs a cycle. An idle collector takes word 0
       one cycle after it is offered, so drain rows free a cycle later
       than the plan's 19-beat rule assumes, and the port had taken the
       last beat into its register before the tile held it. At the port
       ``op_ready`` is low 13, 9 and 9 cycles and the job gives 383.909.
     - medium
     - The specification gives the port's figures, derived by hand and by
       the cycle model (section Drain stalls of short last partials).
     - the model test of the short-partial stalls and the derivative's
       B = 64 workload figure against 383.909
   * - 67
     - The plan put the back-to-back loss near 1.68 MACs a cycle. Segments
       of every tile's first and last partials queue for the one
       partial-buffer port at each job boundary, and the fixup unit gets
       one converter grant a round, so the run gives 378.943 against
       381.763 from preambles alone, a loss of 2.82. A prediction from
       preambles and drain stalls gives 380.047 and would fail the run.
     - high
     - The bench predicts the run from the cycle model's figure.
     - the derivative's ``test=back_to_back``
   * - 68
     - The plan put the cap at G = 12 and B = 64 near 320 MACs a cycle and
       full rate at G of about 16. The converter alone bounds G = 12 at
       315, a stream of four jobs gives 283.6, and four jobs at G = 16 give
       334.7.
     - medium
     - The specification's rate-against-K table gives the figures at
       G = 8, 12, 16, 24, 32 and 512 for one job and for four.
     - the model tests of the converter table
   * - 69
     - The plan said no kit macro of 192 or fewer rows has the partial
       buffer's width. The kit has ``fakeram7_64x256``, 64 rows of 256
       bits.
     - low
     - The specification gives the real reason to keep the buffer: any
       other set of macros needs three or more of them, a new
       ``partial_ram`` and a new strip floorplan.
     - the specification's section Partial buffer of release 1.5
   * - 70
     - The plan listed only rows 192 to 255 as unused. Slots 0, 2, 45 and
       47 are never used either, because tile 0 never continues a block
       and tile 11 never begins one.
     - low
     - The specification lists them.
     - the model test of the slots and rows used
   * - 71
     - Two more sixteen-tile bench cases test less at twelve tiles: the
       special job of G = 4,373 no longer sets bit 12 of a tile's block
       counter after a nonzero offset (tile 1 starts 4,008 k-groups before
       the block's end), and the lane NaN job of B = 32 and G = 2 no longer
       gives each tile two whole blocks.
     - medium
     - The derivative's bench uses G = 4,472 (tile 1 starts 4,099 k-groups
       before the end) and B = 24 for the lane job.
     - the derivative's ``test=special``
   * - 72
     - The section said a stream of B = 64 jobs runs within 1 MAC a cycle
       of its preambles at G = 24 and above, except at G = 32. Four jobs
       back to back lose 3.25 at G = 28, 2.01 at G = 40 and 1.26 at G = 64,
       and the loss exceeds 1 at 36 values of G between 25 and 79 (4.73 at
       G = 25), all from drain stalls at tiles 2, 5 and 8.
     - medium
     - The section states the rule as the cycle model gives it, with the
       worst case.
     - the model tests of the converter table
   * - 73
     - The section said the result stream's four outputs a cycle bind below
       G = 12 as at sixteen tiles. At B = 64 and G = 8 the converter needs
       326 cycles a job, a cap of 201 MACs a cycle under the stream's 256,
       and four jobs give 183.1.
     - low
     - The section gives the converter's limit as the binding one, and why
       sixteen tiles, with no split blocks, differ.
     - the model tests of the converter table
   * - 74
     - The drain-stall section kept ``op_ready`` low one cycle too long:
       for tile 2's last k-group in the B = 64 job the beat is taken in
       cycle 11013 and admitted in 11020, ``op_ready`` is low from 11014 to
       11020 and the next beat is taken in 11021.
     - low
     - The section gives the interval through the admission cycle. Its
       totals were right.
     - the model test of the short-partial stalls
   * - 75
     - The section said the model tests check every prediction, but none
       held the converter table's figures, the fixup's 17 cycles or the
       87-cycle first beat of an idle tile.
     - low
     - Model tests of those figures were added.
     - ``make model-test``
   * - 76
     - The section left insertion, skew, IR drop and the lengths of strip
       chains 8 and 9 as figures to be measured, although the first layout
       had measured them.
     - low
     - The section gives the measured figures with their runs.
     - ``boucle_mme_12_layout_1`` and the own checks on release 1.5

Release 1.6: the drain buffer mend
----------------------------------

The mend of the drain buffer (a partial's word 0 waits for its row-3 beat)
was read against the requirements, the specification, the interface and the
tile's RTL in one independent pass that had no part in it, before any layout
of it was signed off. It worked reset, preambles, one-k-group partials, a
job's last beat held in the skid register and back-to-back jobs through the
patched RTL, simulated the tile's RTL with the original, the first and the
final form of the patch, and ran the cycle model with a fabric that offers
one beat at a time (600 runs at 12 and 16 tiles, no hang, against 36 hangs
in 300 runs without the mend). It found the two faults of rows 77 and 78.

.. list-table::
   :header-rows: 1
   :widths: 4 38 8 30 20

   * - #
     - failing case
     - severity
     - fix, or reason for none
     - covered by
   * - 77
     - In the first form of the mend, word 0 waited for row 3's registered
       reservation. Where the drain buffer sets the pace, the row-3 beat
       waits in the skid register until row 3 frees, so word 0 went one
       cycle after the previous partial's word 15 instead of in the next
       cycle. At A = 1, B = 8, G = 1 one tile stalled 97 cycles instead of
       91, and four jobs at K = 128 on twelve tiles fell from 334.747 to
       334.534 MACs a cycle.
     - medium
     - Word 0 also goes when a last k-group's row-3 beat is held in the
       skid register, which is then admitted in the same cycle. The
       sequencer gives that from registers only, so the operand handshake
       stays off the output load. Every figure of the cycle model is that
       of the design without the mend.
     - the model tests of the short-partial case and the converter table
   * - 78
     - Neither the specification nor the interface said that word 0 waits
       for the row-3 beat, or what a fabric must not do for the engine to
       finish its jobs.
     - low
     - The specification's sections Tile and Collectors give the rule, and
       the interface's section Operand streams the fabric's.
     - the top-level testbench's ``test=operand_pause`` and
       ``test=one_beat_fabric``
