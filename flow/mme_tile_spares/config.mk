# Compute tile layout settings, release 1.3: release 1.1's settings with spare
# cell clusters inserted after global placement, ahead of the scan chains
SPARES_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARES_FLOW_DIR)/../mme_tile/config.mk

export POST_GLOBAL_PLACE_TCL = $(SPARES_FLOW_DIR)/place_spares.tcl

# Hold delay on the operand valid's short branches after the clock tree's repair
export POST_CTS_TCL = $(SPARES_FLOW_DIR)/cts_post.tcl
