# Release 1.4 on release 1.3's routed top: the command rule wired from spare
# cells, in metal and vias only

set flow_dir [file normalize [file dirname [info script]]/../boucle_mme]
source $flow_dir/setup.tcl

set released $::env(METAL_RELEASED)
open_layout $released/final.odb
source $flow_dir/supplies.tcl
set_propagated_clock [all_clocks]
source $build/metal_patch.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Pins of every signal net, to find the nets whose connections change
proc net_pins {block} {
  set pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set terms {}
    foreach iterm [$net getITerms] {
      lappend terms [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
    foreach bterm [$net getBTerms] {
      lappend terms [list port [$bterm getName]]
    }
    dict set pins [$net getName] [lsort $terms]
  }
  return $pins
}

proc find_net {block name} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the layout"
  }
  return $net
}

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare clusters
# Whole strip clusters only: spare_<k>_<role>. The channel groups
# (spare_channel_*) hold buffers alone.
set clusters {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_(.+)$} [$inst getName] -> index role]} {
    dict set clusters $index $role $inst
  }
}
if {![dict size $clusters]} {
  error "no spare clusters in the layout"
}

# The clusters nearest the gated nets' drivers come first
set xs {}
set ys {}
foreach edit $metal_edits {
  set net [find_net $block [lindex $edit 1]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [centre [$iterm getInst]] x y
      lappend xs $x
      lappend ys $y
    }
  }
}
set target_x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
set target_y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
set by_distance {}
dict for {index roles} $clusters {
  lassign [centre [dict get $roles tie]] x y
  lappend by_distance [list $index [expr {abs($x - $target_x) + abs($y - $target_y)}]]
}
set by_distance [lsort -integer -index 1 $by_distance]

# Each gate is an AND of its net and the flag's QN. The forms in order of
# preference: the AND2, the AO22 with its B inputs left on the tie net, and a
# NAND2 with an inverter.
set forms {
  {and2 {and2 A B Y}}
  {ao22 {ao22 A1 A2 Y}}
  {nand {nand2_0 A B Y} {inv_0 A - Y}}
}
set used {}
proc take_form {clusters by_distance used forms} {
  foreach entry $by_distance {
    set index [lindex $entry 0]
    foreach form $forms {
      set cells [lrange $form 1 end]
      set free 1
      foreach cell $cells {
        set role [lindex $cell 0]
        if {![dict exists $clusters $index $role] || [lsearch -exact $used "$index $role"] >= 0} {
          set free 0
        }
      }
      if {$free} {
        return [list $index $cells]
      }
    }
  }
  error "no free spare gate"
}

set before [net_pins $block]
global_route -start_incremental

set error_net [find_net $block $metal_error_net]
set wiring [open $build/reports/metal_wiring.txt w]
set used_spares {}
foreach edit $metal_edits {
  lassign $edit term net_name
  set net [find_net $block $net_name]
  if {[llength [$net getBTerms]]} {
    error "$net_name reaches a port"
  }
  lassign [take_form $clusters $by_distance $used $forms] index cells

  # Every load of the net moves to the gate's output
  set gated [odb::dbNet_create $block metal_$term]
  set moved {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend moved $iterm
    }
  }
  foreach iterm $moved {
    $iterm disconnect
    $iterm connect $gated
  }

  # Spare inputs leave the tie net; the last cell drives the gated net
  set input $net
  set remaining [llength $cells]
  foreach cell $cells {
    lassign $cell role pin_a pin_b pin_y
    set inst [dict get $clusters $index $role]
    lappend used [list $index $role]
    lappend used_spares [$inst getName]
    # Spares and their tie nets are dont_touch against repair; the mark is
    # lifted for the rewiring alone.
    set iterm_a [$inst findITerm $pin_a]
    set tie [$iterm_a getNet]
    $inst setDoNotTouch 0
    $tie setDoNotTouch 0
    $iterm_a disconnect
    $iterm_a connect $input
    if {$pin_b ne "-"} {
      set iterm_b [$inst findITerm $pin_b]
      $iterm_b disconnect
      $iterm_b connect $error_net
    }
    $tie setDoNotTouch 1
    incr remaining -1
    if {$remaining} {
      set output [odb::dbNet_create $block metal_${term}_n]
    } else {
      set output $gated
    }
    [$inst findITerm $pin_y] connect $output
    $inst setDoNotTouch 1
    set flag_pin [expr {$pin_b eq "-" ? "" : "$pin_b=[$error_net getName]"}]
    puts $wiring "$term [$inst getName] ([[$inst getMaster] getName]) $pin_a=[$input getName] $flag_pin Y=[$output getName]"
    set input $output
  }
  puts $wiring "$term loads moved: [join [lsort [lmap iterm $moved {
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]}]] { }]"
}
close $wiring

# Only the nets whose pins changed lose their wires
set changed_nets {}
dict for {name pins} [net_pins $block] {
  if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend changed_nets $name
  }
}
set channel [open $build/reports/metal_changed_nets.txt w]
puts $channel [join [lsort $changed_nets] \n]
close $channel
set channel [open $build/used_spares.txt w]
puts $channel [join [lsort $used_spares] \n]
close $channel

# No congestion report: a route without overflow stores no markers, and a
# report would then repeat release 1.3's markers from the database.
global_route -end_incremental
write_db $build/metal_grt.odb
if {[info exists ::env(METAL_STOP_AT_GRT)]} {
  exit
}
detailed_route -output_drc $build/reports/metal_route_drc.rpt -verbose 1
check_antennas -report_file $build/reports/metal_antennas.log

# Timing of the changed registers on extracted wires
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/reports/metal.spef
foreach corner $corners {
  read_spef -corner $corner $build/reports/metal.spef
}
read_constraints_on_tree
set summary [open $build/reports/metal_summary.txt w]
puts $summary "metal changed_nets [llength $changed_nets] spares_used [llength $used_spares]"
foreach corner $corners {
  puts $summary [format "metal %s setup_wns_ps %.1f hold_wns_ps %.1f" $corner \
    [sta::worst_slack -corner $corner -max] [sta::worst_slack -corner $corner -min]]
}
close $summary
file delete $build/reports/metal_register_paths.txt
foreach corner $corners {
  report_checks -path_delay max -corner $corner -through [get_nets metal_*] -group_path_count 20 \
    -digits 1 >> $build/reports/metal_register_paths.txt
  report_checks -path_delay min -corner $corner -through [get_nets metal_*] -group_path_count 20 \
    -digits 1 >> $build/reports/metal_register_paths.txt
}

write_db $build/eco.odb
write_def $build/eco.def
