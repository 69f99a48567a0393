# Release 1.3's spare clusters and channel groups, held in place

source [file dirname [file normalize [info script]]]/../boucle_mme_spares/place_spares.tcl

# Firm spares
# The legalization behind the repairs at global route moved the spares that
# stood in its way. In release 1.6's first layouts channel group 13 of the
# sixteen-tile top ended over 29 rows and groups 9 and 10 of the twelve-tile
# top over 23 and 22, where the spare check allows 8. A metal-only fix needs
# each group where it was put, so the spares are firm from here on.
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
