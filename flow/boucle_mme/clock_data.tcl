# Clock arrivals at the top's sinks, in ps

# The tile view's max_clock_tree_path of its clock pin at a given input slew
proc liberty_tree_path {file slew} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  if {![regexp {pin\("clk"\).*?timing_type : max_clock_tree_path;\s*cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} \
        $text -> template values]} {
    error "no max_clock_tree_path for clk in $file"
  }
  regexp "lu_table_template\\($template\\)\[^\}\]*index_1\\(\"(\[^\"\]*)\"\\)" $text -> slews
  set slews [split $slews ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $slews] - 1 && [lindex $slews $i] < $slew} {incr i} {}
  set s0 [lindex $slews [expr {$i - 1}]]
  set s1 [lindex $slews $i]
  set v0 [lindex $values [expr {$i - 1}]]
  set v1 [lindex $values $i]
  expr {$v0 + ($v1 - $v0) * ($slew - $s0) / ($s1 - $s0)}
}

# Whether a register's clock comes through a clock gate, traced up the buffers
proc behind_gate {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] || [string match clock_strip* [$driver getName]]} {
      return 0
    }
    set iterm [$driver findITerm A]
  }
}

# Late arrivals of the rising edge: tile_pins, tile_flops (pin plus the tile's own
# insertion), strip (its registers), gated (those behind clock gates) and sram
proc clock_arrivals {block tile_lib} {
  set arrivals {tile_pins {} tile_flops {} strip {} gated {} sram {}}
  foreach pin [get_pins -hierarchical */clk] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    set arrival [get_property $pin arrival_max_rise]
    if {$master eq "mme_tile"} {
      dict lappend arrivals tile_pins $arrival
      dict lappend arrivals tile_flops [expr {$arrival + [liberty_tree_path $tile_lib [get_property $pin slew_max_rise]]}]
    } elseif {$master eq "fakeram_256x128"} {
      dict lappend arrivals sram $arrival
    }
  }
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set arrival [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
    dict lappend arrivals strip $arrival
    if {[behind_gate [$inst findITerm CLK]]} {
      dict lappend arrivals gated $arrival
    }
  }
  return $arrivals
}

# Late arrival of the rising clock at a pin in one corner, with several loaded
proc corner_arrival {pin corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    error "no rising clock arrival at [get_full_name $pin]"
  }
  return $late
}

# The clock gate or strip buffer that a register's clock comes through, traced up the buffers
proc clock_source {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]] || [string match clock_strip* [$driver getName]]} {
      return $driver
    }
    set iterm [$driver findITerm A]
  }
}

# A delay buffer of the tree straight before an input pin; the tree's cells are
# under dont_touch, which is lifted for the edit alone.
proc delay_before {iterm master_name name} {
  set block [ord::get_db_block]
  set target [$iterm getInst]
  set input [$iterm getNet]
  set held [list [$target isDoNotTouch] [$input isDoNotTouch]]
  $target setDoNotTouch 0
  $input setDoNotTouch 0
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output [odb::dbNet_create $block ${name}_net]
  $output setSigType CLOCK
  $iterm disconnect
  $iterm connect $output
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  lassign [$target getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  $inst setDoNotTouch 1
  $output setDoNotTouch 1
  $target setDoNotTouch [lindex $held 0]
  $input setDoNotTouch [lindex $held 1]
  return $inst
}

# A name not yet used in the block, from a stem and a count
proc free_name {stem} {
  set block [ord::get_db_block]
  set count 0
  while {[$block findInst ${stem}_$count] ne "NULL"} {
    incr count
  }
  return ${stem}_$count
}

# Takes a delay buffer out, its loads going back to its input
proc remove_delay_buffer {inst} {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  foreach held [concat [list $inst $input $output] [lmap iterm $loads {$iterm getInst}]] {
    $held setDoNotTouch 0
  }
  odb::dbInst_destroy $inst
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
    [$iterm getInst] setDoNotTouch 1
  }
  odb::dbNet_destroy $output
  $input setDoNotTouch 1
}

# The chain's first buffer, which drives the one nearest the tap
proc first_delay_buffer {} {
  set block [ord::get_db_block]
  set first ""
  foreach inst [$block getInsts] {
    if {[string match clock_strip_delay* [$inst getName]]} {
      set driver ""
      foreach iterm [[[$inst findITerm A] getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [[$iterm getInst] getName]
        }
      }
      if {![string match clock_strip_delay* $driver]} {
        set first $inst
      }
    }
  }
  return $first
}
