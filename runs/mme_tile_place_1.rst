mme_tile_place_1: first placement of the tile
=============================================

The first run of ``make tile-place`` on the real RTL took the netlist of the
first synthesis through the floorplan, scan swap, taps, grid, pin placement,
global placement, scan stitching, repair and detailed placement, and timed the
placed tile at the slow corner with ideal clocks, 5% derates and the 27 ps
setup and 8 ps hold uncertainties.

Results
-------

::

  placed func setup_wns_ps 41.8 setup_tns_ps 0.0 hold_wns_ps 1.1
  placed cells 16850 area_um2 3055.9 core_um2 5236.0 utilization_pct 58.4 die_um 74.520 x 74.520
  placed vt_rvt_pct 87.2 vt_lvt_pct 8.3 vt_slvt_pct 4.5
  placed shift setup_wns_ps 6223.0 setup_tns_ps 0.0 hold_wns_ps 1.1

The worst setup paths ran from the sequencer's weight-buffer select
(``u_sequencer.read_select``) to the first lane stage of columns 2 and 3
(``g_column[3].g_lane[4].u_lane.stage1_magnitude[5]``, 41.8 ps). That one
register chooses between the two weight blocks for all 32 lanes, so its net
carries 256 mux selects and most of the path is the buffer tree behind it.
The tightest hold check was from ``scan_in[0]`` into a scan input, at 1.1 ps.
In shift the scan enable reaches its last SE pin through seven buffer levels,
680 ps after the port.

The equivalence check passed on both the synthesized netlist and the placed,
scan-stitched one (scan_en held at 0, scan outputs removed).

Floorplan check
---------------

The first run of the floorplan check failed::

  die 74.520 x 74.520 um, utilization 58.8%, 4952 scan flops in chains of [48, 920], 17 clock gates
  FAIL chain 0 does not end at scan_out[0]
  FAIL chain 1 does not end at scan_out[1]
  FAIL 3984 scan flops are on no chain

The chains were whole. Repair had buffered the local reset flop's output, which
drives every control register, with inverters, and the check only followed
buffers from one flop's QN to the next SI. Once it also followed inverters it
passed with two chains of 2,476 flops each.

Open
----

The clock is ideal here, so insertion delay and skew will take their share of
the 42 ps at the clock tree stage. The select register above is the first to
watch; a copy per column pair would cut its load by half.
