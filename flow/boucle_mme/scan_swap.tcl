# Scan flops in place of the strip's plain flops
# The scan flop adds SE and SI to the plain flop's pins, so the master cannot be
# swapped in place: each flop is made again under its own name, with SE on
# scan_en and SI open until the chains are stitched after global placement.

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [[$inst getMaster] getName] -> drive vt]} continue
  set scan_master [$db findMaster "SDFHx${drive}_ASAP7_75t_$vt"]
  set name [$inst getName]
  set connections [lmap pin {D CLK QN} {list $pin [[$inst findITerm $pin] getNet]}]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach connection $connections {
    lassign $connection pin net
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

set plain [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
puts "Scan swap: $swapped flops, $plain plain flops left"
if {$plain > 0} {
  error "$plain flops have no scan twin"
}
