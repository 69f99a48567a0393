boucle_mme_metal layouts 1 and 2
================================

Release 1.4's fix on release 1.3's routed top, ``boucle_mme_metal_layout_1``,
made by ``make metal-grt`` and then ``make metal-layout metal-final metal-gds
metal-compare`` at commit 455acb4, layout tools at 8 threads. Release 1.3's
layouts are those of the checkout, whose final DEFs equal ``release_1_3``'s.

Patch data
----------

The comparison of release 1.3's routed netlist with the synthesis of the
patched RTL (``scripts/metal_patch.py``, report ``metal_patch.txt``) found 80
registers with a new next state, 25 in the command decoder, 23 in the
splitter and 32 in the converter arbiter. A first draw of 8,192 values had
found 79: it left one of the arbiter's counter bits unchanged, because a JOB
taken with the flag high came up about a dozen times in it. The draw was
raised to 32,768 values, with the opcode, the splitter's state, the jobs in
flight and the packet register leaning to a waiting packet, and it finds all
80.

Among the nets that feed those registers, ``job_start`` is one net
(``_11144_``, an AND3 output with three loads), ``config_apply`` one net
(``_25451_``, an AND4 with one load), and the packet register's hold term
one net (``_27341_``, an AND4 feeding the AO32 whose other term is the
handshake). A copy of the netlist with each of the three gated by an AND
with ``cmd_error``'s QN (``_09121_``) matched the patched synthesis at every
register over a second draw, before any layout.

Global route
------------

The script took cluster 4, the nearest to the three nets' drivers, and wired
``spare_4_and2`` on ``job_start``, ``spare_4_ao22`` on ``config_apply`` and
``spare_4_nand2_0`` with ``spare_4_inv_0`` on the hold term. Its first run
stopped at the first spare input, since the spares and their tie nets carry
dont_touch against repair. The script now lifts the mark on the cell and its
tie net for the rewiring and sets it again.

The nets whose pins changed lost their wires: the three gated nets, the
three gate outputs, ``metal_packet_stay_n`` between the NAND2 and its
inverter, the flag's QN net and ``spare_4_tie_net``, 9 in all
(``metal_changed_nets.txt``). The incremental global route took 0.6 s and
stored no congestion marker, so it found no overflow. A congestion report
written there would have held release 1.3's markers from the database, so
the script writes none since layout 2. The router's lines are in
``tools/logs/boucle_mme_metal.txt``.

Detailed route and timing
-------------------------

The detailed route ended with no violation in its first pass and the
antenna check found none. The final DEF differs from release 1.3's in those
9 nets alone: no neighbour was moved, and cells, pins, special nets and
fill are unchanged. The fixed netlist's registers all match the patched
synthesis (``metal_compare PASS``). Given release 1.3's own netlist instead,
the same check fails on the 80 registers::

  registers whose next state differs from the patched RTL's synthesis over 2 x 32768 random vectors: 80
  metal_compare FAIL

Timing on each database's own extraction, one corner a session
(``make metal-paths``), in ps:

.. list-table::
   :header-rows: 1

   * - path
     - SS, release 1.3
     - SS, layout 1
     - FF, release 1.3
     - FF, layout 1
   * - splitter state into ``packet_valid``, setup
     - 129.6
     - 17.0
     - 470.6
     - 417.7
   * - ``cmd_valid`` to any register, setup
     - 21.3
     - 21.2
     - 264.2
     - 264.1
   * - ``cmd_error`` output, setup / hold
     - 136.7 / 183.5
     - 91.2 / 214.6
     - 276.4 / 86.1
     - 257.1 / 100.2
   * - whole top, setup / hold
     - 16.6 / 28.0
     - 16.6 / 28.0
     - 174.2 / 8.7
     - 174.2 / 8.7

Layout 2 (commit eb55399 and later) is the same script without the
congestion report. Its final DEF is byte for byte layout 1's. The GDS
comparison with release 1.3's top passes and lists M1 to M5 and V1 to V4 as
changed (``gds_compare``).
