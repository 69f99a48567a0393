# Hand-off views of both levels, from their routed databases: laypnr writes the
# Liberty, LEF and supply-connected netlist, one corner a session; OpenROAD writes
# the flat constraints, which OpenSTA checks; the rest are copies and reports.
# Included by the top-level Makefile.

VIEWS_PNR_CMD ?= /usr/local/bin/laypnr
VIEWS_THREADS ?= 8
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow

VIEWS_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
VIEWS_OUT ?= $(VIEWS_ROOT)/build/views_1.0
VIEWS_WORK := $(VIEWS_OUT)/work
VIEWS_PLATFORM := $(FLOW_HOME)/platforms/asap7
VIEWS_CORNERS := ss tt ff

# Routed databases the views are taken from; each may point at a copy of a level's
# build folder. The top's sessions load the tile's Liberty from VIEWS_TILE_LIBS, as
# the top's own flow does.
VIEWS_TILE_INPUT ?= $(VIEWS_ROOT)/build/mme_tile
VIEWS_TOP_INPUT ?= $(VIEWS_ROOT)/build/boucle_mme
VIEWS_TILE_SYNTH ?= $(VIEWS_TILE_INPUT)/synth.v
VIEWS_TOP_SYNTH ?= $(VIEWS_TOP_INPUT)/synth.v
VIEWS_TILE_LIBS ?= $(VIEWS_TILE_INPUT)/views
VIEWS_TILE_IN = $(abspath $(VIEWS_TILE_INPUT))
VIEWS_TOP_IN = $(abspath $(VIEWS_TOP_INPUT))
VIEWS_TILE_LIBS_IN = $(abspath $(VIEWS_TILE_LIBS))

# Constraints of each level, which the views of a speed grade take from its own files
VIEWS_TILE_SDC ?= $(VIEWS_ROOT)/constraints/mme_tile.sdc
VIEWS_TOP_SDC ?= $(VIEWS_ROOT)/constraints/boucle_mme.sdc
VIEWS_TILE_SDC_NAME = $(patsubst $(VIEWS_ROOT)/%,%,$(abspath $(VIEWS_TILE_SDC)))
VIEWS_TOP_SDC_NAME = $(patsubst $(VIEWS_ROOT)/%,%,$(abspath $(VIEWS_TOP_SDC)))

# Flat SDC views: each mode's constraints are read as the sign-off reads them, on
# the final layout at one corner a session, and written out with every value and
# the port budgets' reference resolved; a plain OpenSTA session then times every
# port under each view beside the source constraints.
VIEWS_TIMING_THREADS ?= 4
VIEWS_TIMER_CMD ?= openroad -no_init -no_splash -threads $(VIEWS_TIMING_THREADS) -exit
VIEWS_PLAIN_TIMER_CMD ?= sta -no_init -no_splash -threads $(VIEWS_TIMING_THREADS) -exit
VIEWS_SDC_HELPER ?= /opt/signoff/sdc.tcl
VIEWS_SDC_CHECK_CORNERS ?= ss ff

# Final layout, netlist and parasitics the flat views are resolved and checked on,
# and the LEF and Liberty of a corner ($(1)) that the sessions read with them
VIEWS_TILE_DEF ?= $(VIEWS_TILE_INPUT)/final.def
VIEWS_TILE_NETLIST ?= $(VIEWS_TILE_INPUT)/final.v
VIEWS_TILE_SPEF ?= $(VIEWS_TILE_INPUT)/final.spef
VIEWS_TOP_DEF ?= $(VIEWS_TOP_INPUT)/final.def
VIEWS_TOP_NETLIST ?= $(VIEWS_TOP_INPUT)/final.v
VIEWS_TOP_SPEF ?= $(VIEWS_TOP_INPUT)/final.spef
VIEWS_KIT_LEFS = $(TILE_TECH_LEF) $(TILE_CELL_LEFS) $(VIEWS_PLATFORM)/lef/fakeram_256x128.lef
VIEWS_TILE_LEFS ?= $(VIEWS_KIT_LEFS)
VIEWS_TOP_LEFS ?= $(VIEWS_KIT_LEFS) $(VIEWS_TILE_LIBS_IN)/mme_tile.lef
views_kit_liberty = $(call tile_corner_libs,$(call tile_upper,$(1))) $(VIEWS_PLATFORM)/lib/NLDM/fakeram_256x128.lib
VIEWS_TILE_LIBERTY ?= $(call views_kit_liberty,$(1))
VIEWS_TOP_LIBERTY ?= $(call views_kit_liberty,$(1)) $(VIEWS_TILE_LIBS_IN)/mme_tile_$(1).lib

VIEWS_SDC_NOTE = SDC views flat, one a mode and corner, each with the port budgets' reference register as the sign-off's procedure picks it on the final DEF and SPEF at that corner. The sdc_check report times every port under them beside the source constraints, corners $(call tile_upper,$(VIEWS_SDC_CHECK_CORNERS)).
VIEWS_RC_NOTE := one RC corner: the flow extracts once, with model 0 of the platform's rcx_patterns.rules, so the one SPEF serves SS, TT and FF

.PHONY: views views-tile views-top views-top-compare views-tile-sdc views-top-sdc views-1.2

views: views-tile views-top

# One laypnr session: name, folder, environment, script and the file it must write.
# Its time goes to times.txt in the folder.
define views_session
	@echo "views: $(1) in $(2)"
	@cd $(2) && /usr/bin/time -f '$(1) %e s' -a -o $(2)/times.txt \
	  env $(3) $(VIEWS_PNR_CMD) -threads $(VIEWS_THREADS) -exit $(4) > $(2)/$(1).log 2>&1 || { tail -20 $(2)/$(1).log; exit 1; }
	@test -s $(5) || { tail -20 $(2)/$(1).log; echo "$(1) wrote no $(notdir $(5))"; exit 1; }
endef

define views_inputs
	@for file in $(1); do test -s $$file || { echo "views: missing input $$file"; exit 1; }; done
endef

# Flat SDC views of a level and their check: level, SDC, DEF, netlist, SPEF, LEFs,
# the name of its Liberty variable, hand-off folder and work folder
define views_flat_sdc
	$(call views_inputs,$(abspath $(2) $(3) $(4) $(5)) $(6) \
	  $(foreach corner,$(VIEWS_CORNERS),$(call $(7),$(corner))) $(VIEWS_SDC_HELPER))
	rm -rf $(9)/sdc $(9)/sdc_check $(8)/$(1)_*.sdc $(8)/$(1)_sdc_check.rpt
	@echo "views: flat SDC of $(1) in $(8)"
	@cd $(VIEWS_ROOT) && $(PYTHON) scripts/flat_sdc.py write --timer '$(VIEWS_TIMER_CMD)' --level $(1) \
	  --sdc $(abspath $(2)) --layout $(abspath $(3)) --spef $(abspath $(5)) --lef $(6) \
	  $(foreach corner,$(VIEWS_CORNERS),--liberty $(corner)='$(call $(7),$(corner))') \
	  --corners $(VIEWS_CORNERS) --helper $(VIEWS_SDC_HELPER) --work $(9)/sdc --out $(8)
	@echo "views: check of the flat SDC of $(1)"
	@cd $(VIEWS_ROOT) && $(PYTHON) scripts/flat_sdc.py check --timer '$(VIEWS_TIMER_CMD)' \
	  --plain-timer '$(VIEWS_PLAIN_TIMER_CMD)' --level $(1) --sdc $(abspath $(2)) --layout $(abspath $(3)) \
	  --netlist $(abspath $(4)) --spef $(abspath $(5)) --lef $(6) \
	  $(foreach corner,$(VIEWS_SDC_CHECK_CORNERS),--liberty $(corner)='$(call $(7),$(corner))') \
	  --corners $(VIEWS_SDC_CHECK_CORNERS) --views $(8) --work $(9)/sdc_check --report $(8)/$(1)_sdc_check.rpt \
	  > $(9)/sdc_check.log || { tail -40 $(9)/sdc_check.log; exit 1; }
	@tail -n 1 $(8)/$(1)_sdc_check.rpt
endef

# Manifest entries of a level's flat views: level, SDC name, DEF, netlist, SPEF and
# the name of a variable of further sources of a corner
comma := ,
views_flat_sdc_sources = $(foreach mode,func shift,$(foreach corner,$(VIEWS_CORNERS),\
  --source $(1)_$(mode)_$(corner).sdc=$(2),$(abspath $(3)),$(abspath $(5))$(if $(6),$(comma)$(call $(6),$(corner))))) \
  --source $(1)_sdc_check.rpt=$(2),$(abspath $(3)),$(abspath $(4)),$(abspath $(5))

# Compute tile
# The Liberty views and the LEF come from the tile flow's own abstract script,
# which reads final.odb, final.spef and views/mme_tile_views.sdc in its working folder.
VIEWS_TILE := $(VIEWS_OUT)/mme_tile
VIEWS_TILE_WORK := $(VIEWS_WORK)/mme_tile

views-tile:
	$(call views_inputs,$(addprefix $(VIEWS_TILE_IN)/,final.odb final.spef final.v final.gds) $(abspath $(VIEWS_TILE_SYNTH)))
	rm -rf $(VIEWS_TILE) $(VIEWS_TILE_WORK)
	mkdir -p $(VIEWS_TILE) $(VIEWS_TILE_WORK)/views
	ln -s $(VIEWS_TILE_IN)/final.odb $(VIEWS_TILE_IN)/final.spef $(VIEWS_TILE_WORK)/
	grep -v set_driving_cell $(abspath $(VIEWS_TILE_SDC)) > $(VIEWS_TILE_WORK)/views/mme_tile_views.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,liberty_$(corner),$(VIEWS_TILE_WORK),\
	  TILE_CORNER=$(corner) TILE_PLATFORM=$(VIEWS_PLATFORM) TILE_LIBS='$(call tile_corner_libs,$(call tile_upper,$(corner)))',\
	  $(VIEWS_ROOT)/flow/mme_tile/abstract.tcl,$(VIEWS_TILE_WORK)/views/mme_tile_$(corner).lib)$(newline))
	$(call views_session,pg_netlist,$(VIEWS_TILE_WORK),VIEWS_INPUT=$(VIEWS_TILE_IN) VIEWS_OUT=$(VIEWS_TILE),\
	  $(VIEWS_ROOT)/flow/mme_tile/pg_netlist.tcl,$(VIEWS_TILE)/mme_tile_pg.v)
	cp $(VIEWS_TILE_WORK)/views/mme_tile.lef $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_WORK)/views/mme_tile_$(corner).lib) \
	  $(VIEWS_TILE)/
	cp $(VIEWS_TILE_IN)/final.gds $(VIEWS_TILE)/mme_tile.gds
	cp $(abspath $(VIEWS_TILE_SYNTH)) $(VIEWS_TILE)/mme_tile_synth.v
	cp $(VIEWS_TILE_IN)/final.v $(VIEWS_TILE)/mme_tile.v
	cp $(VIEWS_TILE_IN)/final.spef $(VIEWS_TILE)/mme_tile.spef
	$(MAKE) --no-print-directory views-tile-sdc
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/view_vt_mix.py --level mme_tile --netlist $(VIEWS_TILE_IN)/final.v \
	  --report $(VIEWS_TILE)/mme_tile_vt_mix.rpt > /dev/null || { cat $(VIEWS_TILE)/mme_tile_vt_mix.rpt; exit 1; }
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/views_manifest.py --folder $(VIEWS_TILE) --level mme_tile \
	  --note "$(VIEWS_RC_NOTE)" \
	  --note "Liberty written with the functional period and the scan enable free, from $(VIEWS_TILE_SDC_NAME) without its driving cells" \
	  --note "$(VIEWS_SDC_NOTE)" \
	  $(foreach corner,$(VIEWS_CORNERS),--source mme_tile_$(corner).lib=$(VIEWS_TILE_IN)/final.odb,$(VIEWS_TILE_IN)/final.spef) \
	  --source mme_tile.lef=$(VIEWS_TILE_IN)/final.odb --source mme_tile_pg.v=$(VIEWS_TILE_IN)/final.odb \
	  --source mme_tile.gds=$(VIEWS_TILE_IN)/final.gds --source mme_tile_synth.v=$(abspath $(VIEWS_TILE_SYNTH)) \
	  --source mme_tile.v=$(VIEWS_TILE_IN)/final.v --source mme_tile.spef=$(VIEWS_TILE_IN)/final.spef \
	  $(call views_flat_sdc_sources,mme_tile,$(VIEWS_TILE_SDC_NAME),$(VIEWS_TILE_DEF),$(VIEWS_TILE_NETLIST),$(VIEWS_TILE_SPEF)) \
	  --source mme_tile_vt_mix.rpt=$(VIEWS_TILE_IN)/final.v
	@cat $(VIEWS_TILE_WORK)/times.txt $(VIEWS_TILE_WORK)/sdc/times.txt $(VIEWS_TILE_WORK)/sdc_check/times.txt

views-tile-sdc:
	$(call views_flat_sdc,mme_tile,$(VIEWS_TILE_SDC),$(VIEWS_TILE_DEF),$(VIEWS_TILE_NETLIST),$(VIEWS_TILE_SPEF),\
	  $(VIEWS_TILE_LEFS),VIEWS_TILE_LIBERTY,$(VIEWS_TILE),$(VIEWS_TILE_WORK))

# Engine top
# Its sessions run the top's layout setup, one corner a session, with the functional
# mode's constraints less the driving cells.
VIEWS_TOP_NAME ?= boucle_mme
VIEWS_TOP := $(VIEWS_OUT)/$(VIEWS_TOP_NAME)
VIEWS_TOP_WORK := $(VIEWS_WORK)/$(VIEWS_TOP_NAME)
VIEWS_TOP_ENV = TOP_PLATFORM=$(VIEWS_PLATFORM) TOP_BUILD=$(VIEWS_TOP_WORK) TOP_THREADS=$(VIEWS_THREADS) \
  TOP_TILE_LIB=$(VIEWS_TILE_LIBS_IN)/mme_tile_ss.lib TOP_TILE_LIB_TYPICAL=$(VIEWS_TILE_LIBS_IN)/mme_tile_tt.lib \
  TOP_TILE_LIB_FAST=$(VIEWS_TILE_LIBS_IN)/mme_tile_ff.lib TOP_SDC=$(VIEWS_TOP_WORK)/$(VIEWS_TOP_NAME)_views.sdc \
  TOP_TOOL_SETTINGS=$(VIEWS_ROOT)/tools/boucle_mme_layout.tcl VIEWS_INPUT=$(VIEWS_TOP_IN) VIEWS_OUT=$(VIEWS_TOP) \
  VIEWS_TOP_NAME=$(VIEWS_TOP_NAME)

views-top:
	$(call views_inputs,$(addprefix $(VIEWS_TOP_IN)/,final.odb final.spef final.v final.gds bumps.csv) \
	  $(abspath $(VIEWS_TOP_SYNTH)) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_LIBS_IN)/mme_tile_$(corner).lib))
	rm -rf $(VIEWS_TOP) $(VIEWS_TOP_WORK)
	mkdir -p $(VIEWS_TOP) $(VIEWS_TOP_WORK)
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/mode_sdc.py --level $(VIEWS_TOP_NAME) --sdc $(abspath $(VIEWS_TOP_SDC)) --out $(VIEWS_TOP_WORK)
	grep -v set_driving_cell $(VIEWS_TOP_WORK)/$(VIEWS_TOP_NAME)_func.sdc > $(VIEWS_TOP_WORK)/$(VIEWS_TOP_NAME)_views.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,liberty_$(corner),$(VIEWS_TOP_WORK),\
	  $(VIEWS_TOP_ENV) VIEWS_CORNER=$(corner),$(VIEWS_ROOT)/flow/boucle_mme/views.tcl,\
	  $(VIEWS_TOP)/$(VIEWS_TOP_NAME)_$(corner).lib)$(newline))
	$(call views_session,layout,$(VIEWS_TOP_WORK),$(VIEWS_TOP_ENV),$(VIEWS_ROOT)/flow/boucle_mme/views_layout.tcl,\
	  $(VIEWS_TOP)/$(VIEWS_TOP_NAME)_pg.v)
	cp $(VIEWS_TOP_IN)/final.gds $(VIEWS_TOP)/$(VIEWS_TOP_NAME).gds
	cp $(abspath $(VIEWS_TOP_SYNTH)) $(VIEWS_TOP)/$(VIEWS_TOP_NAME)_synth.v
	cp $(VIEWS_TOP_IN)/final.v $(VIEWS_TOP)/$(VIEWS_TOP_NAME).v
	cp $(VIEWS_TOP_IN)/final.spef $(VIEWS_TOP)/$(VIEWS_TOP_NAME).spef
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/view_vt_mix.py --level $(VIEWS_TOP_NAME) --netlist $(VIEWS_TOP_IN)/final.v \
	  --report $(VIEWS_TOP)/$(VIEWS_TOP_NAME)_vt_mix.rpt > /dev/null || { cat $(VIEWS_TOP)/$(VIEWS_TOP_NAME)_vt_mix.rpt; exit 1; }
	-$(MAKE) --no-print-directory views-top-compare
	$(MAKE) --no-print-directory views-top-sdc
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/views_manifest.py --folder $(VIEWS_TOP) --level $(VIEWS_TOP_NAME) \
	  --note "$(VIEWS_RC_NOTE)" \
	  --note "fakeram_256x128 has no layout in the kit and stays an empty cell, a black box, in $(VIEWS_TOP_NAME).gds" \
	  --note "Liberty written with the func mode fixed in $(VIEWS_TOP_SDC_NAME), without its driving cells, with the tile's Liberty of each corner from $(VIEWS_TILE_LIBS_IN)" \
	  --note "$(VIEWS_SDC_NOTE)" \
	  --note "Liberty against the routed top: $$(tail -n 1 $(VIEWS_TOP)/$(VIEWS_TOP_NAME)_liberty_check.rpt 2>/dev/null)" \
	  $(foreach corner,$(VIEWS_CORNERS),--source $(VIEWS_TOP_NAME)_$(corner).lib=$(VIEWS_TOP_IN)/final.odb,$(VIEWS_TOP_IN)/final.spef,$(VIEWS_TILE_LIBS_IN)/mme_tile_$(corner).lib) \
	  --source $(VIEWS_TOP_NAME).lef=$(VIEWS_TOP_IN)/final.odb,$(VIEWS_TOP_IN)/bumps.csv \
	  --source $(VIEWS_TOP_NAME)_pg.v=$(VIEWS_TOP_IN)/final.odb \
	  --source $(VIEWS_TOP_NAME).gds=$(VIEWS_TOP_IN)/final.gds --source $(VIEWS_TOP_NAME)_synth.v=$(abspath $(VIEWS_TOP_SYNTH)) \
	  --source $(VIEWS_TOP_NAME).v=$(VIEWS_TOP_IN)/final.v --source $(VIEWS_TOP_NAME).spef=$(VIEWS_TOP_IN)/final.spef \
	  $(call views_flat_sdc_sources,$(VIEWS_TOP_NAME),$(VIEWS_TOP_SDC_NAME),$(VIEWS_TOP_DEF),$(VIEWS_TOP_NETLIST),$(VIEWS_TOP_SPEF),views_top_corner_sources) \
	  --source $(VIEWS_TOP_NAME)_vt_mix.rpt=$(VIEWS_TOP_IN)/final.v \
	  --source $(VIEWS_TOP_NAME)_liberty_check.rpt=$(VIEWS_TOP)/$(VIEWS_TOP_NAME)_ss.lib,$(VIEWS_TOP)/$(VIEWS_TOP_NAME)_ff.lib,$(VIEWS_TOP_IN)/final.odb
	@cat $(VIEWS_TOP_WORK)/times.txt $(VIEWS_TOP_WORK)/compare/times.txt $(VIEWS_TOP_WORK)/sdc/times.txt \
	  $(VIEWS_TOP_WORK)/sdc_check/times.txt
	@tail -n 1 $(VIEWS_TOP)/$(VIEWS_TOP_NAME)_liberty_check.rpt

views_top_corner_sources = $(VIEWS_TILE_LIBS_IN)/mme_tile_$(1).lib

views-top-sdc:
	$(call views_flat_sdc,$(VIEWS_TOP_NAME),$(VIEWS_TOP_SDC),$(VIEWS_TOP_DEF),$(VIEWS_TOP_NETLIST),$(VIEWS_TOP_SPEF),\
	  $(VIEWS_TOP_LEFS),VIEWS_TOP_LIBERTY,$(VIEWS_TOP),$(VIEWS_TOP_WORK))

# The top's Liberty at SS and FF beside the routed top's port timing, each corner
# and each of the two in a session of its own. A failed comparison is kept in the
# views and named in the manifest; it does not stop them.
VIEWS_COMPARE := $(VIEWS_TOP_WORK)/compare

views-top-compare:
	rm -rf $(VIEWS_COMPARE) && mkdir -p $(VIEWS_COMPARE)
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/view_compare.py bench --top $(VIEWS_TOP_NAME) --netlist $(VIEWS_TOP_IN)/final.v \
	  --out $(VIEWS_COMPARE)/bench.v
	$(foreach corner,ss ff,$(foreach timed,layout view,$(call views_session,timing_$(timed)_$(corner),$(VIEWS_COMPARE),\
	  $(VIEWS_TOP_ENV) VIEWS_CORNER=$(corner) VIEWS_TIMED=$(timed) VIEWS_BENCH=$(VIEWS_COMPARE)/bench.v \
	  VIEWS_TABLE=$(VIEWS_COMPARE)/$(timed)_$(corner).tsv,$(VIEWS_ROOT)/flow/boucle_mme/view_timing.tcl,\
	  $(VIEWS_COMPARE)/$(timed)_$(corner).tsv)$(newline)))
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/view_compare.py compare --top $(VIEWS_TOP_NAME) \
	  $(foreach corner,ss ff,$(foreach timed,layout view,--$(timed)-$(corner) $(VIEWS_COMPARE)/$(timed)_$(corner).tsv)) \
	  --report $(VIEWS_TOP)/$(VIEWS_TOP_NAME)_liberty_check.rpt

# Release 1.2, the 1.25 GHz grade: both levels from the grade's own layouts and
# constraints
views-1.2:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(VIEWS_ROOT)/build/views_1.2 \
	  VIEWS_TILE_INPUT=$(VIEWS_ROOT)/build/mme_tile_1250 VIEWS_TOP_INPUT=$(VIEWS_ROOT)/build/boucle_mme_1250 \
	  VIEWS_TILE_SDC=$(VIEWS_ROOT)/constraints/mme_tile_1250.sdc VIEWS_TOP_SDC=$(VIEWS_ROOT)/constraints/boucle_mme_1250.sdc
