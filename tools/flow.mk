# Compute tile flow: gatesyn synthesis, laypnr layout through the stock flow's
# steps, eqcheck equivalence. Included by the top-level Makefile.

TILE_SYNTH_CMD ?= gatesyn
TILE_PNR_CMD ?= /usr/local/bin/laypnr
TILE_SIM_CMD ?= poppy
TILE_EQUIV_CMD ?= eqcheck
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
NUM_CORES ?= 8

TILE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TILE_BUILD ?= $(TILE_ROOT)/build/mme_tile
TILE_UNITS := mme_tile tile_staging e4m3_product tile_reduction_tree tile_accumulator \
  tile_drain_buffer tile_sequencer clock_gate
TILE_RTL ?= $(foreach unit,$(TILE_UNITS),$(TILE_ROOT)/rtl/$(unit).sv)
TILE_SDC ?= $(TILE_ROOT)/constraints/mme_tile.sdc
TILE_FLOW := $(TILE_ROOT)/flow/mme_tile
# Layout settings: a speed grade keeps its own config.mk, which includes this
# folder's and changes what differs.
TILE_SETTINGS ?= $(TILE_FLOW)
TILE_SYNTH_EFFORT ?= medium
# Scripts that a release's settings add to placement and later stages (release
# 1.3's spare cells and its tile's repair after the clock tree)
TILE_PLACE_HOOKS ?=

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
  DESIGN_CONFIG=$(TILE_SETTINGS)/config.mk WORK_HOME=$(TILE_WORK) FLOW_HOME=$(FLOW_HOME) \
  OPENROAD_EXE=$(TILE_PNR_CMD) NUM_CORES=$(NUM_CORES) TILE_NETLIST=$(TILE_BUILD)/synth.v \
  DONT_USE_CELLS='$(TILE_DONT_USE)'

.PHONY: tile-synth tile-floorplan tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-eqcheck \
  tile-abstract tile-check tile-ci tile-signoff tile-clean FORCE
FORCE:

# Stage stamps
# A stamp holds the checksum of a stage's inputs and settings, and is rewritten
# only when that changes, so stages restart on content, never on dates.
define tile_stamp
$(TILE_BUILD)/stamps/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D)
	@{ sha256sum $(2) | sed 's| .*/| |'; echo '$(3)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "$(1): inputs changed"; fi
endef

$(eval $(call tile_stamp,synth,$(TILE_RTL) $(TILE_SDC) $(TILE_ROOT)/tools/mme_tile_synth.tcl,\
  $(TILE_VTS) $(TILE_SYNTH_DONT_USE) $(TILE_SYNTH_EFFORT) $(notdir $(TILE_RTL))))
$(eval $(call tile_stamp,floorplan,$(TILE_BUILD)/synth.v $(TILE_SDC) $(sort $(wildcard $(TILE_FLOW)/config.mk $(TILE_SETTINGS)/config.mk)) \
  $(TILE_FLOW)/setRC.tcl $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/scan_swap.tcl $(TILE_FLOW)/tapcell.tcl \
  $(TILE_FLOW)/pdn.tcl,$(TILE_DONT_USE) $(NUM_CORES)))
$(eval $(call tile_stamp,place,$(TILE_BUILD)/stamps/floorplan.sum $(TILE_FLOW)/pins.tcl \
  $(TILE_FLOW)/scan_stitch.tcl $(TILE_FLOW)/report_placed.tcl $(TILE_PLACE_HOOKS),))
$(eval $(call tile_stamp,cts,$(TILE_BUILD)/stamps/place.sum $(sort $(wildcard $(TILE_FLOW)/cts.mk $(TILE_SETTINGS)/cts.mk)) $(TILE_FLOW)/cts_post.tcl \
  $(TILE_FLOW)/report_layout.tcl,))
$(eval $(call tile_stamp,grt,$(TILE_BUILD)/stamps/cts.sum $(sort $(wildcard $(TILE_FLOW)/route.mk $(TILE_SETTINGS)/route.mk)) $(TILE_FLOW)/route_pre.tcl,))
$(eval $(call tile_stamp,route,$(TILE_BUILD)/stamps/grt.sum,))
$(eval $(call tile_stamp,eco,$(TILE_BUILD)/stamps/route.sum $(TILE_FLOW)/eco.tcl,))
$(eval $(call tile_stamp,final,$(TILE_BUILD)/stamps/eco.sum,))
$(eval $(call tile_stamp,eqcheck,$(TILE_BUILD)/stamps/place.sum $(TILE_BUILD)/stamps/synth.sum,))
$(eval $(call tile_stamp,abstract,$(TILE_BUILD)/stamps/final.sum $(TILE_FLOW)/abstract.tcl,))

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
# The placed tile is timed at the slow corner in each mode, a session each.
define tile_placed_report
	cd $(TILE_BUILD) && TILE_MODE=$(1) TILE_SDC=$(TILE_SDC) TILE_LIBS='$(call tile_corner_libs,SS)' \
	  TILE_PLATFORM=$(TILE_PLATFORM) \
	  $(TILE_PNR_CMD) -exit $(TILE_FLOW)/report_placed.tcl > $(TILE_BUILD)/logs/report_placed_$(1).log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/report_placed_$(1).log; exit 1; }
endef

tile-place: $(TILE_BUILD)/placed.def

$(TILE_BUILD)/placed.def: $(TILE_BUILD)/stamps/place.sum $(TILE_BUILD)/floorplan.stamp
	$(TILE_ORFS) do-place do-3_6_place_repair_timing
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_BUILD)/placed.odb
	cp $(TILE_RESULTS)/3_6_place_repair_timing.odb $(TILE_RESULTS)/3_place.odb
	$(call tile_placed_report,shift)
	$(call tile_placed_report,func)
	@grep -h "^placed" $(TILE_BUILD)/reports/placed_func_summary.txt $(TILE_BUILD)/reports/placed_shift_summary.txt

# Layout reports, one corner a session
# With several corners loaded, clock latencies and port budgets mix them.
define tile_layout_report
	cd $(TILE_BUILD) && TILE_STAGE=$(1) TILE_CORNER=$(2) TILE_DATABASE=$(3) TILE_SDC=$(TILE_SDC) \
	  TILE_PARASITICS=$(4) TILE_LIBS='$(call tile_corner_libs,$(call tile_upper,$(2)))' PLATFORM_DIR=$(TILE_PLATFORM) \
	  TILE_RCX_RULES=$(TILE_PLATFORM)/rcx_patterns.rules \
	  $(TILE_PNR_CMD) -exit $(TILE_FLOW)/report_layout.tcl > logs/report_$(1)_$(2).log 2>&1 \
	  || { tail -20 logs/report_$(1)_$(2).log; exit 1; }
endef
tile_upper = $(subst ss,SS,$(subst tt,TT,$(subst ff,FF,$(1))))
tile_layout_reports = $(foreach corner,ss tt ff,$(call tile_layout_report,$(1),$(corner),$(2),$(3))$(newline))
define newline


endef

# Clock tree, then repair with the port budgets read against it
tile-cts: $(TILE_BUILD)/cts.stamp

$(TILE_BUILD)/cts.stamp: $(TILE_BUILD)/stamps/cts.sum $(TILE_BUILD)/placed.def
	$(TILE_ORFS) do-cts
	$(call tile_layout_reports,cts,$(TILE_RESULTS)/4_cts.odb,placement)
	@cat $(TILE_BUILD)/reports/cts_*_summary.txt
	touch $@

# Global routing with repair on its wires
tile-grt: $(TILE_BUILD)/grt.stamp

$(TILE_BUILD)/grt.stamp: $(TILE_BUILD)/stamps/grt.sum $(TILE_BUILD)/cts.stamp
	$(TILE_ORFS) do-5_1_grt
	$(call tile_layout_reports,grt,$(TILE_RESULTS)/5_1_grt.odb,placement)
	@cat $(TILE_BUILD)/reports/grt_*_summary.txt
	touch $@

# Detailed routing, antenna repair and fill
tile-route: $(TILE_BUILD)/route.stamp

$(TILE_BUILD)/route.stamp: $(TILE_BUILD)/stamps/route.sum $(TILE_BUILD)/grt.stamp
	$(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	$(call tile_layout_reports,route,$(TILE_RESULTS)/5_route.odb,extract)
	@cat $(TILE_BUILD)/reports/route_*_summary.txt
	touch $@

# ECO on the routed tile: it repairs what extraction shows at both corners and
# hands the result to the final stage in place of the flow's density fill.
tile-eco: $(TILE_BUILD)/eco.stamp

$(TILE_BUILD)/eco.stamp: $(TILE_BUILD)/stamps/eco.sum $(TILE_BUILD)/route.stamp
	rm -f $(TILE_RESULTS)/6_1_fill.odb $(TILE_RESULTS)/6_1_fill.sdc
	$(TILE_ORFS) run RUN_SCRIPT=$(TILE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_0_eco > $(TILE_BUILD)/logs/eco.log 2>&1 \
	  || { tail -20 $(TILE_BUILD)/logs/eco.log; exit 1; }
	test -s $(TILE_RESULTS)/6_1_fill.odb -a -s $(TILE_RESULTS)/6_1_fill.sdc
	$(call tile_layout_reports,eco,$(TILE_RESULTS)/6_1_fill.odb,extract)
	@cat $(TILE_WORK)/reports/asap7/mme_tile/base/eco_summary.txt $(TILE_BUILD)/reports/eco_*_summary.txt
	touch $@

# Final database, netlist, parasitics and GDS
tile-final: $(TILE_BUILD)/final.def

$(TILE_BUILD)/final.def: $(TILE_BUILD)/stamps/final.sum $(TILE_BUILD)/eco.stamp
	$(TILE_ORFS) do-6_final.sdc do-6_report do-gds
	cp $(TILE_RESULTS)/6_final.gds $(TILE_BUILD)/final.gds
	cp $(TILE_RESULTS)/6_final.v $(TILE_BUILD)/final.v
	cp $(TILE_RESULTS)/6_final.spef $(TILE_BUILD)/final.spef
	cp $(TILE_RESULTS)/6_final.odb $(TILE_BUILD)/final.odb
	cp $(TILE_RESULTS)/6_final.def $@

# Equivalence with the RTL
# eqcheck refuses links and inputs in its own folder, so each job runs in the
# real build folder with its inputs one level below. The placed netlist is
# checked with scan_en held low and without the scan outputs, which the RTL ties
# low; the synthesized one is checked whole.
TILE_EQUIV_LIBS = $(subst $(eval) ,$(comma) ,$(foreach lib,$(TILE_SYNTH_LIBS),'$(lib)'))
comma := ,

define tile_eqcheck_job
	rm -rf $(TILE_BUILD)/eqcheck/$(1) && mkdir -p $(TILE_BUILD)/eqcheck/$(1)/in
	cp $(2) $(TILE_BUILD)/eqcheck/$(1)/in/net.v
	cp -r $(TILE_BUILD)/stages $(TILE_BUILD)/eqcheck/$(1)/in/st
	$(TILE_SYNTH_CMD) ref --top mme_tile $(addprefix --lib ,$(TILE_SYNTH_LIBS)) $(3) \
	  --findings $(TILE_BUILD)/eqcheck/$(1)/in/ref.findings -o $(TILE_BUILD)/eqcheck/$(1)/in/ref.v $(TILE_RTL) \
	  > $(TILE_BUILD)/eqcheck/$(1)/ref.log 2>&1
	printf '%s\n' "input_paths:" "  - ['in/ref.v', 'in/ref.v.boxes']" "  - ['in/net.v', 'in/ref.v.boxes']" \
	  "verilog_design1_top: 'mme_tile'" "verilog_design2_top: 'mme_tile'" \
	  "liberty_files: [$(TILE_EQUIV_LIBS)]" "mode: replace" "golden_x: free" "coarse_cells: true" \
	  "clock: ['clk']" $(4) "hints: ['in/st']" "threads: $(NUM_CORES)" "budget_wall_s: 3600" \
	  "report_json: report.json" "log_file: eqcheck.log" > $(TILE_BUILD)/eqcheck/$(1)/job.yaml
	cd $$(realpath $(TILE_BUILD)/eqcheck/$(1)) && $(TILE_EQUIV_CMD) --config job.yaml > run.log 2>&1; \
	  status=$$?; grep -h "Verdict" run.log; exit $$status
endef

tile-eqcheck: $(TILE_BUILD)/eqcheck/passed

$(TILE_BUILD)/eqcheck/passed: $(TILE_BUILD)/stamps/eqcheck.sum $(TILE_BUILD)/placed.def
	rm -f $@
	$(call tile_eqcheck_job,synth,$(TILE_BUILD)/synth.v,,)
	$(call tile_eqcheck_job,placed,$(TILE_BUILD)/placed_functional.v,--remove-port scan_out,"constants: {scan_en: 0}")
	touch $@

# Abstract views for the top
# Each corner's Liberty is written in a laypnr session of its own.
define tile_view
	cd $(TILE_BUILD) && TILE_CORNER=$(1) TILE_PLATFORM=$(TILE_PLATFORM) \
	  TILE_LIBS='$(call tile_corner_libs,$(2))' \
	  $(TILE_PNR_CMD) -exit $(TILE_FLOW)/abstract.tcl > logs/abstract_$(1).log 2>&1 \
	  || { tail -20 logs/abstract_$(1).log; exit 1; }
endef

tile-abstract: $(TILE_BUILD)/views/mme_tile.lef

$(TILE_BUILD)/views/mme_tile.lef: $(TILE_BUILD)/stamps/abstract.sum $(TILE_BUILD)/final.def
	rm -rf $(TILE_BUILD)/views && mkdir -p $(TILE_BUILD)/views
	grep -v set_driving_cell $(TILE_SDC) > $(TILE_BUILD)/views/mme_tile_views.sdc
	$(call tile_view,ss,SS)
	$(call tile_view,tt,TT)
	$(call tile_view,ff,FF)
	cp $(TILE_BUILD)/final.v $(TILE_BUILD)/views/mme_tile.v
	cp $(TILE_BUILD)/final.spef $(TILE_BUILD)/views/mme_tile.spef
	cp $(TILE_SDC) $(TILE_BUILD)/views/mme_tile.sdc
	ls -l $(TILE_BUILD)/views

# Floorplan and scan targets of the placed tile
tile-check: $(TILE_BUILD)/placed.def
	$(PYTHON) $(TILE_FLOW)/check_floorplan.py $(TILE_BUILD)/placed.def $(TILE_TECH_LEF) $(TILE_CELL_LEFS)
	grep -q "MAX_ROUTING_LAYER = M5" $(TILE_FLOW)/config.mk

# Landing checks of the tile: placement, its constraints, floorplan and equivalence
tile-ci: tile-place tile-check tile-eqcheck
	@if [ -s $(TILE_BUILD)/reports/placed_func_check_setup.txt ] || [ -s $(TILE_BUILD)/reports/placed_shift_check_setup.txt ]; then \
	  cat $(TILE_BUILD)/reports/placed_*_check_setup.txt; echo "tile constraints leave paths unchecked"; exit 1; fi
	@if ! grep -q "open_supply_pins 0" $(TILE_BUILD)/reports/placed_func_summary.txt; then \
	  echo "tile cells with open supply pins"; exit 1; fi
	@if [ -s $(TILE_BUILD)/reports/placed_func_legality.txt ]; then \
	  head $(TILE_BUILD)/reports/placed_func_legality.txt; echo "tile placement is not legal"; exit 1; fi
	@if grep -h "STA-.*\(not found\|does nothing\|no such\)" $(TILE_BUILD)/logs/report_placed_*.log; then \
	  echo "a tile constraint matches nothing"; exit 1; fi

# The tile to GDS and views, then the whole sign-off of both modes
TILE_SIGNOFF_CORES ?= 8

tile-signoff: tile-final tile-abstract
	$(SIGNOFF) run signoff/mme_tile.toml -j $(TILE_SIGNOFF_CORES)

tile-clean:
	rm -rf $(TILE_BUILD)
