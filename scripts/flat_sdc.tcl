# Constraints of one mode on the routed layout at one corner, written down as applied

# Layout, libraries and parasitics of the corner
foreach lef $::env(SDC_VIEW_LEFS) {
  read_lef $lef
}
foreach liberty $::env(SDC_VIEW_LIBERTY) {
  read_liberty $liberty
}
read_def $::env(SDC_VIEW_DEF)
read_spef $::env(SDC_VIEW_SPEF)

# Mode and a built tree, as the sign-off reads the constraints
set ::env(SIGNOFF_MODE) $::env(SDC_VIEW_MODE)
set ::clock_tree_built 1
cd $::env(SDC_VIEW_ROOT)

namespace eval ::sdc_view {
  variable records {}
  variable queries {}
  variable helpers [lmap file $::env(SDC_VIEW_HELPERS) { file normalize $file }]
  variable widths {}
  variable commands {
    create_clock create_generated_clock current_design current_instance group_path
    set_case_analysis set_clock_gating_check set_clock_groups set_clock_latency set_clock_sense
    set_clock_transition set_clock_uncertainty set_data_check set_disable_timing set_drive
    set_driving_cell set_false_path set_fanout_load set_hierarchy_separator set_ideal_latency
    set_ideal_network set_ideal_transition set_input_delay set_input_transition set_load
    set_logic_dc set_logic_one set_logic_zero set_max_area set_max_capacitance set_max_delay
    set_max_fanout set_max_time_borrow set_max_transition set_min_capacitance set_min_delay
    set_min_pulse_width set_multicycle_path set_operating_conditions set_output_delay
    set_port_fanout_number set_propagated_clock set_resistance set_sense set_timing_derate
    set_units set_wire_load_min_block_size set_wire_load_mode set_wire_load_model
    set_wire_load_selection_group
  }
  variable object_queries {
    all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_lib_cells
    get_lib_pins get_libs get_nets get_pins get_ports
  }
}

# Bus widths, so that a whole bus is written as one wildcard
foreach port [get_ports *] {
  if {[regexp {^(.+)\[\d+\]$} [get_full_name $port] -> bus]} {
    dict incr ::sdc_view::widths $bus
  }
}

proc ::sdc_view::where {frame} {
  if {[dict get $frame type] eq "source" && [dict exists $frame file]} {
    return [list [dict get $frame file] [dict get $frame line]]
  }
  return {"" 0}
}

# A name goes in braces, so it may hold no brace, backslash or white space.
proc ::sdc_view::braced {names} {
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      error "the name '$name' cannot be written in braces"
    }
  }
  return "{[join $names { }]}"
}

proc ::sdc_view::word {text} {
  if {[regexp {^[-+\w.:/*]+$} $text]} {
    return $text
  }
  if {![string is list $text]} {
    error "the word '$text' cannot be written"
  }
  return [braced $text]
}

proc ::sdc_view::port_list {ports} {
  variable widths
  set names [lsort -dictionary [lmap port $ports { get_full_name $port }]]
  set counts {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus]} {
      dict incr counts $bus
    }
  }
  set written {}
  foreach name $names {
    if {[regexp {^(.+)\[\d+\]$} $name -> bus] && [dict get $counts $bus] == [dict get $widths $bus]} {
      set name "$bus\[*\]"
    }
    if {$name ni $written} {
      lappend written $name
    }
  }
  return "\[get_ports [braced $written]\]"
}

# Objects by the query that gave them; ports and objects that no query gave by name
proc ::sdc_view::render {value} {
  variable queries
  if {$value eq "" || ![string is list $value]} {
    return [word $value]
  }
  set types {}
  foreach item $value {
    if {![regexp {^_[0-9a-f]+_p_(\w+)$} $item -> type]} {
      return [word $value]
    }
    if {$type ni $types} {
      lappend types $type
    }
  }
  if {[llength $types] != 1} {
    error "objects of several types in one list: $types"
  }
  if {$types eq "Port"} {
    return [port_list $value]
  }
  if {[dict exists $queries $value]} {
    return [dict get $queries $value]
  }
  switch $types {
    Pin { return "\[get_pins [braced [lmap item $value { get_full_name $item }]]\]" }
    Instance { return "\[get_cells [braced [lmap item $value { get_full_name $item }]]\]" }
    Net { return "\[get_nets [braced [lmap item $value { get_full_name $item }]]\]" }
    Clock { return "\[get_clocks [braced [lmap item $value { get_name $item }]]\]" }
  }
  error "no way to write objects of type $types"
}

proc ::sdc_view::command_text {command arguments} {
  return [join [concat [list $command] [lmap argument $arguments { render $argument }]] " "]
}

proc ::sdc_view::record {frame text} {
  variable records
  lappend records [concat [where $frame] [list $text]]
}

proc ::sdc_view::propagated {} {
  set clocks {}
  foreach clock [all_clocks] {
    if {![$clock is_virtual] && [$clock is_propagated]} {
      lappend clocks $clock
    }
  }
  return $clocks
}

# A constraint is applied to the session and written down with its objects.
proc ::sdc_view::apply {frame command arguments} {
  set result [uplevel #0 [list $command {*}$arguments]]
  record $frame [command_text $command $arguments]
  return $result
}

proc ::sdc_view::query {command arguments} {
  variable queries
  set result [uplevel #0 [list $command {*}$arguments]]
  if {$result ne "" && ![dict exists $queries $result]} {
    dict set queries $result "\[[command_text $command $arguments]\]"
  }
  return $result
}

# A helper's procedure runs in the session, and the view keeps what it returned.
# The helper propagates the clocks, which the view must then say.
proc ::sdc_view::helper {frame command arguments} {
  set before [propagated]
  set result [uplevel #0 [list $command {*}$arguments]]
  record $frame "# [command_text $command $arguments] gave: [join [lmap item $result { render $item }] { }]"
  foreach clock [propagated] {
    if {$clock ni $before} {
      record $frame "set_propagated_clock [render $clock]"
    }
  }
  return $result
}

proc ::sdc_view::source_file {child file} {
  variable helpers
  if {[file normalize $file] ni $helpers} {
    return [$child eval [list ::sdc_view_source $file]]
  }
  set before [info commands ::*]
  uplevel #0 [list source $file]
  foreach command [info commands ::*] {
    if {$command ni $before} {
      set name [string range $command 2 end]
      $child eval [list proc $name args "::sdc_view_helper \[info frame -1\] $name \$args"]
    }
  }
}

# The constraints run in an interpreter of their own, in which every constraint
# and query is passed to the session.
set child [interp create]
interp alias $child ::sdc_view_apply {} ::sdc_view::apply
interp alias $child ::sdc_view_query {} ::sdc_view::query
interp alias $child ::sdc_view_helper {} ::sdc_view::helper
foreach command $::sdc_view::commands {
  $child eval [list proc $command args "::sdc_view_apply \[info frame -1\] $command \$args"]
}
foreach command $::sdc_view::object_queries {
  $child eval [list proc $command args "::sdc_view_query $command \$args"]
}
$child eval {rename source ::sdc_view_source}
interp alias $child source {} ::sdc_view::source_file $child
$child eval [list source [file normalize $::env(SDC_VIEW_SOURCE)]]

# Clocks that the session propagates without a word in the constraints
set said [lmap record $::sdc_view::records { lindex $record 2 }]
foreach clock [all_clocks] {
  if {[$clock is_virtual]} continue
  set text "set_propagated_clock [::sdc_view::render $clock]"
  if {$text ni $said} {
    set_propagated_clock $clock
    ::sdc_view::record {type eval} $text
  }
}

# Records: file, line and text
set out [open $::env(SDC_VIEW_RECORDS) w]
foreach record $::sdc_view::records {
  puts $out [join $record "\t"]
}
puts $out "complete"
close $out
