# Tile pins by interface and edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set side [expr {[[$block getDieArea] dx] / double($dbu)}]
set centre [expr {$side / 2.0}]

# Bus bits in index order, so that each bus lies along its edge in order
proc tile_ports {pattern} {
  set names [lmap bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name]} continue
    set name
  }]
  lsort -dictionary $names
}

# Clock at the centre of the south edge
# The top's H-tree ends at this point on every tile, mirrored copies included.
place_pin -pin_name clk -layer M5 -location [list $centre 0] -force_to_die_boundary

# Scan chains, south to north
# Each chain's output stands right above its input, so that the top joins a
# column of tiles with straight wires across the channels, mirrored copies too.
foreach chain {0 1} offset {-3 3} {
  set x [expr {$centre + $offset}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $x 0] -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $x $side] -force_to_die_boundary
}

# Reset and scan enable beside the clock
set_io_pin_constraint -pin_names {rst_n scan_en} \
  -region [format "bottom:%.3f-%.3f" [expr {$centre - 6}] [expr {$centre + 6}]]

# Operand stream on the west edge
set operand_ports [list op_valid op_ready {*}[tile_ports {op_data*}]]
set_io_pin_constraint -pin_names $operand_ports -region left:*
set_io_pin_constraint -pin_names $operand_ports -group -order

# Accumulator stream west of the clock on the south edge
set accumulator_ports [list acc_valid acc_ready {*}[tile_ports {acc_data*}]]
set_io_pin_constraint -pin_names $accumulator_ports \
  -region [format "bottom:2-%.3f" [expr {$centre - 6}]]
set_io_pin_constraint -pin_names $accumulator_ports -group -order

# Job bus east of the clock on the south edge
set job_ports [list job_valid job_parity {*}[tile_ports {job_offset*}] \
  {*}[tile_ports {job_count*}] {*}[tile_ports {job_groups*}]]
set_io_pin_constraint -pin_names $job_ports \
  -region [format "bottom:%.3f-%.3f" [expr {$centre + 6}] [expr {$side - 2}]]
set_io_pin_constraint -pin_names $job_ports -group -order
