# Release 1.6, the drain buffer mend: the patches of eco/drain on copies of
# release 1.4's, release 1.5's and release 1.1's patched RTL and bench, then
# the tile and top flows of tools/flow.mk and tools/top.mk in build folders of
# their own. The 1.12 GHz tile takes release 1.3's settings and spare clusters
# and serves the sixteen-tile and twelve-tile tops; the 1.25 GHz tile and top
# take the grade's settings of release 1.2. Included by the top-level Makefile,
# whose other includes give the stages that its sub-makes run.

DRAIN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DRAIN_PATCHES := $(sort $(wildcard $(DRAIN_ROOT)/eco/drain/*.patch))
DRAIN_UNITS := mme_tile tile_staging e4m3_product tile_reduction_tree tile_accumulator \
  tile_drain_buffer tile_sequencer clock_gate

.PHONY: drain-copy drain12-copy drain1250-copy

# Copies: release 1.4 (build/drain), release 1.5 (build/drain_12) and
# release 1.1 (build/drain_1250), each with the mend's patches
define drain_copy
$(DRAIN_ROOT)/build/$(1)/copy.sum: $(DRAIN_ROOT)/build/$(2)/copy.sum $(DRAIN_PATCHES)
	rm -rf $(DRAIN_ROOT)/build/$(1)
	mkdir -p $(DRAIN_ROOT)/build/$(1)
	cp -r $(DRAIN_ROOT)/build/$(2)/rtl $(DRAIN_ROOT)/build/$(2)/tb $(DRAIN_ROOT)/build/$(1)/
	for patch in $(DRAIN_PATCHES); do patch -p1 -s -d $(DRAIN_ROOT)/build/$(1) < $$$$patch || exit 1; done
	cd $(DRAIN_ROOT)/build/$(1) && find rtl tb -type f | sort | xargs sha256sum > $$@.new && mv $$@.new $$@
endef

$(eval $(call drain_copy,drain,eco_metal))
$(eval $(call drain_copy,drain_12,derivative))
$(eval $(call drain_copy,drain_1250,eco))

drain-copy: metal-copy
	$(MAKE) --no-print-directory $(DRAIN_ROOT)/build/drain/copy.sum

drain12-copy: derivative-copy
	$(MAKE) --no-print-directory $(DRAIN_ROOT)/build/drain_12/copy.sum

drain1250-copy: eco-copy
	$(MAKE) --no-print-directory $(DRAIN_ROOT)/build/drain_1250/copy.sum

# The 1.12 GHz tile, with release 1.3's settings and spare clusters and a
# repair of the scan outputs behind the clock tree
DRAIN_TILE_BUILD := $(DRAIN_ROOT)/build/mme_tile_drain
DRAIN_TILE = $(MAKE) --no-print-directory TILE_BUILD=$(DRAIN_TILE_BUILD) \
  TILE_RTL='$(foreach unit,$(DRAIN_UNITS),$(DRAIN_ROOT)/build/drain/rtl/$(unit).sv)' \
  TILE_SETTINGS=$(DRAIN_ROOT)/flow/mme_tile_drain \
  TILE_PLACE_HOOKS='$(DRAIN_ROOT)/flow/mme_tile_spares/place_spares.tcl $(DRAIN_ROOT)/flow/spares/spare_cells.tcl \
    $(DRAIN_ROOT)/flow/mme_tile_spares/cts_post.tcl $(DRAIN_ROOT)/flow/mme_tile_drain/cts_post.tcl'

DRAIN_TILE_STAGES := synth floorplan place cts grt route eco final eqcheck abstract check ci
.PHONY: $(addprefix drain-tile-,$(DRAIN_TILE_STAGES))

$(addprefix drain-tile-,$(DRAIN_TILE_STAGES)): drain-tile-%: drain-copy
	$(DRAIN_TILE) tile-$*

# The sixteen-tile top: release 1.4's RTL, synthesized and laid out with
# release 1.3's settings and spare clusters, the spares held in place
DRAIN_TOP = $(MAKE) --no-print-directory TOP_BUILD=$(DRAIN_ROOT)/build/boucle_mme_drain \
  TOP_RTL='$(sort $(wildcard $(DRAIN_ROOT)/build/drain/rtl/*.sv))' \
  TOP_TILE_VIEWS=$(DRAIN_TILE_BUILD)/views TOP_TILE_GDS=$(DRAIN_TILE_BUILD)/final.gds TOP_TILE_LEVEL=mme_tile_drain \
  TOP_SETTINGS=$(DRAIN_ROOT)/flow/boucle_mme_drain/settings.tcl \
  TOP_PLACE_HOOKS='$(DRAIN_ROOT)/flow/boucle_mme_spares/place_spares.tcl $(DRAIN_ROOT)/flow/spares/spare_cells.tcl \
    $(DRAIN_ROOT)/flow/boucle_mme_drain/place_spares.tcl'

# The twelve-tile top: release 1.5's RTL with the same settings and the ECO's
# port drivers kept on failing paths
DRAIN12_TOP = $(MAKE) --no-print-directory TOP_BUILD=$(DRAIN_ROOT)/build/boucle_mme_12_drain TOP_NAME=boucle_mme_12 \
  TOP_RTL='$(sort $(wildcard $(DRAIN_ROOT)/build/drain_12/rtl/*.sv))' \
  TOP_LIMITS=$(DRAIN_ROOT)/signoff/boucle_mme_12.limits.toml \
  TOP_TILE_VIEWS=$(DRAIN_TILE_BUILD)/views TOP_TILE_GDS=$(DRAIN_TILE_BUILD)/final.gds TOP_TILE_LEVEL=mme_tile_drain \
  TOP_SETTINGS=$(DRAIN_ROOT)/flow/boucle_mme_12_drain/settings.tcl \
  TOP_PLACE_HOOKS='$(DRAIN_ROOT)/flow/boucle_mme_spares/place_spares.tcl $(DRAIN_ROOT)/flow/spares/spare_cells.tcl \
    $(DRAIN_ROOT)/flow/boucle_mme_drain/place_spares.tcl'

DRAIN_TOP_STAGES := synth floorplan place congestion check picture ci cts grt route eco final gds routed-picture
.PHONY: $(addprefix drain-top-,$(DRAIN_TOP_STAGES)) $(addprefix drain12-top-,$(DRAIN_TOP_STAGES))

$(addprefix drain-top-,$(DRAIN_TOP_STAGES)): drain-top-%: drain-copy
	$(DRAIN_TOP) top-$*

$(addprefix drain12-top-,$(DRAIN_TOP_STAGES)): drain12-top-%: drain12-copy
	$(DRAIN12_TOP) top-$*

# The 1.25 GHz grade: tile and top with release 1.2's constraints and settings
DRAIN1250_TILE_BUILD := $(DRAIN_ROOT)/build/mme_tile_1250_drain
DRAIN1250_TILE = $(MAKE) --no-print-directory TILE_BUILD=$(DRAIN1250_TILE_BUILD) \
  TILE_RTL='$(foreach unit,$(DRAIN_UNITS),$(DRAIN_ROOT)/build/drain_1250/rtl/$(unit).sv)' \
  TILE_SDC=$(DRAIN_ROOT)/constraints/mme_tile_1250.sdc TILE_SETTINGS=$(DRAIN_ROOT)/flow/mme_tile_1250 \
  TILE_SYNTH_EFFORT=high

DRAIN1250_TOP = $(MAKE) --no-print-directory TOP_BUILD=$(DRAIN_ROOT)/build/boucle_mme_1250_drain \
  TOP_SDC=$(DRAIN_ROOT)/constraints/boucle_mme_1250.sdc \
  TOP_RTL='$(sort $(wildcard $(DRAIN_ROOT)/build/drain_1250/rtl/*.sv))' \
  TOP_TILE_VIEWS=$(DRAIN1250_TILE_BUILD)/views TOP_TILE_GDS=$(DRAIN1250_TILE_BUILD)/final.gds \
  TOP_TILE_LEVEL=mme_tile_1250_drain TOP_SRAM_MW=9 TOP_SYNTH_EFFORT=high \
  TOP_SETTINGS=$(DRAIN_ROOT)/flow/boucle_mme_1250_drain/settings.tcl

.PHONY: $(addprefix drain1250-tile-,$(DRAIN_TILE_STAGES)) $(addprefix drain1250-top-,$(DRAIN_TOP_STAGES))

$(addprefix drain1250-tile-,$(DRAIN_TILE_STAGES)): drain1250-tile-%: drain1250-copy
	$(DRAIN1250_TILE) tile-$*

$(addprefix drain1250-top-,$(DRAIN_TOP_STAGES)): drain1250-top-%: drain1250-copy
	$(DRAIN1250_TOP) top-$*
