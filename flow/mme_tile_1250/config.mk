# Compute tile layout settings, 1.25 GHz grade: release 1.1's settings with the
# grade's constraints
GRADE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(GRADE_FLOW_DIR)/../mme_tile/config.mk

export SDC_FILE = $(TILE_ROOT)/constraints/mme_tile_1250.sdc
