# Compute tile layout settings, release 1.3: release 1.1's settings with spare
# cell clusters inserted after global placement, ahead of the scan chains
SPARES_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(SPARES_FLOW_DIR)/../mme_tile/config.mk

export POST_GLOBAL_PLACE_TCL = $(SPARES_FLOW_DIR)/place_spares.tcl

# Hold delay on the operand valid's short branches after the clock tree's repair
export POST_CTS_TCL = $(SPARES_FLOW_DIR)/cts_post.tcl

# Hold margin
# The spare flops on the clock root change the tree: at the clock tree stage
# 534 endpoints missed the 10 ps margin against 288 in release 1.1 (333 in a
# trial with the spare flops left off the clock), and the tile's utilization
# as the floorplan check counts it rose to 62.05% with 1,014 hold cells, over
# its 62%. With 8 ps, which still covers the 4 to 6 ps that hold inside a block
# reads worse in flat timing at the top, mme_tile_spares_layout_4 has 896
# hold cells and 61.9%.
export HOLD_SLACK_MARGIN = 8
