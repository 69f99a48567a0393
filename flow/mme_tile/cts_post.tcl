# Timing repair behind the clock tree

# Port budgets count from the mean arrival at the registers, so the constraints
# are read again now that the tree stands.
set ::clock_tree_built 1
source $::env(TILE_CONSTRAINTS)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
