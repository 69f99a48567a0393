# Port timing of the routed top, or of its Liberty view, at one corner

set flow_dir [file dirname [file normalize [info script]]]
set view_corner $::env(VIEWS_CORNER)
set ::env(TOP_CORNERS) [dict get {ss slow tt typical ff fast} $view_corner]
source $flow_dir/setup.tcl
source $flow_dir/clock_data.tcl

# The layout is read as the view script reads it; the view stands alone in a bench
# whose ports meet its pins directly.
set timed $::env(VIEWS_TIMED)
set view_name [expr {[info exists ::env(VIEWS_TOP_NAME)] ? $::env(VIEWS_TOP_NAME) : "boucle_mme"}]
set view $::env(VIEWS_OUT)/${view_name}_$view_corner.lib
if {$timed eq "layout"} {
  open_layout $::env(VIEWS_INPUT)/final.odb
  set_propagated_clock [all_clocks]
  read_spef $::env(VIEWS_INPUT)/final.spef
} else {
  read_liberty $view
  read_verilog $::env(VIEWS_BENCH)
  link_design ${view_name}_bench
}
read_constraints_on_tree

proc worst_path {port side} {
  if {[get_property $port direction] eq "input"} {
    return [lindex [find_timing_paths -from $port -path_delay $side] 0]
  }
  return [lindex [find_timing_paths -to $port -path_delay $side] 0]
}

# Slack against the port budgets, with the SDC's uncertainty
set ports [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} \
  [concat [all_inputs] [all_outputs]]]
set ports [lsearch -all -inline -not -exact $ports [get_ports clk]]
foreach port $ports {
  foreach side {max min} {
    set path [worst_path $port $side]
    set port_slack($port,$side) [expr {$path eq "" ? "" : [get_property $path slack]}]
  }
}

# Figures in the view's own terms
# The view carries no uncertainty, so it is taken off here. An input's setup figure
# is the period less the latest arrival at the port that still meets setup, its hold
# figure the earliest arrival that meets hold; an output's figures are its arrivals.
set period [get_property [get_clocks clk] period]
set_clock_uncertainty 0 [get_clocks clk]
set table [open $::env(VIEWS_TABLE) w]
puts $table "# mean_arrival [format %.2f [mean_clock_arrival clk]]"
foreach stream {operand command result other} {
  puts $table "# ${stream}_budget [set ::${stream}_budget]"
}
puts $table "port\tdirection\tlate\tearly\tslack_late\tslack_early"
foreach port $ports {
  set direction [get_property $port direction]
  set figures {}
  foreach side {max min} {
    set path [worst_path $port $side]
    if {$path eq ""} {
      lappend figures ""
      continue
    }
    set points [get_property $path points]
    if {$direction eq "input"} {
      set start [get_property [lindex $points 0] arrival]
      set slack [get_property $path slack]
      lappend figures [format %.2f [expr {$side eq "max" ? $period - $start - $slack : $start - $slack}]]
    } else {
      lappend figures [format %.2f [get_property [lindex $points end] arrival]]
    }
  }
  set slacks [lmap side {max min} {
    expr {$port_slack($port,$side) eq "" ? "" : [format %.2f $port_slack($port,$side)]}
  }]
  puts $table [join [list [get_full_name $port] $direction {*}$figures {*}$slacks] \t]
}

# Clock latency
# The view's max_clock_tree_path is the latest arrival at any register, tile flops
# included, without the derates. The layout's figure is found the same way.
if {$timed eq "layout"} {
  set_timing_derate -early 1.0
  set_timing_derate -late 1.0
  set tile_lib [dict get {ss TOP_TILE_LIB tt TOP_TILE_LIB_TYPICAL ff TOP_TILE_LIB_FAST} $view_corner]
  set arrivals [clock_arrivals [ord::get_db_block] $::env($tile_lib)]
  set latency [tcl::mathfunc::max {*}[dict get $arrivals strip] {*}[dict get $arrivals tile_flops]]
} elseif {[catch {liberty_tree_path $view 0} latency]} {
  puts "no clock tree path in the view: $latency"
  set latency ""
}
if {$latency ne ""} {
  set latency [format %.2f $latency]
}
puts $table "clk\tinput\t$latency\t\t\t"
close $table
