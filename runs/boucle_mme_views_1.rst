boucle_mme_views_1: the top's Liberty beside the routed top
===========================================================

``make views`` at commit a8f9338 built the hand-off views of both levels from
copies of their build folders, which held the layouts of
``boucle_mme_signoff_5`` (``final.def`` checksum 44757b51) and
``mme_tile_signoff_5``, with 8 threads. It took 35 s in all. A Liberty
session took 3.7 to 4.3 s a corner at the top and 2.6 to 2.8 s at the tile,
the top's LEF and supply netlist 0.4 s, and each of the comparison's four
sessions 0.6 s (view) or 2.1 s (layout).

The comparison times every port's worst path twice at SS and at FF, a corner
a session. Once on the routed top (final database, final SPEF, the ``func``
constraints without driving cells, the tile's view of the same corner), and
once on the top's view alone in a bench whose ports meet its pins, read with
the same constraints. The figures are in the view's own terms, counted from
the clock edge at ``clk`` and without uncertainty. An input's setup figure is
the period less the latest arrival that meets setup, its hold figure the
earliest arrival that meets hold, and an output's figure is its arrival. The
budget and slack columns are the routed top's against the port budgets of
``constraints/boucle_mme.sdc``.

==========  ========================  ======  ===========  =============  ==========  ============  ===========
stream      figure                    corner  ports        view (ps)      routed      largest       budget,
                                                           worst          (ps)        difference    slack (ps)
==========  ========================  ======  ===========  =============  ==========  ============  ===========
operand     setup                     SS      2,064        22.0           22.0        0.0           400, 16.9
operand     clock to output           SS      16           745.2          744.0       1.2           400, 101.0
operand     hold                      FF      2,064        192.0          192.0       0.0           400, 35.4
operand     clock to output, early    FF      16           336.4          336.7       0.3           400, 65.5
command     setup                     SS      43           19.0           19.0        0.0           360, 59.9
command     clock to output           SS      1            716.7          715.8       1.0           360, 186.9
command     hold                      FF      43           194.0          194.0       5.8           360, 33.4
command     clock to output, early    FF      1            334.4          334.5       0.1           360, 72.9
result      setup                     SS      1            -32.3          -32.3       0.0           445, 26.2
result      clock to output           SS      156          704.0          703.1       1.2           445, 114.6
result      hold                      FF      1            187.6          187.6       0.0           445, 39.8
result      clock to output, early    FF      156          287.5          287.7       0.2           445, 26.1
==========  ========================  ======  ===========  =============  ==========  ============  ===========

The clock tree path of ``clk`` is 422.0 ps in the SS view and 268.6 ps in the
FF view, against 422.0 and 267.0 ps for the latest register of the routed top
(tile flops counted as the pin plus the tile view's own tree path), both
without derates. The port budgets count from the mean arrival, 398.4 ps at SS
and 252.3 ps at FF, which the views do not carry. The rest of the ports
(reset, scan and status) agree within 0.9 ps. ``scan_en`` and the 22
reserved command bits have no arcs in the ``func`` views.

Diagnosis
---------

Each of the expected causes was tried on the same layout, with the trial view
compared as above:

=============================================  ======================================
view                                           largest difference
=============================================  ======================================
clock left ideal, no tree                      161 to 450 ps on every stream, and no
                                               clock tree path
read without the constraints' derates          33 to 35 ps on clock to output at SS,
                                               17 to 21 ps at FF
written with the driving cells                 as committed; only the SS view's
                                               ``minimum_period`` changes (491.6 ps
                                               for 870.8)
FF view written with SS and FF loaded          as committed, identical byte for byte
committed (``flow/boucle_mme/views.tcl``)      5.8 ps at ``cmd_valid``, 1.2 ps
                                               elsewhere
=============================================  ======================================

The view script propagates the clock and reads the constraints with the tree
built, as the layout reports do, so its arcs count the clock latency. The
router writes the clock tree path and the delay arcs without derates and the
setup and hold arcs with them. For ``res_data[0]`` at SS the view's late arc
at 5.1 fF is 613.6 ps, the routed arrival 643.3 ps with the derates and 612.7
ps without. Read with the constraints' derates, as the top reads the tile's
views, the bench gives the routed figures, and the integration note says so.

One port stays open. At FF the view asks for 192.2 ps of hold on a falling
``cmd_valid``, while the routed top needs 183.0 ps (falling) and 186.4 ps
(rising). The rising figure agrees within 0.8 ps. The offset of about 9.3 ps
on the falling edge stays with estimated wires in place of the SPEF, with
either input of the OA331 that takes ``cmd_valid`` twice disabled, with the
capturing flop in any threshold flavour, with another input buffer, and
without the case analysis. The router's model writer also ignores
``set_false_path``, so exceptions cannot single out the path it uses. The
view errs on the safe side by 5.8 ps. The check reports
``boucle_mme_liberty_check FAIL`` on it, and the manifest carries that verdict.

Not checked
-----------

The TT views and the ``shift`` mode were not compared, nor the tile's views
with the tile's own routed timing. The LEF was checked by script only: all
2,330 signal pins touch the die edge on M4, M5 or M6, and each of the 54 VDD
and 48 VSS bumps holds pin shapes (99 and 80 strap pieces). No tool placed
the abstract. The copied top folder had no ``synth.v``, so this run's
``boucle_mme_synth.v`` came from the top flow's later synthesis and does not
belong to the routed layout; its source is named in the manifest.
