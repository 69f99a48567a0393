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
``mme_tile``, of about 27,000 cells each, and the top, ``boucle_mme``, with
about 16,000 cells of its own and two ``fakeram_256x128`` SRAMs. The ports,
formats and the rules seen at the ports are in the Boucle-MME interface. This
document covers how the engine works and why its sizes and budgets are what
they are.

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

A lane whose activation or weight is NaN (0x7F or 0xFF) adds 0 and sets the
lane's NaN flag. The flags are ORed along with the sums, and a set flag gives
0x7FC00000 at the converter. Bytes that the tile ignores (the preamble's
activations and the last k-group's weights) never reach a lane.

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
its bank select at one cycle.

On the first k-group of a block, or of the tile's job, S5 loads the row with
the sum instead of adding. On the last k-group of a block, or of the job, the
result goes to a 16-entry drain buffer, which empties through ``acc_*`` at one
word a cycle while the next block runs. The sequencer admits a block's last
k-group only when the drain buffer will be free by the time that k-group
reaches S5, and lowers ``op_ready`` otherwise. With ``acc_ready`` high this
never stalls for G of 4 or more, because the 16 words leave in 16 cycles and
the next block takes 4G.

The sequencer holds the current job (offset, count, G and parity, taken at
``job_valid``) and one queued job. The queued job starts with its own 4
preamble beats right after the current job's last operand beat, so a tile
streams across jobs without a gap. The sequencer counts k-groups within the
block, marks the first and last, and tags every word with the last-word flag,
the last-partial flag and the parity of the job that produced it. The parity
is latched with each job, because a tile that has no share of a job cannot
count parities itself.

Clock gates (``clock_gate``, the kit's ICG with SE on ``scan_en``) cover the
two weight buffers by column (8 gates), the activation register, each
accumulator row bank (4) and each drain-buffer row (4).

Top
---

All top logic sits in the south strip: the command decoder and splitter west
of centre, the four column collectors under their tile columns, the two SRAMs
at the centre with the fixup unit and the converter between them, and the
result register at the south edge under the fixup.

Command decoder
~~~~~~~~~~~~~~~

The decoder has one packet register, and ``cmd_ready`` is its empty flag gated
by the top's local reset. It never depends on ``cmd_data`` or ``cmd_valid`` in
the same cycle. The rules for each packet, and the admission rule for JOB, are
given in the interface, section Commands.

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

The splitter works sequentially. It makes one division of I by A and one of q
by G (quotient q_b, remainder q_r), then handles one tile a cycle, adding q_b
and q_r (and one more iteration for t < m) to the running block and offset.
It must send the last ``job_valid`` of a job within 100 cycles of admission,
which two 30-cycle radix-2 divisions and 16 tile cycles meet. The splitter
works on the next job while the previous one runs.

A tile's j-th partial belongs to block s_t div G + j. Its first partial
continues a block begun on an earlier tile when the offset is not 0. Its last
partial begins a block that continues on later tiles when s_t + C_t is not a
multiple of G and that block starts inside the tile's range. Every other
partial is a whole block. A partial that continues a block and does not end it
(a middle segment) counts as continuing.

For each tile and parity the top keeps the first block, the two flags above,
the semaphore owner of the continued block (the first tile of that block) and
a partial counter. For each owner tile f and parity p it keeps one semaphore:
the block index, the expected segment count (the tiles f to l whose ranges
meet the block) and the landing count. Each tile begins at most one split
block a job, so one semaphore per tile and parity is enough.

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

Semaphore (2, 0) holds block 2 and expects 2 segments, read in the order
slot 9, slot 12. Semaphore (3, 0) holds block 3 and expects 2, read from
slots 13 and 16. Tiles 5 to 15 get no job. With B = 1, G = 8 and A = 3 the
tiles get 3, 3 and 2 k-groups: tile 0 begins the block, tile 1 holds a middle
segment (continuing, slot 4 + 2p) and tile 2 ends it, so semaphore (0, p) expects
3. The reference model checks both examples.

Job bus
~~~~~~~

The splitter drives ``job_offset``, ``job_count``, ``job_groups`` and
``job_parity`` on a bus shared by all tiles, with one ``job_valid`` a tile.
``job_parity`` is needed because tiles return the parity in bit 59 of every
word and a tile that skips a job (no share, or beyond A) would lose count if
it toggled its own.

Collectors
~~~~~~~~~~

Each tile column c has a collector under it for tiles c, c+4, c+8 and c+12. It
serves them round-robin and takes a whole partial from one tile before moving
on. It buffers the whole partial (16 entries of 57 bits, a 56-bit sum and a
NaN flag, 912 flops a collector) and asks for the converter, or for the
partial-buffer port, only when all four rows are present. It then sends the
four rows in four consecutive cycles. Rows free as they leave, so the next
partial can enter behind them.

Buffering the whole partial matters at K = 256. A collector that asked for the
converter as soon as its first row was complete would hold it for 13 cycles a
block while rows arrive every four cycles. A block of 16 outputs at K = 256 is
4,096 MACs, so the engine would be limited to 4,096 / 13, about 315 MACs a
cycle. With whole-partial buffering each block takes the converter for 4
cycles.

The collector classifies each partial by the tile's per-parity state and its
partial counter, using bit 59 for the parity and bit 58 to close the tile's
job. A whole block goes to the converter. A segment goes to the partial
buffer.

Partial buffer and slots
~~~~~~~~~~~~~~~~~~~~~~~~

Two ``fakeram_256x128`` behind ``partial_ram`` give 64 slots of 16
accumulators. Row r of a segment goes to address 4 slot + r, columns 0 and 1
in SRAM 0 and columns 2 and 3 in SRAM 1. Each 128-bit word holds two 57-bit
entries, and the packing is the RTL's own choice because nothing outside reads
it. A tile stores at most two segments a job (one continuing, one beginning),
so with two parities it needs four slots.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - slot
     - use
   * - 4t + 2p + 0
     - tile t, parity p, continuing segment (first partial, or a middle one)
   * - 4t + 2p + 1
     - tile t, parity p, beginning segment (last partial)

No slot is ever contended, and 64 slots serve 16 tiles exactly. A segment has
landed when its last row is written. Collector writes take the port ahead of
fixup reads. The SRAMs are not reset, because no word is read before it is
written in the same job.

Semaphores and fixup
~~~~~~~~~~~~~~~~~~~~

The segments of a block come from consecutive tiles, so K order is tile order.
Semaphore (f, p) counts landings and, at the expected count, puts the block in
a FIFO of 32 entries, one for each semaphore, which therefore never fills.

For each row r the fixup unit reads both SRAMs at 4 slot + r for each segment
in tile order (slot 4f + 2p + 1, then 4t + 2p for t = f+1 to l), adds the
four sums of the row in 56 bits and ORs their NaN flags. Each finished row
goes to the converter, which the fixup unit holds for the block.

The limit is 20 cycles from the landing of the last segment to the last FP32
beat, for a block of two segments with no contention. The plan of stages
gives about 14:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - step
     - cycles
     - total
   * - semaphore count and FIFO
     - 2
     - 2
   * - 8 reads (4 rows, 2 segments)
     - 8
     - 10
   * - SRAM read latency
     - 1
     - 11
   * - add of the last segment
     - 1
     - 12
   * - FP32 conversion and result register
     - 2
     - 14

An assertion in the fixup unit checks the 20 cycles for every two-segment
block whose window sees no collector write, no wait for the converter and
``res_ready`` high throughout.

Converter and results
~~~~~~~~~~~~~~~~~~~~~

The converter takes one row of four sums a cycle and serves one source (a
collector or the fixup unit) for a whole block, so a block's four beats are
never interleaved with another's. It takes the magnitude, counts leading
zeros, shifts and rounds, in two stages. A two-entry output buffer keeps
``res_valid`` and ``res_data`` stable under back-pressure. The top counts
blocks sent for each job and raises ``res_last`` on the fourth beat of the
B-th.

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
     - 512 only with the result stream and collectors busy every cycle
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
at K = 256 gives C = 128 and 16 x 32 x 128 / 129 = 508.0. At K = 128 the same
B gives C = 64 and at most 504.1, reached only with the result stream and
collectors fully busy.

While a tile streams job n, job n+1 must be admitted and split, and its
admission waits for the last result of job n-1. The prediction therefore
needs each tile's share of a job to last longer than the final drain and
fixup of the job before it plus the next split, about 150 cycles, that is C
of about 40 or more. The back-to-back and K = 128 runs print their measured
rates against these predictions.

Reset
-----

``rst_n`` is registered once at the top and once more in each tile, so the
logic of every level is in reset at most two cycles behind the pin. Only
control registers are reset. Datapath registers and the SRAMs are not.

Every ready output is gated by its level's local reset, not only registered,
so no port accepts a transfer while the logic behind it is in reset. Because
the reset is registered, a transfer offered in the first two cycles after
``rst_n`` falls may still be taken and then lost. A command offered in the
first cycle after the reset ends is taken at once, because ``cmd_ready``
rises at the edge that first samples ``rst_n`` high. The top sends no
``job_valid`` until its tiles are out of reset, which holds because a job
takes more than two cycles from the command port to the job bus. The interface, section Reset,
gives the cycles at the ports.

The minimum reset is 8 cycles. The reset takes up to 2 cycles to reach a
tile's logic. After that the six pipeline stages S0 to S5 must be empty, and
a stage's valid flag may clear by flowing from the stage before it, which
takes 6 more cycles. Every other control register, clock-gate latch and
handshake register clears within the same 6 cycles. A reset in mid-job
abandons every job, held packet and partial.

Scan and modes
--------------

The design has full scan with synchronous reset. In ``func`` mode
``scan_en`` is held at 0 by case analysis and the clock is 893 ps. In
``shift`` mode the clock is 10 ns (100 MHz) on the same pin and ``scan_en`` is
an ordinary input with its port budget, so the paths from it to every SE pin
and every scan flop are timed.

Each tile has 2 chains. The top stitches the tiles of column c into chains 2c
and 2c+1, from row 0 in the south to row 3, with the returns in the north ring
brought back to the strip, and adds two chains of its own flops on
``scan_in[9:8]`` and ``scan_out[9:8]``. ASAP7's scan flop has only an
inverting output, so every flop of a chain inverts, and the shift simulation
takes each chain's inversions from the stitched netlist. In shift mode the
clock gates are open through SE. After a scan test the engine must be reset.

Floorplan
---------

The sizes below are estimates from the plan's cell counts, to be replaced by
the first synthesis.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - item
     - estimate
   * - tile cells
     - 27,000, about 4,000 um2 with scan and repair
   * - tile outline
     - 83 x 83 um at 58% utilization
   * - tile array
     - 4 x 4 with 12 um channels, 4 x 83 + 3 x 12 = 368 um a side
   * - ring
     - 12 um on the west, east and north sides
   * - south strip
     - 92 um tall, below a 12 um channel
   * - SRAMs
     - 16.72 x 84 um each, upright (R0), pins on the long side in M4
   * - die
     - 392 x 484 um (12 + 368 + 12 um wide, 12 + 368 + 12 + 92 um tall),
       0.19 mm2

Tiles are numbered row-major from the south-west, and those in columns 2 and
3 are mirrored (MY) so that their operand ports face east. The ring holds the
port buffers, their taps and the scan returns, because the tiles block M1 to
M5 and their edge pins cannot be reached from the die edge. Channels hold
repeaters, the clock tree and their taps and no other logic. The floorplan
script places the taps in the channels, because the stock tap insertion skips
rows shorter than 14 um.

In the strip the two SRAMs stand at the centre with their pin sides facing
each other, and the fixup unit and converter sit between them. The strip's
area (392 x 92 um less the SRAMs, about 33,000 um2) holds the top's 16,000
cells with the collectors' 3,648 buffer flops (about 4,000 um2 together) with
room to spare. Its height is set by the SRAMs.

Tiles route on M1 to M5. The top routes on M1 to M7, with the operand wires to
the inner columns on M6 across the outer tiles (about 1,040 a side) and the
accumulator and job wires on M7 down the columns. M8 and M9 carry power.

The tile's grid is M1 and M2 rails with M5 straps, which are its power pins.
The top has M8 and M9 meshes with stacks down to the tile straps and the
strip's M5 straps, and a macro grid on M5 over the SRAMs' M4 rails. Supply
bumps of 16 um stand on a 50 um grid for each rail, VDD and VSS offset by
25 um, aligned so that a VDD and a VSS bump stand over each SRAM. These
points on the M9 straps are the sources of the IR check.

Tile count
~~~~~~~~~~

``NUM_TILES`` may be 12 to 16. It is chosen as the value for which
NUM_TILES x (tile cells) + (top cells) is nearest to 448,000, with both counts
taken from the first synthesis at full size. The throughput goal is then
32 x NUM_TILES. With the plan's estimates the rule gives 16.

.. list-table::
   :header-rows: 1

   * - count
     - estimate
     - first synthesis
   * - tile cells
     - 27,000
     - to be filled from the first synthesis run
   * - top cells
     - 16,000
     - to be filled from the first synthesis run
   * - NUM_TILES
     - 16
     - to be filled from the first synthesis run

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

The sign-off figures at the top count only the top's own registers, so the
flat-timing script measures insertion to every flop and skew across the
hierarchy.

Clock latency at the ports
~~~~~~~~~~~~~~~~~~~~~~~~~~

A port delay is meaningless without its clock reference, and it cannot be
referenced to the clock pin. With 500 ps of insertion, an output register
launches about 500 ps after the pin's edge, so a 445 ps output delay measured
from the pin would leave no time at all. Port delays are therefore referenced
to the mean clock arrival at each level's port registers, a virtual reference
for each corner. The constraints take each port's reference from the mean
arrival at the port registers of its level.

The latency is published for integration: about 500 ps at SS at the top
(planned insertion, to be measured after the clock tree), and about 200 ps
from a tile's clock pin. Integration must clock the fabric's registers on
every stream within 50 ps of the published figure at each corner, so that
the port budgets hold in the chip. Flat timing measures the latency and the
spread of the port registers around it.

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
reverse signal of a stream (its ready) takes its stream's figure.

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
must still meet setup and hold once the mix is recovered.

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
few mW of top logic, about 0.1 to 0.15 W in all, or 0.5 to 0.8 W/mm2 on
average over 0.19 mm2. The workload run gives the activity for the power
analysis.

Cells
~~~~~

The specification's limits are 54,000 cells a tile and 32,000 for the top,
twice the estimates. Synthesis settings alone move a count by half, so the
ceiling stays loose, and the estimate is held by the first-synthesis counts
and the tile-count rule. The top's estimate grows by the collectors' buffers
and the port buffers (about 4,000 and 3,000 cells), to about 23,000.

Fixup latency and throughput
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The fixup limit is 20 cycles against a plan of about 14 (section Semaphores
and fixup). The throughput goal is 32 x NUM_TILES MACs a cycle in the
workload run (section Throughput).

Reference model
---------------

The Python package in ``model/`` implements this specification: E4M3 decode,
exact fixed-point products and sums, the split with segment slots and
semaphores, FP32 rounding, command decoding with the parity rule, and each
tile's operand stream. It computes a job through the tiles' own operand beats,
the partial buffer and the fixup, and checks the result against a direct
product. Its tests use values typed in by hand and run with
``make model-test``. The testbench takes its expected results from the same
rules.
