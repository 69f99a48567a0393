# Top layout settings of release 1.6, where they differ from release 1.3's

source [file dirname [file normalize [info script]]]/../boucle_mme_spares/settings.tcl

# Spare clusters and channel groups, held where they are placed
set spare_cells_script [file dirname [file normalize [info script]]]/place_spares.tcl
