# Release 1.2, the 1.25 GHz grade: the tile and top flows of release 1.1 with
# the grade's constraints, settings and build folders. Included by the top-level
# Makefile after tools/flow.mk and tools/top.mk.

GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
GRADE_TILE_BUILD := $(GRADE_ROOT)/build/mme_tile_1250
GRADE_TILE_SYNTH_EFFORT ?= high
GRADE_TILE = $(MAKE) --no-print-directory TILE_BUILD=$(GRADE_TILE_BUILD) \
  TILE_SDC=$(GRADE_ROOT)/constraints/mme_tile_1250.sdc TILE_SETTINGS=$(GRADE_ROOT)/flow/mme_tile_1250 \
  TILE_SYNTH_EFFORT=$(GRADE_TILE_SYNTH_EFFORT)

GRADE_TILE_STAGES := synth floorplan place cts grt route eco final eqcheck abstract check ci
.PHONY: $(addprefix grade-tile-,$(GRADE_TILE_STAGES))

$(addprefix grade-tile-,$(GRADE_TILE_STAGES)): grade-tile-%:
	$(GRADE_TILE) tile-$*

# Top of the grade: release 1.1's RTL (the patched copy in build/eco) on the
# grade's tile views
GRADE_TOP_BUILD := $(GRADE_ROOT)/build/boucle_mme_1250
GRADE_TOP_SYNTH_EFFORT ?= high
GRADE_TOP = $(MAKE) --no-print-directory TOP_BUILD=$(GRADE_TOP_BUILD) \
  TOP_SDC=$(GRADE_ROOT)/constraints/boucle_mme_1250.sdc TOP_RTL='$(sort $(wildcard $(GRADE_ROOT)/build/eco/rtl/*.sv))' \
  TOP_TILE_VIEWS=$(GRADE_TILE_BUILD)/views TOP_TILE_GDS=$(GRADE_TILE_BUILD)/final.gds TOP_TILE_LEVEL=mme_tile_1250 \
  TOP_SRAM_MW=9 TOP_SYNTH_EFFORT=$(GRADE_TOP_SYNTH_EFFORT) TOP_SETTINGS=$(GRADE_ROOT)/flow/boucle_mme_1250/settings.tcl

GRADE_TOP_STAGES := synth floorplan place congestion check picture ci cts grt route eco final gds routed-picture
.PHONY: $(addprefix grade-top-,$(GRADE_TOP_STAGES))

$(addprefix grade-top-,$(GRADE_TOP_STAGES)): grade-top-%: eco-copy
	$(GRADE_TOP) top-$*
