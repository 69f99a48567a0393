# Port buffers sized for their wires
# An input port's buffer drives the wire to its tile pin, which for the inner
# columns crosses an outer tile (about 18 fF). buffer_ports gives every port the
# same small buffer, so each input buffer is set here to the smallest drive that
# keeps its load per unit of drive under the settings' figure.

set port_buffer_cells {BUFx2 BUFx3 BUFx4f BUFx6f BUFx8 BUFx12f BUFx16f}
set resized 0
set by_cell {}
foreach port [all_inputs -no_clocks] {
  set net [get_nets -quiet -of_objects $port]
  if {$net eq ""} continue
  foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set cell [get_cells -of_objects $pin]
    set master [get_property $cell ref_name]
    if {![regexp {^BUFx[0-9]+f?_ASAP7_75t_(R|L|SL)$} $master -> vt]} continue
    if {[[[ord::get_db_block] findInst [get_full_name $cell]] isDoNotTouch]} continue
    set output [get_pins -of_objects $cell -filter "direction == output"]
    set load_ff [get_property [get_nets -of_objects $output] capacitance]
    foreach candidate $port_buffer_cells {
      regexp {x([0-9]+)} $candidate -> drive
      if {$load_ff / $drive <= $port_buffer_load_per_drive} break
    }
    set target ${candidate}_ASAP7_75t_$vt
    dict incr by_cell $candidate
    if {$target ne $master} {
      replace_cell $cell $target
      incr resized
    }
  }
}
puts "Port buffers: $resized resized for their wires, by drive: $by_cell"
