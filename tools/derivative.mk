# Release 1.5, the twelve-tile derivative: release 1.4's patched copy with the
# derivative's own top module and bench patch, then the top flow of tools/top.mk
# in a build folder of its own, on release 1.3's tile views, with release
# 1.3's layout settings and spare clusters. Included by the top-level Makefile
# before tools/top.mk, whose stages its sub-makes run.

DERIVATIVE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
DERIVATIVE_COPY := $(DERIVATIVE_ROOT)/build/derivative
DERIVATIVE_BUILD := $(DERIVATIVE_ROOT)/build/boucle_mme_12
DERIVATIVE_TILE := $(DERIVATIVE_ROOT)/build/mme_tile_spares
DERIVATIVE_SOURCES := $(sort $(wildcard $(DERIVATIVE_ROOT)/derivative/rtl/*.sv))
DERIVATIVE_PATCHES := $(sort $(wildcard $(DERIVATIVE_ROOT)/derivative/tb/*.patch))

.PHONY: derivative-copy

# Release 1.4's patched copy, the derivative's top and its bench patch
derivative-copy: $(DERIVATIVE_COPY)/copy.sum

$(DERIVATIVE_COPY)/copy.sum: $(DERIVATIVE_ROOT)/build/eco_metal/copy.sum $(DERIVATIVE_SOURCES) $(DERIVATIVE_PATCHES)
	rm -rf $(DERIVATIVE_COPY)
	mkdir -p $(DERIVATIVE_COPY)
	cp -r $(DERIVATIVE_ROOT)/build/eco_metal/rtl $(DERIVATIVE_ROOT)/build/eco_metal/tb $(DERIVATIVE_COPY)/
	cp $(DERIVATIVE_SOURCES) $(DERIVATIVE_COPY)/rtl/
	for patch in $(DERIVATIVE_PATCHES); do patch -p1 -s -d $(DERIVATIVE_COPY) < $$patch || exit 1; done
	cd $(DERIVATIVE_COPY) && find rtl tb -type f | sort | xargs sha256sum > $@.new && mv $@.new $@

# The top flow on the derivative's folder
DERIVATIVE_TOP = $(MAKE) --no-print-directory TOP_BUILD=$(DERIVATIVE_BUILD) TOP_NAME=boucle_mme_12 \
  TOP_RTL='$(sort $(wildcard $(DERIVATIVE_COPY)/rtl/*.sv))' TOP_LIMITS=$(DERIVATIVE_ROOT)/signoff/boucle_mme_12.limits.toml \
  TOP_TILE_VIEWS=$(DERIVATIVE_TILE)/views TOP_TILE_GDS=$(DERIVATIVE_TILE)/final.gds TOP_TILE_LEVEL=mme_tile_spares \
  TOP_SETTINGS=$(DERIVATIVE_ROOT)/flow/boucle_mme_spares/settings.tcl \
  TOP_PLACE_HOOKS='$(DERIVATIVE_ROOT)/flow/boucle_mme_spares/place_spares.tcl $(DERIVATIVE_ROOT)/flow/spares/spare_cells.tcl'

DERIVATIVE_STAGES := synth floorplan place congestion check picture ci cts grt route eco final gds routed-picture
.PHONY: $(addprefix top12-,$(DERIVATIVE_STAGES))

$(addprefix top12-,$(DERIVATIVE_STAGES)): top12-%: derivative-copy
	$(DERIVATIVE_TOP) top-$*
