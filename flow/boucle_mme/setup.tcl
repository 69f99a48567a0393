# Settings and timing libraries for every step of the top

set platform $::env(TOP_PLATFORM)
set build $::env(TOP_BUILD)
set top_name [expr {[info exists ::env(TOP_NAME)] ? $::env(TOP_NAME) : "boucle_mme"}]
set_thread_count $::env(TOP_THREADS)

# Corners
# Placement is timed at SS alone, the corner of the setup limits. From the clock
# tree on, setup and hold are repaired at SS and FF together, each corner with its
# own tile view. The final IR estimate takes TT, the sign-off's power corner. The cell libraries come first, because the first Liberty read
# sets the units. The SRAM has a typical view only, which serves both corners.
set corners [expr {[info exists ::env(TOP_CORNERS)] ? $::env(TOP_CORNERS) : "slow"}]
set corner_tags {slow SS fast FF typical TT}
set corner_tiles {slow TOP_TILE_LIB fast TOP_TILE_LIB_FAST typical TOP_TILE_LIB_TYPICAL}
if {[llength $corners] > 1} {
  define_corners {*}$corners
}
foreach corner $corners {
  set tag [dict get $corner_tags $corner]
  set corner_option [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
  foreach vt {RVT LVT SLVT} {
    foreach lib [list AO_${vt}_${tag}_nldm_211120.lib.gz INVBUF_${vt}_${tag}_nldm_220122.lib.gz \
                   OA_${vt}_${tag}_nldm_211120.lib.gz SIMPLE_${vt}_${tag}_nldm_211120.lib.gz \
                   SEQ_${vt}_${tag}_nldm_220123.lib] {
      read_liberty {*}$corner_option $platform/lib/NLDM/asap7sc7p5t_$lib
    }
  }
  read_liberty {*}$corner_option $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty {*}$corner_option $::env([dict get $corner_tiles $corner])
}

# A saved layout with the constraints, layers, wire values and the tool's own settings
# The top's long nets cross the tiles, where only M6 and M7 are free, so wires are
# estimated on those two layers rather than at the platform's average. Signals
# route on M2 to M7; the trunk, the H-tree and the upper levels of the strip's
# tree on M6 and M7. M8 and M9 carry the supply alone.
proc open_layout {database} {
  read_db $database
  if {[info exists ::env(TOP_TOOL_SETTINGS)]} {
    source $::env(TOP_TOOL_SETTINGS)
  }
  uplevel #0 [list read_sdc $::env(TOP_SDC)]
  source $::env(TOP_PLATFORM)/setRC.tcl
  set_wire_rc -signal -layers {M6 M7}
  set_wire_rc -clock -layers {M6 M7}
  set_routing_layers -signal M2-M7 -clock M6-M7
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# Constraints again once the tree stands: port budgets count from the mean
# arrival at the strip's registers.
proc read_constraints_on_tree {} {
  set ::clock_tree_built 1
  uplevel #0 [list read_sdc $::env(TOP_SDC)]
  set_propagated_clock [all_clocks]
}

# Hold repair against the fabric's clock offsets
# Where the settings give each stream a floor, the stream's minimum port delays
# move by it while hold is measured and repaired, so that the hold slack at its
# ports keeps the floor over that of the constraints. The constraints are read
# again afterwards.
#
# With SS and FF loaded together, the budgets' reference register is the one
# nearest the mean at both, while the sign-off, one corner a session, takes the
# one nearest the FF mean. The floors move by the difference of the two at FF.
proc apply_hold_floors {} {
  if {![info exists ::stream_hold_floors]} {
    return 0
  }
  set shift 0.0
  set index [lsearch -exact $::outside -reference_pin]
  if {$index >= 0} {
    set reference [get_full_name [lindex $::outside [expr {$index + 1}]]]
    set arrivals [dict get [::clock_arrival::sinks clk] fast]
    set shift {}
    dict for {pin time} $arrivals {
      if {[get_full_name $pin] eq $reference} {
        set shift [expr {$time - [::clock_arrival::mean $arrivals]}]
      }
    }
    if {$shift eq ""} {
      error "hold floors: reference $reference is no register of the tree"
    }
  }
  puts [format "Hold floors: reference %.1f ps from the mean at FF" $shift]
  foreach {direction ports floor} $::stream_hold_floors {
    if {$direction eq "input"} {
      set_input_delay {*}$::outside -min [expr {-$floor - $shift}] [get_ports $ports]
    } else {
      set_output_delay {*}$::outside -min [expr {-$floor + $shift}] [get_ports $ports]
    }
  }
  return 1
}

proc repair_hold {margin} {
  set floors [apply_hold_floors]
  repair_timing -hold -hold_margin $margin
  if {$floors} {
    read_constraints_on_tree
  }
}

# Settings of a speed grade, which the scripts read where they differ
if {[info exists ::env(TOP_SETTINGS)]} {
  source $::env(TOP_SETTINGS)
}
