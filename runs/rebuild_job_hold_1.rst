Rebuild after the job-hold fix
==============================

The sequencer change of the job-hold fix (a job ends when its last beat is
taken) took both levels through the whole flow again, from synthesis, at 8
threads. The tile synthesizes to 15,893 cells. Three layout runs of each
level decided something, and this record gives them with the figures that
the flow's own reports give.

Tile, first rebuild
-------------------

The tile met timing in the flow's ECO reports (SS setup +24.3 ps, FF hold
+8.3 ps), but its whole sign-off run ``mme_tile_signoff_6`` failed one item::

  FAIL  electrical   12 of 13 items passed
          fail port_buffers: 1 ports meet logic with no buffer or pad between: scan_en

Timing repair after the tree had taken out the root buffer of the scan
enable tree, so the ``scan_en`` port drove branch and leaf buffers and two
clock gates directly. The stitching script now marks the root buffer
``dont_touch``.

At the top, two classes of setup paths missed at SS (-14.2 ps, TNS -83 ps):

- ``scan_out[5]`` and ``scan_out[3]`` (-13.5 ps) from the tiles of row 3.
  The last flop of tile chain 1 was a lane's shift-amount register with 22
  loads, so the tile's ``scan_out[1]`` came 383 ps after its clock pin
  (248 ps in the earlier tile). Each chain now ends on the least-loaded flop
  among its last 20, which brings the arc to 268 ps.
- ``op_valid[2]`` into tile 2 (-14.2 ps), through a hold buffer (31.7 ps) and
  a weak port buffer. The new tile needs more hold at its operand inputs
  (59 against 30 ps at FF), and the tree stage had repaired hold there on
  estimated wires.

Top, on the second tile
-----------------------

With the second tile (SS setup +27.2 ps, FF hold +9.2 ps, clock latency 160
ps mean at SS), the scan paths passed and the operand valid bits were left:
``op_valid[1]`` into tile 1 at -6.5 ps, with hold buffers of 20 to 24 ps on
six such paths. At FF, with extracted wires, those paths had 37 to 41 ps of
hold slack with the buffers in, far more than the buffers' own delay. The
ECO stage now removes every hold buffer on a path that misses setup before
it repairs, and the hold repair after it puts back what the extracted wires
still need. It removed 57 buffers and added none back.

=====================================  ==============  ==============  ==============
Figure (flow reports)                  first tile      second tile     ECO change
=====================================  ==============  ==============  ==============
Tile setup SS / hold FF                +24.3 / +8.3    +27.2 / +9.2    same tile
Top setup SS, before the ECO repair    -90.7 ps        -54.4 ps        -54.4 ps
Top setup SS, final                    -14.2 ps        -6.5 ps         +6.0 ps
Top hold FF, final                     +9.4 ps         +10.6 ps        +10.6 ps
=====================================  ==============  ==============  ==============

The second tile passed its whole sign-off in run ``mme_tile_signoff_7`` (8
minutes at 8 threads): SIGNOFF PASS with 28 checks passed, setup +40.3 ps at
SS, hold +8.6 ps at FF, 12.11 mW at TT, die 5,553.2 um2 against the goal of
5,600 um2, and ``record`` within its bounds.

Flat timing on the last pair of layouts (``make own-flat-timing``) passes:
setup +9.9 ps at SS, hold +9.2 ps at FF, insertion 467.9 ps and skew 33.7 ps
across the hierarchy. The top's sign-off follows in its own record.
