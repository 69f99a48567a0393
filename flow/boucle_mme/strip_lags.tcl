# Lag of the strip's registers behind the tile flops, at each loaded corner

set tile_clock_pins {}
set strip_clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  switch -glob [get_property [get_cells -of_objects $pin] ref_name] {
    mme_tile {
      lappend tile_clock_pins $pin
    }
    SDFH* {
      lappend strip_clock_pins $pin
    }
  }
}

proc strip_lags {} {
  upvar #0 tile_clock_pins tile_pins strip_clock_pins strip_pins corners corners
  set lags {}
  foreach corner $corners {
    set tile_lib $::env([dict get {slow TOP_TILE_LIB fast TOP_TILE_LIB_FAST} $corner])
    set tile_sum 0.0
    foreach pin $tile_pins {
      set tile_sum [expr {$tile_sum + [corner_arrival $pin $corner] \
        + [liberty_tree_path $tile_lib [get_property $pin slew_max_rise]]}]
    }
    set strip_sum 0.0
    foreach pin $strip_pins {
      set strip_sum [expr {$strip_sum + [corner_arrival $pin $corner]}]
    }
    dict set lags $corner [expr {$tile_sum / [llength $tile_pins] - $strip_sum / [llength $strip_pins]}]
  }
  return $lags
}

# The lag that the strip's delay is set by: the mean of the loaded corners, or
# one corner's where the settings name it
proc mean_lag {lags} {
  if {[info exists ::strip_balance_corner] && [dict exists $lags $::strip_balance_corner]} {
    return [dict get $lags $::strip_balance_corner]
  }
  expr {[tcl::mathop::+ {*}[dict values $lags]] / [dict size $lags]}
}
