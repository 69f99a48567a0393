# Engine top flow: gatesyn synthesis, then laypnr from the floorplan to the final
# database on the tile's abstract, KLayout for the GDS merge and OpenROAD for
# pictures. Included by the top-level Makefile.

TOP_SYNTH_CMD ?= gatesyn
TOP_PNR_CMD ?= /usr/local/bin/laypnr
TOP_PICTURE_CMD ?= openroad
TOP_KLAYOUT_CMD ?= klayout
PYTHON ?= python3
PYTHON_EXE ?= /opt/eda/bin/python
FLOW_HOME ?= /opt/orfs/flow
SIGNOFF ?= signoff
TOP_THREADS ?= 8
TOP_SIGNOFF_CORES ?= 8
TOP_SYNTH_EFFORT ?= medium

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD ?= $(TOP_ROOT)/build/boucle_mme
# The top module, which names the layout's cell, and its limits
TOP_NAME ?= boucle_mme
TOP_LIMITS ?= $(TOP_ROOT)/signoff/boucle_mme.limits.toml
TOP_FLOW := $(TOP_ROOT)/flow/boucle_mme
TOP_SDC ?= $(TOP_ROOT)/constraints/boucle_mme.sdc
# The tile level whose recorded power the IR estimate takes, and each SRAM's power
TOP_TILE_LEVEL ?= mme_tile
TOP_SRAM_MW ?= 8
# A speed grade's settings file, which the layout scripts source after setup.tcl
TOP_SETTINGS ?=
# Scripts that a release's settings add to placement (release 1.3's spare cells)
TOP_PLACE_HOOKS ?=
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The tile's views and GDS; TOP_TILE_VIEWS may point at another set of views.
TOP_TILE_VIEWS ?= $(TOP_ROOT)/build/mme_tile/views
TOP_TILE_GDS ?= $(TOP_ROOT)/build/mme_tile/final.gds

# Kit views for synthesis: the slow corner in all three threshold flavours
TOP_VTS := RVT LVT SLVT
export TOP_SYNTH_LIBS := $(foreach vt,$(TOP_VTS),\
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(TOP_PLATFORM)/lib/NLDM/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz)
export TOP_SRAM_LIB := $(TOP_PLATFORM)/lib/NLDM/fakeram_256x128.lib
export TOP_TECH_LEF := $(TOP_PLATFORM)/lef/asap7_tech_1x_201209.lef
export TOP_CELL_LEFS := $(foreach tag,R L SL,$(TOP_PLATFORM)/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
export TOP_SYNTH_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DHL* DLL* DFFASR*

# Environment of the layout scripts
# laypnr's own settings reach them through TOP_TOOL_SETTINGS.
TOP_ENV = TOP_PLATFORM=$(TOP_PLATFORM) TOP_BUILD=$(TOP_BUILD) TOP_NAME=$(TOP_NAME) TOP_THREADS=$(TOP_THREADS) \
  TOP_TILE_LEF=$(TOP_TILE_VIEWS)/mme_tile.lef TOP_TILE_LIB=$(TOP_TILE_VIEWS)/mme_tile_ss.lib \
  TOP_TILE_LIB_FAST=$(TOP_TILE_VIEWS)/mme_tile_ff.lib TOP_TILE_LIB_TYPICAL=$(TOP_TILE_VIEWS)/mme_tile_tt.lib \
  TOP_SIGNOFF_RECORD=$(TOP_ROOT)/runs/signoff.csv TOP_TILE_LEVEL=$(TOP_TILE_LEVEL) TOP_SRAM_MW=$(TOP_SRAM_MW) \
  TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_SDC=$(TOP_SDC) TOP_TOOL_SETTINGS=$(TOP_ROOT)/tools/boucle_mme_layout.tcl \
  $(if $(TOP_SETTINGS),TOP_SETTINGS=$(TOP_SETTINGS))

# One layout step; the second argument names the corners loaded together.
define top_layout_step
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_CORNERS='$(2)' $(TOP_PNR_CMD) -exit $(TOP_FLOW)/$(1).tcl > logs/$(1).log 2>&1 \
	  || { tail -20 logs/$(1).log; exit 1; }
endef

# Layout reports, a corner a session: STAGE, CORNER, DATABASE, PARASITICS and MODE
define top_layout_report
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_STAGE=$(1) TOP_CORNER=$(2) TOP_DATABASE=$(3) TOP_PARASITICS=$(4) \
	  TOP_MODE=$(or $(5),func) $(TOP_PNR_CMD) -exit $(TOP_FLOW)/report_layout.tcl > logs/report_$(1)_$(2).log 2>&1 \
	  || { tail -20 logs/report_$(1)_$(2).log; exit 1; }
endef
define top_layout_reports
	$(call top_layout_report,$(1),slow,$(2),$(3))
	$(call top_layout_report,$(1),fast,$(2),$(3))
	@cat $(TOP_BUILD)/reports/$(1)_slow_summary.txt $(TOP_BUILD)/reports/$(1)_fast_summary.txt
endef

.PHONY: top-synth top-floorplan top-place top-congestion top-check top-picture top-ci top-cts top-grt \
  top-route top-eco top-final top-gds top-routed-picture top-signoff top-clean FORCE
FORCE:

# Stage stamps
# A stamp holds the checksums of a stage's inputs and settings, the stamp of the
# stage before included, and is rewritten only when they change. Stages thus
# restart from the first one whose inputs changed, by content. The tile's views
# and GDS (third argument) are read by content alone and never made from here,
# so that this flow never starts the tile's.
define top_stamp
$(TOP_BUILD)/stamps/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D) $(TOP_BUILD)/logs $(TOP_BUILD)/reports
	@{ sha256sum $(2) $(3) | sed 's| .*/| |'; echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "top $(1): inputs changed"; fi
endef

TOP_SETUP := $(TOP_FLOW)/setup.tcl $(TOP_ROOT)/tools/boucle_mme_layout.tcl $(TOP_SETTINGS)
TOP_CLOCK := $(addprefix $(TOP_FLOW)/,clock_tree.tcl clock_data.tcl strip_gates.tcl strip_delay.tcl strip_lags.tcl \
  supplies.tcl)

$(eval $(call top_stamp,synth,$(TOP_RTL) $(TOP_SDC) $(TOP_ROOT)/tools/boucle_mme_synth.tcl,\
  $(TOP_TILE_VIEWS)/mme_tile_ss.lib,$(TOP_NAME) $(TOP_VTS) $(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT) $(notdir $(TOP_RTL))))
$(eval $(call top_stamp,floorplan,$(TOP_BUILD)/stamps/synth.sum $(TOP_BUILD)/synth.v \
  $(TOP_SETUP) $(addprefix $(TOP_FLOW)/,floorplan.tcl scan_swap.tcl taps.tcl pins.tcl pdn.tcl),\
  $(TOP_TILE_VIEWS)/mme_tile.lef,$(TOP_THREADS)))
$(eval $(call top_stamp,place,$(TOP_BUILD)/stamps/floorplan.sum \
  $(addprefix $(TOP_FLOW)/,place.tcl scan_stitch.tcl report.tcl) $(TOP_PLACE_HOOKS),,))
$(eval $(call top_stamp,cts,$(TOP_BUILD)/stamps/place.sum $(TOP_CLOCK) \
  $(addprefix $(TOP_FLOW)/,cts.tcl cts_repair.tcl report_layout.tcl),$(TOP_TILE_VIEWS)/mme_tile_ff.lib,))
$(eval $(call top_stamp,grt,$(TOP_BUILD)/stamps/cts.sum $(TOP_FLOW)/grt.tcl $(TOP_FLOW)/grt_shift.tcl,,))
$(eval $(call top_stamp,route,$(TOP_BUILD)/stamps/grt.sum $(TOP_FLOW)/route.tcl $(TOP_FLOW)/fill.tcl,,))
$(eval $(call top_stamp,eco,$(TOP_BUILD)/stamps/route.sum $(TOP_FLOW)/eco.tcl $(TOP_CLOCK),,))
$(eval $(call top_stamp,final,$(TOP_BUILD)/stamps/eco.sum $(TOP_FLOW)/final.tcl,\
  $(TOP_TILE_VIEWS)/mme_tile_tt.lib,$(shell grep -h '^$(TOP_TILE_LEVEL),power_mw,' $(TOP_ROOT)/runs/signoff.csv) $(TOP_SRAM_MW)))
$(eval $(call top_stamp,gds,$(TOP_BUILD)/stamps/final.sum,$(TOP_TILE_GDS),$(TOP_KLAYOUT_CMD)))

# Synthesis
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_BUILD)/stamps/synth.sum
	$(TOP_ENV) TOP_RTL='$(TOP_RTL)' TOP_SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	  $(TOP_SYNTH_CMD) $(TOP_ROOT)/tools/boucle_mme_synth.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP_BUILD)/logs/synth.log

# Floorplan: die, tiles, SRAMs, rows, taps, pins, grid and bumps
top-floorplan: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/stamps/floorplan.sum $(TOP_BUILD)/synth.v
	$(call top_layout_step,floorplan,slow)

# Placement: global placement, port buffers, repair, detailed placement, reports
top-place: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/stamps/place.sum $(TOP_BUILD)/floorplan.odb
	$(call top_layout_step,place,slow)
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_MODE=func $(TOP_PNR_CMD) -exit $(TOP_FLOW)/report.tcl > logs/report_func.log 2>&1 \
	  || { tail -20 logs/report_func.log; exit 1; }
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_MODE=shift $(TOP_PNR_CMD) -exit $(TOP_FLOW)/report.tcl > logs/report_shift.log 2>&1 \
	  || { tail -20 logs/report_shift.log; exit 1; }
	@cat $(TOP_BUILD)/reports/placed_func_summary.txt $(TOP_BUILD)/reports/placed_shift_summary.txt

# Trial global route of the placed top
top-congestion: $(TOP_BUILD)/reports/placed_route_summary.txt

$(TOP_BUILD)/reports/placed_route_summary.txt: $(TOP_BUILD)/placed.def $(TOP_FLOW)/congestion.tcl
	$(call top_layout_step,congestion,slow)
	@cat $@

# Floorplan targets of the placed top
top-check: $(TOP_BUILD)/placed.def
	$(PYTHON) $(TOP_FLOW)/check_floorplan.py --def $(TOP_BUILD)/placed.def \
	  --lef $(TOP_TILE_VIEWS)/mme_tile.lef --lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef \
	  --limits $(TOP_LIMITS) --flow $(TOP_FLOW) --bumps $(TOP_BUILD)/bumps.csv \
	  --tiles $$(grep -c '^ *mme_tile ' $(TOP_BUILD)/synth.v)

# Picture of the placed top
top-picture: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_PICTURE_DEF=$(TOP_BUILD)/placed.def TOP_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_CMD) -exit $(TOP_FLOW)/picture.tcl > logs/picture.log 2>&1 \
	  || { tail -20 logs/picture.log; exit 1; }

# Clock tree: trunk, H-tree and the strip's tree at SS, then the strip's branch
# delays and repair at SS and FF together
top-cts: $(TOP_BUILD)/cts.odb

$(TOP_BUILD)/cts.odb: $(TOP_BUILD)/stamps/cts.sum $(TOP_BUILD)/placed.def
	$(call top_layout_step,cts,slow)
	$(call top_layout_step,cts_repair,slow fast)
	$(call top_layout_reports,cts,$@,placement)

# Global routing with the strip's delay set again and repair on its wires, then
# hold repair in shift mode
top-grt: $(TOP_BUILD)/grt.odb

$(TOP_BUILD)/grt.odb: $(TOP_BUILD)/stamps/grt.sum $(TOP_BUILD)/cts.odb
	$(call top_layout_step,grt,slow fast)
	$(call top_layout_step,grt_shift,slow fast)
	$(call top_layout_reports,grt,$@,global_routing)

# Detailed routing, antennas and fill
top-route: $(TOP_BUILD)/route.odb

$(TOP_BUILD)/route.odb: $(TOP_BUILD)/stamps/route.sum $(TOP_BUILD)/grt.odb
	$(call top_layout_step,route,slow fast)
	@grep -h "violation" $(TOP_BUILD)/logs/route.log | tail -3

# ECO on the routed top; it reports even when it has nothing to repair.
top-eco: $(TOP_BUILD)/eco.odb

$(TOP_BUILD)/eco.odb: $(TOP_BUILD)/stamps/eco.sum $(TOP_BUILD)/route.odb
	rm -f $(TOP_BUILD)/reports/eco_*
	$(call top_layout_step,eco,slow fast)
	@cat $(TOP_BUILD)/reports/eco_summary.txt

# Final DEF, netlist, SPEF and IR estimate, then reports on extracted wires
top-final: $(TOP_BUILD)/final.def

$(TOP_BUILD)/final.def: $(TOP_BUILD)/stamps/final.sum $(TOP_BUILD)/eco.odb
	$(call top_layout_step,final,typical)
	$(call top_layout_reports,final,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/final.spef)
	$(call top_layout_report,final_shift,slow,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/final.spef,shift)
	$(call top_layout_report,final_shift,fast,$(TOP_BUILD)/final.odb,$(TOP_BUILD)/final.spef,shift)
	@head -1 -q $(TOP_BUILD)/reports/final_shift_slow_summary.txt $(TOP_BUILD)/reports/final_shift_fast_summary.txt
	@grep -h "drop\|Worst\|Average" $(TOP_BUILD)/reports/final_ir.txt || true

# GDS: the routed top with the tile's GDS; the SRAM has no layout in the kit and
# stays an empty cell, a black box to the decks.
TOP_GDS_LEFS = $(TOP_TECH_LEF) $(TOP_CELL_LEFS) $(TOP_TILE_VIEWS)/mme_tile.lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef
TOP_CELL_GDS = $(foreach tag,R L SL,$(TOP_PLATFORM)/gds/asap7sc7p5t_28_$(tag)_220121a.gds)

top-gds: $(TOP_BUILD)/final.gds

$(TOP_BUILD)/final.gds: $(TOP_BUILD)/stamps/gds.sum $(TOP_BUILD)/final.def
	mkdir -p $(TOP_BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(TOP_BUILD)/gds/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(TOP_BUILD) \
	  > $(TOP_BUILD)/logs/gds.log 2>&1
	cd $(TOP_BUILD) && GDS_ALLOW_EMPTY='fakeram_256x128' $(TOP_KLAYOUT_CMD) -zz -rd design_name=$(TOP_NAME) \
	  -rd in_def=$(TOP_BUILD)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_TILE_GDS)" -rd seal_file="" \
	  -rd out_file=$(TOP_BUILD)/gds/merged.gds -rd tech_file=$(TOP_BUILD)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(TOP_BUILD)/logs/gds.log 2>&1 || { tail -20 $(TOP_BUILD)/logs/gds.log; exit 1; }
	mv $(TOP_BUILD)/gds/merged.gds $@

# Picture of the routed top
top-routed-picture: $(TOP_BUILD)/routed.png

$(TOP_BUILD)/routed.png: $(TOP_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_PICTURE_DEF=$(TOP_BUILD)/final.def TOP_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_CMD) -exit $(TOP_FLOW)/picture.tcl > logs/routed_picture.log 2>&1 \
	  || { tail -20 logs/routed_picture.log; exit 1; }

# Landing checks of the top: placement, its constraints and the floorplan check
top-ci: top-place top-check
	@if [ -s $(TOP_BUILD)/reports/placed_func_check_setup.txt ] || [ -s $(TOP_BUILD)/reports/placed_shift_check_setup.txt ]; then \
	  cat $(TOP_BUILD)/reports/placed_*_check_setup.txt; echo "top constraints leave paths unchecked"; exit 1; fi
	@if ! grep -q "open_supply_pins 0" $(TOP_BUILD)/reports/placed_func_summary.txt; then \
	  echo "top cells with open supply pins"; exit 1; fi
	@if grep -h "STA-.*\(not found\|does nothing\|no such\)" $(TOP_BUILD)/logs/report_*.log; then \
	  echo "a top constraint matches nothing"; exit 1; fi

# The top to GDS, then its whole sign-off in both modes
# The tile's sign-off must have passed, or be open, on the same GDS.
top-signoff: top-gds top-routed-picture
	$(SIGNOFF) run signoff/boucle_mme.toml -j $(TOP_SIGNOFF_CORES)

top-clean:
	rm -rf $(TOP_BUILD)
