sdc_views_1: flat SDC views of releases 1.0, 1.1 and 1.2
========================================================

The SDC views used to be ``constraints/LEVEL.sdc`` with the mode fixed. They
still sourced the sign-off command's helper and called ``at_mean_arrival``
for the port budgets' reference, with Tcl variables, ``dict``, ``expr`` and
conditions around it, so a timer without that helper could not read them.

``scripts/flat_sdc.py write`` now reads each mode's source constraints in an
OpenROAD session on the final DEF and SPEF, one mode and corner a session,
with ``SIGNOFF_MODE`` set and the tree marked built, as the sign-off reads
them. The constraints run in a Tcl interpreter of their own
(``scripts/flat_sdc.tcl``), which passes every SDC command and object query
to the session and writes each command down with its values and objects.
The helper's procedure runs in the session, and its answer is written in its
place: ``-clock clk -reference_pin [get_pins {REGISTER/CLK}]`` and the
``set_propagated_clock`` that the helper applies. Ports are written by name,
a whole bus as ``bus[*]``. The source's group comments are kept. The result
is ``LEVEL_MODE_CORNER.sdc`` for ``func`` and ``shift`` at SS, TT and FF,
because the register nearest the mean differs by corner.

``scripts/flat_sdc.py check`` then runs two sessions a mode and corner (SS
and FF): OpenROAD with the source constraints as above, and OpenSTA with the
final netlist, Liberty and SPEF and the view alone, where ``source`` fails.
It compares every port's setup and hold slack within 0.1 ps, the worst
slack of all endpoints, and the reference pin of every port delay line
against OpenROAD's ``write_sdc`` of the source. A warning while the view is
read, a line that is not plain SDC (``$``, ``set``, ``if``, ``source``, a
bracket that is no object query) or a missing table fails it. A port held
by case analysis is written as ``case_0``. A port whose slack at its vertex
is below the worst endpoint has no path behind it (the 22 reserved
``cmd_data`` bits at the top) and is timed by its own paths.

Each release's views were built with ``make views VIEWS_THREADS=4
VIEWS_OUT=<scratch folder>`` and the release's inputs, as ``views-1.1`` and
``views-1.2`` give them, at commits 076caa7 and b6bb712 with the changes of
this run in the checkout. Release 1.0's top, ``build/boucle_mme``, has its
final DEF, netlist, SPEF and GDS, with the checksums of its sign-off report.

Results
-------

Every check passed. The largest difference is 0.000 ps in ``func`` and at
most 0.008 ps in ``shift`` (tile).

=======  ==========  =====  ===================================================  =============================================
release  level       ports  reference register at SS                             reference register at FF
=======  ==========  =====  ===================================================  =============================================
1.0      mme_tile    262    ``g_column[1].g_lane[2].u_lane.aligned[27]``         ``u_accumulator.g_bank[1].values[93]``
1.0      boucle_mme  2,328  ``u_fp32_converter.g_lane[3].mantissa[19]``          ``u_fp32_converter.g_lane[1].mantissa[12]``
1.1      mme_tile    262    as release 1.0                                       as release 1.0
1.1      boucle_mme  2,328  ``u_fp32_converter.g_lane[2].mantissa[15]``          ``g_collector[2].u_collector.owner_table[4]``
1.2      mme_tile    262    ``g_column[1].g_lane[1].u_lane.aligned[28]``         ``u_drain.g_row[0].values[16]``
1.2      boucle_mme  2,328  ``g_collector[3].u_collector.g_word[11].stored[3]``  ``u_semaphore_table.landed[128]``
=======  ==========  =====  ===================================================  =============================================

The views name each register's clock pin (``$_DFF_P_/CLK`` or
``$_DFFE_PP_/CLK`` after the name). The TT views name registers of their own.

The sign-off command extracts its own parasitics and picks other registers.
Given the sign-off's SPEF instead, the same session picked the sign-off's
register for release 1.1's top at SS and for the tile at SS. On the flow's
SPEF, the sign-off's registers of release 1.1 lie 1.30 ps (top, SS), 0.16 ps
(top, FF), 0.23 ps (tile, SS) and 0.11 ps (tile, FF) from the mean that the
views use, and the top's SS mean is 419.1 ps against 413.0 ps on the
sign-off's SPEF.

Seen to fail
------------

Release 1.1's ``mme_tile_func_ss.sdc`` was changed four ways and checked
at SS in ``func``. Each run failed (exit 1).

=============================================  ==============================================
bad view                                       report
=============================================  ==============================================
operand input budget 500 changed to 490        largest difference 10.000 ps, 129 misses
reference pin dropped from the ``-max`` line   largest difference 0.000 ps, 65 misses
of ``acc_data`` and ``acc_valid``
reference pin dropped from both lines          largest difference 160.517 ps, 254 misses
``source /opt/signoff/sdc.tcl`` added          not flat, and the OpenSTA session stops
=============================================  ==============================================

Lines of the reports::

  MISS func SS: op_data[0] setup slack 178.614624 under the source, 188.614624 under the view
  MISS func SS: set_output_delay -max of acc_data[0] counts from g_column[1].g_lane[2].u_lane.aligned[27]$_DFF_P_/CLK under the source, none in the view
  MISS func SS: acc_data[0] setup slack 186.782898 under the source, 26.265795 under the view
  MISS func SS: line 6: 'source' is no SDC command
  Error: mme_tile_func_ss.sdc, 6 the view sources /opt/signoff/sdc.tcl

The second case times the same as the source. OpenSTA keeps one reference
pin for both sides of a port delay, and the ``-min`` line restores it, so
only the line-by-line reference comparison sees it. That comparison was
added after this case first passed.

Times
-----

A generating session took 13 to 17 s at the tile and 29 to 33 s at the top,
and a check pair 26 to 35 s at the tile and 59 to 76 s at the top. Each
level's flat views and check took (s):

=======  ===================  ===================  =================
release  tile: write, check   top: write, check    whole make views
=======  ===================  ===================  =================
1.0      83, 109              191, 240             666
1.1      87, 121              180, 247             673
1.2      87, 122              189, 272             708
=======  ===================  ===================  =================

Not checked
-----------

The TT views are written but not timed against the source
(``VIEWS_SDC_CHECK_CORNERS`` can add ``tt``). The check reads the views in
OpenSTA only; no other timer was tried. ``build/views`` and
``build/views_1.2`` were not rebuilt in this run, and ``build/views_1.0`` does
not exist.
