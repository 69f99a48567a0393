boucle_mme_12 sign-off runs 1 and 2
===================================

Both runs judged layout 1 of the twelve-tile top
(``runs/boucle_mme_12_layout.rst``) with release 1.3's tile as signed off in
the checkout. Run 1 came first, before the derivative's bench patch
existed: it ran every check that needs no bench, with its own output folder::

  signoff run signoff/boucle_mme_12.toml --only size,equiv,rtl,structure,crossings,placement,macros,grid,\
    routing,antenna,drc,lvs,corners,parasitics,slack,clocks,electrical,sdc,constrained,exceptions,rebuilt,levels \
    -j 6 --out build/signoff/boucle_mme_12_layout_1

It read SIGNOFF PARTIAL with 21 checks passed and nothing failed (antenna
not applicable, the kit having no antenna rules; lock, design, bench,
coverage, mutants, gatesim, frozen, power, ir, goals, faults and record not
run). The DRC deck took 2,213 s on 267 of the die's 1,332 windows and found
nothing outside the 14 rules that stock blocks break too.

Run 2 (``signoff run signoff/boucle_mme_12.toml --record -j 5``, commit
5237f21's bench) ran every check on the same layout and wrote the
configuration's 26 figures to ``runs/signoff.csv``::

  PASS  equiv        6 of 6 items passed, 82 s
  PASS  bench        15 of 15 items passed, 634 s
  PASS  gatesim      24 of 24 items passed, 1364 s
  PASS  mutants      2 of 2 items passed, 2234 s
  PASS  drc          3 of 3 items passed, 3092 s
  PASS  goals        2 of 2 items passed, 0 s
  SIGNOFF PASS boucle_mme_12: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1
   :widths: 44 28 28

   * - figure
     - run 2 (``boucle_mme_12_signoff_2``)
     - layout 1, flow timing
   * - setup at SS, func (worst path)
     - +24.2 ps, ``op_data[853]`` into tile 6
     - +23.1 ps, tile 2 to ``op_ready[2]``
   * - hold at FF / SS, func
     - +13.1 / +35.5 ps, column 3's collector
       (``partial_slot[5]`` to ``owner_table[8]``)
     - +13.8 / +36.1 ps, the same path
   * - setup at SS, shift
     - +5,347 ps
     - +5,337 ps
   * - mean clock arrival SS / TT / FF
     - 379.9 / 290.6 / 242.9 ps
     -
   * - clock skew, port skew, clock slew at TT
     - 30.6 ps, 17.5 ps, 34.1 ps (limit 60)
     - skew 35.9 ps at SS
   * - power at TT, workload (tiles and SRAMs included)
     - 180.8 mW (SRAMs 8 mW each, estimate)
     -
   * - static IR drop
     - 1.70% VDD at tile 3, 1.75% VSS at tile 4 (12.3 mV, estimate)
     - 1.20% VDD, 1.38% VSS
   * - equivalence with the derivative's RTL
     - 8,877 of 8,877 register next states, 171 of 171 outputs proved
     -
   * - cells
     - 23,770 at synthesis (limit 48,000, 32,000 planned), 35,644 placed
     - 23,787 at synthesis, 35,644 placed
   * - goals
     - 384 MACs a cycle (at least 384), die 129,897 um2 (at most 130,700)
     -
   * - bench
     - 384.000 at B = 48, 383.909 at B = 64, back to back 378.943, K = 128
       374.386, contention 35 cycles
     -
   * - coverage, mutants
     - 100% lines and branches; 100% of 30, 90% of 20 in control
     -

The sign-off's worst setup path is an operand input, the flow's an operand
output, and the two figures are 1.1 ps apart; the cause of the difference
in ranking was not looked into. Run 2 is release 1.5's record; the
release bars of later runs compare with it. Nothing was left unchecked in
run 2 but what it lists as not applicable.
