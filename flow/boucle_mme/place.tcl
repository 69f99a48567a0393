# Top placement: global placement, port buffers, repair, detailed placement

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

open_layout $build/floorplan.odb
set dbu [[ord::get_db_block] getDbUnitsPerMicron]

# Global placement
# The strip holds the top's logic at about a fifth of its area, so the target density
# only sets how tightly each unit clusters at its pins.
global_placement -timing_driven -density 0.55
foreach blockage [[ord::get_db_block] getBlockages] {
  $blockage setSoft
}
if {[info exists spare_cells_script]} {
  source $spare_cells_script
}
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement

# Port buffers and electrical repair
# buffer_ports leaves out scan_en, which the functional constraints hold at 0, so it
# gets its port buffer here and its tree from repair_design.
buffer_ports
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_R -buffer_name scan_en_input -net_name scan_en_buffered
repair_design -case_ports
if {[info exists port_buffer_load_per_drive]} {
  source $flow_dir/port_buffers.tcl
}
detailed_placement
optimize_mirroring

# Setup repair, before the clock tree
estimate_parasitics -placement
repair_timing -setup
detailed_placement

# Channel clean-up
# Legalisation after repair pushes some logic cells into the channels. The
# repeaters and spare groups there are held in place while hard blockages move
# the rest back out.
proc remake_channel_blockages {soft} {
  set block [ord::get_db_block]
  set boxes {}
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
  foreach box $boxes {
    set blockage [odb::dbBlockage_create $block {*}$box]
    if {$soft} {
      $blockage setSoft
    }
  }
  return $boxes
}
set held {}
set channel_boxes [remake_channel_blockages 0]
foreach inst [[ord::get_db_block] getInsts] {
  set repeater [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
  if {!($repeater || [string match spare_* [$inst getName]]) || [$inst getPlacementStatus] ne "PLACED"} continue
  lassign [$inst getLocation] x y
  foreach box $channel_boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      $inst setPlacementStatus FIRM
      lappend held $inst
      break
    }
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
remake_channel_blockages 1
puts "Channel clean-up: [llength $held] repeaters held in the channels"
check_placement -verbose

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
