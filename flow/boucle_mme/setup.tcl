# Settings and timing libraries for every step of the top

set platform $::env(TOP_PLATFORM)
set build $::env(TOP_BUILD)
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

# Settings of a speed grade, which the scripts read where they differ
if {[info exists ::env(TOP_SETTINGS)]} {
  source $::env(TOP_SETTINGS)
}
