# gatesyn script for the engine's top: reads the environment that tools/top.mk exports.
set build $::env(TOP_BUILD)

# Libraries
# The cell libraries come first, for the units. The tile and the SRAM are macros,
# known by their Liberty views alone.
read_liberty {*}$::env(TOP_SYNTH_LIBS)
read_liberty $::env(TOP_TILE_LIB)
read_liberty $::env(TOP_SRAM_LIB)
read_lef $::env(TOP_TECH_LEF) {*}$::env(TOP_CELL_LEFS)
set_thread_count $::env(TOP_THREADS)

# Cells
# DFFHQx4 has no scan twin, the low-phase flops and latches are not used, and the
# scan flops and clock gates come from the flow and the RTL, never from mapping.
set_dont_use $::env(TOP_SYNTH_DONT_USE)
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L} -per_port

# Registers
# Registers keep their names and polarity, so the equivalence check and the
# sign-off's RTL comparison pair them one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Design
read_rtl -top $::env(TOP_NAME) -blackbox mme_tile {*}$::env(TOP_RTL)
set top_mode func
read_sdc -read_dir /opt/signoff $::env(TOP_SDC)

# Synthesis
file delete -force $build/stages
synthesize -effort $::env(TOP_SYNTH_EFFORT) -stages $build/stages

# Results
report_results > $build/reports/synth_results.txt
report_cell_usage > $build/reports/synth_cells.txt
report_design_area > $build/reports/synth_area.txt
report_checks -path_count 20 > $build/reports/synth_paths.txt
write_netlist $build/synth.v
