# Spare clusters, then the scan chains

source [file dirname [file normalize [info script]]]/../spares/spare_cells.tcl

# A 3 x 3 grid over the core puts every cell within about 24 um of a whole
# cluster. A cluster may move up to 10 um from its point to find free sites.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set points [spare_grid [expr {[$core xMin] / double($dbu)}] [expr {[$core yMin] / double($dbu)}] \
  [expr {[$core xMax] / double($dbu)}] [expr {[$core yMax] / double($dbu)}] 24.2]
spare_clusters $points 10 [spare_clock_net] [spare_enable_net]

source [file dirname [file normalize [info script]]]/../mme_tile/scan_stitch.tcl
