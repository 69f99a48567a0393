# Wire estimates

source $::env(PLATFORM_DIR)/setRC.tcl

# The platform prices clock wires at 51 ohm/um. The tree runs on M5 with its
# own rule, at 19 ohm/um.
set_wire_rc -clock -layer M5
