Boucle-MME integration
======================

Boucle-MME is delivered as one hard macro, ``boucle_mme``, of 357.696 x
449.55 um in ASAP7. It contains sixteen copies of the hardened compute tile
``mme_tile`` (74.52 um square) in a 4 x 4 array and a south strip with the
top logic and two ``fakeram_256x128`` SRAMs. The die is derived in the
Boucle-MME specification, section Floorplan, and the ports and their rules are
in the Boucle-MME interface.

Release 1.6 is the current release and the one to integrate. It holds three
products, each with the tile's drain buffer mended (section Release 1.6):
the sixteen-tile engine at 1.12 GHz with release 1.4's function, the
twelve-tile engine ``boucle_mme_12`` of release 1.5, and the 1.25 GHz grade
of release 1.2. The earlier releases lack the mend, and their sections
describe them as released. Release 1.0 is the engine as first signed off,
and release 1.1 adds the CLEAR command (section Errors and CLEAR), made as
an ECO of 17 cells on release 1.0's routed top. Sections up to Release 1.1
figures describe releases 1.0 and 1.1, and section Release 1.2 gives what
differs in the 1.25 GHz grade. Release 1.3 is release 1.1 laid out again at
both levels with spare cells for a later metal-only fix, and section
Release 1.3 gives its spare map, scan chains and clock offsets. Release 1.4
is that fix on release 1.3's routed top, which drops commands after an error
(section Release 1.4), and release 1.5 the twelve-tile engine (section
Release 1.5).

Each measured figure in this note names the run that made it, and each
subject keeps its figures in one table. Most come from the release run
``release_1``: one ``make signoff-1.0`` (then ``make signoff``) from a clean
clone of commit 008ef98, where both levels pass sign-off with the release
bars and every own check passes. Figures of release 1.1's top come from
``release_1_1``, one ``make signoff`` from a clean clone of release 1.1, and
section Release 1.1 figures compares them with release 1.0's. Figures from
runs before the tile's rebuild after the job-hold fix are marked as such.

Hand-off views
--------------

``make views-1.1`` takes release 1.1's views of both levels from their
routed databases (the top's from the ECO's layout) and writes them to
``build/views/mme_tile`` and ``build/views/boucle_mme``, and ``make signoff``
builds them after the sign-off runs. ``make views`` and ``make signoff-1.0``
write release 1.0's to ``build/views_1.0``, ``make views-1.2`` the grade's
to ``build/views_1.2`` (section Release 1.2), ``make views-1.3`` release
1.3's to ``build/views_1.3`` (section Release 1.3), ``make views-1.4``
release 1.4's to ``build/views_1.4`` (section Release 1.4), and ``make
views-1.5`` the twelve-tile engine's to ``build/views_1.5``, with the top's
files named ``boucle_mme_12`` in place of ``LEVEL`` (section Release 1.5).
Each folder holds
a ``MANIFEST.tsv`` with the checksum and source of every file and the commit
that built it. The tile's views in ``build/mme_tile/views``, which the top's
flow reads, come from the same script and are identical in content.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - file
     - content
   * - ``LEVEL.gds``
     - the final layout. The top's has the tiles' layouts merged in. The kit
       has no layout for ``fakeram_256x128``, so it stays an empty cell, a
       black box to the decks.
   * - ``LEVEL.lef``
     - the abstract: pins on the die edge, every used layer blocked, and the
       supply pins. The tile's VDD and VSS are its M5 straps. The top's are
       the parts of its M9 straps under each bump of the rail, one port a
       bump, at the places in ``build/boucle_mme/bumps.csv``.
   * - ``LEVEL_ss.lib``, ``_tt.lib``, ``_ff.lib``
     - the timing views, each written with its corner alone, from the final
       database and SPEF and the ``func`` constraints without driving cells.
       The top's were written with the tile's view of the same corner and the
       SRAM's typical view under the constraints' derate.
   * - ``LEVEL_synth.v``, ``LEVEL.v``, ``LEVEL_pg.v``
     - the synthesized netlist, the final netlist, and the final netlist with
       its supply connections
   * - ``LEVEL.spef``
     - the parasitics of the final layout. Both flows extract one RC corner,
       so the one file serves SS, TT and FF.
   * - ``LEVEL_MODE_CORNER.sdc``
     - the constraints of one mode (``func``, ``shift``) at one corner (``ss``,
       ``tt``, ``ff``) as flat SDC, generated from ``constraints/LEVEL.sdc``.
       Every value is written out, and the port delays count from the clock
       pin of the register that the sign-off's procedure finds nearest the
       mean clock arrival on the final layout and SPEF at that corner
       (``-reference_pin``), and that register can differ by corner. The
       files hold no Tcl variables or conditions and source no other file.
   * - ``LEVEL_sdc_check.rpt``
     - every port's setup and hold slack at SS and FF in both modes, under
       the SDC views read on the final netlist in OpenSTA and under the
       source constraints read as the sign-off reads them, which must agree
       within 0.1 ps
   * - ``LEVEL_vt_mix.rpt``
     - the threshold mix of the final netlist's own cells against SLVT at
       most 28% and RVT at least 35%
   * - ``boucle_mme_liberty_check.rpt``
     - the top's SS and FF views timed alone beside the routed top, port by
       port

The delay arcs and the clock tree path of the Liberty views carry no
on-chip variation derate, while their setup and hold arcs include the 5% of
the constraints. A reader must therefore apply its own derate to the views'
delay arcs and none to their checks. The tile's views leave ``scan_en`` free,
so its scan ports have arcs. The top's views hold ``scan_en`` low as the
``func`` mode does, so ``scan_en`` and the reserved command bits have none.
The tile's ``acc_data[63:60]`` are tied low and have none either.

Timed alone, the top's views of ``release_1`` agree with the routed top
within 1.3 ps at every port. On the layout before the rebuild the FF view
asked for 5.8 ps more hold at ``cmd_valid`` than the layout needed (run
``boucle_mme_views_1``), and the cause was not found.

Pins
----

The signal pins stand on the die edge. The operand pins of each tile face
that tile's pins, so the wires inside the macro stay straight. Positions
are in um from the south-west corner, taken from the layout of
``release_1``, whose LEF gives the same positions.

.. list-table::
   :header-rows: 1
   :widths: 30 10 10 50

   * - ports
     - edge
     - layer
     - place
   * - ``op_*`` of the tiles in column 0 (tiles 0, 4, 8, 12)
     - west
     - M4
     - at the tile's row, as in the table below
   * - ``op_*`` of the tiles in column 1 (tiles 1, 5, 9, 13)
     - west
     - M6
     - at the tile's row. M6 crosses the column 0 tile.
   * - ``op_*`` of the tiles in column 2 (tiles 2, 6, 10, 14)
     - east
     - M6
     - at the tile's row. M6 crosses the column 3 tile.
   * - ``op_*`` of the tiles in column 3 (tiles 3, 7, 11, 15)
     - east
     - M4
     - at the tile's row
   * - ``clk``
     - south
     - M5
     - x = 6.012, the middle of the west ring
   * - ``busy``, ``cmd_error``, ``rst_n``, ``scan_en``, ``scan_in[8]``,
       ``scan_in[9]``, ``scan_out[8]``, ``scan_out[9]``
     - south
     - M5
     - x = 99.228 to 101.916 in this order, 0.384 um apart
   * - ``cmd_data[0]`` to ``cmd_data[63]``, ``cmd_valid``, ``cmd_ready``
     - south
     - M5
     - x = 102.684 to 127.644 in this order, 0.384 um apart
   * - ``res_valid``, ``res_ready``, ``res_last``, ``res_row``, ``res_job``,
       ``res_block``, ``res_data``
     - south
     - M5
     - x = 163.884 to 193.836 in this order, each bus from bit 0, 0.192 um
       apart, between the SRAMs
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - south
     - M5
     - in at x = 46.284 and 52.284 below tile 0, out at 7.980 and 8.364 in
       the west ring
   * - ``scan_in[3:2]``, ``scan_out[3:2]``
     - south
     - M5
     - in at x = 132.684 and 138.684 below tile 1, out at 92.268 and 92.652
       in the channel between columns 0 and 1
   * - ``scan_in[5:4]``, ``scan_out[5:4]``
     - south
     - M5
     - in at x = 219.036 and 225.036 below tile 2 (``scan_in[5]`` first,
       because the tile is mirrored), out at 265.068 and 265.452 in the
       channel between columns 2 and 3
   * - ``scan_in[7:6]``, ``scan_out[7:6]``
     - south
     - M5
     - in at x = 305.436 and 311.436 below tile 3 (``scan_in[7]`` first),
       out at 351.516 and 351.900 in the east ring

The 130 operand pins of a tile span 31 um of its row's height, with
``op_valid`` lowest, then ``op_ready``, then ``op_data`` from bit 0 up.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - tile row
     - tiles
     - y of the operand pins
   * - 0
     - 0 to 3
     - 118.5 to 149.5
   * - 1
     - 4 to 7
     - 204.9 to 235.9
   * - 2
     - 8 to 11
     - 291.3 to 322.3
   * - 3
     - 12 to 15
     - 377.7 to 408.7

The tile before the rebuild had its operand pins about 7 um lower, so
the LEF of ``boucle_mme_views_1`` has them at 111.5 to 401.7 um.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 12 22 36 30

   * - level
     - signal routing
     - supply
     - abstract (LEF)
   * - tile
     - M1 to M5
     - M1 and M2 rails, and M5 straps of 0.12 um at a 5.4 um pitch, which
       are the tile's supply pins
     - signal pins on M4 (operands, west edge) and M5 (south edge, and
       ``scan_out`` on the north edge), M1 to M5 blocked over the whole tile
   * - top
     - M1 to M7, with the clock trunk and H-tree on M6 and M7, and over
       the tiles the inner columns' operand wires on M6 and the accumulator
       and job wires on M7
     - M1 and M2 rails and M5 straps in the strip, channels and ring. M8
       straps of 1.5 um alternate VDD and VSS every 2.5 um, and M9 straps
       of 2 um alternate every 4 um, both over the whole die.
     - signal pins on M4, M5 and M6, supply pins on M9 under the bumps,
       M1 to M9 blocked over the whole die

The chip connects to the macro only at its edge pins and its bumps. No chip
wire may cross the macro on any layer up to M9.

Clock
-----

``clk`` is the only clock and is used on its rising edge. It runs at 893 ps
in functional mode and at 10 ns in scan shift, on the same pin. The
accelerator's clock spine should land at the south-west corner, next to the
pin.

A port budget counts from the mean clock arrival at the top's registers,
not from the clock pin. The published latency is the sign-off command's own
mean over the top's registers. How far the fabric's registers may be clocked
from that mean is set by each stream's slack, and is given in section Port
budgets.

.. list-table::
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - figure
     - SS
     - TT
     - FF
     - run
   * - mean clock arrival at the top's registers
     - 413 ps (500 planned)
     - 315 ps
     - 263 ps
     - ``release_1``
   * - port registers, largest distance from the mean
     - 17.9 ps (at most 44.65)
     - not recorded
     - not recorded
     - ``release_1``
   * - mean on the flow's parasitics, from which the views' comparison
       counts
     - 410.2 ps
     - not measured
     - 258.5 ps
     - ``release_1``

The Liberty views count their arcs from the clock pin, with the clock tree in
the arc, so a chip timed with the views needs no latency figure. The latency
serves to plan the fabric's clock and to read the budgets below.

Port budgets
------------

The budgets are the ports' maximum input and output delays, counted from the
latency above. The ready signal of a stream takes its stream's figure. The
minimum delay of all ports is 0. The constraints assume that each input is
driven by a ``BUFx4_ASAP7_75t_R`` and that each output drives 4 fF.

The operand streams are registered only in the tiles. ``op_data`` and
``op_valid`` run from the top's ports to tile registers, and each
``op_ready`` leaves a tile register and reaches the top's port with no
register at the top. Up to 100 ps of top wiring on these paths is inside the
top's share. The column scan chains start and end at tile flops, and every
other port meets a register in the south strip.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 12 20 20

   * - stream
     - ports
     - budget
     - left inside the macro
     - setup slack at SS, inputs and outputs
     - hold slack at FF, inputs and outputs
   * - operand
     - ``op_data``, ``op_valid``, ``op_ready``
     - 400 ps
     - 466 ps
     - 19.3 and 92.9 ps
     - 20.8 and 85.8 ps
   * - command
     - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - 360 ps
     - 506 ps
     - 18.5 and 189.8 ps
     - 21.4 and 66.8 ps
   * - result
     - ``res_*``
     - 445 ps
     - 421 ps
     - 21.3 and 142.5 ps
     - 20.8 and 28.3 ps
   * - other
     - ``rst_n``, ``busy``, ``cmd_error``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 446.5 ps
     - 419.5 ps
     - 87.2 and 26.6 ps
     - 33.9 and 42.0 ps
   * - all ports in ``shift``
     - all
     - 3 ns
     - about 7 ns
     - +4,854 ps for the whole macro (``release_1``)
     - not recorded by mode

What is left inside the macro is the period less 27 ps of setup uncertainty
and the budget. The slacks of the three streams are the routed top's worst
port against these budgets, timed on the layout's own parasitics without
derates by the views' comparison in ``release_1``. The sign-off command's
figures for the whole macro, with its derates and its own extraction, are
+6.1 ps of setup at SS and +5.5 ps of hold at FF in release 1.1
(``release_1_1``), and +6.0 and +5.2 ps in release 1.0 (``release_1``).

Fabric clock offset
~~~~~~~~~~~~~~~~~~~

The budgets and slacks above assume a fabric register clocked exactly at the
mean latency, with no clock-to-output delay on the inputs and no hold time on
the outputs, because every minimum port delay is 0. A fabric register clocked
t ps after the mean (t is negative when it is clocked earlier) uses up slack as
follows, where d is its own minimum clock-to-output delay plus the wire to the
port, and h is its hold time.

- Hold at an input holds while t + d is at least minus the input's hold slack
  at FF. An input register may thus be clocked that slack plus d early, and
  any amount late as far as hold goes.
- Hold at an output holds while t + h is at most the output's hold slack at
  FF. An output's capturing register may thus be clocked that slack less h
  late, and any amount early as far as hold goes.
- Setup is the budget itself. The input budget covers t plus the fabric's
  maximum clock-to-output and wire, and the output budget covers the wire and
  the fabric's setup time less t.

The block therefore guarantees its hold within these offsets of the mean at
FF, with d = 0 and h = 0. For a fabric clocked anywhere within 50 ps of the
mean, which release 1.0's note asked for, the last column gives what the
fabric must add itself.

.. list-table::
   :header-rows: 1
   :widths: 14 22 20 22 22

   * - stream
     - ports
     - hold slack at FF, inputs and outputs
     - fabric clock allowed, inputs early and outputs late
     - for 50 ps either side
   * - operand
     - ``op_data``, ``op_valid`` in, ``op_ready`` out
     - 20.7 and 85.7 ps
     - 20.7 ps early, 85.7 ps late
     - d at least 29.3 ps at the inputs
   * - command
     - ``cmd_data``, ``cmd_valid`` in, ``cmd_ready`` out
     - 21.4 and 71.7 ps
     - 21.4 ps early, 71.7 ps late
     - d at least 28.6 ps at the inputs
   * - result
     - ``res_ready`` in, the other ``res_*`` out
     - 20.8 and 28.1 ps
     - 20.8 ps early, 28.1 ps late
     - d at least 29.2 ps at ``res_ready``, and 21.9 ps plus h of extra
       delay on the result wires, or a capturing register clocked at most
       28.1 ps less h after the mean
   * - other
     - ``rst_n``, ``scan_en``, ``scan_in`` in, ``busy``, ``cmd_error``,
       ``scan_out`` out
     - 33.9 and 45.5 ps
     - 33.9 ps early, 45.5 ps late
     - d at least 16.1 ps at the inputs

The slacks are those of the release 1.1 top's FF Liberty view, rounded
down to 0.1 ps. The views' comparison in ``release_1_1`` times the routed
layout on its own parasitics without derates, and the fabric offsets check
moves each port's slack there by the view's difference from the layout (run
``spare_checks_1``). Release 1.4 corrected the late figures of the operand,
command and result streams from the layout's 85.8, 71.9 and 28.3 ps to the
view's 85.7, 71.7 and 28.1 ps, because a chip times the block by its views,
and the view's early clock-to-output at ``op_ready[11]``, ``cmd_ready`` and
``res_data[19]`` is 0.10 to 0.15 ps earlier than the layout's. Release 1.0's
slacks differ by at most 5.1 ps, at ``cmd_ready``, whose register the ECO's
new cells also load (``release_1``: 66.8 ps, and 42.0 ps for the other
outputs, on the layout). Timing the chip with the Liberty views shows all
of this directly, since their arcs count from the clock pin.

Power
-----

VDD and VSS reach the macro through bumps on M9. The bumps of each rail stand
on a 50 um grid, with VSS 25 um north of VDD in the same columns. The columns
at x = 153.848 and 203.848 stand over the two SRAMs, so that a VDD and a VSS
bump stand over each. Each 16 um pad lands on one or two M9 straps of its
rail, and the grid stacks down through M8 to the tiles' M5 straps and to the
strip. The power grid script writes each bump's rail, place and pad size to
``build/boucle_mme/bumps.csv``, and the top's LEF has one supply port for
each bump.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - bump grid
     - VDD
     - VSS
   * - pad
     - 16 um
     - 16 um
   * - columns (x)
     - 53.848 to 303.848 um, 6 at a 50 um pitch
     - the same
   * - rows (y)
     - 18.104 to 418.104 um, 9 at a 50 um pitch
     - 43.104 to 393.104 um, 8 at a 50 um pitch
   * - bumps
     - 54
     - 48
   * - feed points of the IR check (three along each strap under a pad)
     - 297
     - 240

Static IR drop is limited to 3% of the supply in all, shared as 0.5% in a
tile and 2.5% in the top, because the drops of the two levels add. The
top's check counts each tile as drawing the power of its sign-off run and
feeds each rail at the points above.

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - figure
     - limit
     - measured
     - run
   * - static IR drop in a tile
     - 0.5%
     - 0.28% (1.96 mV)
     - ``release_1``
   * - static IR drop in the top
     - 2.5%
     - 1.73% (12.1 mV; the report gives one figure for both rails)
     - ``release_1``
   * - static IR drop of both levels
     - 3%
     - about 2.0%, the sum of the two rows above
     - from the rows above
   * - power at TT in the workload run, one tile
     -
     - 12.11 mW
     - ``release_1``
   * - power at TT in the workload run, whole macro
     -
     - 227.7 mW, the 16 tiles and both SRAMs included
     - ``release_1``

Reset
-----

``rst_n`` is synchronous and active low, and it is the only reset. It must be
low for at least 8 cycles, with ``clk`` running. The top registers it once
and each tile once more, so a transfer offered in the first two cycles of a
reset may be taken and then lost. A reset abandons every job, held packet and
partial.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - ports
     - from the third cycle with ``rst_n`` low
     - after ``rst_n`` rises
   * - ``cmd_ready``
     - low
     - high from the second cycle with ``rst_n`` high. A packet offered in
       the first or second such cycle is taken at the end of the second.
   * - ``op_ready[15:0]``
     - low
     - low until the tile's first job, 2 cycles after its job pulse at the
       earliest
   * - ``res_valid``
     - low
     - low until the first result
   * - ``busy``, ``cmd_error``
     - low
     - low until a packet is taken
   * - ``res_data``, ``res_block``, ``res_row``, ``res_job``, ``res_last``
     - no meaning while ``res_valid`` is low
     - the same
   * - ``op_data``, ``op_valid``, ``cmd_data``, ``cmd_valid``,
       ``res_ready``
     - not taken
     - taken by the handshakes
   * - ``scan_en``
     - low
     - low

After reset the engine uses all 16 tiles, has no job in flight and gives the
next job parity 0. The cycles at the ports are in the Boucle-MME interface,
section Reset.

Errors and CLEAR
----------------

``cmd_error`` rises when an illegal packet leaves the command register, and
the packet is dropped with no other effect. In release 1.0 the flag stays
high until reset. Release 1.1 adds CLEAR (opcode 3, all other bits ignored),
which leaves the register at the next edge like a NOP and clears the flag at
that edge, so software can clear an error while jobs run. A CLEAR waits
behind a held packet as any packet does, and the flag reads low from the
second cycle after the CLEAR is taken until an illegal packet sent later
leaves the register. The Boucle-MME interface, section Clearing an error,
gives every case.

From release 1.4 a JOB or CONFIG taken while ``cmd_error`` is high is
dropped, and the next CLEAR ends the dropping (the Boucle-MME interface,
section Packets after an error). After an error the driver must therefore
send a CLEAR before it sends more jobs, and the operand fabric must follow
the rule too (section Release 1.4). Releases 1.1 to 1.3 run those packets,
so a driver that goes on sending jobs after an error without a CLEAR gets
their results there and none from release 1.4.

Release 1.0 takes opcode 3 as illegal. Software that must run on both can
tell them apart: a CLEAR sent with the flag low leaves it low on release 1.1
and raises it on release 1.0. The two releases have the same ports, pins,
views' pin lists, clock latency and budgets, and their layouts differ only
in the cells of the ECO (section Hand-off views).

Scan
----

The design has full scan with 10 chains, ``scan_in[i]`` to ``scan_out[i]``,
placed as the pin table gives. In ``shift`` mode ``scan_en`` is high, the
clock runs at 10 ns, the clock gates are open through their SE pins, and
all ports have the 3 ns budget. Capture cycles with ``scan_en`` low are the
functional paths, timed at 893 ps. ``scan_en`` itself is timed only in
``shift`` mode, so the cycles around a change of ``scan_en`` must run at the
10 ns period. After a scan test the engine must be reset before functional
use, because the shift leaves every control register in an arbitrary state.

.. list-table::
   :header-rows: 1
   :widths: 16 54 30

   * - chains
     - path
     - flops
   * - 2c and 2c + 1
     - the four tiles of column c from south to north, one tile chain each,
       and back down the ring or channel beside the column
     - 9,912 or 9,908 each (four tile chains of 2,478 or of 2,477)
   * - 8 and 9
     - the strip's flops, stitched by place
     - 4,675 and 4,446

The chain lengths come from the project's scan flush check in
``release_1``, which shifts 256 bits through every chain of the routed
netlists with no wrong bit.

The kit's scan flop has an inverting output only (QN), so the data inverts at
every flop of a chain, and buffers and inverters on the returns add to the
count. Whether a chain inverts from end to end therefore depends on its
stitched netlist, and a pattern generator must take each chain's inversions
from it. The scan flush check lists each chain's flops and inversions in
``build/own_checks/scan_flush.rpt``.

Release 1.1 figures
-------------------

Release 1.1's top is release 1.0's with the ECO's 17 cells added and one
removed, so its figures are release 1.0's but for these, from the sign-off
command's runs of the two releases and the own checks on them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``release_1``
     - ``release_1_1``
     - limit
   * - setup slack at SS, whole macro
     - +6.0 ps
     - +6.1 ps
     - 0
   * - hold slack at FF, whole macro
     - +5.2 ps
     - +5.5 ps
     - 0
   * - flat timing, setup at SS and hold at FF
     - +12.8 and +2.7 ps
     - +12.6 and +2.5 ps
     - 0
   * - placed cells of the top
     - 39,127
     - 39,143
     -
   * - hold slack at FF of ``cmd_ready`` and the other outputs, on the
       layout by the views' comparison
     - 66.8 and 42.0 ps
     - 71.9 and 45.5 ps
     - 0
   * - IR drop of the top, power at TT, clock latency, skew, Vt mix
     - as in the tables above
     - the same
     -

Release 1.2
-----------

Release 1.2 is a second pair of hard macros with release 1.1's ports, pin
places, outline (357.696 x 449.55 um, tiles of 74.52 um), function and
registers, implemented for an 800 ps clock. A chip takes either release 1.1
or release 1.2, not both in one socket: their Liberty views differ. Its views
are built by ``make views-1.2`` into ``build/views_1.2/mme_tile`` and
``build/views_1.2/boucle_mme``, with the same files and manifests as release
1.1's, and its sign-off configurations are ``signoff/mme_tile_1250.toml`` and
``signoff/boucle_mme_1250.toml``.

``clk`` runs at 800 ps in functional mode and 10 ns in scan shift. The port
budgets stay in picoseconds, because they are the fabric's share and do not
shrink with the period, and the ports without a stream of their own take
half the period.

.. list-table::
   :header-rows: 1
   :widths: 14 24 10 12 20 20

   * - stream
     - ports
     - budget
     - left inside the macro
     - setup slack at SS, inputs and outputs
     - hold slack at FF, inputs and outputs
   * - operand
     - ``op_data``, ``op_valid``, ``op_ready``
     - 400 ps
     - 373 ps
     - 27.1 and 62.8 ps
     - 11.4 and 52.9 ps
   * - command
     - ``cmd_data``, ``cmd_valid``, ``cmd_ready``
     - 360 ps
     - 413 ps
     - 19.9 and 148.5 ps
     - 24.4 and 71.0 ps
   * - result
     - ``res_*``
     - 445 ps
     - 328 ps
     - 27.8 and 70.0 ps
     - 14.6 and 48.4 ps
   * - other
     - ``rst_n``, ``busy``, ``cmd_error``, ``scan_en``, ``scan_in``,
       ``scan_out``
     - 400 ps
     - 373 ps
     - 33.9 and 74.8 ps
     - 33.1 and 49.4 ps
   * - all ports in ``shift``
     - all
     - 3 ns
     - about 7 ns
     - see section Release 1.2 figures below
     - not recorded by mode

The slacks are the grade top's worst port of each stream against these
budgets, timed by the views' comparison on the layout's own parasitics
without derates (``build/views_1.2/work/boucle_mme/compare``), on the layout
of ``boucle_mme_1250_layout_4``, which ``boucle_mme_1250_signoff_2`` signed
off. The mean clock arrival at the top's
registers, which the budgets count from, is 409.0 ps at SS and 256.6 ps at
FF on the same parasitics.

The grade's strip clock is balanced to the tile flops at SS, and its
operand inputs carry about half of release 1.1's hold cells, so its hold
slacks at FF, and with them the fabric clock offsets, differ from release
1.1's. With the rules of section Fabric clock offset (d the fabric's own
minimum clock-to-output and wire, h its hold time):

.. list-table::
   :header-rows: 1
   :widths: 14 28 26 32

   * - stream
     - hold slack at FF, inputs and outputs
     - fabric clock allowed, inputs early and outputs late
     - for 50 ps either side
   * - operand
     - 11.4 and 52.9 ps
     - 11.4 ps early, 52.9 ps late
     - d at least 38.6 ps at the inputs, h at most 2.9 ps at ``op_ready``
   * - command
     - 24.4 and 71.0 ps
     - 24.4 ps early, 71.0 ps late
     - d at least 25.6 ps at the inputs
   * - result
     - 14.6 and 48.4 ps
     - 14.6 ps early, 48.4 ps late
     - d at least 35.4 ps at ``res_ready``, and 1.6 ps plus h of extra
       delay on the result wires, or a capturing register clocked at most
       48.4 ps less h after the mean
   * - other
     - 33.1 and 49.4 ps
     - 33.1 ps early, 49.4 ps late
     - d at least 16.9 ps at the inputs, and 0.6 ps plus h at the outputs

Release 1.2 figures
~~~~~~~~~~~~~~~~~~~

The grade's figures beside release 1.1's, from the release run of both
products from a clean clone, ``release_1_2`` (commit a241142), whose
figures equal those of the grade's record runs (``mme_tile_1250_signoff_2``,
``boucle_mme_1250_signoff_2``) and of the own checks on the same layouts
(``grade_own_checks_1``).

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - ``release_1_1``
     - release 1.2
     - limit
   * - period in ``func``
     - 893 ps
     - 800 ps
     -
   * - setup slack at SS, whole macro
     - +6.1 ps
     - +9.8 ps
     - 0
   * - hold slack at FF, whole macro
     - +5.5 ps
     - +1.4 ps
     - 0
   * - flat timing, setup at SS and hold at FF
     - +12.6 and +2.5 ps
     - +14.6 and +5.8 ps
     - 0
   * - mean clock arrival at the top's registers, SS / TT / FF
     - 413 / 315 / 263 ps
     - 415.6 / 318.3 / 266.2 ps
     -
   * - setup slack in ``shift`` at SS, whole macro
     - +4,854 ps
     - +5,564 ps
     - 0
   * - port registers, largest distance from the mean at SS
     - 17.9 ps
     - 9.6 ps
     - 40 ps
   * - clock insertion and skew across the hierarchy at SS
     - 463.0 and 33.9 ps
     - 465.9 and 38.0 ps
     - 595 and 100 ps
   * - static IR drop of the top (SRAMs at 8 and 9 mW)
     - 1.73%
     - 1.93% VDD, 1.96% VSS
     - 2.5%
   * - power at TT, workload, whole macro
     - 227.7 mW
     - 257.8 mW
     -
   * - placed cells of the top, cells of all levels
     - 39,143 and 280,993
     - 35,028 and 277,167
     -
   * - Vt mix of the tile and the top, SLVT / RVT
     - 3.1 / 90.3% and 5.3 / 88.3%
     - 7.1 / 79.7% and 7.5 / 84.6%
     - at most 28 / at least 35%

Release 1.3
-----------

Release 1.3 is release 1.1 laid out again at both levels with clusters of
spare cells, so that a small fix after tape-out can be made in the metal and
via layers alone. Its function, ports, pin places, outline, constraints and
port budgets are release 1.1's, at 893 ps. Its clock trees and hold repair
are new, so its Liberty views differ from release 1.1's, and a chip that
takes it is timed with its own views. The levels are ``mme_tile_spares`` and
``boucle_mme_spares``, with the module names ``mme_tile`` and ``boucle_mme``.
The figures below come from the layouts of ``mme_tile_spares_layout_4`` and
``boucle_mme_spares_layout_13``. The Boucle-MME specification, section
Release 1.3: spare cells, gives the cluster, the rules for its placement and
the checks.

``make views-1.3`` builds the views of both levels from these layouts into
``build/views_1.3/mme_tile`` and ``build/views_1.3/boucle_mme``. They are the
files of section Hand-off views, with flat SDC views, one a mode and corner,
and a manifest. The sign-off configurations are
``signoff/mme_tile_spares.toml`` and ``signoff/boucle_mme_spares.toml``.

Spare map
~~~~~~~~~

A cluster is 19 cells in one row segment of about 9.2 um, and a position
below is the mean of its cell centres, in um, from the final DEF. Each tile
has 9 clusters on a 3 x 3 grid, given here in the tile's own frame.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - tile grid row
     - west
     - middle
     - east
   * - north
     - 6 at (13.19, 61.34)
     - 7 at (37.16, 61.50)
     - 8 at (61.54, 61.34)
   * - middle
     - 3 at (12.80, 37.07)
     - 4 at (37.36, 37.52)
     - 5 at (61.29, 36.95)
   * - south
     - 0 at (13.50, 13.11)
     - 1 at (37.19, 12.97)
     - 2 at (61.60, 12.91)

Tile 4r + c stands in tile row r and column c with its south-west corner at
x = 12.0 + 86.4c and y = 103.968 + 86.4r. The tiles of columns 2 and 3 are
mirrored about the vertical axis, so there a cluster stands at 74.52 less
the table's x.

The strip has 60 clusters in 4 grid rows at y = 12.56, 35.24, 57.91 and
80.59, each cluster within 0.2 um of its row. Each row numbers its 14
clusters outside the gap between the SRAMs from west to east, and its
cluster on the gap's centre line last. The grid points over the SRAMs move to
6 um beyond each SRAM's outer edge, except in the top row, where they move
into the band above the SRAMs. The x positions agree within 0.1 um from row
to row.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - x
     - row 0
     - row 1
     - row 2
     - row 3
   * - 8.4
     - 0
     - 15
     - 30
     - 45
   * - 32.3
     - 1
     - 16
     - 31
     - 46
   * - 56.2
     - 2
     - 17
     - 32
     - 47
   * - 80.1
     - 3
     - 18
     - 33
     - 48
   * - 104.0
     - 4
     - 19
     - 34
     - 49
   * - 127.9
     - 5
     - 20
     - 35
     - 50
   * - 139.5, west of the first SRAM
     - 6
     - 21
     - 36
     - 51 at (150.54, 88.74), above the first SRAM
   * - 178.8, the gap
     - 14
     - 29
     - 44
     - 59
   * - 218.2, east of the second SRAM
     - 7
     - 22
     - 37
     - 52 at (207.23, 88.69), above the second SRAM
   * - 229.9
     - 8
     - 23
     - 38
     - 53
   * - 253.8
     - 9
     - 24
     - 39
     - 54
   * - 277.7
     - 10
     - 25
     - 40
     - 55
   * - 301.5
     - 11
     - 26
     - 41
     - 56
   * - 325.5
     - 12
     - 27
     - 42
     - 57
   * - 349.3
     - 13
     - 28
     - 43
     - 58

A channel group is two BUFx4 and a TIELOx1 for repeater fixes on the long
tile wires. The 18 groups stand at the crossings of the channels between the
tiles and where each channel meets the ring, at the positions below (mean of
the three cell centres).

.. list-table::
   :header-rows: 1
   :widths: 24 19 12 12 12 21

   * - channel
     - west ring
     - x = 92.4
     - x = 178.4
     - x = 265.2
     - east ring
   * - north ring, y = 443.3
     -
     - 9
     - 10
     - 11
     -
   * - between tile rows 2 and 3, y = 357.4
     - 16 at x = 22.09
     - 6
     - 7
     - 8
     - 17 at x = 334.20
   * - between tile rows 1 and 2, y = 271.1
     - 14 at (24.08, 270.68)
     - 3
     - 4
     - 5
     - 15 at (333.51, 270.13)
   * - between tile rows 0 and 1, y = 184.6
     - 12 at (20.28, 181.03)
     - 0
     - 1
     - 2
     - 13 at (335.66, 181.48)

.. image:: images/boucle_mme_spares_map.png

The picture shows the routed top of ``boucle_mme_spares_layout_13`` with the
strip's clusters highlighted and numbered in green and the channel groups as
yellow dots with their numbers. ``make spare-picture`` draws it from the
final DEF.

A metal-only fix
~~~~~~~~~~~~~~~~

A fix takes the spares nearest its logic and changes only metal and vias.
Spare inputs are taken off their tie net and onto the fix's signals, and
spare outputs drive the new loads. A spare flop keeps its clock, scan enable
and place in its chain, and since the scan flop has only QN, a spare inverter
gives its true output. A fix in the tile changes all 16 copies, because they
are one layout. The Boucle-MME specification, section Release 1.3: spare
cells, subsection A metal-only fix, works through an example with four
spares. The fix lists the spares that it used in a file under ``eco/``, one
instance name a line, and the spare check of the fixed layout reads that
list with ``--used`` for the top's spares and ``--tile-used`` for the tile's.

Scan chains
~~~~~~~~~~~

The spare flops are stitched into the chains with the other flops, so every
chain is longer than in release 1.1 (section Scan). Each tile chain gains 9
and each column chain at the top 36. The strip's 120 spare flops are all on
chain 8, because they share the ungated clock net, which the stitching takes
as one branch.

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
     - 9,912 and 9,908
     - 9,948 and 9,944
   * - top, 8 and 9 (the strip)
     - 4,675 and 4,446
     - 4,647 and 4,594

Release 1.3's lengths come from the spare check on
``boucle_mme_spares_layout_13``, which reads the tile of
``mme_tile_spares_layout_4`` and traces each chain of the final netlists
through buffers, inverters and hold cells
(``build/own_checks_boucle_mme_spares/spare_check.rpt``), and the scan
flush check shifted 256 bits through every chain of both levels on the same
layouts (``spares_own_checks_1``). The spare flops invert through QN
like the others, so a pattern generator still takes each chain's inversions
from its stitched netlist.

Clock and fabric clock offset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.3's mean clock arrival at the top's registers, on the layout's own
parasitics without derates as the views' comparison times it, is 392.54 ps
at SS and 243.46 ps at FF. Release 1.1's at FF on the same terms is
258.52 ps, so release 1.3's strip clocks 15.1 ps earlier at FF. The port
budgets count from release 1.3's own mean.

The table gives each stream's hold slack at FF with d = 0 and h = 0 (section
Fabric clock offset), inputs early and outputs late. The floor is release
1.1's published offsets, as corrected in release 1.4 to its views' figures,
and the fabric offsets check fails below it. A
fabric clocked at release 1.1's mean stands 15.1 ps after release 1.3's, so
counted from there each input gains 15.1 ps of early room and each output
loses as much of its late room. The figures are the layout's, timed by the
views' comparison, and the views give the same within 0.2 ps.

.. list-table::
   :header-rows: 1
   :widths: 12 18 18 18 34

   * - stream
     - floor
     - from release 1.3's mean
     - from release 1.1's mean
     - for 50 ps either side of release 1.3's mean
   * - operand
     - 20.7 and 85.7 ps
     - 26.2 and 127.0 ps
     - 41.3 and 111.9 ps
     - d at least 23.8 ps at the inputs
   * - command
     - 21.4 and 71.7 ps
     - 66.3 and 131.9 ps
     - 81.4 and 116.9 ps
     - nothing
   * - result
     - 20.8 and 28.1 ps
     - 56.0 and 55.3 ps
     - 71.0 and 40.2 ps
     - h at most 5.3 ps at the result outputs
   * - other
     - 33.9 and 45.5 ps
     - 58.0 and 84.6 ps
     - 73.0 and 69.5 ps
     - nothing

For 50 ps either side of release 1.1's mean, the operand inputs need d of at
least 8.7 ps, and the result outputs need 9.8 ps plus h of extra delay on
the result wires, or a capturing register clocked at most 40.2 ps less h
after that mean. The command and other streams need nothing. The figures
come from the fabric offsets check on ``build/views_1.3``, built from the
two layouts above
(``build/own_checks_boucle_mme_spares/fabric_offsets.rpt``).

Release 1.3 figures
~~~~~~~~~~~~~~~~~~~

The sign-off figures of release 1.3 beside release 1.1's, in the form of
section Release 1.2 figures:

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - figure
     - release 1.1 (``release_1_1``)
     - release 1.3
   * - setup slack at SS and hold slack at FF, tile
     - +40.3 and +8.6 ps
     - +39.1 and +7.3 ps
   * - setup slack at SS and hold slack at FF, whole macro
     - +6.1 and +5.5 ps
     - +19.5 and +8.8 ps
   * - setup slack in ``shift`` at SS, tile and whole macro
     - +6,624 and +4,854 ps
     - +6,647 and +4,972 ps
   * - mean clock arrival at the top's registers, SS / TT / FF
     - 413 / 315 / 263 ps
     - 399.7 / 304.5 / 253.4 ps
   * - skew of the top's registers and of its port registers
     - 31.0 ps (release 1.0), port registers not recorded
     - 26.0 and 15.4 ps
   * - static IR drop of the tile and the top (the top's estimated with the
       SRAMs at 8 mW)
     - 0.28% and 1.73%
     - 0.242% and 1.75%
   * - power at TT, workload, tile and whole macro
     - 12.11 and 227.7 mW
     - 12.28 and 231.3 mW
   * - placed cells of the tile and the top
     - 18,012 and 39,143
     - 18,341 and 40,539
   * - Vt mix of the tile and the top, SLVT / RVT
     - 3.1 / 90.3% and 5.3 / 88.3%
     - 3.7 / 88.9% and 6.4 / 88.5%
   * - flat timing, setup at SS and hold at FF
     - +12.6 and +2.5 ps
     - +16.8 and +7.2 ps
   * - clock insertion and skew across the hierarchy at SS
     - 463.0 and 33.9 ps
     - 442.9 and 32.6 ps

These are the figures of the release run from a clean clone of 2859443
(``release_1_3``, ``runs/release_1_3.rst``), which signed off both levels
with the release bars in one sequence and equal those of the record runs in
the checkout (``mme_tile_spares_signoff_3``, ``boucle_mme_spares_signoff_1``
and ``_2``). Flat timing, insertion and skew are the own check's on the
sign-off's export of each layout; on the flow's extraction
(``spares_own_checks_1``) they read +22.2 ps, 444.2 ps and 33.7 ps. Release
1.1's run does not record the skew of the top's registers, so that figure is
release 1.0's (``release_1``).

Release 1.4
-----------

Release 1.4 is a metal-only fix on release 1.3's routed top. It drops the
JOB and CONFIG packets that follow an illegal packet until a CLEAR, and is
otherwise release 1.3 in function, ports, pins, outline, constraints and
budgets, at 893 ps. The fix wires four spare cells of the strip into the
command decoder, and the base layers and the tile are release 1.3's. The
levels are release 1.3's tile, ``mme_tile_spares``, and the fixed top,
``boucle_mme_metal``, with the module names ``mme_tile`` and
``boucle_mme``. ``make views-1.4`` builds their views into
``build/views_1.4/mme_tile`` and ``build/views_1.4/boucle_mme``, the tile's
from the same layout as release 1.3's. The top's sign-off configuration is
``signoff/boucle_mme_metal.toml``. The Boucle-MME specification, section
Release 1.4: commands after an error, gives the change to the decoder and
the spares that it uses.

Commands after an error
~~~~~~~~~~~~~~~~~~~~~~~

A JOB or CONFIG whose handshake sees ``cmd_error`` high is dropped. It
leaves the command register at the next edge, as an illegal packet does,
gets no operand beats and no results, and leaves A as it was. NOP and CLEAR
behave as in release 1.1, and the CLEAR ends the dropping. The Boucle-MME
interface, section Packets after an error, gives the rule and its cases.

The operand fabric must apply the same rule at the port, sampling
``cmd_error`` at the edge that takes the packet. It sends no beats for a
JOB taken with the flag high, and for a CONFIG so taken it keeps splitting
over the previous A. A fabric written for release 1.3 does neither and
falls out of step. For example, after an illegal packet the driver sends
JOB P (B = 4, G = 3), then a CLEAR and JOB Q. P is dropped, so Q is the
next job that the engine admits. A fabric that offers P's beats to tile 0
has them taken as Q's, Q's results come out wrong under a valid tag, and
tile 0 stays out of step until reset. In the same way a dropped CONFIG 5
leaves A at its previous value (16 after reset), while such a fabric would
split the next job over 5 tiles.

Pins, budgets and timing
~~~~~~~~~~~~~~~~~~~~~~~~

Nothing changes at the pins. The ports, pin places and order, outline and
port budgets are release 1.3's. The top's LEF in the views of release 1.4
(``make views-1.4``) is byte for byte that of release 1.3's
(``make views-1.3``), and their flat SDC views differ only in the comment
that names the layout. The clock trees are release 1.3's too, and so is the
mean clock arrival at the top's registers (392.54 ps at SS and 243.46 ps at
FF in the views' comparison of both releases). The fix touches no clock,
port buffer or port path, but the flag's QN net, through whose inverter
the ``cmd_error`` output is driven, now feeds three more gate inputs and a
wire to the spare cluster. The ``cmd_error`` output therefore moves inside its budget of
446.5 ps:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``cmd_error`` output
     - release 1.3
     - release 1.4
     - limit
   * - setup slack at SS
     - 136.7 ps
     - 91.2 ps
     - 0
   * - hold slack at FF
     - 86.1 ps
     - 100.2 ps
     - 0

The figures are the layout flow's timing of each top on its own extraction
(``make metal-paths``, reports
``build/boucle_mme_metal/reports/changed_paths_1.3_slow.txt``, ``_fast.txt``
and the same for 1.4). In the same reports the worst setup slack of the
whole top at SS stays at 16.6 ps and its worst hold slack at FF at 8.7 ps.
The views' comparison of each release reads the same ``cmd_error`` slacks
within 0.1 ps. A chip that takes release 1.4 is timed with its own views.

Masks
~~~~~

The fix changes nine masks: the metals M1 to M5 and the vias V1 to V4 (the
own check ``gds_compare`` on release 1.4 against release 1.3's top). Every
layer below M1, the cell boundaries and die area, M6, M7, V5, V6 and the
power layers M8, M9, V7 and V8 are unchanged, as are every placed cell and
the tile's GDS. A chip that carries release 1.3 takes release 1.4 with new
masks for those nine layers alone.

Fabric clock offsets against release 1.3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each stream's hold slack at FF with d = 0 and h = 0 (section
Fabric clock offset), inputs early and outputs late, as the layout and as the
views give it, each counted from the release's own mean clock arrival. The
figures come from the fabric offsets check (``make own-fabric-offsets``) on
the views of release 1.3 (``make views-1.3``) and of release 1.4
(``make views-1.4``), reports
``build/own_checks_boucle_mme_spares/fabric_offsets.rpt`` and
``build/own_checks_boucle_mme_metal/fabric_offsets.rpt``.

.. list-table::
   :header-rows: 1
   :widths: 14 10 12 24 24 16

   * - stream
     - side
     - floor
     - release 1.3, layout / view
     - release 1.4, layout / view
     - worst port
   * - operand
     - early
     - 20.7 ps
     - 26.25 / 26.25 ps
     - 26.25 / 26.25 ps
     - ``op_data[1222]``
   * - operand
     - late
     - 85.7 ps
     - 127.00 / 126.86 ps
     - 127.00 / 126.86 ps
     - ``op_ready[15]``
   * - command
     - early
     - 21.4 ps
     - 66.35 / 66.35 ps
     - 66.36 / 66.36 ps
     - ``cmd_data[17]``
   * - command
     - late
     - 71.7 ps
     - 131.91 / 131.76 ps
     - 132.03 / 131.88 ps
     - ``cmd_ready``
   * - result
     - early
     - 20.8 ps
     - 55.95 / 55.95 ps
     - 55.95 / 55.95 ps
     - ``res_ready``
   * - result
     - late
     - 28.1 ps
     - 55.26 / 55.13 ps
     - 55.26 / 55.13 ps
     - ``res_data[78]``
   * - other
     - early
     - 33.9 ps
     - 57.95 / 57.95 ps
     - 57.95 / 57.95 ps
     - ``scan_in[1]``
   * - other
     - late
     - 45.5 ps
     - 84.60 / 84.44 ps
     - 84.60 / 84.44 ps
     - ``scan_out[8]``

No figure moves by more than 0.12 ps (``cmd_ready``), and every stream keeps
its worst port. The one port that moves further is ``cmd_error`` in the
other stream, whose hold slack at FF rises from 86.14 to 100.24 ps on the
layout. It was not the stream's worst in release 1.3 either, so the other
stream's late offset stays at ``scan_out[8]``. Counted from release 1.1's
mean, and for 50 ps either side of either mean, the offsets and what the
fabric must add are therefore those of section Release 1.3, subsection
Clock and fabric clock offset, within the same 0.12 ps.

Release 1.5
-----------

Release 1.5 is the engine with twelve tiles in a 4 x 3 array,
``boucle_mme_12``, for parts that need a smaller engine. It has release
1.4's function and rules at every port, release 1.3's tile as that was
released, and the constraints, budgets, layers and pin sides of the
sixteen-tile engine at 893 ps. Its cell, LEF macro and Liberty cell are
named ``boucle_mme_12``, so that a chip can carry it beside ``boucle_mme``.
The levels are release 1.3's tile, ``mme_tile_spares``, and the top,
``boucle_mme_12``. ``make views-1.5`` builds their views into
``build/views_1.5/mme_tile`` and ``build/views_1.5/boucle_mme_12``, the
tile's from the same layout as release 1.3's, and the top's files are named
``boucle_mme_12.gds``, ``boucle_mme_12_ss.lib`` and so on. The top's sign-off
configuration is ``signoff/boucle_mme_12.toml``. The Boucle-MME
specification, section Release 1.5: the twelve-tile derivative, gives its
rates, floorplan and clock tree, and the Boucle-MME interface, section
Release 1.5: the twelve-tile engine, its ports.

Outline and pins
~~~~~~~~~~~~~~~~

The die is 357.696 x 363.150 um (129,897 um2), one tile row and channel
(86.4 um) shorter than the sixteen-tile engine's, with the same width, ring,
strip, SRAMs and bumps. Pin places are in um from the south-west corner, in
the layout of the release run and in the top's LEF.

.. list-table::
   :header-rows: 1
   :widths: 32 10 10 12 36

   * - ports
     - edge
     - layer
     - pins
     - place
   * - ``op_*`` of tiles 0, 4, 8 (column 0)
     - west
     - M4
     - 390
     - at the tile's row
   * - ``op_*`` of tiles 1, 5, 9 (column 1)
     - west
     - M6
     - 390
     - at the tile's row, crossing the column 0 tile
   * - ``op_*`` of tiles 2, 6, 10 (column 2)
     - east
     - M6
     - 390
     - at the tile's row, crossing the column 3 tile
   * - ``op_*`` of tiles 3, 7, 11 (column 3)
     - east
     - M4
     - 390
     - at the tile's row
   * - command, result, status, reset, scan
     - south
     - M5
     - 247
     - as in the sixteen-tile engine (section Pins)
   * - ``clk``
     - south
     - M5
     - 1
     - at the south-west corner, as in the sixteen-tile engine

The tiles' rows stand at y = 103.968, 190.368 and 276.768 um, as the
sixteen-tile engine's first three, so each operand pin of tiles 0 to 11 is
at the same place as in that engine. The south edge is the same, pin for
pin. Only ``op_*`` of tiles 12 to 15 and the north ring are gone.

Commands and throughput
~~~~~~~~~~~~~~~~~~~~~~~

A CONFIG takes A from 1 to 12, and reset sets 12. A CONFIG with A of 13 or
more is illegal: it sets ``cmd_error``, and every JOB and CONFIG after it is
dropped until a CLEAR, as in release 1.4 (interface, section Packets after
an error). A fabric that drives both engines must therefore send CONFIG 16
to neither or to the sixteen-tile one alone. The engine sustains 384 MACs a
cycle (32 a tile) on jobs that give every tile whole blocks, such as B = 48
at any G. Other jobs lose a little where a tile's share ends a few k-groups
into a block: the requirements' job of B = 64 and G = 512 gives 383.909
(specification, section Rates of the bench's runs).

Scan chains
~~~~~~~~~~~

There are ten chains, as in the sixteen-tile engine. Chains 0 to 7 run up
the columns: chain 2c + b enters tile c at ``scan_in[2c + b]`` and leaves
tile c + 8 at ``scan_out[2c + b]``, through tiles c, c + 4 and c + 8, with
7,461 flops for b = 0 and 7,458 for b = 1. Chains 8 and 9 are the strip's,
with 4,527 and 4,446 flops. Each chain shifts 256 bits through (own check
``scan_flush`` on release 1.5).

Clock and fabric clock offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The clock tree keeps the sixteen-tile tree's trunk and H-tree geometry with
its root on the middle row. Every leaf is 571.2 um of route from the pin,
one tile pitch less than in the sixteen-tile engine, so the clock arrives
earlier: the mean arrival at the top's registers is 372.11 ps at SS and
232.84 ps at FF in the views' comparison, against 392.54 and 243.46 ps in
release 1.4. A chip that carries both engines must balance its clock spine
to each engine's own arrival.

The fabric clock offsets of release 1.5 are computed from its own views
(own check ``fabric_offsets`` with no floor, report
``build/own_checks_boucle_mme_12/fabric_offsets.rpt``). Each is the
stream's worst hold slack at FF with d = 0 and h = 0 (section Fabric clock
offset), inputs early and outputs late, counted from release 1.5's own mean
arrival. No earlier release's floor applies, and each must be at least 0 ps.

.. list-table::
   :header-rows: 1
   :widths: 16 12 28 22 22

   * - stream
     - side
     - release 1.5, layout / view
     - worst port
     - release 1.4, layout
   * - operand
     - early
     - 33.28 / 33.28 ps
     - ``op_data[1364]``
     - 26.25 ps
   * - operand
     - late
     - 119.23 / 119.09 ps
     - ``op_ready[8]``
     - 127.00 ps
   * - command
     - early
     - 62.43 / 62.43 ps
     - ``cmd_data[27]``
     - 66.36 ps
   * - command
     - late
     - 134.12 / 133.98 ps
     - ``cmd_ready``
     - 132.03 ps
   * - result
     - early
     - 49.22 / 49.22 ps
     - ``res_ready``
     - 55.95 ps
   * - result
     - late
     - 53.66 / 53.63 ps
     - ``res_data[126]``
     - 55.26 ps
   * - other
     - early
     - 64.35 / 64.35 ps
     - ``rst_n``
     - 57.95 ps
   * - other
     - late
     - 85.19 / 85.01 ps
     - ``cmd_error``
     - 84.60 ps

The derivative's layout repairs hold against release 1.1's published floors
as releases 1.3 and 1.4 do, so every stream clears those floors when counted
from its own mean. Counted from release 1.1's mean (258.52 ps at FF), which
is 25.7 ps later, the result stream's late offset would read 27.98 ps
against release 1.1's 28.1 ps. The offsets of the table hold only from
release 1.5's own mean.

Power and IR drop
~~~~~~~~~~~~~~~~~

The bumps stand on the sixteen-tile engine's grid, which the SRAMs anchor,
over the smaller die: 42 VDD bumps in 6 columns (x = 53.848 to 303.848 um)
and 7 rows (y = 18.104 to 318.104 um), and 42 VSS bumps in the same columns
and 7 rows from y = 43.104 to 343.104 um, 16 um pads at a 50 um pitch. The
IR check feeds VDD at 231 points and VSS at 210, three along each strap
under a pad (``build/boucle_mme_12/bumps.csv``,
``signoff/boucle_mme_12.sources.toml``). The top's LEF has one supply port a
bump, as in the sixteen-tile engine.

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - figure
     - limit
     - measured
     - run
   * - power at TT in the workload, tiles and SRAMs included
     - 
     - 180.8 mW (SRAMs 8 mW each, estimate)
     - ``boucle_mme_12_signoff_2``
   * - static IR drop in the top
     - 2.5%
     - 1.75% (12.3 mV, estimate)
     - ``boucle_mme_12_signoff_2``
   * - static IR drop in a tile (release 1.3's)
     - 0.5%
     - 0.242%
     - ``release_1_4``
   * - static IR drop of both levels
     - 3%
     - about 2.0%, the sum of the two rows above
     - from the rows above

The worst VSS drop, 12.3 mV, is at tile 4 at (48.48, 227.628) um, the same
point and figure as in the sixteen-tile engine (``release_1_4``), because
each tile draws from the bumps over and beside it and tile 4 stands where it
did. The worst VDD drop is 11.9 mV at tile 3, against 12.1 mV at tile 15 in
the sixteen-tile engine.

What differs from the sixteen-tile engine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - item
     - ``boucle_mme`` (release 1.4)
     - ``boucle_mme_12`` (release 1.5)
   * - tiles, throughput
     - 16, 512 MACs a cycle
     - 12, 384 MACs a cycle
   * - die
     - 357.696 x 449.550 um
     - 357.696 x 363.150 um
   * - ``op_data``, ``op_valid``, ``op_ready``
     - 2,048, 16, 16 bits
     - 1,536, 12, 12 bits
   * - CONFIG range, reset value
     - 1 to 16, 16
     - 1 to 12, 12
   * - column chains
     - four tiles each
     - three tiles each
   * - mean clock arrival at SS / FF
     - 392.54 / 243.46 ps
     - 372.11 / 232.84 ps
   * - cell name
     - ``boucle_mme``
     - ``boucle_mme_12``

Estimates from the SRAM model
-----------------------------

The kit's ``fakeram_256x128`` has a typical timing view only and no layout.
The sign-off configuration takes each SRAM as drawing 8 mW,
and the constraints time its typical view at SS and FF with twice the cells'
derate (10% in place of 5%). The figures that rest on these assumptions are
estimates.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - figure
     - what it rests on
   * - the top's setup and hold at SS and FF on paths to and from the SRAMs
     - the typical view with the doubled derate
   * - static IR drop in the top (1.73%)
     - 8 mW for each SRAM
   * - power of the whole macro at TT (227.7 mW)
     - 16 mW for the two SRAMs
   * - DRC and LVS over the SRAMs
     - a black box in the GDS, with nothing inside checked

No port path passes through an SRAM, because every port meets a register in
a tile or in the strip. The port budgets' slacks and the Liberty views' port
arcs therefore do not rest on the SRAM's model, and neither do the tile's
figures.

Release 1.6
-----------

Release 1.6 is the one to integrate. It holds three pairs of hard macros,
each with the tile's drain buffer mended (the Boucle-MME specification,
section Release 1.6). Their cell, LEF macro and Liberty cell names are those
of the releases they mend (``boucle_mme``, ``boucle_mme_12`` and
``mme_tile``), so a chip carries one release 1.6 product in place of the
earlier one.

.. list-table::
   :header-rows: 1
   :widths: 24 26 26 24

   * - product
     - views (``make views-1.6``)
     - function and ports
     - outline and pins
   * - sixteen tiles, 1.12 GHz
     - ``build/views_1.6``
     - release 1.4's
     - release 1.4's
   * - twelve tiles, 1.12 GHz
     - ``build/views_1.6_12``
     - release 1.5's
     - release 1.5's
   * - sixteen tiles, 1.25 GHz
     - ``build/views_1.6_1250``
     - release 1.2's
     - 358.776 x 450.630 um, 1.08 um wider and taller than release 1.2's,
       with a 74.79 um tile, so its pins move with the tiles and the die edges

The spare clusters and channel groups of the two 1.12 GHz products are those
of releases 1.3 and 1.5, all unused, and they are fixed in place (section
Release 1.3 gives the map). The scan chains are those of the release that
each product mends, with the lengths of its own netlist.

Clock and fabric clock offsets
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The published latency of each product is the mean clock arrival at the
top's registers in its sign-off (Boucle-MME interface, section Clock latency
at the ports). The fabric clock offsets of the sixteen-tile product hold
release 1.1's floor (own check ``fabric_offsets``), and the twelve-tile
product's are published from its own views, as release 1.5's. Each is the
stream's worst hold slack at FF with d = 0 and h = 0 (section Fabric clock
offset), inputs early and outputs late, counted from the product's own mean
arrival on the layout's parasitics.

.. list-table::
   :header-rows: 1
   :widths: 16 10 24 24 26

   * - stream
     - side
     - sixteen tiles, layout / view
     - twelve tiles, layout / view
     - floor (sixteen tiles)
   * - operand
     - early
     - 29.3 / 29.3 ps
     - 29.8 / 29.8 ps
     - 20.7 ps
   * - operand
     - late
     - 120.0 / 120.0 ps
     - 112.9 / 112.9 ps
     - 85.7 ps
   * - command
     - early
     - 61.4 / 61.4 ps
     - 58.6 / 58.6 ps
     - 21.4 ps
   * - command
     - late
     - 121.2 / 121.1 ps
     - 116.7 / 116.6 ps
     - 71.7 ps
   * - result
     - early
     - 52.5 / 52.2 ps
     - 65.8 / 65.8 ps
     - 20.8 ps
   * - result
     - late
     - 58.0 / 57.9 ps
     - 57.8 / 57.7 ps
     - 28.1 ps

The grade's offsets are not computed, as for release 1.2. Its sign-off reads
+1.4 ps of hold at FF, at ``op_data[868]`` into tile 6, so its fabric may be
off the published latency by at most that much early at the operand inputs.
Its result outputs keep at least 54 ps of hold at FF.
