operand_paths_1 to _3: the operand inputs as one path across the boundary
=========================================================================

``scripts/operand_paths.py`` times every operand input of the whole engine
flat (the top's netlist with the tile's netlist in each of the 16 instances,
each level on its own parasitics), in one session at SS for the longest path
of each port and one at FF for its shortest, and names the tile register at
which each ends. It also reads the tile model's setup and hold arcs at the
129 operand pins (at the tables' first entry, the fastest data and clock
slews) and counts the cells between each operand port and its tile pin in
the top's netlist. Each session took about 10 s on 4 threads.

``operand_paths_1`` ran on release 1.1 as signed off in ``release_1_1``
(the sign-off's exported netlists and SPEF of ``mme_tile`` and
``boucle_mme_eco``). ``operand_paths_2`` ran on the grade's layouts of
``mme_tile_1250_layout_2`` and ``boucle_mme_1250_layout_3``, and
``operand_paths_3`` on ``boucle_mme_1250_layout_4``, the grade's signed-off
top (the flows' netlists and SPEF).

Which registers set the two arcs
--------------------------------

In release 1.1 the top's worst path, ``op_data[1650]`` into tile 12 (+6.1 ps
at SS in the sign-off), takes the setup arc at a weight-column register of
the staging behind the skid multiplexer, and the hold arc at the skid
register behind its load multiplexer alone::

  setup SS: op_data[1650] input7562 hold21099 hold23186 hold25363 | hold2591 input110 _27508_ (AO32x1) rebuffer1630
            -> u_staging.g_buffer[1].g_quarter[2].column[50]   slack +13.3 ps (flat)
  hold FF:  op_data[1650] input7562 hold21099 hold23186 hold25363 | hold2591 input110 _27651_ (AO32x1) hold2808
            -> u_staging.skid_data[114]                        slack +57.5 ps (flat)

The two paths part after the tile's input buffer (``input110``). Everything
ahead of it, the port buffer, the top's three hold cells (116 ps at SS,
47.2 ps at FF) and the tile's hold cell at the pin (``hold2591``, 40 ps at
SS), is shared, so its delay lengthens the setup path as much as the hold
path. Over all ports::

  setup arc ends at / hold arc ends at: ports      release 1.1   grade (_3)
    skid register / activation register                  688     192
    weight column / skid register                        464     749
    activation register / skid register                  272     502
    weight column / weight column                        263      75
    skid register / weight column                        233      93
    skid register / skid register                        128     373
    activation register / activation register              0      64
    sequencer register / sequencer register               16      16
  ports whose two arcs end at different registers       1657    1536

The arcs part at different registers on most pins, but in every pairing: on
658 of the grade's ports (and 1,049 of release 1.1's) the skid register sets
the setup arc, so delay on the skid branch is not free there.

Model arcs and hold cells, before and after
-------------------------------------------

.. list-table::
   :header-rows: 1

   * - figure (ps, first table entry)
     - release 1.1
     - grade (``operand_paths_3``)
   * - setup arc at SS, mean / max over the 129 pins
     - 53.6 / 177.2
     - 16.2 / 82.0
   * - hold arc at FF, mean / max
     - 48.4 / 56.8
     - 60.5 / 65.6
   * - ``op_data[114]``: setup at SS / hold at FF
     - 107.1 / 49.0
     - 17.6 / 63.8
   * - tile hold cells on the shared segment of the 129 pins
     - 46
     - 81
   * - top hold cells between the 2,064 operand ports and their pins
     - 3,585 (831 ports with 3, 65 with 4)
     - 1,888 (420 ports with 1, 680 with 2, 36 with 3); 1,001 in
       ``operand_paths_2``, before the ECO kept 10 ps of hold margin
   * - worst operand setup, flat at SS (period)
     - +12.6 (893), ``op_valid[1]`` into ``job_left[2]``
     - +13.0 (800), ``op_data[1911]`` into a weight column of tile 14
       (+20.3 in ``operand_paths_2``)
   * - worst operand hold, flat at FF
     - +19.9, ``op_valid[0]`` into ``skid_full``
     - +22.5, ``op_valid[0]`` into ``block_left[1]``
   * - the same in the sign-off, with the tile's model
     - setup +6.1 at SS, hold +5.5 at FF
     - setup +9.8 at SS (``op_data[1119]``), hold +1.4 at FF
       (``op_valid[0]``), ``boucle_mme_1250_signoff_2``

What was done with it
---------------------

The cause of the top's long operand paths was the shared segment: port
buffers too small for their wires and hold cells that the earlier layout
stages set and nothing took out. The grade's top sizes the port buffers for
their wires, balances the strip's clock at SS, and its ECO takes every hold
buffer off the operand inputs (5,026 in ``boucle_mme_1250_layout_3``) and
lets the hold repair on extracted wires put back what the final clock needs
(1,001 at a margin of 0 ps, 1,888 at the 10 ps that the sign-off's reference
needs). The tile synthesized for 800 ps has a much shorter setup arc at its
operand pins (its staging multiplexers are faster), and its hold arc at FF
rose by 12 ps, which the top's one hold cell per port on about half of the
ports covers.

Not done: the tile's own 81 hold cells on the shared segment of its pins
were not moved onto the branches that need them, and no hold delay was added
on the skid register's branch. The operand inputs close without it (+13.0 ps
flat at SS, +9.8 ps in the sign-off), and on 658 ports the skid register sets
the setup arc, so each pin would need its own choice of branch. With the
top's hold cells at about one a port, this is where the grade's operand
margin would come from next. It stays open, with its figure, in
the README.
