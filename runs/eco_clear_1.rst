Release 1.1 ECO: CLEAR on the released top (boucle_mme_eco_signoff_1)
=====================================================================

The ECO takes the released top's final database as ``make`` rebuilds it
(release 1.0, commit 008ef98, whose rebuild here is byte-identical to
``release_1``) and adds the decoder's CLEAR (section Release 1.1 of the
specification). ``make eco-gds`` ran at 8 threads: synthesis of the patched
RTL, the patch data, the layout ECO (7 s), the final step and the GDS.
The layout scripts are those of commit 2b5a430 (unchanged since), and the
sign-off configuration with the ECO's own targets that of commit 3569688.

What the patch data found
-------------------------

Of the 9,121 registers of the top, only ``cmd_error`` has a new next state
under 4,096 random values of register outputs and ports. The packet-valid
flag keeps its function, because release 1.0 also let an opcode 3 leave the
register at the next edge, as an illegal packet. Synthesis of the patched
RTL rebuilt the logic of 4,351 other registers (the decoder's decode is
shared by the splitter, the collectors and the fixup), all with equal values,
and they keep the released logic. From ``build/boucle_mme_eco/reports/eco_patch.txt``::

  registers whose logic synthesis rebuilt with equal values over 4096 random vectors: 4351
  registers with a new next state: 1
    u_command_decoder.cmd_error$_DFFE_PP_  released input _28078_
  cells copied from the patched synthesis: 17
  released nets reused: 29

The whole patched cone of ``cmd_error`` has 26 cells. Nine of them already
exist in the released netlist with the same logic, so 17 are copied, and 29
released nets (register outputs and shared decode terms) feed them.

What changed
------------

================================  =========  ====================================
item                              count      detail
================================  =========  ====================================
cells added                       17         12 RVT, 4 LVT, 1 SLVT, as synthesized
cells removed                     1          ``_45618_`` (OA21x2), the released root of
                                             ``cmd_error``'s next state
cells moved / resized             0 / 0      every released cell holds its place
nets rerouted                     48         16 new, 29 reused, the register's input
                                             net and the removed cell's two inputs
filler and decap cells            22 gone    34 new ones fill the freed sites
================================  =========  ====================================

The new cells sit beside the decoder's registers in the strip: eleven
around ``cmd_error``'s register (x 107 to 114 um, y 15 to 21 um), and the
group-count terms next to the packet-field registers of the group count
(x 109 um, y 23 to 67 um). ``doc/images/boucle_mme_eco_detail.png`` shows
them. The sign-off command's frozen check reads every port, pin, pin order,
the outline, the clock tree and the placement unchanged but for the removed
cell, which the configuration lists with its reason.

Before and after
----------------

Sign-off figures, the release run against the ECO's whole run (8 jobs,
45 minutes, ``--record`` without the release bars, SIGNOFF PASS with 31
checks passed)::

  SIGNOFF PASS boucle_mme_eco: 31 passed; not applicable: antenna, faults, record
  PASS  frozen       7 of 7 items passed, 172 s
  PASS  goals        7 of 7 items passed, 0 s

========================================  ==============  =======================
figure                                    ``release_1``   ``boucle_mme_eco_signoff_1``
========================================  ==============  =======================
setup WNS, func SS (ps)                   +6.0            +6.1
hold WNS, func FF (ps)                    +5.2            +5.5
setup WNS, shift SS (ps)                  +4,854          +4,854
IR drop                                   1.73 %          1.73 %
DRC markers judged / router markers       0 / 0           0 / 0
placed cells                              39,127          39,143
power at TT (mW)                          227.7           227.7
flat timing, func SS setup / FF hold      +12.8 / +2.7    +12.6 / +2.5
clock insertion / skew, flat, SS (ps)     463.0 / 33.9    463.0 / 33.9
Vt mix of the top, SLVT / RVT             5.3 % / 88.3 %  5.3 % / 88.3 %
========================================  ==============  =======================

The worst paths are the released ones: setup from ``op_data[1650]`` into
tile 12 and hold from ``op_valid[0]`` into tile 0, and in flat timing the
hold of ``res_data[19]`` at FF. The path into ``cmd_error`` keeps +326 ps of
setup at SS and +46.8 ps of hold at FF on the flow's parasitics. Flat timing
is the project's own check on the sign-off command's export of this run.
Every own check passes on this layout (flat timing, Vt mix, floorplan, scan
shift through every chain, four-state reset).

What was not checked here
-------------------------

The bench in this run was the first round of the bench patch, the one later
committed at 3658781 (the patched copy in ``build/eco`` had been refreshed
with it shortly before the run started, as the run's input checksums show).
The release run of release 1.1 runs the final patch of commit 14db3ea. The sign-off's DRC ran on its drawn windows of the die, as in
``release_1``.
