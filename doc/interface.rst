Boucle-MME interface
====================

Boucle-MME (``boucle_mme``) multiplies a 4 x K matrix of activations X by a
K x N matrix of weights W, both in OCP FP8 E4M3, and returns C = X x W in FP32.
K is 8G for G k-groups of 8, and N is 4B for B output blocks of 4 x 4.
Software sends one JOB packet per product on the command stream, the operand
fabric feeds every active tile its own operand stream, and the engine returns
each output block as 4 beats on the result stream.
The engine contains ``NUM_TILES`` compute tiles (``mme_tile``, 16 in this
design) and a top with the command decoder, the splitter, the collectors, the
partial buffer and the fixup unit.

Every port of both levels is synchronous to the rising edge of ``clk``.
No path runs from an input port to an output port without a register.
Every ready and valid output is driven from registers only, so it never
depends on the same cycle's valid or data input. The top's ``op_ready`` bits
come straight from the tiles' registers, with no register at the top.

Top ports
---------

.. list-table::
   :header-rows: 1
   :widths: 26 6 8 14 46

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south-west corner
     - clock, rising edge only
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low, the only reset
   * - ``op_data``
     - in
     - 128 x NUM_TILES
     - west, east
     - operand beats, bits [128t+127:128t] for tile t
   * - ``op_valid``
     - in
     - NUM_TILES
     - west, east
     - bit t: tile t's beat is valid
   * - ``op_ready``
     - out
     - NUM_TILES
     - west, east
     - bit t: tile t takes its beat
   * - ``cmd_data``
     - in
     - 64
     - south
     - command packet
   * - ``cmd_valid``
     - in
     - 1
     - south
     - command packet valid
   * - ``cmd_ready``
     - out
     - 1
     - south
     - command register empty and out of reset
   * - ``res_data``
     - out
     - 128
     - south
     - four FP32 results of one row of one block
   * - ``res_block``
     - out
     - 16
     - south
     - block index within the job (0 to B-1)
   * - ``res_row``
     - out
     - 2
     - south
     - row of the block (0 to 3)
   * - ``res_job``
     - out
     - 8
     - south
     - tag of the job
   * - ``res_last``
     - out
     - 1
     - south
     - final beat of the job
   * - ``res_valid``
     - out
     - 1
     - south
     - result beat valid
   * - ``res_ready``
     - in
     - 1
     - south
     - the fabric takes the result beat
   * - ``busy``
     - out
     - 1
     - south
     - a job is in flight or a packet is held
   * - ``cmd_error``
     - out
     - 1
     - south
     - an illegal packet has left the command register since reset or
       since the last CLEAR left it
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in functional operation
   * - ``scan_in``
     - in
     - 10
     - south
     - chain inputs
   * - ``scan_out``
     - out
     - 10
     - south
     - chain outputs

The operand ports of tiles in columns 0 and 1 are on the west edge and those
of columns 2 and 3 on the east edge, each at its tile's row.
Tile t sits at row t/4 and column t%4, counted from the south-west.

Tile ports
----------

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 12 52

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south, centre
     - clock
   * - ``rst_n``
     - in
     - 1
     - south
     - reset from the top, active low
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, also on every clock gate's SE pin
   * - ``scan_in``
     - in
     - 2
     - south
     - chain inputs (unused in RTL)
   * - ``scan_out``
     - out
     - 2
     - north
     - chain outputs (0 in RTL)
   * - ``op_data``
     - in
     - 128
     - west
     - operand beat
   * - ``op_valid``
     - in
     - 1
     - west
     - operand beat valid
   * - ``op_ready``
     - out
     - 1
     - west
     - the tile takes the beat
   * - ``acc_data``
     - out
     - 64
     - south
     - accumulator word
   * - ``acc_valid``
     - out
     - 1
     - south
     - accumulator word valid
   * - ``acc_ready``
     - in
     - 1
     - south
     - the top takes the word
   * - ``job_valid``
     - in
     - 1
     - south
     - one-cycle pulse: the tile takes the job fields below
   * - ``job_offset``
     - in
     - 13
     - south
     - k-group index of the first iteration within its block (0 to G-1)
   * - ``job_count``
     - in
     - 30
     - south
     - number of iterations (k-groups) for this tile, at least 1
   * - ``job_groups``
     - in
     - 14
     - south
     - G, k-groups per block (1 to 8,192)
   * - ``job_parity``
     - in
     - 1
     - south
     - the job's parity, returned in bit 59 of every accumulator word

The tiles in columns 2 and 3 are mirrored about the vertical axis, so their
operand ports face east. The clock pin stays at the centre of the south edge.

Registers and visible state
---------------------------

The engine has no register map. Its state is set only through command packets
and is seen at the ports as follows.

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - state
     - width
     - after reset
     - behaviour
   * - active tile count A
     - 5
     - NUM_TILES
     - Written by a legal CONFIG when it leaves the command register, unless
       it is dropped (section Packets after an error). Every later job is
       split over tiles 0 to A-1.
   * - command register
     - 64
     - empty
     - Holds one packet. ``cmd_ready`` is high exactly when it is empty and
       the top is out of reset.
   * - ``cmd_error``
     - 1
     - 0
     - Set by an illegal packet. Held until a CLEAR leaves the command
       register (release 1.1) or until reset. From release 1.4 it also
       decides whether a JOB or CONFIG runs (section Packets after an
       error).
   * - next parity
     - 1
     - 0
     - Parity of the next admitted job. It toggles at each admission, so jobs
       get 0, 1, 0, 1 in admission order from reset.
   * - jobs in flight
     - 0 to 2
     - none
     - A job is in flight from its admission to the handshake of its beat with
       ``res_last``. The engine keeps one flag a parity.
   * - ``busy``
     - 1
     - 0
     - High while a job is in flight or the command register holds a packet.

Formats
-------

E4M3 operands
~~~~~~~~~~~~~

An operand byte has a sign bit [7], an exponent e in [6:3] and a mantissa m in
[2:0]. Its value is (-1)^s x M x 2^(E-10), with M = 8 + m and E = e for e > 0,
and M = m and E = 1 for e = 0 (subnormals).
The bytes 0x7F and 0xFF are NaN. There are no infinities, and the largest
magnitude is 448 (0x7E).

.. list-table:: Example values
   :header-rows: 1

   * - byte
     - value
   * - 0x38
     - 1.0
   * - 0x7E
     - 448
   * - 0x08
     - 2^-6, smallest normal
   * - 0x01
     - 2^-9, smallest subnormal
   * - 0x80
     - -0.0
   * - 0xB8
     - -1.0
   * - 0x7F, 0xFF
     - NaN

Every product of two E4M3 values is an integer multiple of 2^-18, and every
sum the engine forms is exact. A product with a NaN operand adds 0 to the sum
and marks the sum as NaN.

Command packet
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 10 76

   * - bits
     - packet
     - field
   * - [63:60]
     - all
     - opcode: 0 NOP, 1 CONFIG, 2 JOB, 3 CLEAR (new in release 1.1)
   * - [4:0]
     - CONFIG
     - active tile count A, 1 to NUM_TILES
   * - [15:0]
     - JOB
     - block count B, 1 to 65,535 (N = 4B)
   * - [29:16]
     - JOB
     - k-groups per block G, 1 to 8,192 (K = 8G)
   * - [39:32]
     - JOB
     - tag, returned on ``res_job``

All other bits are reserved and ignored, so a NOP or a CLEAR reads only its
opcode. A packet is illegal if its opcode is 4 to 15, if a CONFIG has A = 0 or
A > NUM_TILES, or if a JOB has B = 0, G = 0 or G > 8,192. Release 1.0 has no
CLEAR and takes opcode 3 as illegal.

Operand beat
~~~~~~~~~~~~

A tile's iterations are numbered in its job's iteration space, where iteration
i belongs to block b = i div G and k-group g = i mod G. Each iteration takes
4 beats, r = 0 to 3, and beat r carries batch row r of the activations and
column r of the next iteration's weights.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - content of beat r of iteration i, with (b, g) of i and (b', g') of i + 1
   * - [8j+7:8j]
     - activation byte j (0 to 7): X[r][8g+j]
   * - [64+8j+7:64+8j]
     - weight byte j (0 to 7): W[8g'+j][4b'+r]

Each job begins with 4 preamble beats that carry the weights of the tile's
first iteration (b0, g0): preamble beat j holds W[8g0+i][4b0+j] in weight byte
i, and its activation bytes are ignored. The weight bytes of the last
iteration's 4 beats are ignored as well. Ignored bytes never mark a sum as NaN.

Accumulator word
~~~~~~~~~~~~~~~~

A tile returns one partial per block that its iterations meet, in block
order. Partial j of a tile's job belongs to block s div G + j, where s is the
tile's first iteration. It is 16 words in the order w = 4r + c (row r,
column c).

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - content
   * - [55:0]
     - sum over the partial's iterations of X[r][k] x W[k][4b+c], two's
       complement, LSB 2^-18
   * - [56]
     - NaN seen in that sum
   * - [57]
     - last word of the partial (w = 15)
   * - [58]
     - last partial of the tile's job, on all 16 of its words
   * - [59]
     - the job's parity, as given on ``job_parity``
   * - [63:60]
     - zero

Result beat
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - port
     - content
   * - ``res_data[32c+31:32c]``
     - C[res_row][4 res_block + c] in FP32, for c = 0 to 3
   * - ``res_block``
     - block index within the job, 0 to B-1
   * - ``res_row``
     - row 0 to 3
   * - ``res_job``
     - the JOB packet's tag
   * - ``res_last``
     - high on the job's final beat, low otherwise

Each result is the exact sum over k of X[r][k] x W[k][n], rounded once to FP32
to nearest, ties to even. A zero sum gives +0.0 (0x00000000), and a sum with a
NaN operand gives 0x7FC00000. Sums never leave the range of FP32's normal
numbers, so no other special value occurs. The result does not depend on the
active tile count or on how the job was split.

Handshakes
----------

Every stream uses valid and ready, and a beat moves at a rising edge where
both are high. Once a sender raises valid, it holds valid and its data stable
until that beat moves. The fabric keeps this rule on ``op_*`` and ``cmd_*``,
the engine on ``res_*`` and the tile on ``acc_*``. The job bus is a pulse
with no ready. The fabric may hold ``res_ready`` low for any time, and the
engine then stalls without losing a result.

Commands
--------

The command register takes one packet whenever ``cmd_ready`` is high. What
happens next depends on the packet.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - packet
     - outcome
   * - NOP
     - Leaves the register at the next edge, with no other effect.
   * - CLEAR (new in release 1.1)
     - Leaves the register at the next edge and clears ``cmd_error`` at that
       edge. Nothing else changes.
   * - illegal
     - Leaves the register at the next edge and sets ``cmd_error`` at that
       edge. Nothing else changes.
   * - JOB or CONFIG taken with ``cmd_error`` high (new in release 1.4)
     - Dropped (section Packets after an error).
   * - CONFIG
     - Waits in the register until no job is in flight, then leaves and sets A.
       It leaves at the next edge if no job is in flight, else at the edge
       after the one where the last job in flight sends its last result beat.
       Jobs behind it wait, so A applies to every later job.
   * - JOB
     - Waits in the register until it is admitted, then leaves and starts the
       split. It is admitted at the first edge that ends a cycle in which the
       admission rule below holds.

A JOB is admitted when the previous job of the same parity (two admissions
earlier) has sent its last result beat, and the splitter has finished the
previous job's split. The first two jobs after reset wait only for the
splitter. Both conditions are registered, so a JOB that waits only for the
job two admissions back leaves at the edge after the one where that job's
last result beat moves. This rule keeps at most two jobs in flight, and a new job never
reuses the parity, partial-buffer slots or semaphores of a job that is still
running, whatever order the running jobs finish in. For example, job 0
(parity 0) may be held up by a stalled tile while job 1 (parity 1) finishes.
Job 2 (parity 0) then waits for job 0 even though only one job is in flight.

Clearing an error
~~~~~~~~~~~~~~~~~

Release 1.1 adds CLEAR so that software can clear ``cmd_error`` without a
reset, which would abandon every job in flight. In release 1.1, and in
releases 1.2 and 1.3, which have its decoder, CLEAR touches only the flag.
Jobs in flight, a job's results, A, the next parity and the admission rule
are the same there as if a NOP had been sent in its place. From release 1.4
the flag also decides whether a JOB or CONFIG runs, and section Packets after
an error gives the cases with a CLEAR. Because the register holds one packet,
commands take effect in the order they were sent, and ``cmd_ready`` is low in
the cycle after every packet is taken.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - CLEAR behind a waiting CONFIG or JOB
     - The CLEAR is not taken while the CONFIG or JOB waits, because
       ``cmd_ready`` is low. It is taken at the edge after the waiting
       packet leaves and clears the flag one edge later. In releases 1.1 to
       1.3 an error set before the CONFIG or JOB stays visible until then.
       From release 1.4 only a packet taken with the flag low waits (section
       Packets after an error).
   * - CLEAR with ``cmd_error`` low
     - No effect beyond holding the register for one cycle (``busy`` high
       and ``cmd_ready`` low in the cycle after it is taken), as for a NOP.
   * - CLEAR in the first cycle after reset ends
     - Taken at the end of the second cycle with ``rst_n`` high, as any
       packet (section Reset), and leaves at the next edge. ``cmd_error`` is
       already low from reset and stays low.
   * - illegal packet right after a CLEAR
     - The CLEAR leaves at edge e and clears the flag there. The illegal
       packet can be taken at edge e + 1 at the earliest and sets the flag
       when it leaves at edge e + 2. ``cmd_error`` therefore reads low in at
       least the two cycles after edge e, and when high again it reports a
       packet sent after the CLEAR.
   * - illegal packet right before a CLEAR
     - The illegal packet sets the flag when it leaves at edge e. The CLEAR
       can be taken at edge e + 1 at the earliest and clears the flag when it
       leaves at edge e + 2, so the flag is high for at least two cycles.
   * - CLEAR while a job is in flight
     - The job continues and returns the same results, in the same cycles,
       as with a NOP in place of the CLEAR. From release 1.4 the cycles can
       differ only when the flag was high and a JOB or CONFIG follows the
       CLEAR, because that packet then runs where behind a NOP it would be
       dropped (section Packets after an error). With the flag high and only
       NOPs, or nothing, behind the CLEAR, the results come in the same
       cycles.

Example: with ``cmd_error`` high and the register empty, a CLEAR offered in
cycle 0 is taken at the end of cycle 0 and leaves at the end of cycle 1.
``cmd_error`` is low from cycle 2 until an illegal packet sent later leaves
the register. ``busy`` is high in cycle 1, and in cycle 2 only if a job is in
flight.

Packets after an error
~~~~~~~~~~~~~~~~~~~~~~

This rule is new in release 1.4. An illegal packet usually means that the
command stream has fallen out of step with the driver, through a lost or
corrupted beat, so the JOB and CONFIG packets behind it may be misread. A
misread JOB would write wrong results under a valid tag. The engine therefore
drops every JOB or CONFIG whose handshake sees ``cmd_error`` high. Such a
packet leaves the register at the next edge, as an illegal packet does, even
where it would otherwise wait. It gets no ``job_valid`` pulse, no operand
beats and no results, and A, the next parity and the jobs in flight stay as
they are. NOP and CLEAR behave as in release 1.1, so the driver's CLEAR ends
the dropping, and the packets taken after the CLEAR has left run as usual.
Jobs already in flight when the flag rises run to the end and return their
results, and reset behaves as before. Releases 1.1 to 1.3 run a legal JOB or
CONFIG whatever the flag.

The decoder judges a packet in the cycle after its handshake, while the
packet is in the register, and the flag has the same value in both cycles.
The flag changes only at an edge where an illegal packet or a CLEAR leaves
the register, and the register is empty in the handshake cycle, so no packet
leaves at the handshake's edge. For the same reason no packet waits in the
register across a change of the flag, apart from a reset, which abandons the
packet. A CONFIG is never half applied, and a JOB is never dropped once it
waits for admission.

The cases below count edges as section Clearing an error does. The illegal
packet leaves at edge e and sets the flag there. A packet taken at edge n is
in the register in the cycle after it and, unless it waits, leaves at edge
n + 1, with ``busy`` high and ``cmd_ready`` low in that cycle.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - JOB right after an illegal packet
     - The JOB can be taken at edge e + 1 at the earliest, with the flag
       high in its handshake cycle. It leaves at edge e + 2 without
       admission. No tile gets a ``job_valid`` pulse, no result beat is sent
       for it, and the next parity does not toggle. ``cmd_ready`` is high
       again from the cycle after edge e + 2.
   * - CONFIG right after an illegal packet
     - Taken at edge e + 1 at the earliest and leaves at edge e + 2, whether
       jobs are in flight or not. A keeps its value, so later jobs are split
       as they were before the CONFIG.
   * - NOP right after an illegal packet
     - As in release 1.1. It leaves at the next edge and the flag stays
       high, so a JOB or CONFIG behind the NOP is still dropped.
   * - CLEAR right after an illegal packet, then JOB
     - The CLEAR can be taken at edge e + 1 at the earliest and clears the
       flag when it leaves at edge e + 2. The JOB can be taken at edge e + 3
       at the earliest, sees the flag low and runs as any JOB. It waits for
       admission, takes the next parity and returns all its results.
   * - illegal packets and JOBs in turn, then a CLEAR and a JOB
     - The flag rises when the first illegal packet leaves and stays high,
       because each later one sets it again. Every JOB and CONFIG before the
       CLEAR is dropped and leaves at the edge after its handshake, so at the
       shortest spacing a packet is taken at every second edge. The JOB
       after the CLEAR runs, with the A and the next parity that the engine
       had before the first illegal packet, as if the dropped packets had
       never been sent.
   * - two jobs in flight when the flag rises
     - Both jobs run to the end and return all their result beats under
       their tags. A JOB behind the illegal packet is dropped at the edge
       after its handshake instead of waiting for the job two admissions
       back, and a CONFIG does not wait for the two jobs. A dropped packet
       holds the register for one cycle as a NOP does and changes nothing
       else, so the two jobs' results come in the same cycles as with a NOP
       in place of the illegal packet and of each dropped packet.
   * - reset with the flag high
     - The flag is low from the third cycle with ``rst_n`` low (section
       Reset) and stays low after the reset. No CLEAR is needed.
   * - packet in the first cycle after that reset
     - Taken at the end of the second cycle with ``rst_n`` high, as any
       packet (section Reset), with the flag low in its handshake cycle. A
       JOB or CONFIG runs.

Example: with ``cmd_error`` low, an illegal packet taken at the end of cycle
0 leaves at the end of cycle 1 and sets the flag. A JOB offered behind it is
taken at the end of cycle 2 and leaves at the end of cycle 3, dropped. A
CLEAR behind that is taken at the end of cycle 4 and leaves at the end of
cycle 5, so the flag is low from cycle 6. The next JOB is taken at the end of
cycle 6 at the earliest and runs.

The operand fabric must apply the rule at the port. It sends no beats for a
JOB whose handshake saw ``cmd_error`` high, and for a CONFIG so taken it
keeps splitting over the previous A. As an example, the driver sends JOB P
(B = 4, G = 3) right after an illegal packet, then a CLEAR and JOB Q. P is
dropped and Q is the next job admitted. A fabric that offered P's beats to
tile 0 would have them taken as Q's, so Q's results would be wrong under a
valid tag, and tile 0 would stay out of step until reset. In the same way a
dropped CONFIG 5 leaves the engine at its previous A, 16 after reset, where
a fabric that applied it would split the next job over 5 tiles.

Nothing changes at the pins. Release 1.4 keeps release 1.3's ports, widths,
pin positions, port budgets and reset, and only the outcome of a JOB or
CONFIG taken with the flag high differs.

Results
-------

Every job returns 4B beats, one for each row of each of its blocks. The four
beats of a block are consecutive in the stream, rows 0 to 3, with no beat of
another block between them, although idle cycles may come between them. The
order of blocks is free within a job and between the two jobs in flight.
``res_last`` is high on the last beat that the job sends, whichever block it
belongs to. Testbenches must match beats by ``res_job``, ``res_block`` and
``res_row``, never by position. The engine does not check tags, so two jobs
in flight with the same tag cannot be told apart at the port.

Operand streams
---------------

For each job, the fabric must give tile t the beats of its own range of
iterations, given by the split rule, in job admission order. With
I = BG, q = I div A and m = I mod A, tile t < A has count
C_t = q + 1 for t < m and C_t = q otherwise, and starts at iteration
s_t = t q + min(t, m). Its stream for the job is the 4 preamble beats, then
4 beats for each iteration s_t, s_t + 1, ..., s_t + C_t - 1, so 4(C_t + 1)
beats in all.

A tile with C_t = 0 (t >= I), and every tile t >= A, gets no job and no beats
for it. Its next beats belong to the next job in which it has iterations.
A JOB or CONFIG dropped after an error (release 1.4) counts for nothing
here (section Packets after an error).

``op_ready`` is low while the tile's logic is in reset, while the tile holds
no job, and while a beat of a partial's last k-group waits for its
drain-buffer row (the Boucle-MME specification, section Tile, gives when
that happens).
A tile holds its current job and at most one queued job. The queued job's
preamble may follow the current job's last beat in the next cycle, so a tile
streams across jobs without a gap once the top has sent it the next job. The
fabric may offer beats at any time and may pause by lowering ``op_valid``.
A beat of a job that its tile does not hold yet may wait for other tiles'
beats of earlier jobs, so the fabric must not hold back another tile's beats
until such a beat is taken. From release 1.6 a pause in one tile's stream
holds no other tile's drain, so a tile keeps ``op_ready`` low for its drain
rows only within the stall bounds of the Boucle-MME specification, section
Collectors, whatever the other tiles' streams do, given the grants stated
there. Such a pause can still delay later jobs, because admission waits for
the job two admissions back.

After admission a tile's ``op_ready`` can first rise 2 cycles after its
``job_valid`` (section Job bus), and tile t's ``job_valid`` comes 74 + t
cycles after the admission cycle, the last cycle in which the JOB is in the
command register. At A = 16 every idle tile is ready within 91 cycles of the
admission.

Example: B = 4, G = 3 and A = 5 give I = 12, q = 2 and m = 2.

.. list-table::
   :header-rows: 1

   * - tile
     - C_t
     - s_t
     - iterations (block, k-group)
     - beats
   * - 0
     - 3
     - 0
     - (0,0) (0,1) (0,2)
     - 16
   * - 1
     - 3
     - 3
     - (1,0) (1,1) (1,2)
     - 16
   * - 2
     - 2
     - 6
     - (2,0) (2,1)
     - 12
   * - 3
     - 2
     - 8
     - (2,2) (3,0)
     - 12
   * - 4
     - 2
     - 10
     - (3,1) (3,2)
     - 12

Tiles 5 to 15 get nothing. Tile 3's preamble carries the weights of
iteration (2,2). Its 4 beats of (2,2) carry the activations of k-group 2 with
the weights of (3,0), and its 4 beats of (3,0) carry the activations of
k-group 0 with ignored weight bytes.

Inside the engine
-----------------

The rules in this section are seen only at the tile ports, or as timing at the
top. None of them changes a result value or the set of beats.

Job bus
~~~~~~~

The top sends each tile with iterations its job as one ``job_valid`` pulse,
with ``job_offset`` = s_t mod G, ``job_count`` = C_t, ``job_groups`` = G and
``job_parity``. ``job_count`` is never 0. Every job enters the tile's queue
register, and starts from there when the tile is idle or when the current
job's last operand beat is taken. A job is held from its pulse until its last
operand beat is taken, and its partials may still drain after that. A last
beat that waits for its drain-buffer row has been taken, so the tile then
holds at most one job and takes a pulse. The admission
rule means that the top never pulses ``job_valid`` while a tile holds two
jobs. A tile ignores such a pulse.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - ``job_valid`` in cycle p
     - first operand beat of the job
   * - tile idle, nothing queued
     - ``op_ready`` high from cycle p + 2
   * - in the cycle of the current job's last beat, nothing queued
     - one cycle without ``op_ready`` between the jobs
   * - earlier, while a current job runs
     - in the cycle after the current job's last beat

Shared resources
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - resource
     - requesters
     - outcome
   * - column collector
     - the 4 tiles of a column (c, c+4, c+8, c+12)
     - Round-robin in row order, starting at row 0 after reset. The collector
       takes a whole partial (16 words) from one tile before it moves on,
       and then serves the next row with a word waiting. A waiting tile is
       served within three other partials.
   * - partial-buffer port
     - collector writes, fixup reads
     - Collector writes win. Collectors take the port in round-robin
       column order, starting at column 0 after reset, each for one whole
       segment (4 rows in 4 consecutive cycles). Fixup reads use every cycle
       without a write, and a read that loses is repeated in a later cycle.
       A segment is written only once its job's split has finished.
   * - FP32 converter
     - the 4 collectors, the fixup unit
     - Round-robin over collector 0 to 3, then the fixup unit, starting at
       collector 0 after reset. A grant lasts one whole block (4 rows), and
       is given only when the result queue and the port register have room
       for all 4 of its beats. A collector asks only when it holds all 4 rows
       and then sends them in 4 consecutive cycles.
   * - result stream
     - the converter
     - One beat at a time in converter order. A block's 4 beats are never
       interleaved with another block's.
   * - partial-buffer slot
     - segments of a parity
     - No conflict. Slot 4t + 2p + s belongs to tile t, parity p and segment
       kind s, and the admission rule frees it before it is reused.

A collector buffers a whole partial. It takes the first word of the next
partial in the cycle after the last word of the previous one, and the rest
once the previous one is granted, while its rows leave. Its tiles see this
only as ``acc_ready``.

Round robin gives the next turn to the first requester after the one served
last. These orders are part of the interface. The block order at the result
port depends on them and on when the tiles finish, so testbenches still
match beats by tag, block and row.

Reset
-----

``rst_n`` is sampled at the rising edge of ``clk``. The top registers it once,
and each tile registers the top's copy once more, so the logic of a tile is
in reset at most two cycles behind the pin. Only control registers are reset.
The minimum reset is 8 cycles of ``rst_n`` low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - when
     - at the ports
   * - first two cycles with ``rst_n`` low
     - Transfers offered may be lost: a command or operand beat may be taken
       and then dropped, and a result beat may still be offered.
   * - from the third cycle with ``rst_n`` low
     - ``cmd_ready``, every ``op_ready`` and ``res_valid`` are low. ``busy``
       and ``cmd_error`` are low.
   * - after reset
     - A = NUM_TILES, no job in flight, next parity 0, command register empty.
   * - first cycles with ``rst_n`` high
     - ``cmd_ready`` is high from the second cycle with ``rst_n`` high, the
       cycle after the edge that first samples it high. A packet offered in
       the first or the second such cycle is taken at the end of the
       second.

A reset in mid-job abandons every job, held packet and partial. No result of
a job admitted before the reset is sent after it. The partial buffer is not
cleared, because no word is read before it is written in the same job.

No port accepts a transfer while the logic behind it is in reset. At tile
level, ``op_ready`` and ``acc_valid`` are low while the tile's own registered
reset is active.

Scan
----

``scan_en`` is low in functional operation. In shift mode (100 MHz on
``clk``) the chains run from ``scan_in[i]`` to ``scan_out[i]``. The tile has 2
chains. The top joins the tiles of column c into chains 2c and 2c+1, from
row 0 (south) to row 3 (north), and has two chains of its own flops on
``scan_in[9:8]`` and ``scan_out[9:8]``. The kit's scan flop has an inverting
output only, so each flop of a chain inverts the data. The chains are stitched
after placement, and in RTL ``scan_out`` is 0. The engine must be reset after
a scan test.

Clock latency at the ports
--------------------------

Port delays of both levels are referenced to the mean clock arrival at the
registers of the level, not to the clock pin. The mean at the top's
registers, as the sign-off measures it at each corner, is the published
latency of each product. A tile's port delays count from the mean arrival
at its own flops, taken from the tile's clock pin.

.. list-table:: Published clock latency
   :header-rows: 1
   :widths: 22 20 16 14 28

   * - product
     - top's registers, SS / TT / FF
     - tile's flops, SS
     - run
     - fabric clock offsets, Boucle-MME integration
   * - releases 1.0 and 1.1
     - 413 / 315 / 263 ps
     - 145 ps
     - ``release_1``, ``release_1_1``
     - section Fabric clock offset
   * - release 1.2, at 800 ps
     - 415.6 / 318.3 / 266.2 ps
     - 146.3 ps
     - ``release_1_2``
     - section Release 1.2
   * - release 1.3
     - 399.7 / 304.5 / 253.4 ps
     - 135.5 ps
     - ``release_1_3``
     - section Release 1.3, subsection Clock and fabric clock offset
   * - release 1.4
     - 399.7 / 304.5 / 253.4 ps
     - 135.5 ps (``release_1_3``)
     - ``release_1_4``
     - section Release 1.4, subsection Fabric clock offsets against
       release 1.3
   * - release 1.5, ``boucle_mme_12``
     - 379.9 / 290.6 / 242.9 ps
     - 135.5 ps (``release_1_3``)
     - ``release_1_5``
     - section Release 1.5, subsection Clock and fabric clock offsets
   * - release 1.6, sixteen tiles
     - 412.9 / 317.6 / 266.6 ps
     - 151.6 ps (``mme_tile_drain``)
     - ``boucle_mme_drain``
     - section Release 1.6, subsection Clock and fabric clock offsets
   * - release 1.6, ``boucle_mme_12``
     - 400.2 / 308.6 / 260.2 ps
     - 151.6 ps (``mme_tile_drain``)
     - ``boucle_mme_12_drain``
     - section Release 1.6, subsection Clock and fabric clock offsets
   * - release 1.6, at 800 ps
     - 396.0 / 305.9 / 258.4 ps
     - 137.2 ps (``mme_tile_1250_drain``)
     - ``boucle_mme_1250_drain``
     - section Release 1.6

Integration clocks the fabric's registers at the product's latency. A
stream's registers may be clocked off it only by the offsets that the
integration note gives for that stream and product, with the fabric's own
clock-to-output and hold time counted. The offsets count from the product's
mean arrival on the layout's own parasitics without derates, which the note
also gives and which at FF is 4.5 to 10.1 ps earlier than the figure in the
table. A fabric register clocked at the table's FF figure therefore stands
that much late against the offsets, so an input gains as much early room
and an output loses as much late room.

.. list-table::
   :header-rows: 1
   :widths: 36 16 16 32

   * - ports (functional mode)
     - input delay
     - output delay
     - registered at
   * - ``op_*`` (top)
     - 400 ps
     - 400 ps
     - the tile, with up to 100 ps of top wiring
   * - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - 360 ps
     - 360 ps
     - the top
   * - ``res_*``
     - 445 ps
     - 445 ps
     - the top
   * - all other top ports, ``busy`` and ``cmd_error`` among them
     - 446.5 ps, half the period
     - 446.5 ps, half the period
     - the top
   * - ``op_*`` (tile)
     - 500 ps
     - 500 ps
     - the tile
   * - all other tile ports
     - 446.5 ps
     - 446.5 ps
     - the tile

In shift mode every port of both levels has 3 ns of input and output delay on
the 10 ns clock.

Release 1.5: the twelve-tile engine
-----------------------------------

``boucle_mme_12`` is the engine with ``NUM_TILES`` = 12, in a 4 x 3 array of
tiles. It has release 1.4's rules at every port, and everything in this
document holds for it with ``NUM_TILES`` = 12, except the items in this
section. Tile t sits at row t/4 (0 to 2) and column t%4.

Ports
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 6 8 18 46

   * - port
     - dir
     - width
     - edge
     - function
   * - ``clk``
     - in
     - 1
     - south-west corner
     - clock, rising edge only
   * - ``rst_n``
     - in
     - 1
     - south
     - synchronous reset, active low
   * - ``op_data``
     - in
     - 1,536
     - west, east
     - operand beats, bits [128t+127:128t] for tile t
   * - ``op_valid``
     - in
     - 12
     - west, east
     - bit t: tile t's beat is valid
   * - ``op_ready``
     - out
     - 12
     - west, east
     - bit t: tile t takes its beat
   * - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - in, in, out
     - 64, 1, 1
     - south
     - command stream
   * - ``res_data``, ``res_block``, ``res_row``, ``res_job``, ``res_last``,
       ``res_valid``
     - out
     - 128, 16, 2, 8, 1, 1
     - south
     - result stream
   * - ``res_ready``
     - in
     - 1
     - south
     - the fabric takes the result beat
   * - ``busy``, ``cmd_error``
     - out
     - 1, 1
     - south
     - status
   * - ``scan_en``
     - in
     - 1
     - south
     - scan shift enable, low in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 10, 10
     - south
     - chain inputs and outputs

The operand ports of tiles 0, 1, 4, 5, 8 and 9 (columns 0 and 1) are on the
west edge and those of tiles 2, 3, 6, 7, 10 and 11 (columns 2 and 3) on the
east edge, each at its tile's row. Every other port keeps its edge, its
function and its budget.

Active tile count
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - reset
     - A = 12
   * - CONFIG with A from 1 to 12
     - legal. It waits for the jobs in flight as any CONFIG and sets A,
       unless it is dropped after an error.
   * - CONFIG with A = 0 or A from 13 to 31
     - illegal. It leaves the register at the next edge and sets
       ``cmd_error``, and every JOB and CONFIG taken after it is dropped
       until a CLEAR has left the register (section Packets after an
       error). A stays as it was.

For example, a CONFIG 16, legal for the sixteen-tile engine, leaves the
twelve-tile engine at A = 12 with ``cmd_error`` set, and the jobs behind it
get no beats and no results. A dropped CONFIG 5 leaves A at 12 after reset.

Operand streams and shared resources
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The split rule of section Operand streams is unchanged with A up to 12. At
A = 12 every idle tile is ready within 87 cycles of the admission, because
tile 11's ``job_valid`` comes 74 + 11 cycles after it. In the example of
that section tiles 5 to 11 get nothing.

.. list-table::
   :header-rows: 1
   :widths: 22 26 52

   * - resource
     - requesters
     - outcome
   * - column collector
     - the 3 tiles of a column (c, c+4, c+8)
     - Round-robin in row order, starting at row 0 after reset, a whole
       partial at a time. A waiting tile is served within two other
       partials.
   * - partial-buffer slot
     - segments of a parity
     - Slot 4t + 2p + s for t < 12, so slots 0 to 47. No conflict, as in
       section Shared resources.

The converter, the partial-buffer port and the result stream are shared as
in section Shared resources, with the collectors of columns 0 to 3.

Scan
~~~~

The tile's two chains are 2,487 and 2,486 flops long (release 1.3's tile).
The top joins the tiles of column c into chains 2c and 2c+1, from row 0
(south) to row 2 (north), and keeps two chains of the strip's own flops.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - chain
     - passes
     - flops
   * - 2c (c = 0 to 3)
     - chain 0 of tiles c, c+4 and c+8
     - 7,461
   * - 2c+1 (c = 0 to 3)
     - chain 1 of tiles c, c+4 and c+8
     - 7,458
   * - 8
     - the strip's flops and spare flops
     - 4,527
   * - 9
     - the strip's flops and spare flops
     - 4,446

The lengths are those of the routed netlist (own check ``scan_flush`` on
``boucle_mme_12_layout_1``). Each flop inverts, as in section Scan, and in
RTL every ``scan_out`` bit is 0.

Throughput
~~~~~~~~~~

The engine retires 32 x 12 = 384 MACs a cycle when every tile is busy. The
workload job that shows it is B = 48 and G = 512 (K = 4,096), which gives
every tile four whole blocks. In a job of B = 64 the shares of 2,730 or
2,731 k-groups end inside blocks, and three tiles wait for their drain
buffers at the end, so that job runs a little below 384. The Boucle-MME
specification, section Rates of the bench's runs, predicts every rate run
at twelve tiles.

Release 1.6: the drain buffer mend
----------------------------------

Release 1.6 mends the tile's drain buffer in every product: the sixteen-tile
engine at 1.12 GHz with release 1.4's rules, the twelve-tile engine
``boucle_mme_12`` with release 1.5's, and the 1.25 GHz grade with release
1.1's. Each keeps the ports, budgets and rules of the release that it
mends, and everything in this document holds for it. The two 1.12 GHz
products also keep their outlines and pin places. The grade's die is
358.776 x 450.630 um, 1.08 um wider and taller than release 1.2's, because
its mended tile came out one row wider (74.79 um), and its pins move with the
tiles and the die edges (Boucle-MME specification, section Release 1.6). The
difference in function is at the operand ports while a stream pauses.

* A pause in one tile's stream holds no other tile's drain. Every other
  tile keeps ``op_ready`` low for its drain rows only within the stall
  bounds of the Boucle-MME specification, section Collectors, whatever the
  paused stream does, as long as the result stream is taken.
* A fabric that offers one beat at a time, and holds it until taken, to
  tiles that hold the beat's job, finishes every job (section Operand
  streams gives the one thing that such a fabric must not do).
* Where no stream pauses, every handshake comes in the same cycle as in the
  release that it mends, so the rates and stall figures of the earlier
  sections hold.

Releases 1.0 to 1.5 lack the mend. In them a paused stream keeps the other
tiles of its column stalled for as long as the pause lasts, and a fabric
that offers one beat at a time can hang the engine.
