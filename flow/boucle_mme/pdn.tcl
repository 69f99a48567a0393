# Top power grid

add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Upper meshes
# Bumps of each rail stand on a 50 um grid, VSS 25 um north of VDD in the same columns,
# and a column runs over each SRAM. The tiles draw their supply through M9 and
# M8, so both are dense: M9 straps of 2 um, the kit's widest, alternate VDD and VSS
# every 4 um, so that each 16 um pad covers two straps of its rail, and M8 straps of
# 1.5 um alternate every 2.5 um. With 1.6 um M9 straps every 25 um and 1 um M8 straps
# every 10 um the sign-off's drop was 4.4% on VSS.
set m9_width 2.0
set m9_pitch 8.0
set m9_offset [expr {$centre_x - $m9_width / 2.0 - $m9_pitch * floor(($centre_x - $core_margin) / $m9_pitch) - $core_margin}]

# Core grid
# Rails on M1 and M2 and M5 straps feed the cells of the strip, channels and ring.
# The M8 and M9 meshes cover the whole die and stack down to M5 wherever they cross it.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M8 -width 1.5 -spacing 1.0 -pitch 5.0 -offset 2.0 -starts_with POWER
add_pdn_stripe -grid top -layer M9 -width $m9_width -spacing [expr {$m9_pitch / 2.0 - $m9_width}] \
  -pitch $m9_pitch -offset $m9_offset -starts_with POWER
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
# Cuts of the M5 to M8 stacks are 78 nm apart, so V6 and V7 keep their 45 nm spacing.
# Six rows of cuts at most keep each stack's M6 pad 0.44 um tall: a stack as tall
# as the 1 um M8 strap breaks M6's greatest width of 0.64 um (M6.W.2).
add_pdn_connect -grid top -layers {M5 M8} -cut_pitch 0.078 -max_rows 6
# M8 to M9 cuts 114 nm apart, above V8's 57 nm spacing.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles
# Each tile's supply pins are its M5 straps, joined from the M8 mesh above.
define_pdn_grid -name tiles -macro -cells mme_tile -voltage_domains CORE -halo 0
add_pdn_connect -grid tiles -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

# SRAMs
# M5 straps cross the SRAMs' M4 rails and stack up to the M8 mesh.
define_pdn_grid -name srams -macro -cells fakeram_256x128 -voltage_domains CORE -halo 0
add_pdn_stripe -grid srams -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 1.0
add_pdn_connect -grid srams -layers {M4 M5}
add_pdn_connect -grid srams -layers {M5 M8} -cut_pitch 0.078 -max_rows 6

pdngen

# Bumps
# 16 um pads: VDD rows pass 25 um below the SRAMs' middle and VSS rows through it, so
# a pad of each rail stands over each SRAM and both rails have a row near the strip's
# dense lower half. The IR check feeds each rail at
# three points along every strap of its own under each of its pads.
set pad_size 16.0
set sram_box [[lindex $srams 0] getBBox]
set sram_middle [expr {([microns [$sram_box yMin]] + [microns [$sram_box yMax]]) / 2.0}]
set sram_centre [expr {([microns [$sram_box xMin]] + [microns [$sram_box xMax]]) / 2.0}]
set first_bump_x [expr {$sram_centre - $bump_pitch * floor(($sram_centre - $pad_size / 2.0) / $bump_pitch)}]
set straps {VDD {} VSS {}}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "M9"} {
        dict lappend straps $net_name [expr {([microns [$wire xMin]] + [microns [$wire xMax]]) / 2.0}]
      }
    }
  }
}
set bump_file [open $build/bumps.csv w]
puts $bump_file "net,x,y,pad_um"
set sources {VDD {} VSS {}}
foreach net_name {VDD VSS} row_offset [list [expr {-$bump_pitch / 2.0}] 0.0] {
  set y [expr {$sram_middle + $row_offset}]
  set y [expr {$y - $bump_pitch * floor(($y - $pad_size / 2.0) / $bump_pitch)}]
  for {} {$y + $pad_size / 2.0 <= $die_height} {set y [expr {$y + $bump_pitch}]} {
    for {set x $first_bump_x} {$x + $pad_size / 2.0 <= $die_width} {set x [expr {$x + $bump_pitch}]} {
      puts $bump_file [format "%s,%.3f,%.3f,%.1f" $net_name $x $y $pad_size]
      foreach strap [lsort -unique -real [dict get $straps $net_name]] {
        if {abs($strap - $x) <= $pad_size / 2.0 - $m9_width / 2.0} {
          foreach dy {-6.0 0.0 6.0} {
            dict lappend sources $net_name [format {["M9", %.3f, %.3f]} $strap [expr {$y + $dy}]]
          }
        }
      }
    }
  }
}
close $bump_file

set source_file [open $build/power_sources.toml w]
puts $source_file "# Bump feed points on the M9 straps, written by flow/boucle_mme/pdn.tcl"
puts $source_file "\[power\]"
foreach net_name {VDD VSS} {
  puts $source_file "sources.$net_name = \[\n  [join [dict get $sources $net_name] ",\n  "]\n\]"
}
close $source_file
puts [format "Bumps: %d VDD and %d VSS feed points" \
  [llength [dict get $sources VDD]] [llength [dict get $sources VSS]]]
