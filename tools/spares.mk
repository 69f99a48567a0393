# Release 1.3, spare cells: release 1.1's tile and top flows with spare cell
# clusters inserted after global placement, in build folders of their own.
# Included by the top-level Makefile after tools/flow.mk and tools/top.mk.

SPARES_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SPARES_TILE_BUILD := $(SPARES_ROOT)/build/mme_tile_spares
SPARES_TILE = $(MAKE) --no-print-directory TILE_BUILD=$(SPARES_TILE_BUILD) \
  TILE_SETTINGS=$(SPARES_ROOT)/flow/mme_tile_spares \
  TILE_PLACE_HOOKS='$(SPARES_ROOT)/flow/mme_tile_spares/place_spares.tcl $(SPARES_ROOT)/flow/spares/spare_cells.tcl \
    $(SPARES_ROOT)/flow/mme_tile_spares/cts_post.tcl'

SPARES_TILE_STAGES := synth floorplan place cts grt route eco final eqcheck abstract check ci
.PHONY: $(addprefix spares-tile-,$(SPARES_TILE_STAGES))

$(addprefix spares-tile-,$(SPARES_TILE_STAGES)): spares-tile-%:
	$(SPARES_TILE) tile-$*

# Top of release 1.3: release 1.1's RTL (the patched copy in build/eco) on
# release 1.3's tile views, with release 1.1's constraints
SPARES_TOP_BUILD := $(SPARES_ROOT)/build/boucle_mme_spares
SPARES_TOP = $(MAKE) --no-print-directory TOP_BUILD=$(SPARES_TOP_BUILD) \
  TOP_RTL='$(sort $(wildcard $(SPARES_ROOT)/build/eco/rtl/*.sv))' \
  TOP_TILE_VIEWS=$(SPARES_TILE_BUILD)/views TOP_TILE_GDS=$(SPARES_TILE_BUILD)/final.gds TOP_TILE_LEVEL=mme_tile_spares \
  TOP_SETTINGS=$(SPARES_ROOT)/flow/boucle_mme_spares/settings.tcl \
  TOP_PLACE_HOOKS='$(SPARES_ROOT)/flow/boucle_mme_spares/place_spares.tcl $(SPARES_ROOT)/flow/spares/spare_cells.tcl'

SPARES_TOP_STAGES := synth floorplan place congestion check picture ci cts grt route eco final gds routed-picture
.PHONY: $(addprefix spares-top-,$(SPARES_TOP_STAGES))

$(addprefix spares-top-,$(SPARES_TOP_STAGES)): spares-top-%: eco-copy
	$(SPARES_TOP) top-$*
