# Compute tile layout settings, release 1.6: release 1.3's settings, and
# repair behind the clock tree that also sizes the scan outputs for the top
DRAIN_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(DRAIN_FLOW_DIR)/../mme_tile_spares/config.mk

export POST_CTS_TCL = $(DRAIN_FLOW_DIR)/cts_post.tcl
