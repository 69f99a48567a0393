# Top layout settings of release 1.6's twelve-tile top, where they differ from
# its sixteen-tile top's

source [file dirname [file normalize [info script]]]/../boucle_mme_drain/settings.tcl

# The ECO keeps each operand input's last buffer even where it lies on a
# failing setup path. In layout 4 that buffer was a hold cell sized up in
# place of op_valid[10]'s port buffer, and taking it out left the port wired
# straight to tile 10's pin, which the sign-off's port buffer check refused.
set eco_keep_port_driver_on_paths 1
