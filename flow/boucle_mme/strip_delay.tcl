# Strip delay
# The strip's registers should see the clock when the tile flops do: at the tile
# pin's arrival plus the tile's own insertion, which its view gives as the
# max_clock_tree_path of its clock pin. Delay buffers before the strip's tap are
# added or taken out until the mean lag of the two corners is within half a
# buffer's delay of zero. The strip's tree scales more from SS to FF than the
# wire-heavy H-tree does, so the lag left at each corner is about equal and
# opposite.

set block [ord::get_db_block]
set delay_cell BUFx2_ASAP7_75t_SL

source $flow_dir/strip_lags.tcl

set lags [strip_lags]
puts "Strip lag [join [lmap {corner lag} $lags {format "%s %.1f ps" $corner $lag}] {, }]"
set step 25.0
set rounds 0
while {abs([mean_lag $lags]) > $step / 2.0 && [incr rounds] <= 20} {
  set before [mean_lag $lags]
  if {$before > 0} {
    delay_before [[$block findInst clock_strip_tap] findITerm A] $delay_cell [free_name clock_strip_delay]
  } else {
    set first [first_delay_buffer]
    if {$first eq ""} {
      puts "Strip lag: no delay buffer left to take out"
      break
    }
    remove_delay_buffer $first
  }
  estimate_parasitics {*}$parasitics_option
  set lags [strip_lags]
  set step [expr {abs($before - [mean_lag $lags])}]
  puts "Strip lag [join [lmap {corner lag} $lags {format "%s %.1f ps" $corner $lag}] {, }], step [format %.1f $step] ps"
  if {$step < 1.0} {
    error "a delay buffer did not move the strip's clock"
  }
}
set delays [llength [lsearch -all [lmap inst [$block getInsts] {$inst getName}] clock_strip_delay*]]
puts "Strip delay: $delays buffers"
