# Functional ECO of release 1.1 on the released routed top: the command decoder's CLEAR

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl

set released $::env(ECO_RELEASED)
open_layout $released/final.odb
source $flow_dir/supplies.tcl
set_propagated_clock [all_clocks]
source $build/patch.tcl

set block [ord::get_db_block]
set summary [open $build/reports/eco_clear_summary.txt w]
file delete $build/reports/eco_clear_register_paths.txt

proc cell_class {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return macro
  }
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    return physical
  }
  if {[regexp {^(DFF|SDF|ICG|DLL|DHL)} $name]} {
    return register
  }
  return logic
}

# Pins of every signal net with their places, to find the nets that the patch touches
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list port [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# A released net that the patch reads. A port's net feeds only its port
# buffer, so the patch reads the buffer's output.
proc released_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "released net $name is not in the layout"
  }
  if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set buffer [[lindex $loads 0] getInst]
    if {[llength $loads] != 1 || ![string match BUF* [[$buffer getMaster] getName]]} {
      error "port net $name has no single port buffer"
    }
    foreach iterm [$buffer getITerms] {
      if {[$iterm isOutputSignal]} {
        return [$iterm getNet]
      }
    }
  }
  return $net
}

set before [net_pins $block]
global_route -start_incremental

# New cells and nets
set cells_added 0
foreach cell $eco_cells {
  lassign $cell name master_name
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no master $master_name"
  }
  odb::dbInst_create $block $master $name
  incr cells_added
}

# Each changed register keeps its released input net, which the new cone now
# drives. Buffers that repair put between that net and the register stay.
set old_drivers {}
foreach row $eco_register_inputs {
  lassign $row register net_name
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "input net $net_name of $register is not in the layout"
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    error "input net $net_name of $register has no driver"
  }
  lappend old_drivers [$driver getInst]
  $driver disconnect
  dict set register_nets $register $net
}

foreach row $eco_connections {
  lassign $row inst_name pin kind name
  set iterm [[$block findInst $inst_name] findITerm $pin]
  switch $kind {
    released {
      set net [released_net $block $name]
    }
    register {
      set net [dict get $register_nets $name]
    }
    new {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
      }
    }
  }
  $iterm connect $net
}

# Cells left without loads
# The released cone's cells that only the changed registers read now drive
# nothing, and go, with the cells that only they read.
set removed {}
set candidates $old_drivers
while {[llength $candidates]} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0 || [cell_class $inst] ne "logic"} continue
  set used 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [load_count [$iterm getNet]]} {
      set used 1
    }
  }
  if {$used} continue
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $net
    } elseif {[$iterm isOutputSignal]} {
      $iterm disconnect
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
  }
  lappend removed [$inst getName]
  odb::dbInst_destroy $inst
  foreach net $inputs {
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbNet_destroy $net
      continue
    }
    set driver [driver_of $net]
    if {$driver ne "NULL"} {
      lappend candidates [$driver getInst]
    }
  }
}
set removed [lsort $removed]
set channel [open $build/reports/eco_clear_removed.txt w]
puts $channel [join $removed \n]
close $channel

# Places of the new cells
# Each new cell starts at the mean place of the released cells on its nets, then
# of all its neighbours, and the legalizer takes it to free sites nearby. Every
# released cell is held where it stands.
set new_insts [lmap cell $eco_cells {$block findInst [lindex $cell 0]}]
proc neighbours_mean {inst placed_only} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} continue
      if {$placed_only && [$other_inst getPlacementStatus] eq "NONE"} continue
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return {}
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}
foreach pass {1 0} {
  foreach inst $new_insts {
    set place [neighbours_mean $inst $pass]
    if {[llength $place]} {
      $inst setLocation {*}$place
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_insts {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "[$inst getName] has no placed neighbour"
  }
}

# Filler and decap cells within a few microns of each new cell make room. Those
# that the placed cells do not overlap come back afterwards, unchanged.
set dbu [$block getDbUnitsPerMicron]
set reach_x [expr {4 * $dbu}]
set reach_y [expr {1.1 * $dbu}]
set lifted {}
foreach inst [$block getInsts] {
  if {[cell_class $inst] ne "physical" || [regexp {^TAPCELL} [[$inst getMaster] getName]]} continue
  set box [$inst getBBox]
  foreach new $new_insts {
    lassign [$new getLocation] x y
    if {[$box xMax] > $x - $reach_x && [$box xMin] < $x + $reach_x
        && [$box yMax] > $y - $reach_y && [$box yMin] < $y + $reach_y} {
      lappend lifted [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] \
        [$inst getOrient] [$inst getPlacementStatus] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      break
    }
  }
}
foreach filler $lifted {
  odb::dbInst_destroy [$block findInst [lindex $filler 0]]
}

set held {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] >= 0} continue
  dict set held [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus FIRM
}
detailed_placement -max_displacement {20 5}
dict for {name status} $held {
  [$block findInst $name] setPlacementStatus $status
}

set fillers_removed {}
foreach filler $lifted {
  lassign $filler name master_name location orient status x0 y0 x1 y1
  set overlapped 0
  foreach new $new_insts {
    set box [$new getBBox]
    if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
      set overlapped 1
      break
    }
  }
  if {$overlapped} {
    lappend fillers_removed $name
    continue
  }
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  $inst setOrient $orient
  $inst setLocation {*}$location
  $inst setPlacementStatus $status
}
set channel [open $build/reports/eco_clear_fillers_removed.txt w]
puts $channel [join [lsort $fillers_removed] \n]
close $channel
check_placement -verbose

# Fill the freed sites again, under names of their own
set fill_cells {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fill_cells ${size}_ASAP7_75t_$vt
  }
}
filler_placement -prefix ECO_FILL_ $fill_cells
global_connect

# Routing of the changed nets
set rerouted {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend rerouted $name
  }
}
global_route -end_incremental -congestion_report_file $build/reports/eco_clear_congestion.rpt
detailed_route -output_drc $build/reports/eco_clear_route_drc.rpt -verbose 1
repair_antennas
check_antennas -report_file $build/reports/eco_clear_antennas.log
global_connect
check_placement
set channel [open $build/reports/eco_clear_rerouted.txt w]
puts $channel [join [lsort $rerouted] \n]
close $channel

# Timing on extracted wires at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/eco_clear.spef
foreach corner $corners {
  read_spef -corner $corner $build/reports/eco_clear.spef
}
read_constraints_on_tree
puts $summary "eco_clear registers [llength $eco_changed_registers] cells_added $cells_added\
  cells_removed [llength $removed] fillers_removed [llength $fillers_removed] nets_rerouted [llength $rerouted]"
foreach corner $corners {
  puts $summary [format "eco_clear %s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
foreach register $eco_changed_registers {
  foreach corner $corners {
    report_checks -path_delay max -corner $corner -to [get_pins "$register/D"] -digits 1 \
      >> $build/reports/eco_clear_register_paths.txt
    report_checks -path_delay min -corner $corner -to [get_pins "$register/D"] -digits 1 \
      >> $build/reports/eco_clear_register_paths.txt
  }
}
close $summary

write_db $build/eco.odb
write_def $build/eco.def
