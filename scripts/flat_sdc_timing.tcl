# Port slack of one level at one corner, under the source constraints or a flat view

set kind $::env(SDC_VIEW_KIND)
foreach liberty $::env(SDC_VIEW_LIBERTY) {
  read_liberty $liberty
}

# The source constraints are read on the layout as the sign-off reads them,
# with the mode from SIGNOFF_MODE and the tree built.
if {$kind eq "source"} {
  foreach lef $::env(SDC_VIEW_LEFS) {
    read_lef $lef
  }
  read_def $::env(SDC_VIEW_DEF)
  read_spef $::env(SDC_VIEW_SPEF)
  set ::env(SIGNOFF_MODE) $::env(SDC_VIEW_MODE)
  set ::clock_tree_built 1
  cd $::env(SDC_VIEW_ROOT)
  read_sdc $::env(SDC_VIEW_SDC)
  set_propagated_clock [all_clocks]
  write_sdc -no_timestamp $::env(SDC_VIEW_TABLE).sdc
}

# A flat view is read on the netlist alone, where sourcing any file fails, and
# nothing is added to it.
if {$kind eq "view"} {
  read_verilog $::env(SDC_VIEW_NETLIST)
  link_design $::env(SDC_VIEW_LEVEL)
  read_spef $::env(SDC_VIEW_SPEF)
  rename source ::sdc_view_source
  proc source {args} {
    error "the view sources $args"
  }
  puts "sdc_view: reading $::env(SDC_VIEW_SDC)"
  read_sdc $::env(SDC_VIEW_SDC)
  puts "sdc_view: read"
}

# Worst slack over all endpoints, then each port's
# A port held by case analysis starts no path, but the timer still gives it a
# slack, so its value is written instead. A port slack below the worst of all
# endpoints has no path behind it (an unread input, for one), so the port's own
# paths are timed there.
set worst [dict create max [sta::worst_slack -max] min [sta::worst_slack -min]]
set table [open $::env(SDC_VIEW_TABLE) w]
puts $table "worst\t-\t[dict get $worst max]\t[dict get $worst min]"
foreach port [concat [all_inputs] [all_outputs]] {
  set direction [get_property $port direction]
  set value [sta::pin_case_logic_value [sta::get_port_pin $port]]
  set slacks {}
  foreach side {max min} {
    set slack [get_property $port slack_$side]
    if {$value in {0 1}} {
      set slack "case_$value"
    } elseif {[string is double -strict $slack] && $slack < [dict get $worst $side] - 0.01} {
      set from [expr {$direction eq "input" ? "-from" : "-to"}]
      set paths [find_timing_paths $from $port -path_delay $side]
      set slack [expr {[llength $paths] ? [tcl::mathfunc::min {*}[lmap path $paths { get_property $path slack }]] : "no_path"}]
    }
    lappend slacks $slack
  }
  puts $table [join [list [get_full_name $port] $direction {*}$slacks] "\t"]
}
puts $table "complete"
close $table
