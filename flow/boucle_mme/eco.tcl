# ECO on the routed top: the strip's clock delay and the repair of what extraction shows at SS and FF

set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/setup.tcl
source $flow_dir/clock_data.tcl

open_layout $build/route.odb
source $flow_dir/supplies.tcl
set_propagated_clock [all_clocks]
set_extraction_rules_file $platform/rcx_patterns.rules

define_process_corner -ext_model_index 0 X
proc extract_and_read {spef} {
  upvar #0 corners corners
  extract_parasitics -ext_model_file $::env(TOP_PLATFORM)/rcx_patterns.rules
  write_spef $spef
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

proc slack_lines {summary label} {
  upvar #0 corners corners
  foreach corner $corners {
    puts $summary [format "eco %s %s setup_wns_ps %.1f setup_tns_ps %.1f hold_wns_ps %.1f hold_tns_ps %.1f" \
      $label $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
  }
}

# Pins of every signal net with their places, to find the nets that a repair touches
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend terms [list [$inst getName] [[$iterm getMTerm] getName] {*}[$inst getLocation] \
        [[$inst getMaster] getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

# Nets whose pins were added, removed or moved since a snapshot lose their wires,
# and the incremental routes and the detailed router lay them again.
proc reroute_changed {before report} {
  set block [ord::get_db_block]
  set rerouted 0
  dict for {name pins} [net_pins $block] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  global_route -end_incremental -congestion_report_file $::build/reports/eco_congestion.rpt
  detailed_route -output_drc $report -verbose 1
  repair_antennas
  check_antennas -report_file $::build/reports/eco_antennas.log
  source $::flow_dir/fill.tcl
  global_connect
  check_placement
  return $rerouted
}

proc logic_cells {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(TAPCELL|FILLER|DECAP)} [[$inst getMaster] getName]]} {
      incr count
    }
  }
  return $count
}

extract_and_read $build/reports/eco_before.spef
read_constraints_on_tree

set block [ord::get_db_block]
set summary [open $build/reports/eco_summary.txt w]
slack_lines $summary before

# Strip delay on extracted wires
# Placement and global routing estimate the H-tree's wide wires only roughly, so
# the strip's lag to the tile flops is measured again here. Delay buffers before
# the tap are added or taken out at once, each worth about 12 ps as the mean of
# the corners (the settings may give its worth at the corner that they balance),
# and the touched nets are routed again.
source $flow_dir/strip_lags.tcl
set lags [strip_lags]
puts $summary "eco strip_lag_ps [join [lmap {corner lag} $lags {format "%s %.1f" $corner $lag}]]"
set strip_step_ps [expr {[info exists strip_buffer_ps] ? $strip_buffer_ps : 12.0}]
set change [expr {int(round([mean_lag $lags] / $strip_step_ps))}]
if {$change != 0} {
  set before [net_pins $block]
  remove_fillers
  global_route -start_incremental
  for {set i 0} {$i < $change} {incr i} {
    delay_before [[$block findInst clock_strip_tap] findITerm A] BUFx2_ASAP7_75t_SL [free_name clock_strip_delay]
  }
  for {set i 0} {$i > $change} {incr i -1} {
    remove_delay_buffer [first_delay_buffer]
  }
  detailed_placement
  set rerouted [reroute_changed $before $build/reports/eco_clock_drc.rpt]
  extract_and_read $build/reports/eco_clock.spef
  set lags [strip_lags]
  puts $summary "eco strip_delay_change $change nets_rerouted $rerouted"
  puts $summary "eco strip_lag_ps [join [lmap {corner lag} $lags {format "%s %.1f" $corner $lag}]]"
  slack_lines $summary clock
} else {
  puts $summary "eco strip delay stands"
}

# Timing repair on extracted wires
# Setup keeps 5 ps against the sign-off's own extraction.
set setup_misses 0
set hold_misses 0
set floors [apply_hold_floors]
foreach corner $corners {
  if {[sta::worst_slack -corner $corner -max] < 0} {
    incr setup_misses
  }
  if {[sta::worst_slack -corner $corner -min] < 0} {
    incr hold_misses
  }
}
if {$floors} {
  read_constraints_on_tree
}
if {$setup_misses || $hold_misses || [info exists eco_repair_always]} {
  puts $summary "eco repair setup_corners $setup_misses hold_corners $hold_misses"
  set before [net_pins $block]
  set cells_before [logic_cells]
  remove_fillers
  global_route -start_incremental

  # Hold buffers on failing setup paths
  # The tree and global-route stages repair hold on estimated wires, and some of
  # those buffers sit on input paths that extraction shows short of setup, such
  # as operand valid bits into the tiles. They are taken out, and the hold repair
  # below puts back what the extracted wires still need.
  set hold_buffers {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    foreach pin [[$path_end path] pins] {
      if {[regexp {^(hold[0-9]+)/Y$} [get_full_name $pin] - name]
          && [string match BUF* [[[$block findInst $name] getMaster] getName]]} {
        lappend hold_buffers $name
      }
    }
  }
  # Where the settings ask for it, every hold buffer between an operand input and
  # its tile pin goes as well. Those were set against the strip's delay of an
  # earlier stage, and the repair below sizes them again on extracted wires.
  set port_drivers {}
  if {[info exists eco_operand_hold_rebuild]} {
    set operand_holds 0
    foreach bterm [$block getBTerms] {
      if {[$bterm getIoType] ne "INPUT" || ![string match op_* [$bterm getName]]} continue
      set net [$bterm getNet]
      set chain {}
      while {$net ne "NULL"} {
        set load ""
        foreach iterm [$net getITerms] {
          if {[$iterm isInputSignal]} {
            set load [$iterm getInst]
            break
          }
        }
        if {$load eq "" || ![string match BUF* [[$load getMaster] getName]]} break
        lappend chain $load
        set net [[$load findITerm Y] getNet]
      }
      # Where the settings ask, the last buffer, which drives the wire to the
      # tile pin, stays as the port's buffer whatever its name: an earlier
      # repair may have taken out the port buffer and sized a hold cell up in
      # its place.
      if {[info exists eco_keep_port_driver]} {
        if {[llength $chain]} {
          lappend port_drivers [[lindex $chain end] getName]
        }
        set chain [lrange $chain 0 end-1]
      }
      foreach load $chain {
        if {[string match hold* [$load getName]]} {
          lappend hold_buffers [$load getName]
          incr operand_holds
        }
      }
    }
    puts $summary "eco operand_hold_buffers $operand_holds"
  }
  # Where the settings ask, a kept port driver stays even on a failing setup
  # path. Taken out there, it left op_valid[10] of the twelve-tile top wired
  # straight to its tile pin (release 1.6, layout 4).
  if {[info exists eco_keep_port_driver_on_paths]} {
    set removed {}
    foreach name $hold_buffers {
      if {$name ni $port_drivers} {
        lappend removed $name
      }
    }
    set hold_buffers $removed
  }
  set hold_buffers [lsort -unique $hold_buffers]
  puts $summary "eco hold_buffers_removed [llength $hold_buffers]"
  if {[llength $hold_buffers]} {
    remove_buffers {*}$hold_buffers
  }

  # Port buffers are sized again on the extracted wires, where the settings ask.
  if {[info exists port_buffer_load_per_drive]} {
    source $flow_dir/port_buffers.tcl
  }

  # Hold keeps the settings' margin where they give one: the sign-off takes the
  # port budgets' reference at each corner alone, which can sit a few ps from
  # where this session of two corners puts it.
  repair_timing -setup -setup_margin 5
  repair_hold [expr {[info exists eco_hold_margin] ? $eco_hold_margin : 0}]
  global_connect
  detailed_placement
  check_placement -verbose
  set rerouted [reroute_changed $before $build/reports/eco_route_drc.rpt]
  puts $summary "eco cells_added [expr {[logic_cells] - $cells_before}] nets_rerouted $rerouted"
  extract_and_read $build/reports/eco_after.spef
  slack_lines $summary after
} else {
  puts $summary "eco timing stands: nothing to repair"
}
close $summary

write_db $build/eco.odb
write_def $build/eco.def
