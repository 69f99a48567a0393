# Compute tile flow: gatesyn synthesis, laypnr layout through the stock flow's
# steps, eqcheck equivalence. Included by the top-level Makefile.

TILE_SYNTH_CMD ?= gatesyn
TILE_PNR_CMD ?= /usr/local/bin/laypnr
TILE_SIM_CMD ?= poppy
TILE_EQUIV_CMD ?= eqcheck
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_BUILD ?= $(TILE_ROOT)/build/mme_tile
TILE_RTL ?= $(sort $(wildcard $(TILE_ROOT)/rtl/*.sv))
TILE_SDC := $(TILE_ROOT)/constraints/mme_tile.sdc
TILE_FLOW := $(TILE_ROOT)/flow/mme_tile
TILE_SYNTH_EFFORT ?= medium

# Kit views for synthesis: the slow corner in all three threshold flavours
TILE_PLATFORM := $(FLOW_HOME)/platforms/asap7
TILE_LIB_DIR := $(TILE_PLATFORM)/lib/NLDM
TILE_VTS := RVT LVT SLVT
tile_corner_libs = $(foreach vt,$(TILE_VTS),\
  $(TILE_LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(TILE_LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TILE_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(TILE_LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(TILE_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)
export TILE_SYNTH_LIBS := $(call tile_corner_libs,SS)
export TILE_TECH_LEF := $(TILE_PLATFORM)/lef/asap7_tech_1x_201209.lef
export TILE_CELL_LEFS := $(foreach tag,R L SL,$(TILE_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)

# DFFHQx4 has no scan twin; the platform's list is repeated because the make
# command line replaces it.
TILE_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
export TILE_SYNTH_DONT_USE := $(TILE_DONT_USE) DFFL* DHL* DLL* DFFASR*

# Stock flow on laypnr
TILE_WORK := $(TILE_BUILD)/orfs
TILE_RESULTS := $(TILE_WORK)/results/asap7/mme_tile/base
TILE_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(TILE_PNR_CMD) NUM_CORES=$(NUM_CORES) TILE_NETLIST=$(TILE_BUILD)/synth.v \
  DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-eqcheck tile-abstract tile-check tile-ci tile-clean FORCE
FORCE:

# Stage stamps
# A stamp holds the checksum of a stage's inputs and settings, and is rewritten
# only when that changes, so stages restart on content, never on dates.
define tile_stamp
$(TILE_BUILD)/stamps/$(1).sum: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call tile_stamp,synth,$(TILE_RTL) $(TILE_SDC) $(TILE_ROOT)/tools/mme_tile_synth.tcl,\
  $(TILE_VTS) $(TILE_SYNTH_DONT_USE) $(TILE_SYNTH_EFFORT) $(notdir $(TILE_RTL))))
$(eval $(call tile_stamp,floorplan,$(TILE_BUILD)/synth.v $(TILE_SDC) $(TILE_FLOW)/config.mk \
  $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/scan_swap.tcl $(TILE_FLOW)/tapcell.tcl $(TILE_FLOW)/pdn.tcl,\
  $(TILE_DONT_USE)))
$(eval $(call tile_stamp,place,$(TILE_BUILD)/stamps/floorplan.sum $(TILE_FLOW)/pins.tcl \
  $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/report_placed.tcl,))
$(eval $(call tile_stamp,eqcheck,$(TILE_BUILD)/stamps/place.sum $(TILE_BUILD)/stamps/synth.sum,))
$(eval $(call tile_stamp,abstract,$(TILE_BUILD)/stamps/place.sum $(TILE_FLOW)/abstract.tcl,))

# Synthesis
tile-synth: $(TILE_BUILD)/synth.v

$(TILE_BUILD)/synth.v: $(TILE_BUILD)/stamps/synth.sum
	@mkdir -p $(TILE_BUILD)/reports $(TILE_BUILD)/logs
	TILE_BUILD=$(TILE_BUILD) TILE_RTL='$(TILE_RTL)' TILE_SDC=$(TILE_SDC) NUM_CORES=$(NUM_CORES) \
	  TILE_SYNTH_EFFORT=$(TILE_SYNTH_EFFORT) \
	  $(TILE_SYNTH_CMD) $(TILE_ROOT)/tools/mme_tile_synth.tcl > $(TILE_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TILE_BUILD)/logs/synth.log

# Floorplan: die, scan swap, taps, grid
tile-floorplan: $(TILE_BUILD)/floorplan.stamp

$(TILE_BUILD)/floorplan.stamp: $(TILE_BUILD)/stamps/floorplan.sum $(TILE_BUILD)/synth.v
	rm -rf $(TILE_WORK)
	mkdir -p $(TILE_RESULTS)
	cp $(TILE_BUILD)/synth.v $(TILE_RESULTS)/1_2_yosys.v
	cp $(TILE_SDC) $(TILE_RESULTS)/1_2_yosys.sdc
	$(TILE_ORFS) do-1_synth do-floorplan
	touch $@

# Placement: pins, global placement, scan chains, repair, detailed placement
tile-place: $(TILE_BUILD)/placed.def

$(TILE_BUILD)/placed.def: $(TILE_BUILD)/stamps/place.sum $(TILE_BUILD)/floorplan.stamp
	$(TILE_ORFS) do-place do-3_6_place_repair_timing
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_BUILD)/placed.odb
	cd $(TILE_BUILD) && TILE_SDC=$(TILE_SDC) TILE_LIBS='$(call tile_corner_libs,SS)' \
	  TILE_LEFS='$(TILE_TECH_LEF) $(TILE_CELL_LEFS)' TILE_PLATFORM=$(TILE_PLATFORM) \
	  $(TILE_PNR_CMD) -exit $(TILE_FLOW)/report_placed.tcl > $(TILE_BUILD)/logs/report_placed.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/report_placed.log; exit 1; }
	@grep -h "^placed" $(TILE_BUILD)/reports/placed_summary.txt
