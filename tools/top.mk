# Engine top flow: gatesyn synthesis, then laypnr from the floorplan through
# detailed placement on the tile's abstract. Included by the top-level Makefile.

TOP_SYNTH_CMD ?= gatesyn
TOP_PNR_CMD ?= /usr/local/bin/laypnr
TOP_PICTURE_CMD ?= openroad
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
TOP_THREADS ?= 4
TOP_SYNTH_EFFORT ?= medium

TOP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
TOP_BUILD := $(TOP_ROOT)/build/boucle_mme
TOP_FLOW := $(TOP_ROOT)/flow/boucle_mme
TOP_RTL ?= $(sort $(wildcard $(TOP_ROOT)/rtl/*.sv))
TOP_PLATFORM := $(FLOW_HOME)/platforms/asap7

# The tile's placed abstract; TOP_TILE_VIEWS may point at another set of views.
TOP_TILE_VIEWS ?= $(TOP_ROOT)/build/mme_tile/views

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
TOP_ENV = TOP_PLATFORM=$(TOP_PLATFORM) TOP_BUILD=$(TOP_BUILD) TOP_THREADS=$(TOP_THREADS) \
  TOP_TILE_LEF=$(TOP_TILE_VIEWS)/mme_tile.lef TOP_TILE_LIB=$(TOP_TILE_VIEWS)/mme_tile_ss.lib \
  TOP_NETLIST=$(TOP_BUILD)/synth.v TOP_SDC=$(TOP_ROOT)/constraints/boucle_mme.sdc

define top_layout_step
	cd $(TOP_BUILD) && $(TOP_ENV) $(TOP_PNR_CMD) -exit $(TOP_FLOW)/$(1).tcl > logs/$(1).log 2>&1 \
	  || { tail -20 logs/$(1).log; exit 1; }
endef

.PHONY: top-synth top-floorplan top-place top-congestion top-check top-picture top-ci top-clean

# Synthesis
top-synth: $(TOP_BUILD)/synth.v

$(TOP_BUILD)/synth.v: $(TOP_RTL) $(TOP_ROOT)/constraints/boucle_mme.sdc $(TOP_ROOT)/tools/boucle_mme_synth.tcl \
  $(TOP_TILE_VIEWS)/mme_tile_ss.lib
	@mkdir -p $(TOP_BUILD)/reports $(TOP_BUILD)/logs
	$(TOP_ENV) TOP_RTL='$(TOP_RTL)' TOP_SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	  $(TOP_SYNTH_CMD) $(TOP_ROOT)/tools/boucle_mme_synth.tcl > $(TOP_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(TOP_BUILD)/logs/synth.log; exit 1; }
	@grep -h "FLOW-040" $(TOP_BUILD)/logs/synth.log

# Floorplan: die, tiles, SRAMs, rows, taps, pins, grid and bumps
top-floorplan: $(TOP_BUILD)/floorplan.odb

$(TOP_BUILD)/floorplan.odb: $(TOP_BUILD)/synth.v $(TOP_TILE_VIEWS)/mme_tile.lef \
  $(addprefix $(TOP_FLOW)/,setup.tcl floorplan.tcl scan_swap.tcl taps.tcl pins.tcl pdn.tcl)
	$(call top_layout_step,floorplan)

# Placement: global placement, port buffers, repair, detailed placement, reports
top-place: $(TOP_BUILD)/placed.def

$(TOP_BUILD)/placed.def: $(TOP_BUILD)/floorplan.odb $(TOP_FLOW)/place.tcl $(TOP_FLOW)/scan_stitch.tcl \
  $(TOP_FLOW)/report.tcl
	@mkdir -p $(TOP_BUILD)/reports
	$(call top_layout_step,place)
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_MODE=func $(TOP_PNR_CMD) -exit $(TOP_FLOW)/report.tcl > logs/report_func.log 2>&1 \
	  || { tail -20 logs/report_func.log; exit 1; }
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_MODE=shift $(TOP_PNR_CMD) -exit $(TOP_FLOW)/report.tcl > logs/report_shift.log 2>&1 \
	  || { tail -20 logs/report_shift.log; exit 1; }
	@cat $(TOP_BUILD)/reports/placed_func_summary.txt $(TOP_BUILD)/reports/placed_shift_summary.txt

# Trial global route of the placed top
top-congestion: $(TOP_BUILD)/reports/placed_route_summary.txt

$(TOP_BUILD)/reports/placed_route_summary.txt: $(TOP_BUILD)/placed.def $(TOP_FLOW)/congestion.tcl
	$(call top_layout_step,congestion)
	@cat $@

# Floorplan targets of the placed top
top-check: $(TOP_BUILD)/placed.def
	$(PYTHON) $(TOP_FLOW)/check_floorplan.py --def $(TOP_BUILD)/placed.def \
	  --lef $(TOP_TILE_VIEWS)/mme_tile.lef --lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef \
	  --limits $(TOP_ROOT)/signoff/boucle_mme.limits.toml --flow $(TOP_FLOW) --bumps $(TOP_BUILD)/bumps.csv

# Picture of the placed top
top-picture: $(TOP_BUILD)/placed.png

$(TOP_BUILD)/placed.png: $(TOP_BUILD)/placed.def $(TOP_FLOW)/picture.tcl
	cd $(TOP_BUILD) && $(TOP_ENV) TOP_PICTURE_DEF=$(TOP_BUILD)/placed.def TOP_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_CMD) -exit $(TOP_FLOW)/picture.tcl > logs/picture.log 2>&1 \
	  || { tail -20 logs/picture.log; exit 1; }

# Landing checks of the top: placement, its constraints and the floorplan check
top-ci: top-place top-check
	@if [ -s $(TOP_BUILD)/reports/placed_func_check_setup.txt ] || [ -s $(TOP_BUILD)/reports/placed_shift_check_setup.txt ]; then \
	  cat $(TOP_BUILD)/reports/placed_*_check_setup.txt; echo "top constraints leave paths unchecked"; exit 1; fi
	@if ! grep -q "open_supply_pins 0" $(TOP_BUILD)/reports/placed_func_summary.txt; then \
	  echo "top cells with open supply pins"; exit 1; fi
	@if grep -h "STA-.*\(not found\|does nothing\|no such\)" $(TOP_BUILD)/logs/report_*.log; then \
	  echo "a top constraint matches nothing"; exit 1; fi

top-clean:
	rm -rf $(TOP_BUILD)
