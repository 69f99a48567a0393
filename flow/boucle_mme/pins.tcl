# Top pins by interface and edge

proc port_bits {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# Ports in a row along the south edge, from x at the given pitch
proc south_pins {ports x pitch} {
  foreach port $ports {
    place_pin -pin_name $port -layer M5 -location [list $x 0] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
  return $x
}

# Operand streams
# Each bit faces its own tile pin: columns 0 and 1 on the west edge, 2 and 3 on the
# east. The outer column's bits are on M4, the inner column's on M6, which crosses the
# outer tile.
dict for {index inst} $tiles {
  set column [expr {$index % 4}]
  set edge_x [expr {$column < 2 ? 0 : $die_width}]
  set layer [expr {$column == 0 || $column == 3 ? "M4" : "M6"}]
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[regexp {^op_data\[([0-9]+)\]$} $pin -> bit]} {
      set port "op_data\[[expr {128 * $index + $bit}]\]"
    } elseif {$pin eq "op_valid" || $pin eq "op_ready"} {
      set port "$pin\[$index\]"
    } else {
      continue
    }
    set box [$iterm getBBox]
    set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    place_pin -pin_name $port -layer $layer -location [list $edge_x $y] -force_to_die_boundary
  }
}

# Clock at the south-west corner, where the accelerator's clock spine lands
place_pin -pin_name clk -layer M5 -location [list [expr {$ring_x / 2.0}] 0] -force_to_die_boundary

# Scan
# Each column's chain enters straight below its bottom tile's scan inputs. It
# returns from the top tile down the nearest side of the array that carries no
# other column's return: the west and east ring for the outer columns, and the
# channel between each inner column and its outer neighbour.
set pin_pitch 0.384
for {set column 0} {$column < 4} {incr column} {
  foreach bit {0 1} {
    set box [[[dict get $tiles $column] findITerm "scan_in\[$bit\]"] getBBox]
    set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    place_pin -pin_name "scan_in\[[expr {2 * $column + $bit}]\]" -layer M5 -location [list $x 0] \
      -force_to_die_boundary
  }
}
lassign [tile_box 0] west_edge - outer_west -
lassign [tile_box 1] inner_west - - -
lassign [tile_box 2] - - inner_east -
lassign [tile_box 3] outer_east - east_edge -
set return_paths [list [expr {$west_edge / 2.0}] [expr {($outer_west + $inner_west) / 2.0}] \
  [expr {($inner_east + $outer_east) / 2.0}] [expr {($east_edge + [$die_box xMax]) / 2.0}]]
foreach column {0 1 2 3} middle $return_paths {
  set x [expr {[microns $middle] + ($column == 0 ? 2.0 : -0.5 * $pin_pitch)}]
  south_pins [list "scan_out\[[expr {2 * $column}]\]" "scan_out\[[expr {2 * $column + 1}]\]"] $x $pin_pitch
}

# Command stream, status, reset and the top's own chains west of centre
# The command decoder and splitter sit here, between column 1's scan inputs and
# the return of its chain.
set command_ports [concat [port_bits {cmd_data*}] cmd_valid cmd_ready]
set control_ports {busy cmd_error rst_n scan_en scan_in[8] scan_in[9] scan_out[8] scan_out[9]}
set column_middle [microns [expr {([lindex [tile_box 1] 0] + [lindex [tile_box 1] 2]) / 2}]]
set x [expr {$column_middle - 8.0 - $pin_pitch * ([llength $command_ports] + [llength $control_ports])}]
set x [south_pins $control_ports $x $pin_pitch]
south_pins $command_ports [expr {$x + $pin_pitch}] $pin_pitch

# Result stream between the SRAMs, under the fixup and the result register
set result_ports [concat res_valid res_ready res_last [port_bits {res_row*}] [port_bits {res_job*}] \
  [port_bits {res_block*}] [port_bits {res_data*}]]
set result_pitch 0.192
south_pins $result_ports [expr {$centre_x - $result_pitch * ([llength $result_ports] - 1) / 2.0}] $result_pitch
