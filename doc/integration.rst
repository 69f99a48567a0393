Boucle-MME integration
======================

Boucle-MME is delivered as one hard macro, ``boucle_mme``, of 357.696 x
449.55 um in ASAP7. It contains sixteen copies of the hardened compute tile
``mme_tile`` (74.52 um square) in a 4 x 4 array and a south strip with the
top logic and two ``fakeram_256x128`` SRAMs. Signals use M1 to M7, and M8 and
M9 carry power. The die is derived in the Boucle-MME specification, section
Floorplan, and the ports and their rules are in the Boucle-MME interface.

Hand-off views
--------------

``make views`` takes the views of both levels from their routed databases
and writes them to ``build/views/mme_tile`` and ``build/views/boucle_mme``,
and ``make signoff`` builds them after the sign-off runs. Each folder holds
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
   * - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - the constraints with the mode fixed, generated from
       ``constraints/LEVEL.sdc``, which selects it from ``SIGNOFF_MODE``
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

Timed alone, the top's views agree with the routed top within 1.2 ps at every
port but one. At FF the view asks for 5.8 ps more hold at ``cmd_valid`` than
the layout needs, which errs on the safe side (run ``boucle_mme_views_1``).

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - ports
     - edge
     - layer and place
   * - ``op_*`` of tiles in columns 0 and 1
     - west
     - at the height of the tile's own pin, M4 for column 0 and M6 for
       column 1
   * - ``op_*`` of tiles in columns 2 and 3
     - east
     - as on the west, M6 for column 2 and M4 for column 3
   * - ``clk``
     - south-west corner
     - M5, on the south edge 6 um from the west edge
   * - ``cmd_*``, ``busy``, ``cmd_error``, ``rst_n``, ``scan_en``,
       ``scan_in[9:8]``, ``scan_out[9:8]``
     - south
     - M5, west of centre
   * - ``res_*``
     - south
     - M5, at the centre between the SRAMs
   * - ``scan_in[7:0]``, ``scan_out[7:0]``
     - south
     - M5, below each column's bottom tile and its chain returns

Clock
-----

``clk`` is the only clock and is used on its rising edge. It runs at 893 ps
in functional mode and at 10 ns in scan shift. The accelerator's clock spine
should land at the south-west corner, next to the pin.

Every port delay is counted from the mean clock arrival at the top's
registers, not from the clock pin. That latency is published for each
corner, and the fabric's registers on every stream must be clocked within
50 ps of it at each corner, so that the port budgets hold in the chip.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - corner
     - planned latency
     - measured latency
   * - SS
     - 500 ps
     - 407 ps, the mean at the top's own registers (sign-off run
       ``boucle_mme_signoff_3``); 412.8 to 453.2 ps over every flop of both
       levels (flat timing on the layout of commit 70dfe9a)
   * - FF
     -
     - mean not measured yet; 261.8 to 286.7 ps over every flop (flat
       timing on the layout of commit 70dfe9a)

The figure comes from flat timing on the routed top (``make own-flat-timing``,
which ``make signoff`` runs), with the clock propagated through the top's
tree and the tiles' trees. Its report, ``build/own_checks/flat_timing.rpt``,
gives for each mode and corner the range of clock arrival, counted from the
clock pin, at the strip's flops (the line ``func ss strip LOW to HIGH ps over
N flops``) and at each tile's flops. The latency to publish is the mean
arrival at the strip's flops, which lies in that range. The report prints
the range but not yet the mean, which must be added to it before a figure is
published. The SS figure above is the sign-off command's own mean for the
top's registers.

Reset and scan
--------------

``rst_n`` is synchronous and active low, and it is the only reset. It must be
low for at least 8 cycles. The engine registers it twice on its way to the
tiles, so transfers offered in the first two cycles of a reset may be lost.
The cycles at the ports around a reset are in the Boucle-MME interface,
section Reset.

The design has full scan with 10 chains, ``scan_in[i]`` to ``scan_out[i]``.

.. list-table::
   :header-rows: 1
   :widths: 20 50 30

   * - chains
     - path
     - flops
   * - 2c and 2c + 1
     - the four tiles of column c, south to north, and back down the ring
       or channel beside the column
     - 9,904 each (4 x 2,476)
   * - 8 and 9
     - the strip's own flops
     - 4,412 and 4,411

The kit's scan flop has an inverting output only, so the data inverts at
every flop of a chain, and a pattern generator must take each chain's
inversions from the stitched netlist. In shift mode ``scan_en`` is high
during shift, the clock gates are open through their SE pins, and every port
has 3 ns of input and output delay on the 10 ns clock. After a scan test the
engine must be reset before functional use, because the shift leaves every
control register in an arbitrary state.

Power
-----

VDD and VSS reach the top through bumps of 16 um on a 50 um grid for each
rail, with VSS 25 um north of VDD in the same columns. One column stands over
each SRAM, so that a VDD and a VSS bump stand over each. The bumps land on
the M9 straps, and the grid stacks down through M8 to the tiles' M5 straps
and to the strip. The locations are written by the floorplan step to
``build/boucle_mme/bumps.csv``.

Static IR drop is limited to 3% of the supply in all, shared as 0.5% in a
tile and 2.5% in the top, because the drops of the two levels add. The IR
check has not run yet. Its results rest on the figure of 8 mW for each SRAM
and will be estimates. The first power estimate is 0.1 to 0.15 W at TT
(Boucle-MME specification, section Power).

Port budgets
------------

The input and output delays of every port, in both modes, are in the
Boucle-MME interface, section Clock latency at the ports, and count from the
latency above. The constraints assume that every input is driven by a
``BUFx4_ASAP7_75t_R`` and that every output drives 4 fF. The operand streams
are registered only in the tiles: ``op_data`` and ``op_valid`` run from the
top's ports to tile registers, and each ``op_ready`` leaves a tile register
and reaches the top's port with no register at the top. Up to 100 ps of top
wiring on these paths is inside the top's budget. The column scan chains
start and end at tile flops, and every other port meets a register in the
south strip.
