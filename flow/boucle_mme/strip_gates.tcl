# Gated branches
# The tree builder balances no clock gate's branch against the free registers,
# so the branches' arrivals lie up to 50 ps apart. Each branch, the free
# registers included, gets delay buffers before its gate (or before the free
# registers' buffer) until it is within half a buffer of the latest branch, as
# the mean of the two corners has it. A few registers a branch stand for all,
# because each branch is balanced within itself to a few ps.

set block [ord::get_db_block]
set gate_delay_cell BUFx2_ASAP7_75t_SL
set samples 8

set branches {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set source [clock_source [$inst findITerm CLK]]
  if {$source ne ""} {
    dict lappend branches [$source getName] [get_pins [$inst getName]/CLK]
  }
}

proc branch_arrival {pins} {
  upvar #0 corners corners samples samples
  set stride [expr {max(1, [llength $pins] / $samples)}]
  set sum 0.0
  set count 0
  for {set i 0} {$i < [llength $pins]} {incr i $stride} {
    foreach corner $corners {
      set sum [expr {$sum + [corner_arrival [lindex $pins $i] $corner]}]
      incr count
    }
  }
  expr {$sum / $count}
}

proc branch_arrivals {} {
  upvar #0 branches branches
  dict map {name pins} $branches {branch_arrival $pins}
}

# The clock pin of a branch: the gate's, or the free registers' buffer input
proc branch_input {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    return [$inst findITerm CLK]
  }
  return [$inst findITerm A]
}

# A delay buffer before a gate's clock pin adds about 12 ps, as the mean of the corners.
set step 12.0
set arrivals [branch_arrivals]
set target [tcl::mathfunc::max {*}[dict values $arrivals]]
for {set round 1} {$round <= 4} {incr round} {
  puts [format "Gated branches, round %d: %d branches from %.1f to %.1f ps, aim %.1f ps" $round \
    [dict size $arrivals] [tcl::mathfunc::min {*}[dict values $arrivals]] \
    [tcl::mathfunc::max {*}[dict values $arrivals]] $target]
  set changed 0
  dict for {name arrival} $arrivals {
    set count [expr {int(round(($target - $arrival) / $step))}]
    for {set i 0} {$i < $count} {incr i} {
      delay_before [branch_input $name] $gate_delay_cell [free_name clock_gate_delay]
      incr changed
    }
    for {set i 0} {$i > $count} {incr i -1} {
      set driver [[branch_input $name] getNet]
      foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [string match clock_gate_delay* [[$iterm getInst] getName]]} {
          remove_delay_buffer [$iterm getInst]
          incr changed
          break
        }
      }
    }
  }
  if {$changed == 0} {
    break
  }
  estimate_parasitics {*}$parasitics_option
  set arrivals [branch_arrivals]
}
set gate_delays [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_gate_delay*]]
puts "Gated branches: $gate_delays delay buffers"
