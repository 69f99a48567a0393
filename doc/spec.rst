Boucle-MME specification
========================

Boucle-MME is a Stream-K FP8 matrix-multiply engine for LLM decode, built in
ASAP7 for 1.12 GHz (893 ps). One job computes C = X x W, where X holds 4 batch
rows of K activations, W is K x N and C is 4 x N. Operands are OCP E4M3 and
results are FP32. The outputs fall into B = N/4 output blocks of 4 x 4, and K
falls into G = K/8 k-groups of 8. The iteration space of a job is the set of
I = BG pairs (block, k-group).

The engine spreads the iteration space evenly over its tiles, whatever the
block boundaries. A block that one tile computes whole goes straight to the
FP32 converter. A block that falls across tiles is computed in segments,
which wait in a partial buffer until the last one lands. The fixup unit then
adds them exactly, in K order, and converts the sum once. Results are
therefore bit-exact and independent of the split. Two jobs can be in flight,
so the tiles never wait for the previous job's results.

The design has two levels: ``NUM_TILES`` (16) hardened compute tiles,
``mme_tile``, of 15,904 cells each at the first synthesis, and the top,
``boucle_mme``, with 26,107 cells of its own and two ``fakeram_256x128``
SRAMs. The ports, formats and the rules seen at the ports are in the
Boucle-MME interface. This document covers how the engine works and why its
sizes and budgets are what they are.

Data flow
---------

A JOB packet enters the command decoder, which admits it under the parity
rule. The splitter then works out each tile's share and sends it on the job
bus. Each tile takes its operand stream from the fabric, one beat a cycle, and
returns one partial of 16 accumulators for every block that its share meets.
The tiles of each column share a collector in the south strip. A collector
sends a whole block to the converter and writes a segment to the partial
buffer. When all segments of a block have landed, its semaphore passes it to
the fixup unit, which reads them back, adds them and sends the sums through
the converter. The converter feeds the result stream.

Arithmetic
----------

An E4M3 value is M x 2^(E-10) with a 4-bit M and E from 1 to 15, so a product
is M1 M2 x 2^(E1+E2-20). The smallest product, 2^-9 x 2^-9, is 2^-18, and the
largest, 448 x 448 = 200,704, is below 2^17.7. Every product is therefore an
integer number of units of 2^-18 and fits in 37 bits of two's complement
(M1 M2 shifted left by E1 + E2 - 2). The sum of 8 lanes fits in 40 bits. A
K of 65,536 gives at most 2^16 x 2^35.7 < 2^52 units, so the 56-bit
accumulator with LSB 2^-18 is exact for every legal job, with 3 bits to spare.
Segments of a block add to the same exact sum, so the split cannot change a
result. The FP32 conversion rounds to nearest, ties to even. The sum ranges
from 2^-18 to below 2^34 in magnitude, inside FP32's normal range, so the
converter needs no subnormal, overflow or infinity case.

A lane whose activation or weight is NaN (0x7F or 0xFF) forces its product to
0 and sets the lane's NaN flag. The flags are ORed along with the sums, and a
set flag gives 0x7FC00000 at the converter. Bytes that the tile ignores (the
preamble's activations and the last k-group's weights) never reach a lane.

Tile
----

Each cycle the tile takes one operand beat, that is batch row r of one
k-group, and updates the four accumulators of row r. The 32 multiply-align
lanes are indexed (k, c) with k = 0 to 7 and c = 0 to 3, and lane (k, c) forms
X[r][k] x W[k][c]. Reduction tree c adds its 8 lanes, and accumulator (r, c)
takes the sum. The row index r is the bank select, each bank is written every
fourth cycle, and a k-group of 128 MACs takes 4 cycles, so the tile retires
32 MACs a cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - stage
     - work
   * - S0
     - skid buffer, activation register, write of one column of the next
       weight block. The two weight blocks swap after every k-group.
   * - S1
     - E4M3 decode (subnormals, NaN), 4 x 4 mantissa product, exponent sum
   * - S2
     - align into 37-bit two's complement
   * - S3
     - 8-to-2 carry-save compression per column
   * - S4
     - carry-propagate add to 40-bit column sums, NaN flags
   * - S5
     - 56-bit accumulate with bank select, in one cycle

The split of S1 to S4 may move with placed timing. S5 must not be pipelined,
because the statement of work (section Known risks) fixes the 56-bit add with
its bank select at one cycle. A beat taken in cycle t is in S5 in cycle t + 5.

On the first k-group of a block, or of the tile's job, S5 loads the row with
the sum instead of adding. On the last k-group of a block, or of the job, the
result goes to a 16-entry drain buffer instead, one row of four words for
each beat, and the buffer sends the words through an output register on
``acc_*``, one a cycle in the order 4r + c. The buffer offers word 0 of a
partial only once the partial's row-3 beat has been taken at the port. That
beat is then admitted, or waits in the skid register and is admitted by the
cycle in which word 0 moves into the output register, so every row is
written by the time its words are due and the sixteen words follow each
other without a gap while ``acc_ready`` is high. If the first beat of a
partial's last k-group is admitted in cycle t and its row-3 beat is taken in
cycle u, S5 writes drain row 0 at the end of cycle t + 5. Word 0 of the
partial is then on ``acc_valid`` in cycle v, the later of t + 7 and u + 2,
or later while the output register still holds a word of the partial
before, and with ``acc_ready`` high word 15 follows in cycle v + 15. A last
k-group admitted in four consecutive cycles has u = t + 3, so its word 0 comes
in cycle t + 7 and word 15 in cycle t + 22.

The drain buffer is admitted row by row, and conservatively. Each beat of a
last k-group is admitted only when its drain row is free, and the row stays
reserved from that admission until its fourth word moves into the output
register. The S5 write cannot stall, while ``acc_ready`` can hold the drain
for any time, so the row must be known free before the beat enters the
pipeline. A beat that is held waits in the skid register and ``op_ready``
falls. With ``acc_ready`` high from word 0 on, row r frees at the end of
cycle v + 2 + 4r, the cycle before its fourth word appears. For a last
k-group admitted in four consecutive cycles with the output register free, that
is t + 9 + 4r, so row 3 of the next partial may enter from cycle t + 22 and
that partial's last k-group may start from t + 19. A tile therefore runs
without a stall only while consecutive partial ends are at least 19 beats
apart with ``acc_ready`` high, that is for partials of 5 or more k-groups, or
of 4 with a preamble between them. Below 4 k-groups the 16-entry buffer
alone, emptied at one word a cycle, forces stalls.

At the top the collector takes word 0 in the cycle after it appears, or
later while it serves another tile of its column, and then takes a word in
every cycle while its grants come in the cycle of its ask (section
Collectors). With the collector free, row r therefore frees at the end of
cycle v + 3 + 4r, at either tile count. With the output register free that
is the later of t + 10 + 4r and u + 5 + 4r, and t + 10 + 4r for a last
k-group admitted in four consecutive cycles.

The sequencer holds the current job (offset, count, G and parity) and one
queued job. Every job passes through the queue register, which is the only
register that the job bus feeds, and starts from there when the tile is idle
or when the current job's last operand beat is taken. A job ends when its
last beat is taken at the port, even if that beat then waits in the skid
register for its drain row. The skid register keeps that beat's own tags
(first k-group and parity), so the queued job can start, and a new job can
be queued, while the beat waits. So ``op_ready`` rises 2 cycles
after a ``job_valid`` pulse to an idle tile, and a pulse in the same cycle as
the current job's last beat, with nothing queued, leaves one idle cycle
between the jobs. A job queued earlier starts with its own 4 preamble beats
right after the current job's last beat, so the tile streams across jobs
without a gap. The top never sends a ``job_count`` of 0.

The sequencer counts k-groups within the block, marks the first and last, and
tags every word with the last-word flag, the last-partial flag and the parity
of the job that produced it. The parity is latched with each job, because a
tile that has no share of a job cannot count parities itself.

Every clock gate is a ``clock_gate``, the kit's ICG with its SE pin on
``scan_en`` (section Scan and modes lists them).

Top
---

All top logic sits in the south strip: the command decoder and splitter west
of centre, the two SRAMs at the centre with the fixup unit and the converter
between them, the result register at the south edge between the SRAMs, and
the four column collectors (section Floorplan gives where they ended up).

Command decoder
~~~~~~~~~~~~~~~

The decoder has one packet register, and ``cmd_ready`` is its empty flag gated
by the top's local reset. It never depends on ``cmd_data`` or ``cmd_valid`` in
the same cycle. The rules for each packet, and the admission rule for JOB, are
given in the interface, section Commands. The decoder keeps one active flag a
parity, set at admission and cleared by the handshake of the job's beat with
``res_last``, and ``busy`` is high while a packet is held or either flag is
set.

Admission waits for the previous job of the same parity, not for the older of
two running jobs. The older-job rule fails when jobs finish out of order: job 0
(parity 0) stalls on one tile, job 1 (parity 1) has no share on that tile and
finishes first, and job 2 would be admitted with parity 0 while job 0 still
owns the parity 0 slots and semaphores. Waiting for the same parity also
bounds the jobs in flight to two.

Split
~~~~~

With I = BG and A active tiles, q = I div A and m = I mod A. Tile t < A gets
C_t = q + 1 iterations for t < m and q otherwise, starting at iteration
s_t = t q + min(t, m). Iteration i belongs to block i div G at k-group
i mod G, so the tile's first block is s_t div G and its offset is s_t mod G.
Tiles with C_t = 0, and tiles t >= A, get no job.

The splitter works sequentially. It forms I = BG by shift and add (14
cycles), divides I by A and then q by G (quotient q_b, remainder q_r) by
radix-2 steps (29 cycles each), then handles one tile a cycle, adding q_b and
q_r (and one more iteration for t < m) to the running block and offset.
With the cycle that starts the product and the output register, tile t's
``job_valid`` comes 74 + t cycles (1 + 14 + 2 x 29 + t + 1) after the
admission cycle, the last cycle in which the JOB is in the command register,
and the last one 89 cycles after it at A = 16. The limit is 100 cycles. The
splitter works on the next job while the previous one runs. It marks the
job's split as finished once it has handled tile A - 1, with or without a
share, so a JOB that waits only for the splitter is admitted at the edge
that ends cycle a + 74 + A, where a is the previous job's admission cycle.

A tile's j-th partial belongs to block s_t div G + j. Its first partial
continues a block begun on an earlier tile when the offset is not 0. Its last
partial begins a block that continues on later tiles when s_t + C_t is not a
multiple of G and that block starts inside the tile's range. Every other
partial is a whole block. A partial that continues a block and does not end it
(a middle segment) counts as continuing.

For each tile and parity the top keeps, in the tile's column collector, the
block of its next partial, a first-partial flag, the two flags above and the
semaphore owner of the continued block (the first tile of that block). For
each owner tile f and parity p it keeps one semaphore with the expected
segment count (the tiles f to l whose ranges meet the block) and the landing
count, and no block index. Each tile begins at most one split block a job, so
one semaphore per tile and parity is enough.

Worked example: B = 4, G = 3, A = 5 and parity 0, so I = 12, q = 2 and m = 2.

.. list-table::
   :header-rows: 1
   :widths: 8 8 8 12 10 54

   * - tile
     - C_t
     - s_t
     - first block
     - offset
     - partials
   * - 0
     - 3
     - 0
     - 0
     - 0
     - block 0 whole
   * - 1
     - 3
     - 3
     - 1
     - 0
     - block 1 whole
   * - 2
     - 2
     - 6
     - 2
     - 0
     - block 2 k-groups 0 to 1, beginning, slot 9
   * - 3
     - 2
     - 8
     - 2
     - 2
     - block 2 k-group 2, continuing (owner 2), slot 12, then block 3
       k-group 0, beginning, slot 13
   * - 4
     - 2
     - 10
     - 3
     - 1
     - block 3 k-groups 1 to 2, continuing (owner 3), slot 16

Semaphore (2, 0) stands for block 2 and expects 2 segments, read in the order
slot 9, slot 12. Semaphore (3, 0) stands for block 3 and expects 2, read from
slots 13 and 16. Tiles 5 to 15 get no job. With B = 1, G = 8 and A = 3 the
tiles get 3, 3 and 2 k-groups: tile 0 begins the block, tile 1 holds a middle
segment (continuing, slot 4 + 2p) and tile 2 ends it, so semaphore (0, p)
expects 3. The reference model checks both examples.

Job bus
~~~~~~~

The splitter drives ``job_offset``, ``job_count``, ``job_groups`` and
``job_parity`` on a bus shared by all tiles, with one ``job_valid`` a tile.
``job_parity`` is needed because tiles return the parity in bit 59 of every
word and a tile that skips a job (no share, or beyond A) would lose count if
it toggled its own.

Collectors
~~~~~~~~~~

Each tile column c has a collector for tiles c, c+4, c+8 and c+12. It serves
them round-robin and takes a whole partial from one tile before moving on.
Each word passes one register stage and then enters a buffer for the whole
partial (16 entries of 57 bits, a 56-bit sum and a NaN flag, 912 flops a
collector). The collector asks for the converter, or for the partial-buffer
port, in the cycle after it takes the partial's last word, and sends the four
rows in the four cycles after the grant. It picks the next tile with a word
waiting in the cycle of the last word and takes that tile's first word in the
next cycle, but holds it in the word register until the finished partial is
granted, because it would overwrite row 0. Row 0 leaves in the cycle after
the grant, at the same edge as that write. A collector granted in the cycle
that it asks therefore takes one word in every cycle across partials.

When all four tiles of a column have a partial waiting, the collector takes
one partial from each row in turn, so a tile's partial waits behind at most
three others. A tile offers word 0 only once the partial's row-3 beat has
been taken at the port, and from then on has each word in its output
register in the cycle after the one before is taken (section Tile). A
collector that has taken word 0 is therefore never held by that tile's
operand stream. A partial then takes 16 cycles, one word a cycle, as long as
the collector is granted in the cycle that it asks, because the pick in the
cycle of a last word costs no cycle at the hand-over. Word 0 of a partial
first offered on ``acc_valid`` in cycle v is therefore taken by cycle
v + 48. A collector that is idle when the word appears picks in that cycle
and takes the first word in the next, which adds one cycle for a tile that
loses that pick. These bounds, and the stalls below, hold whatever the
streams of the column's other tiles do, as long as every grant comes in the
cycle of its ask. Each cycle that a collector waits for a grant holds the
next partial's words and adds a cycle to every wait behind it.

The tile sees the wait at ``op_ready``. Drain row 0 of the waiting partial
frees at the end of the cycle in which word 3 moves to the output register,
two cycles after word 0 is taken, and the beat held for that row is admitted
in the next cycle. ``op_ready`` falls in the cycle after the held beat is
taken and rises in the cycle after its admission. Under steady contention the
tile refills its drain buffer right behind the partial before, so with
partials of one k-group the row-0 beat of the next partial is taken in cycle
v and ``op_ready`` is low from v + 1 to v + 51. Each further k-group brings
that beat 4 cycles later and shortens the stall by 4 cycles. The first
partial of a job finds its drain buffer empty and is offered 7 cycles after
its row-0 beat, while the next partial's row-0 beat follows 4 cycles after
that beat, so its stall starts 3 cycles earlier.

.. list-table:: Collector wait and tile stall, partials of one k-group, every grant in the cycle of its ask
   :header-rows: 1
   :widths: 40 14 20 26

   * - case
     - partials ahead
     - word 0 taken
     - ``op_ready`` low
   * - steady contention
     - 3
     - cycle v + 48
     - 51 cycles, v + 1 to v + 51
   * - first partial of a job, drain buffer empty, collector idle
     - 3
     - cycle v + 49
     - 55 cycles, v - 2 to v + 52

The contention case of the top-level testbench (run
``test=k128,contention``) starts the four tiles of each column together and
the columns 4 cycles apart, so that every collector is granted in the cycle
that it asks, and it reaches both stalls.

Buffering the whole partial matters at K = 256. A collector that asked for the
converter as soon as its first row was complete would hold it for 13 cycles a
block while rows arrive every four cycles. A block of 16 outputs at K = 256 is
4,096 MACs, so the engine would be limited to 4,096 / 13, about 315 MACs a
cycle. With whole-partial buffering each block takes the converter for 4
cycles.

The collector classifies each partial at its ninth word, by the tile's
per-parity state, using bit 59 for the parity and bit 58 to close the tile's
job, so the destination is known when the last word arrives. A whole block
goes to the converter. A segment goes to the partial buffer, and its write
waits until its job's split has finished, so that the expected counts of the
semaphores are final when it lands.

Partial buffer and slots
~~~~~~~~~~~~~~~~~~~~~~~~

Two ``fakeram_256x128`` behind ``partial_ram`` give 64 slots of 16
accumulators. Row r of a segment goes to address 4 slot + r, columns 0 and 1
in SRAM 0 and columns 2 and 3 in SRAM 1. Nothing outside reads the words, and
the packing is as follows.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits of SRAM i
     - content
   * - [55:0]
     - sum of column 2i
   * - [56]
     - NaN flag of column 2i
   * - [119:64]
     - sum of column 2i + 1
   * - [120]
     - NaN flag of column 2i + 1
   * - [63:57], [127:121]
     - zero

A tile stores at most two segments a job (one continuing, one beginning), so
with two parities it needs four slots.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - slot
     - use
   * - 4t + 2p + 0
     - tile t, parity p, continuing segment (first partial, or a middle one)
   * - 4t + 2p + 1
     - tile t, parity p, beginning segment (last partial)

No slot is ever contended, and 64 slots serve 16 tiles exactly. Both SRAMs
share one address, so the partial buffer has a single port of four
accumulators, with a request register in front of the macros. Collector
writes take the port ahead of fixup reads. The collectors take turns in
column order, and a granted collector keeps the port for its whole segment
(4 rows in 4 consecutive cycles). Fixup reads use every cycle without a
write, and a read that loses is repeated in a later cycle. Read data is used
in the second cycle after the read is taken.

A segment lands in the cycle in which its last row enters the request
register, the fourth cycle after its collector's grant, and the macros write
that row at the next edge. The SRAMs are not reset, because no word is read
before it is written in the same job.

Semaphores and fixup
~~~~~~~~~~~~~~~~~~~~

The segments of a block come from consecutive tiles, so K order is tile order.
Semaphore (f, p) counts landings and, at the expected count, puts (f, p) in a
completion FIFO of 32 entries, which has room for every semaphore and so
never fills. The semaphore holds no block index. The fixup unit takes the
block from the owner tile's per-tile state, which after the tile's last
partial holds the block after the one that the tile began.

The fixup unit asks for the converter when the FIFO is not empty, and pops
the head in the cycle of the grant. For each row r it then reads both SRAMs
at 4 slot + r for each segment in tile order (slot 4f + 2p + 1, then 4t + 2p
for t = f+1 to l), adds the four sums of the row in 56 bits and ORs their
NaN flags. Each finished row goes to the converter, which the fixup unit
holds for the block.

The limit is 20 cycles from the landing of the last segment to the last FP32
beat, for a block of two segments with no contention. As built it takes 18,
counted from the landing cycle L:

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - step
     - cycle
   * - last row enters the request register, the semaphore reaches its count
     - L
   * - FIFO head, converter grant, first read
     - L + 1
   * - 8 reads (4 rows, 2 segments), the last taken
     - L + 8
   * - last read in the request register, the macros read
     - L + 9
   * - read data into the segment register
     - L + 10
   * - segment added into the row sums
     - L + 11
   * - row 3 to the converter
     - L + 12
   * - converter input register
     - L + 13
   * - converter stages 1 to 3, then rounding into the result queue
     - L + 14 to L + 16
   * - result queue to the port register
     - L + 17
   * - row 3 on ``res_valid``, taken with ``res_ready`` high
     - L + 18

That is 17 cycles from the macro write of the last row. These figures replace
the plan's estimate of about 14 cycles.

An assertion in the fixup unit holds the limit. Its window opens in the
landing cycle of a block's last segment when the fixup unit is idle, its FIFO
is empty and no other window is open. It closes when that block's row 3 beat
is taken at the result port, and the assertion fails if that is more than 20
cycles after the landing. The window is dropped, and the block not checked,
if the converter is not granted in the cycle after the landing, if the block
has more than two segments, if a fixup read loses the port to a collector
write, or if a result beat waits for ``res_ready``. The check is off while
``rst_n`` or the local reset is low, so that registers not yet cleared from
an unknown start cannot trip it.

Converter and results
~~~~~~~~~~~~~~~~~~~~~

The converter takes one row of four sums a cycle and serves one source (a
collector or the fixup unit) for a whole block, so a block's four beats are
never interleaved with another's. Requests are granted round-robin over
collectors 0 to 3 and then the fixup unit, and a grant lasts one block. Behind
an input register, three register stages take the magnitude, shift out its
leading zero bytes and then its leading zero bits, and the rounding and
packing run into a 10-entry result queue in front of the port register. A
block is granted only when the queue and the port register have room for all 4
of its beats, counted from the grant until each beat leaves the port, so the
converter never has to stop and ``res_valid`` and ``res_data`` stay stable
under back-pressure. A block's beats leave the port 7 to 10 cycles after its
grant, so at each grant the two blocks before it still hold 7 places. The
queue and the port register hold 11 beats, which lets a block be granted every
4 cycles with ``res_ready`` high. The arbiter counts the blocks granted for
each job and raises ``res_last`` on row 3 of the B-th.

Throughput
----------

Each tile retires 32 MACs a cycle, so 16 tiles give 512. A 4 x 4 block at
K = 4,096 takes 2,048 cycles on one tile. The workload run uses B = 64 and
G = 512: each tile gets 2,048 k-groups, four whole blocks, and takes 8,192
activation beats. The figure counts 32 MACs for each activation beat that a
tile accepts, over the cycles from its first to its last such beat, and sums
over tiles. It must be 32 x NUM_TILES, that is 512, so no bubble is allowed.

Rate against K
~~~~~~~~~~~~~~

A tile ends a block every 4G cycles, and a block is 4 result beats and 16
collector words, so 16 tiles load the result stream, the converter and each
collector at 16/G of their rate.

.. list-table::
   :header-rows: 1

   * - K
     - G
     - load
     - rate of one long job (MACs a cycle)
   * - 4,096
     - 512
     - 3%
     - 512
   * - 256
     - 32
     - 50%
     - 512
   * - 128
     - 16
     - 100%
     - 512, with the converter and the result stream busy every cycle
   * - 64
     - 8
     - 200%
     - 256
   * - below 128
     - below 16
     - over 100%
     - 4K, because a result beat carries 4 outputs of K MACs

Back-to-back jobs
~~~~~~~~~~~~~~~~~

Every job costs each tile its 4 preamble beats, so a tile with C k-groups a
job runs at 32 C / (C + 1) MACs a cycle when jobs follow each other without a
gap. The engine's rate is the sum over the active tiles. For example, B = 64
at K = 256 gives C = 128 and 16 x 32 x 128 / 129 = 508.031. The prediction
assumes that no partial ends less than 19 beats after the one before it, so
that the drain buffer never stalls the tile (section Tile).

While a tile streams job n, job n+1 must be admitted and split, and its
admission waits for the last result of job n-1. The prediction therefore
needs each tile's share of a job to last longer than the final drain and
fixup of the job before it plus the next split, about 150 cycles, that is C
of about 40 or more.

At K = 128 the prediction loses one cycle more. Each tile ends a block every
64 cycles and the converter takes 4 cycles a block, so once the blocks
arrive the converter is busy every cycle and grants each collector once
every 16 cycles, in column order. Let F be the cycle of tile 0's first beat.
Tile t starts in cycle F + t, so in the first round collector c asks in
cycle F + 88 + c and is granted in cycle F + 88 + 4c, and it takes the
partials of its tiles in row order. Tile c + 12 comes last, and its word 14
moves in cycle F + 4c + 134, which frees its drain row 3 from cycle
F + 4c + 135. The row-3 beat of that tile's next last k-group is due in
cycle F + c + 143. Only tile 15 (c = 3) is late, by one cycle, so it stalls
once, and after that every tile's partials fit the converter's round of 64
cycles exactly. One job of B = 64 at K = 128 (C = 64, 256 activation beats a
tile) therefore runs at

  32 x 256 x (15 / 260 + 1 / 261) = 504.002 MACs a cycle,

against 504.123 from the preambles alone.

Reset
-----

``rst_n`` is registered once at the top and once more in each tile, so the
logic of every level is in reset at most two cycles behind the pin. Only the
control registers below are reset. Datapath registers, tags, counters that
are loaded before use, and the SRAMs are not.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - unit
     - registers cleared by the local reset
   * - tile sequencer
     - current-job and queued-job flags, beat counter, skid-full flag, weight
       buffer write select, the valid flags of stages 0 to 4
   * - tile drain buffer
     - read row and column, output-valid flag, row-reserved and row-written
       flags
   * - command decoder
     - packet-valid flag, ``cmd_error``, active tile count (to NUM_TILES),
       next parity, the two job-active flags
   * - splitter
     - state, ``job_valid`` of every tile, the table and semaphore write
       strobes, the two split-finished flags
   * - collector
     - filling flag, selected tile (so that row 0 is served first), word
       count, full and blocked flags, word-valid flag
   * - partial-buffer port
     - writing flag, last writer (so that column 0 writes first), macro
       enable and write enable
   * - semaphores
     - FIFO write and read pointers
   * - fixup unit
     - active and issuing flags, the valid flags of the read pipeline and of
       the finished row, the latency window
   * - converter arbiter
     - owned flag, owner (so that collector 0 is granted first), reserved
       result places, converter input valid
   * - FP32 converter
     - the valid flags of its three stages
   * - result buffer
     - queue write and read indices with their lap bits, ``res_valid``

Every ready output is gated by its level's local reset, not only registered,
so no port accepts a transfer while the logic behind it is in reset. Because
the reset is registered, a transfer offered in the first two cycles after
``rst_n`` falls may still be taken and then lost. The top sends no
``job_valid`` until its tiles are out of reset, which holds because a job
takes more than two cycles from the command port to the job bus. The
interface, section Reset, gives the cycles at the ports, including the first
packet after reset.

The minimum reset is 8 cycles. Every register in the table is cleared
directly by its level's local reset, not by flowing out of the pipeline, so
a tile is clear at the third edge after ``rst_n`` falls and the 8 cycles
leave margin over that. The clock-gate enables come from these registers or
from valid flags that they gate, so the gates close with them. A reset in
mid-job abandons every job, held packet and partial.

Scan and modes
--------------

The design has full scan with synchronous reset. In ``func`` mode
``scan_en`` is held at 0 by case analysis and the clock is 893 ps. In
``shift`` mode the clock is 10 ns (100 MHz) on the same pin and ``scan_en`` is
an ordinary input with its port budget, so the paths from it to every SE pin
and every scan flop are timed.

Each tile has 2 chains of 2,476 flops. The top stitches the tiles of column c
into chains 2c and 2c+1, from row 0 in the south to row 3. The returns of
columns 0 and 3 come down the west and east ring, and those of columns 1 and
2 down the channel beside their outer neighbour, to pins on the south edge.
The strip's 8,823 flops form chains 8 and 9 (4,412 and 4,411 flops) on
``scan_in[9:8]`` and ``scan_out[9:8]``, stitched by location after global
placement. ASAP7's scan flop has only an inverting output, so every flop of a
chain inverts, and the shift simulation takes each chain's inversions from
the stitched netlist.

The tile has 17 clock gates: the two weight buffers by column (8), the
activation register, each accumulator row bank (4) and each drain-buffer row
(4). The strip has 86: one for each word of the four collector buffers and
each collector's word register (68), the partial-buffer write data, the fixup
unit's segment and sum registers (2), the converter's input register and its
three stages (4), and each entry of the result queue and the port register
(11). The first synthesis, before the result queue grew to 10 entries and the
word registers got their own gates, had 80. In shift mode the clock gates are
open through SE. After a scan test the engine must be reset.

Floorplan
---------

Tiles are numbered row-major from the south-west, and those in columns 2 and
3 are mirrored (MY) so that their operand ports face east. A ring on the
west, east and north sides holds the port buffers, their taps and the scan
returns, because the tiles block M1 to M5 and their edge pins cannot be
reached from the die edge. Channels hold repeaters, the clock tree and their
taps and no other logic, and the ring is kept free of logic in the same way.
The floorplan script places the taps in the channels, because the stock tap
insertion skips rows shorter than 14 um.

First estimate
~~~~~~~~~~~~~~

Before any synthesis the plan sized the die from its cell estimates. These
figures are kept for reference and are replaced by the derivation below.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - first estimate
   * - tile cells
     - 27,000, about 4,000 um2 with scan and repair
   * - tile outline
     - 83 x 83 um at 58% utilization
   * - tile array
     - 4 x 83 + 3 x 12 = 368 um a side
   * - die
     - 392 x 484 um (12 + 368 + 12 um wide, 12 + 368 + 12 + 92 um tall),
       0.19 mm2

Die from the measured tile
~~~~~~~~~~~~~~~~~~~~~~~~~~

The tile's first synthesis has 2,672 um2 of cells, or 3,033 um2 with every
flop counted at the size of its scan twin, which the scan swap after the
floorplan puts in. At 58% that needs a square core of 72.31 um, which rounds
up to whole rows of 0.27 um as 72.36 um (268 rows). A margin of 1.08 um on
each side gives a tile of 74.52 x 74.52 um, and the first placement measured
58.4% utilization in it.

At the top, channels aim 0.1 um under their 12 um limit and are cut down to
whole sites (0.054 um) and whole rows, because the macro placer may move a
tile onto the routing tracks by up to 0.05 um. The ring is 12 um cut down in
the same way. The strip holds the upright SRAMs (84 um tall) with 4 um above
and below them, rounded up to whole rows.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - channel
     - 11.88 um (220 sites, 44 rows)
   * - ring, west and east
     - 11.988 um (222 sites)
   * - ring, north
     - 11.88 um (44 rows)
   * - south strip
     - 84 + 2 x 4 = 92 um, rounded up to 92.07 um (341 rows)
   * - die width
     - 2 x 11.988 + 4 x 74.52 + 3 x 11.88 = 357.696 um
   * - die height
     - 92.07 + 11.88 + 4 x 74.52 + 3 x 11.88 + 11.88 = 449.55 um
       (strip, the channel above it, the array, the north ring)
   * - die area
     - 0.161 mm2

Die-area goals
~~~~~~~~~~~~~~

The specification's limits give each level a goal on its die area, taken
from the outline at the RTL freeze with room for one more placement row
(0.27 um) in each of the tile's two dimensions:

.. list-table::
   :header-rows: 1
   :widths: 20 45 35

   * - level
     - outline at the freeze, and with one more row a side
     - goal
   * - tile
     - 74.52 x 74.52 um = 5,553.2 um2; 74.79 x 74.79 um = 5,593.5 um2
     - at most 5,600 um2
   * - top
     - 357.696 x 449.55 um = 160,802 um2; with tiles of 74.79 um,
       358.776 x 450.63 um = 161,675 um2
     - at most 161,700 um2

A tile one row larger on each side adds 4 x 0.27 = 1.08 um to the die's
width and height, since four tiles stand in each row and column of the array;
channels, ring and strip keep their sizes. The tile stays at 74.52 um unless
its utilization at the floorplan passes 58%.

The strip then has about 30,100 um2 beside the SRAMs (357.7 x 92.07 um less
two SRAMs of 16.72 x 84 um). The placed top has 6,372 um2 of cells in the
run ``boucle_mme_place_2``, so the strip keeps plenty of room. Its height is
set by the SRAMs.

Strip
~~~~~

The two SRAMs stand upright one bump pitch (50 um) apart about the die's
centre line, mirrored (SRAM 0 in MY, SRAM 1 in R0) so that their pin sides
face each other. The fixup unit, the converter and the result register sit
between them, with the result pins on the south edge below. The command
decoder and splitter sit west of centre, beside the command pins.

The plan put each column collector under its tile column, where the
accumulator wires arrive. As built, the collectors of columns 0 and 3 stand
next to the SRAMs instead. With each collector held in a region under its own
column, the 228-bit row buses crossed half the strip to the converter and the
SRAMs, and placed setup fell from -143.7 ps to -247.9 ps (run
``boucle_mme_place_1``). Without the regions, and with logic kept out of the
channels and the ring, the placed top meets setup with +27.1 ps on ideal
clocks (run ``boucle_mme_place_2``).

Pins
~~~~

Each operand bit of the top stands on the west (columns 0 and 1) or east
(columns 2 and 3) edge at the height of its tile's pin, on M4 for the outer
columns and on M6, which crosses the outer tile, for the inner ones. The clock
pin is on M5 on the south edge at the south-west corner, 6 um from the west
edge (the middle of the west ring). Every other pin is on the south edge on
M5: each column's ``scan_in`` pins straight below its bottom tile's scan
inputs, the ``scan_out`` pins below their returns, the command, status, reset
and strip scan pins west of centre, and the result pins between the SRAMs.

Routing and power
~~~~~~~~~~~~~~~~~

Tiles route on M1 to M5. The top routes on M1 to M7, with the operand wires to
the inner columns on M6 across the outer tiles (about 1,040 a side) and the
accumulator and job wires on M7 down the columns. M8 and M9 carry power.

The tile's grid is M1 and M2 rails with M5 straps (pitch 5.4 um), which are
its power pins. The top has the same rails and M5 straps in the strip,
channels and ring, an M8 mesh over the whole die (1.5 um straps, a VDD and a
VSS strap in every 5 um), and M9 straps of 2 um, the kit's greatest M9 width,
alternating VDD and VSS every 4 um (a strap of each rail in every 8 um), all
stacked down to the tile straps and the strip's M5. M5 straps at 2.16 um
pitch cross the SRAMs' M4 rails. Supply bumps of 16 um stand on a 50 um grid
for each rail, with VSS 25 um north of VDD in the same columns and a column
over each SRAM, so that a VDD and a VSS bump stand over each SRAM. The IR
check feeds each rail at three points along each of its M9 straps under
each of its bumps.

Tile count
~~~~~~~~~~

``NUM_TILES`` may be 12 to 16. It is chosen as the value for which
NUM_TILES x (tile cells) + (top cells) is nearest to 448,000, with both counts
taken from the first synthesis at full size. The throughput goal is then
32 x NUM_TILES.

.. list-table::
   :header-rows: 1

   * - count
     - estimate
     - first synthesis
   * - tile cells
     - 27,000
     - 15,904 (59% of the estimate)
   * - top cells
     - 16,000
     - 26,107
   * - NUM_TILES x tile + top
     - 448,000
     - 216,955 at 12 tiles, 280,571 at 16
   * - NUM_TILES
     - 16
     - 16

Every value from 12 to 16 falls short of 448,000, so the largest is the
nearest (167,429 short at 16, 231,045 at 12), and ``NUM_TILES`` stays 16 with
the goal of 512 MACs a cycle.

Clocking
--------

The clock pin is at the south-west corner, where the accelerator's clock
spine lands. A trunk runs east along the strip to the array's centre line and
up to an H-tree whose 16 leaves are the tiles' clock pins, at the centre of
each tile's south edge. Mirrored tiles keep the same pin. The trunk uses M6
and M7 with double width and spacing. The strip's registers and the SRAMs hang
on their own branch, delayed to match the tile flops' arrival. Every leaf is
about 650 um of route from the pin.

.. list-table::
   :header-rows: 1

   * - budget at SS
     - limit
     - plan
   * - pin to tile clock pin
     -
     - 300 ps
   * - tile clock pin to its flops
     -
     - 200 ps
   * - insertion to any flop
     - 595 ps
     - 500 ps
   * - skew across the hierarchy
     - 100 ps
     - 60 ps

The tile's tree is built (run ``mme_tile_cts_3``): five levels of SLVT
buffers reach its 4,952 flops 156 to 174 ps after its clock pin at SS, with
the 5% late derate, inside the 200 ps budget. The top's built tree reaches
every flop of release 1.6's sixteen-tile engine within 467.4 ps at SS, with
40.8 ps of skew across the hierarchy (own check ``flat_timing`` on
``boucle_mme_drain`` layout 4), and the Boucle-MME releases give each
release's figures.

The sign-off figures at the top count only the top's own registers, so the
flat-timing script measures insertion to every flop and skew across the
hierarchy.

Clock latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

A port delay is meaningless without its clock reference, and it cannot be
referenced to the clock pin. With 500 ps of insertion, an output register
launches about 500 ps after the pin's edge, so a 445 ps output delay measured
from the pin would leave no time at all. Port delays are therefore referenced
to the mean clock arrival at the registers of each level, at each corner. The
constraints take as reference the register whose arrival is nearest that mean
at every corner, and use the ideal clock before the tree is built.

The latency is published for integration as the mean arrival at the top's
registers that the sign-off measures at each corner. For releases 1.0 and
1.1 it is 413 ps at SS, 315 ps at TT and 263 ps at FF, and a tile's flops
are clocked 145 ps after its clock pin at SS (runs ``release_1`` and
``release_1_1``). The Boucle-MME interface, section Clock latency at the
ports, gives the figures of every product. The fabric's registers may be
clocked off the published figure only as far as each stream's hold slack at
FF allows, with their own clock-to-output and hold time counted, and the
Boucle-MME integration note gives those offsets by stream for each product
(section Fabric clock offset for releases 1.0 and 1.1). Flat timing also
reports the range of clock arrival at the strip's flops and at each tile's
flops, at SS and FF.

Budgets
-------

Timing
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item at SS, 0.63 V, 100 C
     - ps
     - left
   * - period
     -
     - 893
   * - setup uncertainty
     - 27
     - 866
   * - 5% OCV on the data path and the uncommon clock path, about
     - 50
     - 816
   * - scan flop clock to QN, about
     - 60
     - 756
   * - setup, about
     - 25
     - 731

About 730 ps of logic remain between a scan flop's output and the next one's
setup. The flop figures are estimates from the library and will be replaced by
the first timing report. Placed timing at SS must be within 45 ps of the
period (worst slack no worse than -45 ps) before routing starts. The hardest
paths should be the S5 accumulate loop, the align shifter and the trees.

Port budgets
~~~~~~~~~~~~

Delays are referenced as described under Clock latency at the ports, and the
reverse signal of a stream (its ready) takes its stream's figure. The operand
stream is registered only in the tile, in both directions: ``op_data`` and
``op_valid`` go from the top's ports to the tile's registers, and each
tile's ``op_ready`` leaves a tile register and reaches the top's port with no
top register. The tile's operand ports therefore take the top's 400 ps plus
up to 100 ps of top wiring, 500 ps in all, as their outside share.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - ports
     - delay
     - inside the level (893 - 27 - delay)
   * - top ``op_*``
     - 400 ps
     - 466 ps, up to 100 ps of top wiring to the tile, the rest in the tile
   * - top ``cmd_*``
     - 360 ps
     - 506 ps, to the command register near the south edge
   * - top ``res_*``
     - 445 ps
     - 421 ps, from the output buffer at the south edge
   * - other top ports
     - 446.5 ps
     - 419.5 ps
   * - tile ``op_*``
     - 500 ps
     - 366 ps, the top's 400 ps and 100 ps of its wiring outside
   * - other tile ports
     - 446.5 ps
     - 419.5 ps, half a period each for the tile and the top's wiring
   * - every port in ``shift``
     - 3 ns
     - about 7 ns of the 10 ns period

Vt mix
~~~~~~

The product's idle-decode leakage budget sets SLVT at most 28% and RVT at
least 35% of the cells in each tile and in the top. We plan 25% SLVT and 40%
RVT, so the recovery after timing keeps 3 and 5 points of margin. The design
must still meet setup and hold once the mix is recovered. So far the mix is
far inside the limits: 5.5% SLVT in the tile after its clock tree (run
``mme_tile_cts_3``), and 86.5% RVT and 5.3% SLVT in the placed top (run
``boucle_mme_place_2``).

IR drop
~~~~~~~

Static drop is limited to 3% a rail, and the drops of the two levels add.
The tile takes 0.5% and the top 2.5%. The split follows power density, not
the average: the two SRAMs (8 mW each) with the fixup unit between them reach
about 3.5 W/mm2 over roughly 55 x 84 um, several times the die's average,
while a tile's own drop is expected well inside 0.5%. The bump pair over each
SRAM serves that area. IR results rest on the 8 mW SRAM figure and are
estimates.

Power
~~~~~

The first estimate at TT is 5 to 8 mW a tile, 16 mW for the two SRAMs and a
few mW of top logic, about 0.1 to 0.15 W in all, or 0.6 to 0.9 W/mm2 on
average over the die of 0.161 mm2. The workload run gives the activity for the
power analysis.

Cells
~~~~~

The specification's limits are 54,000 cells a tile and 32,000 for the top,
twice the estimates, and apply to the synthesized netlists. Synthesis
settings alone move a count by half, so the ceiling stays loose, and the
estimate is held by the first-synthesis counts and the tile-count rule.

.. list-table::
   :header-rows: 1

   * - level
     - estimate
     - synthesized
     - placed
     - run
   * - tile
     - 27,000
     - 15,904
     - 16,994
     - ``mme_tile_place_3``
   * - top, own cells
     - 16,000
     - 26,107
     - 39,431
     - ``boucle_mme_place_2``

The top's count is 63% over its estimate, mostly in registers (8,823 flops,
of which the collectors' buffers hold 3,648), while its area of 4,338 um2
matches the estimate of about 4,000 um2. Its placed count adds the port
buffers and the repeaters in the channels and ring.

Fixup latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixup limit is 20 cycles, and the design takes 18 (section Semaphores
and fixup). The throughput goal is 32 x NUM_TILES MACs a cycle in the
workload run (section Throughput).

Verification
------------

The self-checking top-level testbench drives the engine's ports only. It
keeps its own reference arithmetic and split rule, computes every result beat
of every job, and matches beats by ``res_job``, ``res_block`` and
``res_row``. At every edge it also checks the handshake rules, ``busy``,
``cmd_error``, that a tile with no beats owed holds ``op_ready`` low, and the
reset rules of the interface. Data without valid is driven as noise, and
ignored operand bytes lean to NaN and to the largest magnitude, so a design
that uses them fails. Each run selects one case with ``test=NAME``.

The bench holds these figures:

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - check
     - limit
   * - workload rate (section Throughput)
     - at least 32 x NUM_TILES MACs a cycle
   * - back-to-back rate against the preamble prediction
     - at most 1 MAC a cycle below
   * - admission to an idle tile's first beat (the 100-cycle split rule,
       plus 3 cycles from the tile's ``job_valid`` to its first beat)
     - 103 cycles
   * - fixup, from the macro write of the last row to the handshake of the
       block's last beat
     - 20 cycles
   * - reset length
     - 8 cycles
   * - no transfer while work is outstanding
     - 4,000 cycles

The bench counts the fixup from the macro write, one cycle after the landing
from which the assertion in the fixup unit counts (section Semaphores and
fixup).

.. list-table::
   :header-rows: 1
   :widths: 24 50 26

   * - run
     - case
     - result
   * - ``test=workload``
     - B = 64, G = 512, operands always valid, results always ready
     - 512.000 MACs a cycle
   * - ``test=back_to_back``
     - four jobs of B = 64, G = 32 back to back
     - 508.031 measured, 508.031 predicted
   * - ``test=k128,contention``
     - one job of B = 64, G = 16, then a job of B = 128, G = 1 at A = 16,
       whose one-k-group partials make the four tiles of each column
       contend for their collector
     - 504.002 measured, 504.002 predicted (section Back-to-back jobs);
       round-robin order kept, ``op_ready`` low at most 55 cycles for a
       first partial and 51 after (section Collectors)
   * - ``test=random,seed=1``, ``test=random,seed=2``
     - random shapes, tile counts, NaNs, overlapping jobs, operand gaps,
       held tiles and result back-pressure
     - pass
   * - ``test=special``
     - rounding ties, NaN in every lane of every tile, subnormals, the
       largest values, K = 65,536 and 2,200 blocks of 3 k-groups
     - pass
   * - ``test=small``
     - jobs with fewer iterations than tiles, blocks of 2 and more segments
     - pass
   * - ``test=commands``
     - command rules, reserved bits and every kind of illegal packet
     - pass
   * - ``test=reset``
     - resets of 8 cycles in mid-traffic and around a command transfer,
       then an access on every stream at once
     - pass
   * - ``test=fixup``
     - one block in two segments (A = 2) at G = 64, 5 and 2
     - 17 cycles each
   * - ``test=out_of_order``
     - job 0 held by a stalled tile while job 1 finishes, job 2 of parity 0
       waits for job 0
     - pass
   * - ``test=skip_tiles``
     - jobs that leave tiles without work, reduced and raised tile counts
     - pass

The contention case runs in the same simulation as ``test=k128``, because
the sign-off command allows a bench twelve runs. It checks the order of each
column's blocks and every ``op_ready`` stall at the ports, and fails unless
the 51-cycle bound is reached, so that steady contention has occurred. The
tile's own testbench adds the job-hold case ``test=port_hold`` (a job pulse
while the last beat of the running job waits for its drain row), which the
top never drives.

The runs and figures above are those of release 1.0. Release 1.1 adds the
CLEAR cases to the same runs (section Release 1.1).

Every run passes again in the bench check of the release run ``release_1``
(commit 008ef98) with the figures in the table. The results were first
taken at commit 0c8ccf4, where every run passes and the
admission to an idle tile's first beat takes at most 91 cycles (89 for the
split at A = 16 and 2 for the queue register). The bench prints 504.123 as
the preamble-only figure and fails the K = 128 run when the rate falls more
than 1 MAC a cycle below the 504.002 derived above. The gate-level runs of
the tile's sign-off once failed from an all-ones start, where the fixup
unit's latency assertion fired before reset had acted. The check is masked
at that first edge (commit 786ad1e), and all 24 gate-level runs of the tile
pass (``mme_tile_signoff_5``).

Reference model
---------------

The Python package in ``model/`` implements this specification: E4M3 decode,
exact fixed-point products and sums, the split with segment slots and
semaphores, FP32 rounding, command decoding with the parity rule and CLEAR
(with release 1.0's decoding, where opcode 3 is illegal, as an option), and
each tile's operand stream. It computes a job through the tiles' own operand beats,
the partial buffer and the fixup, and checks the result against a direct
product. Its tests use values typed in by hand and run with
``make model-test``. The testbench takes its expected results from the same
rules.

Release 1.1
-----------

Release 1.1 adds the CLEAR command, which clears ``cmd_error`` without a
reset (interface, section Clearing an error). Nothing else changes: no port,
register width or latency, and neither the tiles nor the SRAMs. The change is
made the way a block changes after hand-off. The released RTL, bench and
scripts stay as they are, so that ``make`` still rebuilds release 1.0 exactly,
and release 1.1 is an ECO on the released top's routed database.

How the ECO is made
~~~~~~~~~~~~~~~~~~~

The RTL and bench changes are patches in ``eco/``, which ``make`` applies to
a copy of ``rtl/`` and ``tb/`` in ``build/eco``. The decoder patch adds the
opcode, takes it out of the illegal set and clears the flag when a CLEAR
leaves the register. The patched RTL is synthesized with the released top's
script and settings.

``scripts/eco_patch.py`` then compares the two syntheses register by
register. A register whose next state differs under 4,096 random values of
every register output and port has changed. Only ``cmd_error`` differs: a
CLEAR leaves the register at the next edge exactly as an illegal opcode 3
did in release 1.0, so the packet-valid flag keeps its function. Synthesis
rebuilt the logic of 4,351 other registers without changing their values, and
those keep their released logic. The equivalence checks of the sign-off then
prove the whole netlist. The script copies the patched cone of ``cmd_error``
from its register input back to the nets whose logic the released netlist
already has, and connects to those.

The layout script (``flow/boucle_mme/clear_eco.tcl``) works on the released
top's final database as ``make`` rebuilds it. It adds the copied cells,
drives ``cmd_error``'s released input net from the new cone, and removes the
released cells that nothing reads any more. Each new cell starts at the mean
place of the released cells on its nets. The filler and decap cells within a
few microns move aside, every released cell is held where it stands, and the
legalizer places the new cells on free sites. The fillers that no new cell
covers come back in their places, and new fillers take the rest. Only the
nets whose pins changed lose their wires and are routed again. The final
step, extraction and GDS are the released top's own.

Size of the change
~~~~~~~~~~~~~~~~~~

The sign-off configuration of release 1.1 bounds the change from the size of
the logic it touches. In the patched synthesis the whole cone of
``cmd_error``'s next state, from the register input back to register outputs
and ports, has 26 cells with 103 pins; in the released synthesis it has 25
cells with 96 pins. Copying less than the whole cone, or removing less than
the whole released cone, is allowed, so these are the bounds.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - figure
     - bound
     - reason
   * - cells added
     - 26
     - the patched cone
   * - cells removed
     - 25
     - the released cone
   * - cells moved
     - 0
     - every released cell keeps its place
   * - cells resized
     - 0
     - no released cell is touched
   * - nets rerouted
     - 199
     - each changed net has a pin on an added or a removed cell

The ECO comes out at 17 cells added, 1 removed, none moved or resized and
48 nets rerouted (``release_1_1``).

New cells keep the flavour that synthesis gave them, from the same three
libraries and the same cells to avoid as the released top, so they follow the
released Vt rules.

Verification of release 1.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The bench patch adds the CLEAR cases to three of the twelve runs, and the
bench's model of ``cmd_error`` follows release 1.1: the flag is compared at
every edge and reads changed two edges after the packet that changes it is
taken.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - run
     - CLEAR cases
   * - ``test=commands``
     - a CLEAR with the flag low, idle and with a job running; opcodes 4 to
       15 each followed by a CLEAR at the shortest spacing; CLEARs with
       reserved bits set; a CLEAR behind a waiting CONFIG and behind a
       waiting JOB, with the edge at which each leaves; the same three jobs
       with a NOP and then a CLEAR in two places, whose result beats must
       come in the same cycles
   * - ``test=reset``
     - a CLEAR offered in the first cycle after reset ends, taken at the end
       of the second, and one offered in the first cycle of a reset
   * - ``test=random``, seeds 1 and 2
     - CLEARs and opcodes 4 to 15 in place of some NOPs

The patched bench fails three runs on the released decoder, which takes
opcode 3 as illegal (``tb/README.rst``), and passes every run on the patched
one.

The change is small against the top's margins. The ECO layout's path into
``cmd_error`` keeps +326 ps of setup at SS and +46.8 ps of hold at FF on the
flow's parasitics, so it never becomes the worst path.

Release 1.2: the 1.25 GHz grade
-------------------------------

Release 1.2 is a speed grade of release 1.1 for the accelerator's high-bin
parts: the same engine at 1.25 GHz (800 ps). Its function, bench, pins and
floorplan are release 1.1's. It has no RTL of its own. The tile is built from
``rtl/`` and the top from the patched copy in ``build/eco``, as release 1.1
is, and both levels are implemented again for the shorter period in build
folders of their own (``build/mme_tile_1250``, ``build/boucle_mme_1250``).
Release 1.1 stays as released and keeps rebuilding byte for byte. The grade's
sign-off configurations are ``mme_tile_1250`` and ``boucle_mme_1250``. Their
module names stay ``mme_tile`` and ``boucle_mme``.

The specification's targets for the grade differ from release 1.1's in these
items only. Everything else (corners, derates, uncertainty, the operand,
command and result budgets, insertion, skew, Vt mix, IR split, layers, pins,
throughput and fixup latency) stands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.1
     - release 1.2
   * - period in ``func``
     - 893 ps
     - 800 ps
   * - ports without a stream of their own
     - 446.5 ps
     - 400 ps (half the period)
   * - tile die-area goal
     - 5,600 um2
     - 5,860 um2
   * - die-area goal
     - 161,700 um2
     - 167,500 um2
   * - each SRAM's power for IR
     - 8.0 mW
     - 9.0 mW

Logic per cycle
~~~~~~~~~~~~~~~

The corners, derates and uncertainty are release 1.1's. The budget of section
Timing loses the 93 ps by which the period shrinks, less about 5 ps of OCV
that the shorter path no longer carries, so about 88 ps.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - item at SS, 0.63 V, 100 C
     - ps
     - left
   * - period
     -
     - 800
   * - setup uncertainty
     - 27
     - 773
   * - 5% OCV on the data path and the uncommon clock path, about
     - 45
     - 728
   * - scan flop clock to QN, about
     - 60
     - 668
   * - setup, about
     - 25
     - 643

About 640 ps of logic remain, against 730 ps in release 1.1. Release 1.1's
tile kept +40.3 ps of setup at SS, so at 800 ps its netlist would miss by
about 50 ps. At the top every port path loses the whole 93 ps (next
section), and release 1.1's sign-off at SS shows how far each group falls
short: the operand inputs (``op_data[1650]`` into tile 12, +6.1 ps), the
command inputs (``cmd_valid`` into the decoder's packet register, +12.1 ps)
and ``res_ready`` (into the converter arbiter, +15.1 ps) would all miss by
78 to 87 ps. The top's internal paths, led by the accumulator words into the
collectors (+15.3 ps), lose about 88 ps and would miss by about 73 ps.

Port budgets
~~~~~~~~~~~~

The port budgets stay in picoseconds. They are the fabric's share of the
cycle, its clock-to-output and its wires, and neither shrinks with our
period. A budget scaled to 800/893 would pass an operand input at zero slack
against 359 ps that misses by 41 ps once the fabric takes its 400 ps. The
ports without a stream of their own keep half the period, now 400 ps.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - ports
     - delay
     - inside the level (800 - 27 - delay)
   * - top ``op_*``
     - 400 ps
     - 373 ps, from the port buffer through the top's wiring to the tile's
       register
   * - top ``cmd_*``
     - 360 ps
     - 413 ps
   * - top ``res_*``
     - 445 ps
     - 328 ps
   * - other top ports
     - 400 ps
     - 373 ps
   * - tile ``op_*``
     - 500 ps
     - 273 ps, the top's 400 ps and up to 100 ps of its wiring outside
   * - tile ``scan_out``
     - 650 ps
     - 123 ps, with the top's 400 ps, about 180 ps of return wiring
       through the ring and 70 ps of margin outside (``func`` only)
   * - other tile ports
     - 400 ps
     - 373 ps
   * - every port in ``shift``
     - 3 ns
     - about 7 ns of the 10 ns period

The port paths therefore lose the whole 93 ps, where internal paths lose it
only in part. The scan outputs get a share of their own in the tile because
their path leaves a north-row tile at its north edge and runs round the ring
to the south edge. In the grade's first layout, with release 1.1's half a
period for them, the tile took 171 ps from the last chain flop's clock to
its pin and the ring 182 ps from the tile pin to the port, and the top's
``scan_out[1]`` missed by 12.2 ps (run ``boucle_mme_1250_layout_1``). The
share of 650 ps holds the top's 400 ps and the measured return, and keeps
70 ps for the strip's clock, which the port budget refers to and which may
lag the tile flops until the ECO balances it (``scan_out`` is timed in
``func`` like every other port).

Clock, hold and Vt
~~~~~~~~~~~~~~~~~~

Insertion stays within 595 ps to any flop and skew within 100 ps across the
hierarchy. Both depend on the wires and buffers of the tree, not on the
period, and we keep release 1.1's plan of about 300 ps to the tile pins and
200 ps inside a tile. Hold is checked at SS and FF with 8 ps of uncertainty
and does not depend on the period, except where a port budget refers it to
the strip's clock (section Where the time comes from).

The Vt limits stay at SLVT at most 28% and RVT at least 35% in each level.
Release 1.1 uses 3.1% SLVT and 90.3% RVT in the tile. The grade may spend up
to 20% SLVT and keep no less than 45% RVT, so a recovery after timing would
keep a margin to the limits, and the mix is measured after the last ECO.

Power and IR
~~~~~~~~~~~~

Dynamic power scales with the clock. The workload's TT power at the top is
expected near 260 mW (227.7 mW at 1.12 GHz, scaled by 1250/1120, plus the
leakage of the added SLVT cells). Each SRAM is taken as 9.0 mW, the 8 mW
figure scaled to 1.25 GHz and rounded up. The static drop is expected near
2.0% at the top and 0.3% in the tile, inside the 2.5% and 0.5% split. The
record runs measured 257.8 mW, 1.93% and 1.96% at the top and 0.333% and
0.357% in the tile (``boucle_mme_1250_signoff_2``, ``mme_tile_1250_signoff_2``).
IR results that rest on the SRAM figure are estimates.

Outline
~~~~~~~

The outline follows the grade's own first synthesis at 58% utilization. The
tile synthesized for 800 ps (run ``mme_tile_1250_layout_1``) to 15,791 cells,
4,955 of them registers, and 2,673.4 um2, or 3,034.6 um2 with every flop at
the size of its scan twin. At 58% that is a core of 72.36 um in whole rows
and a tile of 74.52 um, release 1.1's outline, because the counters and
adders that synthesis rebuilt for the shorter clock cost no more area than
the cells it saved elsewhere. The die follows the tile as (4t + 59.616) x
(4t + 151.47) um, with the two 11.988 um ring sides, three 11.88 um channels
and the strip, so it stays 357.696 x 449.55 um (160,802 um2). The
specification's goals of at most 5,860 um2 for the tile and 167,500 um2 for
the die allow a tile of up to 76.41 um in whole rows (275 rows, 5,838.5 um2),
about 5% of growth, which the grade does not need. The top synthesized to
24,610 cells of its own beside the 16 tiles and 2 SRAMs
(``boucle_mme_1250_layout_3``).

Where the time comes from
~~~~~~~~~~~~~~~~~~~~~~~~~

*Tile.* Release 1.1's worst routed tile paths end at the sequencer's
down-counters (``job_left[28]``, +27.2 ps at 893 ps on the flow's extraction)
and at the reduction trees' sums (``sum[24]``, +37.6 ps). Synthesized and
repaired for 800 ps at the higher effort, the same RTL builds the counters'
next state from two levels of OA332 gates behind ``op_valid``, and the ten
worst routed paths at SS are port paths at the tile's 500 ps operand budget
and one scan output (``mme_tile_1250_layout_2``). The tile signs off at +27.0
ps with 7.1% SLVT (``mme_tile_1250_signoff_2``).

*Operand inputs.* These are one path across the boundary. In release 1.1 the
top's worst path (``op_data[1650]`` into tile 12, +6.1 ps at SS) is a port
buffer and three hold cells, 160 ps at SS, ending at a tile pin whose model
asks 107.9 ps of setup at SS and 49.3 ps of hold at FF, at the slews of that
path. A delay that the tile's longest and shortest paths from the pin both
pass through gains nothing wherever it stands, since the model's setup at the
pin rises by as much. Flat timing of release 1.1 (run ``operand_paths_1``)
shows which registers set the two arcs of that pin. The setup arc ends at a
weight-column register of the staging
(``g_buffer[1].g_quarter[2].column[50]``), behind the skid multiplexer. The
hold arc ends at the skid register (``skid_data[114]``), behind its load
multiplexer only. The two are different branches after the pin's input buffer,
so hold delay belongs on the skid register's branch, and the delay on the
shared segment (one hold cell in the tile at the pin and the top's three)
costs the long path for nothing. Over all 2,064 operand inputs, 1,657 have
their two arcs at different registers, in every pairing of skid register,
activation register and weight column. The top's three cells on
``op_data[1650]`` add 47.2 ps at FF and leave +42.6 ps of hold against the
model. Without them the pin would miss by 4.6 ps, so about 42 of their 47 ps
at FF, and about 100 of their 116 ps at SS, are spare. The layout stages
before the ECO repair hold on estimated wires and before the strip's delay is
set for the last time, and in release 1.1 their hold buffers on these paths
were never taken out again: 3,585 hold cells stand between the 2,064 operand
ports and their tile pins.

*Top.* The strip's clock branch is balanced to the tile flops at SS, the
corner of the setup limits, instead of at the mean of SS and FF, because the
port budgets refer to the strip's clock and an operand input loses at SS
whatever the strip lags the tile flops there. The balance is a trade. What the
operand inputs and the job bus gain at SS, ``op_ready`` and the accumulator
words into the collectors lose, since their capture or reference moves the
same way. At FF the strip's registers then run ahead of the tile flops (by 16
ps in ``boucle_mme_1250_layout_3``), so the paths that the strip launches into
the tiles, and the result outputs in flat timing, lose that much hold. The
grade's own checks and sign-off judge both. The port buffers are sized for
their wires (in release 1.1 the inputs of the inner columns are BUFx2 cells on
about 18 fF). The fixup, converter and collector paths are synthesized and
repaired for 800 ps as the tile's are. The ECO on the routed top takes out the
operand inputs' hold buffers and repairs hold again on extracted wires, so
that only what the final clock needs remains.

*Recovery.* The Vt mix is measured on the final layouts, after the last ECO,
by the own check. Synthesis and repair at 800 ps spent far less SLVT than the
plan allows (7.1% in the tile and 7.5% at the top, with 79.7% and 84.6% RVT,
in ``mme_tile_1250_signoff_2`` and ``boucle_mme_1250_layout_4``), so no step
returns cells to RVT after timing closes: the mix keeps about 20 points of
margin to each limit without one, and every such swap would cost setup margin
on paths that are at +12 ps. Where a path cannot close after three different
attempts, each with its cause, the 800 ps target stands: the miss is listed in
``signoff/pending`` with its best figure, and the README says that the grade
is not signed off and at what frequency it does close.

Hand-off
~~~~~~~~

The grade gets release 1.1's set of views, built from its own layouts into
``build/views_1.2``: GDS, LEF, Liberty at SS, TT and FF, synthesized, final
and supply-connected netlists, SPEF, SDC by mode and a Vt-mix report for each
level, with manifests. Its port budgets, published latencies and the fabric
clock offsets that its hold slack at FF allows, by stream, are in the
Boucle-MME integration note, section Release 1.2, because the grade's strip
clock and hold repair differ from release 1.1's and release 1.1's offsets do
not carry over.

Release 1.3: spare cells
------------------------

Releases 1.0 to 1.2 have no spare cells, so any fix to them needs new base
layers. Release 1.3 is the 1.12 GHz product laid out again with clusters of
spare gates and flops at both levels, so that a small logic or timing fix
after tape-out can be made in the metal and via layers alone. It keeps
release 1.1's function, bench, constraints (``constraints/mme_tile.sdc`` and
``constraints/boucle_mme.sdc``), pins and outline, and every target of the
specification at 893 ps. It has no RTL of its own. The tile is built from
``rtl/`` and the top from the patched copy in ``build/eco``, as for release
1.1. Releases 1.1 and 1.2 stay as released and keep rebuilding byte for
byte.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - name or value
   * - levels
     - ``mme_tile_spares`` (the tile, 16 copies) and ``boucle_mme_spares``
       (the top). Module names stay ``mme_tile`` and ``boucle_mme``
   * - sign-off configurations
     - ``signoff/mme_tile_spares.toml`` and ``signoff/boucle_mme_spares.toml``,
       which include release 1.1's locked limits
   * - build folders
     - ``build/mme_tile_spares`` and ``build/boucle_mme_spares``
   * - outline
     - release 1.1's, a tile of 74.52 um and a die of 357.696 x 449.55 um
   * - spare names
     - ``spare_<k>_<role>`` for the cells of cluster k (from 0) and
       ``spare_<k>_tie_net`` for its tie net. ``spare_channel_<j>_buf_0``,
       ``spare_channel_<j>_buf_1``, ``spare_channel_<j>_tie`` and
       ``spare_channel_<j>_tie_net`` for channel group j

Cluster
~~~~~~~

A cluster is 19 RVT cells of 2.48 um2, inserted as one row segment of
9.18 um. A flop stands at each end and the tie cell in the middle (4.48 to
4.64 um from the west end), so the tie net stays short and the mean of the
cell centres, to which the spare check measures, falls within 0.01 um of the
segment's centre (from the cells' widths in the kit's LEFs). From west to
east the cells are ``flop_0``, ``inv_0``, ``buf_0``, ``nand2_0``,
``nor2_0``, ``and2``, ``xor2``, ``aoi21``, ``ao22``, ``tie``, ``aoi22``,
``oai21``, ``xnor2``, ``or2``, ``nor2_1``, ``nand2_1``, ``buf_1``, ``inv_1``
and ``flop_1``. Every spare input and each spare flop's D is on the
cluster's tie net, and the combinational outputs are left unconnected. The
mix covers a fix of about ten gates and two flops, or a repeater or hold fix
on one wire.

.. list-table::
   :header-rows: 1
   :widths: 22 16 8 54

   * - role
     - master
     - count
     - use
   * - ``inv_0``, ``inv_1``
     - INVx2
     - 2
     - inversion, and the true output of a spare flop, which has only QN
   * - ``buf_0``, ``buf_1``
     - BUFx4
     - 2
     - a repeater on a long wire, or hold delay
   * - ``nand2_0``, ``nand2_1``
     - NAND2x1
     - 2
     - with the NOR2 and the inverters, any function
   * - ``nor2_0``, ``nor2_1``
     - NOR2x1
     - 2
     - as the NAND2
   * - ``and2``
     - AND2x2
     - 1
     - a synchronous reset or an enable on a new register
   * - ``or2``
     - OR2x2
     - 1
     - an added case of an existing condition
   * - ``xor2``, ``xnor2``
     - XOR2x1, XNOR2x1
     - 1 each
     - parity and compare
   * - ``aoi21``, ``oai21``
     - AOI21x1, OAI21x1
     - 1 each
     - two levels of logic in one cell
   * - ``ao22``, ``aoi22``
     - AO22x1, AOI22x1
     - 1 each
     - a 2-to-1 multiplexer, or two levels of logic
   * - ``flop_0``, ``flop_1``
     - SDFHx1
     - 2
     - new state
   * - ``tie``
     - TIELOx1
     - 1
     - holds the cluster's spare inputs low

The combinational spares and the tie cells are dont_touch, so no repair step
sizes or removes them. The spare flops are not, because the clock tree
builder must reach their clock pins.

Where the spares stand
~~~~~~~~~~~~~~~~~~~~~~

Spares are inserted after global placement, so that the placer has spread
the logic first, and before the scan chains are stitched. Each cluster goes
to the free row segment nearest its grid point, within 10 um of it (6 um for
a channel group), and is legalized with the rest of the logic. Legalization
moves a cluster's cells by a few rows. The spare check holds each cluster
within 8 rows (2.16 um) by 15 um. In its run on
``boucle_mme_spares_layout_12``, which also reads the tile, a cluster spread
over at most 5 rows and 9.40 um in the tile and 4 rows and 9.56 um at the
top.

In the tile the grid is 3 x 3 over the 72.36 um core, with its points at the
centres of nine squares of 24.12 um. A 4 x 4 grid would add 0.76 points of
utilization and leave about 0.2 points under the floorplan check's 62% before
the hold cells of the new scan links. At the top the grid divides the
strip's rows, from the core's south edge (y = 1.08 um) to the placement
blockage of the channel under the first tile row (y = 92.07 um), into 15
columns and 4 rows of about 23.7 x 22.7 um. A point over an SRAM moves to
6 um beyond that SRAM's outer edge, so that the logic along the outer edges
keeps a cluster near. In the top row, points over an SRAM move instead into
the rows above it (y of about 88.6 um, between the SRAMs' top edge at
85.1 um and the channel at 92.07 um), so that the logic in that band also
keeps a cluster near. The points over the 33.3 um gap between the SRAMs give
way to one column on the gap's centre line, at the same four rows, where the
fixup unit, the converter and the result register stand. Without that column
a cell in the gap could be about 45 um from a cluster, behind a macro that
blocks M1 to M4. The strip gets 60 clusters. Channel groups of two BUFx4 and
a TIELOx1 (0.92 um of row) stand at the 9 crossings of the channels and at the
9 places where a channel meets the ring (three vertical channels at the north
ring, three horizontal ones at each of the west and east rings), for repeater
fixes on the long tile wires.

.. list-table::
   :header-rows: 1
   :widths: 24 26 16 14 20

   * - level
     - clusters
     - cells
     - spare flops
     - area
   * - tile
     - 9
     - 171
     - 18
     - 22.3 um2
   * - sixteen tiles
     - 144
     - 2,736
     - 288
     - 356.9 um2
   * - strip
     - 60
     - 1,140
     - 120
     - 148.7 um2
   * - channels and ring
     - 18 groups
     - 54
     - none
     - 4.5 um2
   * - all levels
     - 204, and 18 groups
     - 3,930
     - 408
     - 510.1 um2

That is about 1.4% of release 1.1's 280,993 cells of all levels, and 408
flops beside its 88,403. At the top the spares add 153.2 um2 to the
6,259 um2 of release 1.1's top cells (``release_1_1``), in a strip with
about 30,100 um2 of rows beside the SRAMs.

The tile's outline stays, because it is sized at the floorplan from the
netlist, which has no spares. The table gives release 1.1's final tile
(``build/mme_tile/final.def`` of ``release_1_1``) over its core of 72.36 x
72.36 um (5,236.0 um2), with the cells' sizes from the kit's LEFs, and the
same tile with the 171 spares added.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - tile utilization
     - release 1.1
     - with the spares
   * - at the floorplan, from the netlist
     - 58%
     - 58%
   * - final, cells other than fillers, taps and decaps
     - 60.6% (18,012 cells, 3,172.0 um2)
     - 61.0% (18,183 cells, 3,194.3 um2)
   * - final, with the 806 taps, as the floorplan check counts (at most 62%)
     - 61.0%
     - 61.5%

Release 1.3's layout repairs timing afresh, and the spare flops on the
tile's clock root change its tree. With release 1.1's hold margin of 10 ps,
534 endpoints missed hold at the clock tree stage, against 288 in release
1.1 and 333 in a trial with the spare flops left off the clock, and the
tile ended at 62.05% with 1,014 hold cells (``mme_tile_spares_layout_3``),
over the floorplan check's 62%. Release 1.3's tile therefore repairs hold to
8 ps of margin, which still covers the 4 to 6 ps by which hold inside a
block reads worse in flat timing at the top. That gives 61.9% with 896 hold
cells (``mme_tile_spares_layout_4``, own check ``final_floorplan``), and
the flow's report reads +32.5 ps of setup at SS and +6.5 ps of hold at FF.
The tile's sign-off on this layout (``mme_tile_spares_signoff_3``, and
``mme_tile_spares_signoff_4`` again) reads SIGNOFF PASS on 27 checks. It
gives +39.1 ps of setup at SS, +7.3 ps of hold at FF, 12.28 mW at TT and
0.242% of static IR drop.

The spare check measures the Manhattan distance from each standard cell's
centre to the mean of the cell centres of the nearest whole cluster. At the
top it measures the strip's rows below the channel, because the channel's
repeaters are not strip logic. Its limits are 26 um in the tile and in the
strip and 30 um in the gap between the SRAMs. They add 2 um for a cluster's
move to free sites to the grids' reach of about 24 um and 28 um. In the tile
the farthest cell, at the corner of a grid square, is 24.1 um (12.06 + 12.06)
from that square's point. In the strip the half pitches give 23.2 um (11.85 +
11.37). In the gap a cell at the end of a row is 15.6 um across and up to
11.4 um along from a cluster of the gap's column (27.0 um). In the spare
check's run on ``boucle_mme_spares_layout_12`` the farthest cell is
23.94 um from a cluster in the tile, 23.25 um in the strip and 26.83 um in
the gap.

Spare flops
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - item
     - spare flop
   * - clock
     - the level's ungated clock. In the tile that is the ``clk`` port's net,
       which the tile's tree drives from its root, and at the top the ``clk``
       net, which the top's tree puts on the strip's branch. A flop used by a
       fix then clocks in each cycle, whatever unit the fix belongs to.
   * - scan
     - SE on the scan enable tree. The flops are stitched by location with
       the other flops of their level, so the design stays full scan and a
       flop that a fix uses is already testable.
   * - ``func``
     - captures 0 at each edge (D on the tie net, SE at 0). QN drives only
       the next flop's scan input, which no ``func`` path observes.
   * - ``shift``
     - an ordinary member of its chain, inverting through QN like the
       other flops
   * - reset
     - not reset. The flop holds 0 from the first ``func`` edge after
       power-up or after a shift.

The tile's stitching splits its flops evenly between the two chains, so the
18 spare flops add 9 to each. Each column chain at the top passes four tiles
and grows by 36. The strip's two chains are split by the location of the
strip's clock branches, so the split moves from layout to layout and only
the sum is fixed. The stitching takes each clock net as one branch, and the
strip's 120 spare flops share the ungated clock net, so all of them sit on
chain 8. Release 1.1's lengths are those of its stitching logs and of the
scan flush in ``release_1``.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - chains
     - release 1.1
     - release 1.3
   * - tile, 0 and 1
     - 2,478 and 2,477
     - 2,487 and 2,486
   * - top, 2c and 2c + 1 (column c)
     - 9,912 or 9,908 each
     - 9,948 or 9,944 each
   * - top, 8 and 9 (the strip)
     - 4,675 and 4,446
     - 9,241 together, 4,647 and 4,594 in ``boucle_mme_spares_layout_12``

In ``func`` the spare flops cost clock power alone, because their data stays
at 0. The kit's TT Liberty gives an SDFHx1 about 0.60 fJ from VDD for
a clock cycle with D and SE low and QN high (0.23 fJ on the rising and 0.37 fJ
on the falling edge at 20 to 40 ps of slew), and its clock pin of 0.48 fF
takes 0.48 fF x 0.7 V x 0.7 V = 0.23 fJ a cycle from the tree. At 1.12 GHz
that is about 0.94 uW a flop. A tile spends about 17 uW on its 18 spare flops
(0.14% of its 12.11 mW at TT in ``release_1_1``), the sixteen tiles 0.27 mW
and the strip about 0.11 mW, about 0.38 mW in all, or 0.17% of the macro's
227.7 mW. The tree's extra wire and buffers come on top, and the workload's
power run gives the total. The tile draws 12.28 mW at TT, 1.55 mW of it in
the clock (``mme_tile_spares_signoff_3``), against release 1.1's 12.11 mW,
and the top with its sixteen tiles 231.3 mW
(``boucle_mme_spares_signoff_2``) against release 1.1's 227.7 mW.

Outside ``func`` the spare flops cost a few cells as well. The scan links
into them are shift paths, and the hold repair puts cells on some of them:
on the layouts reviewed, 6 of the tile's 18 spare-flop SI pins and 1 of the
top's 120 were behind a hold cell. In the tile their clock pins on the root
also change the hold repair behind the tree (section Where the spares
stand).

What the checks see
~~~~~~~~~~~~~~~~~~~

Release 1.3's own checks in ``make signoff`` are release 1.1's, with two
beside them: the spare check (``scripts/spare_check.py``) and the fabric
offsets check (``scripts/fabric_offsets.py``, section Timing and margins).

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - check
     - what it sees of the spares
   * - equivalence
     - with ``scan_en`` held at 0, tied registers that nothing observes, and
       combinational cells that drive nothing
   * - LVS and structure
     - ordinary cells with all inputs connected and the combinational
       outputs left unconnected
   * - timing
     - no timed path into a spare flop's D at capture, because the tie cell's
       output is a constant. The links through SI are shift paths, timed in
       ``shift`` with the rest of each chain.
   * - Vt mix
     - RVT cells, which raise each level's RVT share a little
   * - insertion and skew
     - the spare flops' clock pins, like those of the other flops
   * - spare check
     - counts the spares of each level on the final DEF by master and
       cluster, and checks that each cluster is whole and within its box,
       that every combinational spare input is on a tie net and no
       combinational spare output has a load, and that each spare flop is in
       a chain. It also measures the largest distance from a standard cell to
       a whole cluster. A fixed layout is checked with the list of the spares
       that its fix used (``--used FILE`` for the top's, ``--tile-used FILE``
       for the tile's). Those still count and must stay whole, in their box
       and in the chains, but the tie rule and the unloaded-output rule skip
       them. A name that is not a spare of that level fails.

Where a check of the sign-off rejects a correct spare, the item stays open in
``signoff/pending`` with the smallest project check that covers it standing
in. None did: equivalence, LVS, structure, RTL and timing passed with the
spares at both levels (``mme_tile_spares_signoff_3``,
``boucle_mme_spares_signoff_1``), with no entry of the configurations for
them.

Timing and margins
~~~~~~~~~~~~~~~~~~

Setup and hold are signed off as in release 1.1, and no margin that
integration relies on may narrow. The fabric clock offsets by stream that
release 1.1's integration note gives (Boucle-MME integration, section Fabric
clock offset) are release 1.3's floor, at FF with d = 0 and h = 0, as
corrected in release 1.4 to release 1.1's views:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stream
     - inputs early
     - outputs late
   * - operand
     - 20.7 ps
     - 85.7 ps
   * - command
     - 21.4 ps
     - 71.7 ps
   * - result
     - 20.8 ps
     - 28.1 ps
   * - other
     - 33.9 ps
     - 45.5 ps

The note first gave the layout's figures at three outputs, 85.8, 71.9 and
28.3 ps, where release 1.1's FF Liberty view reads 0.10 to 0.15 ps less.
Release 1.3's hold repair below was set from those first figures, so it
aims 0.1 to 0.2 ps over the corrected floor there.

The fabric offsets check takes the worst hold slack at FF by stream from the
port timing of release 1.3's views, as the layout gives it and as the views
give it, and fails below the floor. The views' port delays count from
release 1.3's own mean clock arrival at the top's registers, and that mean
moves with the layout (15.1 ps earlier than release 1.1's at FF on
``boucle_mme_spares_layout_13``, 243.5 ps against 258.5 ps). A fabric placed
on release 1.1's latency would then see the outputs' late offsets shrink by
as much. The check therefore judges every
stream against release 1.1's mean arrival at FF as well (258.52 ps, from
release 1.1's views). Release 1.3's own latency and offsets are published in
the Boucle-MME integration note, section Release 1.3.

The strip's clock is balanced at the mean of SS and FF by the ECO's strip
delay step, as in release 1.1. The grade's balance at SS with 10 ps of hold
margin left the operand inputs 11.4 ps early and ``res_ready`` 14.6 ps
(Boucle-MME integration, section Release 1.2). The strip has one balance
point for all streams, so release 1.3 does not take the grade's.

Each stream's hold repair at the top (after the clock tree, on global routes,
and in the ECO on extracted wires) runs with the stream's minimum port delays
moved by its floor plus 5 ps. Inputs get 3 ps more, because the offsets are
measured on the views' constraints, which have no driving cells, and there an
input buffer switches sooner (4.6 ps sooner at ``op_valid[0]`` in
``boucle_mme_spares_layout_3``). The operand inputs, where the floor binds,
get 4 ps more again (floor plus 12 ps in all), which covers that difference.
The other inputs stand well clear of their floors (table below). The
constraints themselves are unchanged and are read again after each
repair. On ``boucle_mme_spares_layout_12`` every stream's offset is at least
5.5 ps over its floor:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - stream
     - inputs early
     - outputs late
   * - operand
     - 26.25 ps (``op_data[1222]``)
     - 127.00 ps
   * - command
     - 66.35 ps
     - 131.91 ps
   * - result
     - 55.95 ps
     - 55.26 ps
   * - other
     - 57.95 ps
     - 84.60 ps

The operand valid bits take their hold delay in the tile. At the top
``op_valid`` meets the tile's setup arc (the sequencer's counters, about 280
ps inside the tile at SS) and its hold arc (``active``, ``skid_full``)
through one wire, and a top hold cell there costs about twice its FF delay in
SS setup. The top's hold repair could not bring every ``op_valid`` to its
floor (``boucle_mme_spares_layout_5`` left ``op_valid[0]`` at 16.1 ps, which
the repair could not improve). The tile therefore holds the delay on its
short branches, as section Where the time comes from argues for the grade's
operand data. After the clock tree's repair, the tile's repair runs once more
with the input budget of ``op_valid`` 40 ps later, which leaves the long
branch no room, so nothing goes on the shared wire. Its minimum input delay
is 30 ps earlier in that repair, so every path from ``op_valid`` keeps 30 ps
of hold over the tile's 8 ps margin. In ``mme_tile_spares_layout_3``, then
with a 10 ps margin, that put 23 hold buffers onto the branches, and the tile
model's hold requirement at ``op_valid`` at FF (first table entry) fell from
52.2 ps to 39.3 ps (48.9 ps in release 1.1's tile). ``op_data`` needed
nothing of the kind. Input port buffers are sized for their wires, one drive
unit per 2.5 fF, as in the grade.

Global routing keeps back 10% of M6 and M7 instead of 25%. With 25%, release
1.3's first top layout (``boucle_mme_spares_layout_1``) left 2,136 tracks of
overflow on 2,130 gcell edges. A trial route of the same database with only
the reserve on M6 and M7 changed left 2,145 tracks on 2,126 edges at 25%, and
none at 10% or 0%. Most of those edges carried 7 wires on a capacity of 6
tracks after the reserve, but have 8 or 9 real tracks (0.57 um gcells at a
0.064 um pitch), which is why the router reported no edge short of tracks.
The overflow was of the reserve, not of the tracks. The reserve is kept for
the detailed router's access to pins, and M6 and M7 have pins only at the
west and east die edges (the inner columns' operand ports). Detailed routing
of every later layout ended with no violation, the ports' edges included.
Release 1.2's record (``boucle_mme_1250_layout``) reports 2,535 tracks of
overflow in the same form, with no edge short of tracks, at the same 25%
reserve; its top was not routed again to confirm that it is of the same
kind.

The channels and the ring hold repeaters, the clock tree and their taps and
no other logic. Release 1.3's rule, and the top's floorplan check, also admit
tie cells named ``spare_`` there, and any other tie cell in a channel still
fails the check. A spare buffer's input must sit on a constant, or it floats
and the buffer can draw short-circuit current, and a tie cell outside the
channel would need a net across a tile, which blocks M1 to M5. The tie cell
drives only the two spare buffers beside it, so the channel still carries no
logic in ``func``.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix with the spares changes only metal and vias. Spare inputs are taken
off their tie net and connected to the signals of the fix, spare outputs
are connected to the new loads, and those loads are taken off their old
drivers. Every base layer, the cells' positions, the order of the scan
chains and the clock tree stay as they are. A spare flop keeps its clock, SE
and SI, so it stays in its chain and on its balanced branch.

For example, a new decoder condition held in a register, cleared by the
top's local reset (``reset_n``) and read by one new load, uses four spares of
the cluster nearest the command decoder. Here the condition is the NAND of
two decoder nets a and b.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - spare
     - wiring change
   * - ``spare_<k>_nand2_0``
     - A and B off the tie net, onto a and b
   * - ``spare_<k>_and2``
     - A off the tie net, onto the NAND2's output. B off the tie net, onto
       ``reset_n``
   * - ``spare_<k>_flop_0``
     - D off the tie net, onto the AND2's output. CLK, SE and SI stay, and QN
       keeps its scan link to the next flop.
   * - ``spare_<k>_inv_0``
     - A off the tie net, onto the flop's QN, because the scan flop has only
       QN. Y onto the new load, whose input is taken off its old driver

The flop's D then becomes a timed path, which the fix's timing run
checks at SS and FF with the rest of the changed nets. In ``shift`` the flop
still shifts as before, and the chain's inversions do not change. The fix
lists the four spares under ``eco/``, one instance name a line, and the spare
check of the fixed layout takes that list (section What the checks see).

Hand-off
~~~~~~~~

Release 1.3 gets release 1.1's set of views, built from its own layouts.
The spares appear in its final DEF and netlists under the names above, which
is what a later fix works from. ``make signoff`` rebuilds and signs off
release 1.1 with its ECO, the grade and release 1.3, and each product has a
target of its own as well.

Release 1.4: commands after an error
------------------------------------

Release 1.4 drops the JOB and CONFIG packets that follow an illegal packet,
until the driver sends a CLEAR, because such a packet is likely misread
after the command stream has lost step with its driver. The interface gives
the rule at the port and its cases (section Packets after an error).

Release 1.4 is a metal-only fix on release 1.3's routed top. It wires spare
cells of release 1.3 into the decoder, so the base layers of both levels
stay as released and only metal and via masks change. The tile is release
1.3's, untouched.

Why no packet is half applied
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The decoder change is three terms. With e for ``cmd_error``,
``job_start`` and ``config_apply`` each gain ``& !e``, and ``packet_leave``
gains ``| (packet_valid & e)``. The flag's next state does not change.

The flag rises only at the edge where an illegal packet leaves the register,
and ``cmd_ready`` is low in the cycle before that edge. The register is
therefore empty when the flag rises, and every packet that the rule judges
was taken after the rise, in a cycle when the port already showed the flag
high. No packet waits in the register across a rise, so no CONFIG is applied
to some registers and not to others, and no JOB is started twice. In the
other direction, a CLEAR clears the flag at the edge where it leaves, and
the next packet can only be taken after that edge, so the packets that a
CLEAR lets through see the flag low. A reset clears the flag and empties the
register together.

Changed registers
~~~~~~~~~~~~~~~~~

The patched RTL is synthesized with the top's script and settings, and
``scripts/metal_patch.py`` compares it with release 1.3's routed netlist
register by register, over 32,768 random values of every register output
and port. Some decoder and splitter registers lean to the values of a
waiting packet, so that the rule's cases come up often. Eighty registers get
a new next state.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - unit
     - registers
     - which
   * - command decoder
     - 25
     - ``packet_valid``, ``next_parity``, ``job_active``, the 16 tag bits and
       the 5 bits of A
   * - splitter
     - 23
     - ``state[0]``, ``parity``, ``split_done``, the 14 bits of G and the 5
       bits of A
   * - converter arbiter
     - 32
     - both parities' 16-bit block counters (``remaining``), which load B
       at ``job_start``

Every one of them reads the rule through three nets of release 1.3's
netlist, which the same comparison finds by value. ``job_start`` is one net
at the output of an AND3 (its buffer tree and inverted copy hang below it),
``config_apply`` one net at an AND4, and the decoder's hold term of the
packet register (the register keeps its packet while it is not leaving) one
net at an AND4 ahead of the AO32 that takes ``cmd_valid``. Each of the three
is gated by an AND with the flag's QN, and every load of the net moves to
the gate. The same script checks the rewired netlist against the patched
synthesis over a second draw of values before any layout, and the fixed
layout's netlist again afterwards (report ``metal_compare``). The sign-off's
equivalence check compares the fixed layout's netlist with the patched
synthesis register by register.

The gate on the hold term sits after the ``cmd_valid`` branch has split off,
so the path from ``cmd_valid`` into the packet register, which has the
least setup margin of the command port, keeps its release 1.3 timing.

Spares and wires
~~~~~~~~~~~~~~~~

The layout script (``flow/boucle_mme_metal/metal_eco.tcl``) finds the spare
clusters by name and takes the one nearest the drivers of the three nets,
cluster 4 in the strip. Each gate takes the first free form in the order
AND2, AO22 with its B inputs left on the tie net, NAND2 with an inverter.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - spare
     - wiring change
   * - ``spare_4_and2``
     - A off the tie net onto ``job_start``, B onto the flag's QN. Y drives
       ``job_start``'s three loads (two AND2 cells and the buffer of its tree)
   * - ``spare_4_ao22``
     - A1 off the tie net onto ``config_apply``, A2 onto the flag's QN; B1
       and B2 stay on the tie net. Y drives the inverter that
       ``config_apply`` fed
   * - ``spare_4_nand2_0``
     - A off the tie net onto the hold term, B onto the flag's QN
   * - ``spare_4_inv_0``
     - A off the tie net onto the NAND2's output. Y drives the AO32's A2
       input, which the hold term fed

No cell is added, removed, resized or moved, no repair step runs, and the
filler cells stay. The used spares are listed in ``eco/metal/used_spares.txt``
for the spare check. The other 15 cells of cluster 4 stay tied.

Nets rerouted
~~~~~~~~~~~~~

Only nets whose pins change lose their wires and are routed again by an
incremental global route and a detailed route. They are the three gated
nets, which lose their loads and gain a gate input, the three gate outputs,
the net between the NAND2 and its inverter, the flag's QN net, which gains
three inputs, and cluster 4's tie net, which loses seven. That is 9 nets.
The detailed router may move a neighbour's wires to make room, and each one
it moves adds to the count, so the bound is 9 and a layout that needs more
has to be looked at. The first layout of the fix moved no neighbour: its
final DEF differs from release 1.3's in those 9 nets alone.

Timing of the changed paths
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The gates lengthen the paths through ``job_start`` and the hold term, and
the flag's QN net carries three more inputs and a wire to cluster 4. The
table gives the slack of each changed path on release 1.3's database and on
the fix's, each timed on its own extraction one corner a session
(``make metal-paths``, flow script ``flow/boucle_mme_metal/changed_paths.tcl``).

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 13 13

   * - path
     - SS, 1.3
     - SS, 1.4
     - FF, 1.3
     - FF, 1.4
   * - splitter state through ``job_start`` and the hold term into
       ``packet_valid``, setup
     - 129.6
     - 17.0
     - 470.6
     - 417.7
   * - ``cmd_valid`` into ``packet_valid``, setup
     - 87.1
     - 86.9
     - 296.0
     - 295.9
   * - ``cmd_valid`` to any register, setup
     - 21.3
     - 21.2
     - 264.2
     - 264.1
   * - every register of the decoder, splitter and arbiter, setup
     - 21.3
     - 17.0
     - 217.0
     - 217.0
   * - the same registers, hold
     - 76.7
     - 76.7
     - 33.6
     - 33.6
   * - ``cmd_error`` output, setup
     - 136.7
     - 91.2
     - 276.4
     - 257.1
   * - ``cmd_error`` output, hold
     - 183.5
     - 214.6
     - 86.1
     - 100.2
   * - whole top, setup and hold
     - 16.6, 28.0
     - 16.6, 28.0
     - 174.2, 8.7
     - 174.2, 8.7

The path through ``job_start`` loses 112.6 ps at SS: 87.6 ps in the three new
gate stages and the rest in the wire to cluster 4 and its load on the AND4
and the buffer of ``job_start``'s tree. It keeps 17.0 ps, beside the top's
worst path of 16.6 ps elsewhere. The ``cmd_valid`` paths keep their release
1.3 timing, and so does hold, because the new paths from the flag's register
are long. The ``cmd_error`` output stays inside its budget. These figures
come from the layout flow's timing, and the sign-off's own are in the
release's record.

Masks
~~~~~

Nothing below the first metal changes, and neither do M8, M9 or their vias,
which carry power. A project script (``scripts/gds_compare.py``) compares the
two tops' GDS cell by cell and layer by layer, fails on any change below M1,
on the power layers or in the placed cells, and lists the metal and via
layers whose shapes changed. On the fix these are M1 to M5 and V1 to V4,
nine masks (own check ``gds_compare``). M6, M7, V5 and V6 keep release
1.3's shapes: the router found room for the nine nets on M5 and below.

Release 1.5: the twelve-tile derivative
---------------------------------------

Release 1.5 is the engine with twelve tiles in a 4 x 3 array, for the
accelerator's lower-cost parts. It has release 1.4's function (CLEAR, and
JOB and CONFIG dropped while ``cmd_error`` is set) and release 1.3's tile
macro as released, spares included. Every target of the specification holds
at 893 ps except the two that follow from the tile count, the throughput of
32 x 12 = 384 MACs a cycle and the outline. It is a third top in the
repository, and the released products keep rebuilding byte for byte.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - item
     - name or value
   * - level and cell
     - ``boucle_mme_12``. Its cell, LEF macro and Liberty cell carry that
       name, so that a chip can hold both engines. The tile level stays
       ``mme_tile_spares``, with release 1.3's final DEF and views.
   * - configuration
     - ``signoff/boucle_mme_12.toml``, which includes the locked
       ``signoff/boucle_mme_12.limits.toml``
   * - build folder
     - ``build/boucle_mme_12``
   * - RTL
     - release 1.4's patched copy, unchanged, and
       ``derivative/rtl/boucle_mme_12.sv``, which instantiates
       ``boucle_mme`` with ``NUM_TILES`` = 12 and has the engine's ports at
       the narrower widths
   * - ports
     - as the sixteen-tile engine's, with ``op_data[1535:0]``,
       ``op_valid[11:0]`` and ``op_ready[11:0]`` (Boucle-MME interface,
       section Release 1.5: the twelve-tile engine)
   * - CONFIG
     - A from 1 to 12, 12 after reset. A CONFIG with A from 13 to 31 is
       illegal and sets ``cmd_error``, as A = 0 does.
   * - throughput
     - ``FIGURE macs_per_cycle`` from a workload job of B = 48 and G = 512
   * - outline
     - 4 columns and 3 rows of the 74.52 um tile, with release 1.1's
       channels, ring and strip (section Outline and pins of release 1.5)
   * - partial buffer
     - the same two ``fakeram_256x128``, with rows 192 to 255 never
       addressed
   * - unchanged
     - clock and uncertainty, corners and OCV, port budgets, Vt mix per
       level, insertion and skew limits, IR drop split, layers, pins by
       side, full scan, clock gating, fixup limit, the top's cell ceiling,
       spare cells at the top as in release 1.3

The RTL at twelve tiles
~~~~~~~~~~~~~~~~~~~~~~~

The derivative needs no RTL change. Every width of the engine follows from
``NUM_TILES``, and we checked each one at 12:

- The command decoder's ``MAX_TILES`` is 12, so a CONFIG is legal for A
  from 1 to 12 and reset sets A to 12.
- The splitter dispatches one tile a cycle, so tile t's ``job_valid`` still
  comes 74 + t cycles after admission. Tile 11's comes 85 cycles after it,
  and the splitter is idle again 74 + 12 = 86 cycles after it.
- Each collector serves three tiles (c, c + 4 and c + 8) and keeps six
  per-tile entries.
- The semaphore table has 24 entries, one for each tile and parity. The
  last active tile never begins a split block, so at most 22 wait in the
  32-entry completion FIFO.
- Column c's scan chains leave the array from tile c + 8.

Tile indices keep their four bits, so slots, owners and fixup addresses are
formed as before.

Rates of the bench's runs
~~~~~~~~~~~~~~~~~~~~~~~~~

Every run is at A = 12 with operands valid whenever beats are owed and
results always ready. The activation figure counts 32 MACs for each
activation beat over each tile's first to last activation beat (section
Throughput). The stream figure counts from each tile's first beat, preambles
included, as the back-to-back and K = 128 runs do. A stall is a stretch of
cycles in which a tile owes beats and holds ``op_ready`` low.

.. list-table::
   :header-rows: 1
   :widths: 20 22 30 28

   * - run
     - job
     - prediction
     - stalls, cycles of ``op_ready`` low in all
   * - ``test=workload``
     - B = 48, G = 512
     - 384.000 MACs a cycle, activation figure
     - none
   * - the requirements' job
     - B = 64, G = 512
     - 383.909 MACs a cycle, activation figure
     - 13 at tile 2, 9 at tiles 5 and 8
   * - ``test=back_to_back``
     - four jobs of B = 64, G = 32
     - 378.943 MACs a cycle, stream figure, against 381.763 from the
       preambles alone
     - 87 at tile 2, 72 at tile 5, 74 at tile 8, 17 at tile 11
   * - ``test=k128``
     - one job of B = 64, G = 16
     - 374.386 MACs a cycle, stream figure, against 379.552 from the
       preambles alone
     - 11 at tile 2, 20 at tile 5, 29 at tile 8
   * - contention (with ``test=k128``)
     - B = 96, G = 1, the rows of each column started together
     - longest stall 35 cycles after a tile's first, 39 for a first one
     - every tile
   * - ``test=fixup``
     - one block in two segments (A = 2) at G = 64, 5 and 2
     - 17 cycles each, as at sixteen tiles
     -
   * - first beat of an idle tile
     - any job
     - at most 87 cycles after admission (tile 11), against the bench's
       limit of 103
     -

We take every rate from the reference model's cycle model of the flow
control (section Reference model of release 1.5), which follows the RTL's
registers from the operand ports through the tiles, collectors, partial-buffer
port, fixup unit and converter arbiter to the result port. It gives release
1.0's sixteen-tile figures exactly, tile 15's single stall at K = 128 among
them. The drain stalls of the B = 64, G = 512 job and the contention bounds
are also derived by hand in the sections below. The waits at the
partial-buffer port and the converter, which cost the back-to-back and
K = 128 runs the rest of their loss, come from the cycle model alone,
because they depend on the order in which up to five requesters meet. The
bench checks each rate against its prediction with its tolerance of 1 MAC a
cycle. A prediction from the preambles and drain stalls alone would put the
back-to-back run 1.10 MACs a cycle too high and fail it.

Split at twelve tiles
~~~~~~~~~~~~~~~~~~~~~

At sixteen tiles the B = 64 jobs give every tile whole blocks. At twelve, 64
blocks do not divide among the tiles, and a share of a B = 64 job starts and
ends inside blocks.

.. list-table::
   :header-rows: 1
   :widths: 16 12 14 28 14 16

   * - B, G
     - I
     - q, m
     - k-groups a tile
     - split blocks
     - partials a tile
   * - 48, 512
     - 24,576
     - 2,048, 0
     - 2,048 (four whole blocks)
     - 0
     - 4
   * - 64, 512
     - 32,768
     - 2,730, 8
     - 2,731 for tiles 0 to 7, 2,730 for tiles 8 to 11
     - 11
     - 6 or 7
   * - 64, 32
     - 2,048
     - 170, 8
     - 171 for tiles 0 to 7, 170 for 8 to 11
     - 11
     - 6 or 7
   * - 64, 16
     - 1,024
     - 85, 4
     - 86 for tiles 0 to 3, 85 for 4 to 11
     - 11
     - 6 or 7
   * - 64, 12
     - 768
     - 64, 0
     - 64
     - 8
     - 6
   * - 96, 1
     - 96
     - 8, 0
     - 8 (eight whole blocks)
     - 0
     - 8
   * - 2,300, 3
     - 6,900
     - 575, 0
     - 575
     - 8
     - 192 or 193

Every split block of these jobs has two segments, because every share is
longer than a block.

Drain stalls of short last partials
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

In the B = 64, G = 512 job, tiles 2, 5 and 8 end 1, 2 and 2 k-groups into
blocks 16, 32 and 48, right after a whole block. Section Tile gives the drain
rule with ``acc_ready`` high from the first word. A tile's next partial
meets an idle collector, though, because the collector leaves out the row
that has just sent when it picks at a last word, and picks that row only in
the cycle in which its word 0 appears. The whole block's last k-group is
admitted in four consecutive cycles, from cycle t, so its word 0 is offered
in cycle t + 7 and taken in cycle t + 8, and row r of the drain buffer frees
at the end of cycle t + 10 + 4r. The next partial's row-r beat can be
admitted from cycle t + 11 + 4r.

A beat that has to wait sits in the skid register. ``op_ready`` goes low in
the cycle after the beat is taken, stays low up to and including the cycle
in which the beat is admitted, and is high again in the next cycle, when the
following beat can be taken. Beat 2 of the next last k-group is therefore
admitted in cycle t + 19 at the earliest, and beat 3 is taken at the port in
cycle t + 20. Without the wait the last beat of a last partial of n k-groups
would come in cycle t + 4n + 3, so the port sees 17 - 4n cycles of stall for
n up to 4 and none from 5 k-groups on. Inside the tile, beat 3 then waits for
row 3 and is admitted in cycle t + 23, 20 - 4n cycles late, and a job queued
behind it starts its preamble that much later. So the drain gap of section
Tile is 20 beats in practice, and partials of 5 k-groups, or of 4 after a
preamble, still run without a stall.

For the B = 64 job the stalls fall on the last beats of tiles 2, 5 and 8,
and every other tile runs without a gap. The activation figure is then

  32 x (9 + 10,924 / 10,937 + 10,924 / 10,933 + 10,920 / 10,929),

with tiles 8 to 11 taking 4 x 2,730 = 10,920 activation beats, which gives
the prediction in the table. The B = 48 job ends every share on a block
end and has no stall.

Converter, port and collectors
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A whole block holds the converter for 4 cycles. A split block holds it from
the fixup unit's grant until row 3 of its sums arrives, that is 4S reads and
three cycles of read pipeline, so 4S + 3 cycles for S segments when no
collector write takes the port. A job's converter time is 4 cycles for each
whole block and 4S + 3 for each split one, and a tile's time is 4(C + 1)
cycles for C k-groups. At G = 12 a B = 64 job needs 56 x 4 + 8 x 11 = 312
converter cycles against 4 x 65 = 260 cycles of each tile's time. Each
collector then receives 3 x 6 x 16 = 288 words in those 260 cycles.

The converter alone would hold a stream of such jobs to 98,304 MACs in 312
cycles, about 315 MACs a cycle. Streams fare worse than that, because the
split blocks' work arrives in bursts. At a job boundary nearly every tile's
last and first partials are segments, and they queue for the single
partial-buffer port, 4 cycles each. The fixup unit is one of five
requesters of the converter and gets one block in each round, so a job's
split blocks finish well after its tiles, and the job two admissions later
waits for that job's last beat (section Command decoder). The table gives
the model's rates for B = 64 at A = 12.

.. list-table::
   :header-rows: 1
   :widths: 9 6 11 13 13 16 16 16

   * - K
     - G
     - split blocks
     - converter cycles a job
     - longest tile's cycles a job
     - preambles alone
     - one job
     - four jobs back to back
   * - 64
     - 8
     - 10
     - 326
     - 176
     - 375.205
     - 265.126
     - 183.110
   * - 96
     - 12
     - 8
     - 312
     - 260
     - 378.092
     - 372.562
     - 283.634
   * - 128
     - 16
     - 11
     - 333
     - 348
     - section Rates of the bench's runs
     - section Rates of the bench's runs
     - 334.747
   * - 192
     - 24
     - 8
     - 312
     - 516
     - 381.023
     - 381.023
     - 380.702
   * - 256
     - 32
     - 11
     - 333
     - 688
     - section Rates of the bench's runs
     - 380.349
     - section Rates of the bench's runs
   * - 4,096
     - 512
     - 11
     - 333
     - 10,928
     - 383.859
     - 383.769
     - 383.713

The rates are stream figures in MACs a cycle.

Wherever a share ends a few k-groups into a block, every job of a stream
pays the drain stalls of section Drain stalls of short last partials, and
the job behind it starts its preamble late by as much. The stalls cost about
the same cycles at every G, so the loss against the preambles shrinks as the
jobs grow, but it can exceed 1 MAC a cycle up to about G = 80. For B = 64
this happens whenever G is not a multiple of 3, and tiles 2, 5 and 8 then end
1 or 2 k-groups into blocks 16, 32 and 48. From G = 40 on, four such jobs
back to back stall tile 2 for 71 cycles and tiles 5 and 8 for 56 to 78
cycles. Between G = 25 and 79 the four jobs lose more than 1 MAC a cycle at
36 values of G, which are every G in that range that is not a multiple of 3
except G = 77 (0.96). The worst is G = 25, with 376.412 MACs a cycle against
381.141 from the preambles, 4.73 lost. The loss is 0.93 at G = 80, 0.58 at
G = 128 and 0.32 at G = 256. A bench prediction for such a stream must
therefore come from the cycle model, because the preambles alone can miss it
by more than the tolerance. When G is a multiple of 3, tiles 2, 5 and 8 end
on a block end and the others a third or two thirds into a block, and from
G = 24 on the loss stays within 1 MAC a cycle (0.32 at G = 24, none at 36, 48
and 96).

At G = 12 and 16 a single job loses far less than a stream, because its split
blocks can finish after its last operand beat, while the next jobs of a
stream wait for them. Below G = 12 the result stream's four outputs a cycle
would allow 4K MACs a cycle, but the converter's limit is lower. A B = 64 job
with s split blocks, each of two segments, holds the converter for
4 (64 - s) + 11s = 256 + 7s cycles for its 1,024K MACs, so a long stream of
such jobs runs at most 4K x 256 / (256 + 7s) MACs a cycle. At G = 8 (K = 64,
s = 10) that is 65,536 MACs in 326 cycles, about 201 MACs a cycle against the
result stream's 256, and four jobs back to back reach 183.110. At sixteen
tiles every block of a B = 64 job is whole, so s = 0 and the two limits are
the same 4K.

Partial buffer
~~~~~~~~~~~~~~

Slots 4t + 2p + s for t < 12 are 0 to 47, so the segments use rows 0 to 191
of each SRAM (address 4 slot + r), and rows 192 to 255 are never addressed.
Tile 0 never continues a block and tile 11 never begins one, so slots 0, 2,
45 and 47 stay unused as well. The SRAMs are never read where they were not
written in the same job, so the unused rows need no care.

The kit's fakeram and fakeregfile LEFs (``platforms/asap7/lef`` under
``$FLOW_HOME``) hold no macro of 192 to 255 rows. The shallower ones have
128, 64 or 32 rows. Only ``fakeram7_64x256`` (64 rows of 256 bits) holds a
whole row of four accumulators (228 bits), so three of them could stand in
for the pair. Every other shallower macro is at most 64 bits wide, below the
114 bits of two accumulators with their NaN flags, and each SRAM would
become at least four of them (two side by side and two deep). Any of these
buffers needs a new ``partial_ram`` with bank selection and a new strip
floorplan, while the derivative keeps release 1.4's RTL and the sixteen-tile
strip. The buffer therefore keeps its two ``fakeram_256x128``.

Outline and pins
~~~~~~~~~~~~~~~~

The array is the sixteen-tile grid with rows 0 to 2, so the strip, the
SRAMs, the column collectors and the result register stand where they are,
and the die loses one tile pitch of height (74.52 + 11.88 = 86.4 um).

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - item
     - size
   * - die width
     - 2 x 11.988 + 4 x 74.52 + 3 x 11.88 = 357.696 um, as at sixteen tiles
   * - die height
     - 92.07 + 11.88 + 3 x 74.52 + 2 x 11.88 + 11.88 = 363.15 um (strip,
       the channel above it, the array, the north ring)
   * - die area
     - 129,897 um2
   * - with tiles of 74.79 um (one more row a side)
     - 358.776 x 363.96 um = 130,580 um2
   * - die-area goal
     - at most 130,700 um2

With a tile side of t the die is (4t + 59.616) x (3t + 139.59) um.

Pins stand by edge as at sixteen tiles. Each operand stream is 130 pins
(``op_data`` of its tile, ``op_valid`` and ``op_ready``) at the height of
its tile's pins, on M4 for the outer columns and on M6 for the inner ones.

.. list-table::
   :header-rows: 1
   :widths: 14 56 30

   * - edge
     - ports
     - pins
   * - west
     - operand streams of tiles 0, 1, 4, 5, 8 and 9, each at its tile's row
     - 6 x 130 = 780
   * - east
     - operand streams of tiles 2, 3, 6, 7, 10 and 11
     - 780
   * - south
     - command (66), result (157), ``busy`` and ``cmd_error`` (2),
       ``rst_n`` (1), scan (21), and ``clk`` at the south-west corner (1)
     - 248
   * - north
     - none
     - 0

The streams of the inner columns (tiles 1, 5 and 9 on the west, 2, 6 and 10
on the east) cross the outer tiles on M6, 390 wires a side. That is 780 in
all, against 1,040 at sixteen tiles, where each side carried four inner
streams.

Clock tree
~~~~~~~~~~

The clock pin stays at the south-west corner. The trunk runs east along the
strip to the array's centre line and up the central channel to the root.
The leaf lines lie in the channel under each tile row, where the tree meets
each tile's clock pin at the centre of its south edge. For three rows the
root stands on the middle row's leaf line. The H-tree keeps its geometry.
From the root one node stands on each side at the middle of its column
pair, one tile pitch across. Under each node, the quarter node of rows 0 and
1 stands half a tile pitch below the root and drives four leaves, and the
quarter node of row 2 stands half a pitch above the root and drives two
leaves. Every leaf has the same wire from the root.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - route
     - sixteen tiles
     - twelve tiles
   * - pin to root (trunk)
     - 398.4 um
     - 355.2 um
   * - root to node
     - 86.4 um
     - 86.4 um
   * - node to quarter node
     - 86.4 um
     - 43.2 um
   * - quarter node to leaf
     - 86.4 um
     - 86.4 um
   * - pin to every leaf
     - 657.6 um
     - 571.2 um

The trunk ends half a pitch lower, on row 1's leaf line instead of the
centre between rows 1 and 2, and the step from node to quarter node loses the
other half. The two quarter nodes of each side carry four and two leaves, so
their loads differ. On the first layout the twelve tile clock pins lie within
12.2 ps of each other at SS, from 253.0 to 265.2 ps
(``boucle_mme_12_layout_1``, flow).
The strip's branch is matched to the tile flops' arrival at the mean of SS
and FF, as in release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - at SS
     - limit
     - release 1.4 (flat timing, ``release_1_4``)
     - release 1.5 (flat timing, ``boucle_mme_12_layout_1``)
   * - insertion to any flop
     - 595 ps
     - 442.9 ps
     - 428.8 ps
   * - skew across the hierarchy
     - 100 ps
     - 32.6 ps
     - 46.2 ps

Insertion is below release 1.4's, as expected, because every leaf's route is
shorter by one tile pitch of the double-width trunk and H wires. At FF the
layout gives 268.8 ps of insertion and 27.2 ps of skew. The flow's own timing
on the same extraction reads 35.9 ps of skew at SS, because it takes one
arrival for all the flops of a tile, the tile pin's plus the tile view's
clock tree path, where flat timing times every flop inside the tiles.

Power grid, IR drop and power
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The M8 and M9 meshes, their stacks to the tile straps and the strip's M5,
and the bump grid with a VDD and a VSS bump over each SRAM are laid out as
for the sixteen-tile top (section Routing and power), over the smaller die.
The strip keeps its place, so the bumps over the SRAMs stand where they
stood.

Twelve tiles at release 1.3's 12.28 mW draw 147.4 mW at TT in the workload.
The sixteen-tile top drew 231.3 mW with its tiles (``release_1_4``), which
leaves 34.8 mW for the strip and its SRAMs, so we expected the derivative to
draw about 182 mW, a little less as the strip's logic shrinks. The sign-off
measured 180.8 mW.

We expected a lower static drop than the sixteen-tile top's 1.75%, because
four fewer tiles draw on the meshes. The sign-off shows none: the worst VSS
drop is 12.3 mV (1.75%) at tile 4, the same point and figure as in release
1.4, and the worst VDD drop 11.9 mV (1.70%) at tile 3, against 12.1 mV at
tile 15 there. Each tile draws from the bumps over and beside it, and tile 4
stands where it did with its bumps, so the loss of the north row changes
little at the others. The layout flow's own analysis reads lower in both
engines (1.38% on VSS here, 1.41% in release 1.4).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - at TT, workload
     - release 1.4 (``release_1_4``)
     - release 1.5 (``boucle_mme_12_signoff_2``)
   * - power of the top with its tiles
     - 231.3 mW
     - 180.8 mW
   * - static IR drop at the top (SRAMs at 8 mW, estimate)
     - 1.75%
     - 1.70% VDD, 1.75% VSS

Scan
~~~~

Chains 2c and 2c + 1 pass the tiles of column c from row 0 to row 2. Each
takes the same chain of every tile it passes, so chain 2c is 3 x 2,487 =
7,461 flops long and chain 2c + 1 is 3 x 2,486 = 7,458. Row 2 is now the
north row, so the returns run from tiles 8 to 11 down the ring and the
channels as they ran from tiles 12 to 15. The strip's chains 8 and 9 hold
its own flops and spare flops, 4,527 and 4,446 of them after stitching. The
scan flush check shifts through all ten chains of the routed netlist and
finds them at these lengths (own check ``scan_flush`` on
``boucle_mme_12_layout_1``).

Verification of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL had not run at ``NUM_TILES`` = 12 before this release, so the
derivative's bench runs there first. Its patch sets the tile count to 12 in
the operand drivers and the random CONFIG values, adds CONFIG cases at
A = 12 (legal) and at A = 13 and 16 (illegal, with every JOB and CONFIG
behind them dropped until a CLEAR), and replaces these sixteen-tile figures.

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - item
     - sixteen tiles
     - twelve tiles
   * - workload job
     - B = 64, G = 512
     - B = 48, G = 512, and the requirements' B = 64 job with its own
       figure
   * - back-to-back and K = 128 predictions
     - from the preambles, and tile 15's stall
     - section Rates of the bench's runs
   * - contention job and start delays
     - B = 128, 1 + 3 (t mod 4) + 4 (3 - t div 4)
     - B = 96, 1 + 3 (t mod 4) + 4 (2 - t div 4)
   * - contention stall bounds
     - 51 cycles steady, 55 for a first partial
     - section Rates of the bench's runs
   * - small shapes
     - at A = 16, the reset value, with CONFIG 16 after the shapes at
       smaller A
     - at A = 12, the reset value, with CONFIG 12 after the shapes at
       smaller A
   * - wide special job
     - B = 2,200, G = 3 (tiles 14 and 15 share block 2,062)
     - B = 2,300, G = 3 (tiles 10 and 11 share block 2,108)
   * - bit 12 of a block counter after an offset
     - B = 1, G = 4,373
     - B = 1, G = 4,472
   * - NaN in every lane of every tile
     - B = 32, G = 2
     - B = 24, G = 2
   * - four-state reset check
     - 52 controls
     - 40 controls

The contention job keeps eight whole blocks of one k-group a tile, and the
start delays start the three rows of a column together and the columns 4
cycles apart. With three tiles a column a waiting partial is behind at most
two others, so under steady contention word 0 of a partial first offered in
cycle v is taken by cycle v + 32, and ``op_ready`` is low from v + 1 to
v + 35. A first partial's stall starts 3 cycles earlier and ends one cycle
later, because the collector is idle when its word appears. The run fails
unless the steady bound is reached.

In the wide job each tile takes 575 k-groups, and tile 11 starts at
iteration 6,325, block 2,108 at k-group 1, so the block's index (bit 11 set)
passes through the partial buffer and the fixup. At G = 4,373 on twelve
tiles, tile 1 starts at k-group 365, only 4,008 before the block's end, so
its block counter never holds bit 12. At G = 4,472, tile 1 starts at k-group
373, 4,099 before the end, as at sixteen tiles. The lane jobs need two whole
blocks on every tile, one of each block parity, which B = 24 and G = 2 give
at twelve tiles. The reset check watches ``cmd_ready``, ``res_valid``,
``busy``, ``cmd_error``, the 12 ``op_ready`` ports and each tile's
``op_ready`` and ``acc_valid``, 4 + 3 x 12 controls, and takes its tile
count from the design. Every run counts the jobs whose results it compared
and fails at zero.

Reference model of release 1.5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The reference model runs at twelve tiles. ``Engine(12, release="1.4")``
decodes CONFIG with A from 1 to 12 and drops JOB and CONFIG packets after an
error, and ``split`` and ``run_job`` take A = 12. ``FlowModel`` in
``model/boucle_model/timing.py`` is the cycle model behind the rates above.
It keeps the registers of the tile sequencer and drain buffer, the
collectors, the partial-buffer port, the semaphores, the fixup unit, the
converter arbiter and the command decoder's admission. It takes the
splitter and the result path as fixed delays and computes no data. It also
records the cycle in which each split block's last segment lands, from which
the fixup figure is counted. ``last_partial_stall`` and ``converter_cycles``
in ``model/boucle_model/rates.py`` give the hand rules of sections Drain
stalls of short last partials and Converter, port and collectors.

The tests in ``model/test_twelve_tiles.py`` check A = 12 and A = 13, the
shares and rows, the short-partial stalls against the cycle model, every
prediction above (the rates of the bench's runs, the converter table, the
stream losses over G, the fixup and the first beat), and release 1.0's
sixteen-tile figures. The sweep of four-job streams over G from 24 to 79
takes about 10 s, and the rest of the file runs in a few seconds.

Release 1.6: the drain buffer mend
----------------------------------

Release 1.6 is every product of the project with the tile's drain buffer
mended: the sixteen-tile engine at 1.12 GHz with release 1.4's function, the
twelve-tile engine of release 1.5, and the 1.25 GHz grade of release 1.2
(release 1.1's function). The mended tile offers word 0 of a partial only
once the partial's row-3 beat has been taken at the port (section Tile), so
a collector that has taken word 0 never waits on that tile's operand stream
(section Collectors). Releases 1.0 to 1.5 offer word 0 as soon as drain row
0 is written. In them a pause in one tile's stream holds every other tile of
its column for as long as the pause lasts, and a fabric that offers one beat
at a time can hang the engine, so they are not for new designs.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - item
     - sixteen tiles, 1.12 GHz
     - twelve tiles, 1.12 GHz
     - sixteen tiles, 1.25 GHz
   * - function
     - release 1.4's
     - release 1.5's
     - release 1.1's
   * - top configuration and build folder
     - ``boucle_mme_drain``
     - ``boucle_mme_12_drain``
     - ``boucle_mme_1250_drain``
   * - tile configuration and build folder
     - ``mme_tile_drain``
     - ``mme_tile_drain``
     - ``mme_tile_1250_drain``
   * - locked limits
     - ``boucle_mme``, ``mme_tile``
     - ``boucle_mme_12``, ``mme_tile``
     - ``boucle_mme_1250``, ``mme_tile_1250``
   * - patched copy
     - ``build/drain``, from release 1.4's
     - ``build/drain_12``, from release 1.5's
     - ``build/drain_1250``, from release 1.1's
   * - layout settings
     - release 1.3's, spare clusters at both levels
     - release 1.5's top and release 1.3's tile
     - release 1.2's

Module, cell and pin names, ports, budgets and limits are those of the
release that each product mends, and so are the outlines and pin places of
the two 1.12 GHz products. The grade's outline follows its own synthesis at
58% utilization, as its locked limits give. The mended 1.25 GHz tile has
3,049.7 um2 of cells with scan, 12.8 um2 more than 58% allows in release
1.2's 72.36 um core, so its core is one row wider, 72.63 um (74.79 um die),
and the grade's top is 358.776 x 450.630 um, 1.08 um wider and taller than
release 1.2's, with its pins moved to match. The interface gives what
changes at the ports (Boucle-MME interface, section Release 1.6).

The change
~~~~~~~~~~

Three tile files change, by the patches in ``eco/drain``, and the top's RTL
does not. The drain buffer's output register loads word 0, at read position
row 0 and column 0, only while ``row_reserved[3]`` is set or the sequencer's
``last_row_held`` is high. ``last_row_held`` is ``skid_full`` with a beat
that needs a drain row at beat 3, that is the partial's row-3 beat held in
the skid register. At read position (0, 0) row 3 is free, so that beat is
admitted in the same cycle. Both terms come from registers, so the operand
handshake stays off the 60-bit load enable. With the held beat counted, word
0 goes in the cycle after the previous partial's word 15 wherever it did
before, and a run without operand pauses keeps every cycle. A first form
that waited for ``row_reserved[3]`` alone lost one cycle at every hand-over
where the drain buffer sets the pace (Boucle-MME design review, row 77).

Once word 0 has moved, rows 1 to 3 are written four, five and six cycles
after the row-3 beat's admission at the latest, while the read pointer needs
them no earlier than four, eight and twelve cycles after that admission, so
the other fifteen words follow at one a cycle while ``acc_ready`` is high.

Rates and stalls
~~~~~~~~~~~~~~~~

Every rate and stall of the earlier sections holds unchanged, because the
mend changes no cycle while the operand streams have no pauses. The cycle
model gives every figure of releases 1.0 to 1.5 with and without the mend,
and the benches of release 1.6 measure the same rates (512.000, 508.031 and
504.002 MACs a cycle at sixteen tiles, 384.000 and 383.909 at twelve) and
the same contention stalls (51 and 55 cycles, 35 and 39 at twelve tiles).

With pauses, a tile whose stream pauses no longer holds the others of its
column. The other tiles' stalls stay within the bounds of section Collectors
whatever the paused stream does, and a fabric that serves the tiles one beat
at a time, only to tiles that hold the job, finishes every job. A pause
still delays the jobs that wait for the paused tile's job, because admission
waits for the job two back (section Command decoder).

Layout
~~~~~~

Each level is laid out again from synthesis of its patched copy, with the
scripts and settings of the release that it mends, in a build folder of its
own. The sixteen-tile top therefore synthesizes release 1.4's decoder, so
its drop rule is ordinary logic and every spare cell of its 60 strip
clusters and 18 channel groups is unused. Release 1.4's metal fix and
release 1.1's ECO are not needed for release 1.6, and their scripts stay
outside its build.

The 1.12 GHz tile's repair after the clock tree runs with 650 ps outside on
the scan outputs, the 1.25 GHz grade's budget, and reads the constraints
again after it. At the top a north-row tile's ``scan_out`` meets about
180 ps of ring wiring ahead of the top's 445 ps budget, and the tile's own
half period had left the last chain flop of chain 0 unsized, 366.6 ps from
the tile's clock pin to the pin, which cost the sixteen-tile top 6.7 ps of
setup at ``scan_out[0]``. The sign-off keeps the specification's budget of
half a period.

The grade's top repairs its result outputs to a hold floor of 45 ps over the
top's reference. Its strip runs ahead of the tile flops at FF, and flat
timing counts the port budgets from a tile flop at the mean of both levels,
44 ps later than the top's reference on the grade's first mended layout,
where the result outputs read -6.2 ps of hold. The 1.12 GHz tops repair the
result stream to release 1.3's floor of 33.3 ps. The layouts and their
figures are in the run records
``runs/release_1_6_layout.rst`` and ``runs/release_1_6_signoff.rst``.

Verification of release 1.6
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top bench gains ``test=operand_pause`` and ``test=one_beat_fabric``, and
the tile bench's drain model follows the mend, times word 0 at the port and
gains ``test=pause`` (testbench notes, section Release 1.6). The reference
model's ``drain`` holds word 0 in the same way, and ``model/test_drain.py``
checks that a paused tile 0 at A = 5 leaves tile 4 within 55 cycles at
twelve and sixteen tiles, and that one tile with partials of one k-group
stalls 91 cycles at A = 1, B = 8, G = 1, as before the mend.
A formal proof on the whole tile (``formal/drain_word0``) shows that row 3
is reserved or held in every reached state in which words 1 to 3 of row 0
wait, so the word-0 gate never holds a later word.
