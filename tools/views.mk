# Hand-off views of both levels, from their routed databases: laypnr writes the
# Liberty, LEF and supply-connected netlist, one corner a session; the rest are
# copies, generated constraints and reports. Included by the top-level Makefile.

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

VIEWS_RC_NOTE := one RC corner: the flow extracts once, with model 0 of the platform's rcx_patterns.rules, so the one SPEF serves SS, TT and FF

.PHONY: views views-tile views-top views-top-compare views-1.2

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
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/mode_sdc.py --level mme_tile --sdc $(abspath $(VIEWS_TILE_SDC)) --out $(VIEWS_TILE)
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/view_vt_mix.py --level mme_tile --netlist $(VIEWS_TILE_IN)/final.v \
	  --report $(VIEWS_TILE)/mme_tile_vt_mix.rpt > /dev/null || { cat $(VIEWS_TILE)/mme_tile_vt_mix.rpt; exit 1; }
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/views_manifest.py --folder $(VIEWS_TILE) --level mme_tile \
	  --note "$(VIEWS_RC_NOTE)" \
	  --note "Liberty written with the functional period and the scan enable free, from $(VIEWS_TILE_SDC_NAME) without its driving cells" \
	  $(foreach corner,$(VIEWS_CORNERS),--source mme_tile_$(corner).lib=$(VIEWS_TILE_IN)/final.odb,$(VIEWS_TILE_IN)/final.spef) \
	  --source mme_tile.lef=$(VIEWS_TILE_IN)/final.odb --source mme_tile_pg.v=$(VIEWS_TILE_IN)/final.odb \
	  --source mme_tile.gds=$(VIEWS_TILE_IN)/final.gds --source mme_tile_synth.v=$(abspath $(VIEWS_TILE_SYNTH)) \
	  --source mme_tile.v=$(VIEWS_TILE_IN)/final.v --source mme_tile.spef=$(VIEWS_TILE_IN)/final.spef \
	  $(foreach mode,func shift,--source mme_tile_$(mode).sdc=$(VIEWS_TILE_SDC_NAME)) \
	  --source mme_tile_vt_mix.rpt=$(VIEWS_TILE_IN)/final.v
	@cat $(VIEWS_TILE_WORK)/times.txt

# Engine top
# Its sessions run the top's layout setup, one corner a session, with the functional
# mode's constraints less the driving cells.
VIEWS_TOP := $(VIEWS_OUT)/boucle_mme
VIEWS_TOP_WORK := $(VIEWS_WORK)/boucle_mme
VIEWS_TOP_ENV = TOP_PLATFORM=$(VIEWS_PLATFORM) TOP_BUILD=$(VIEWS_TOP_WORK) TOP_THREADS=$(VIEWS_THREADS) \
  TOP_TILE_LIB=$(VIEWS_TILE_LIBS_IN)/mme_tile_ss.lib TOP_TILE_LIB_TYPICAL=$(VIEWS_TILE_LIBS_IN)/mme_tile_tt.lib \
  TOP_TILE_LIB_FAST=$(VIEWS_TILE_LIBS_IN)/mme_tile_ff.lib TOP_SDC=$(VIEWS_TOP_WORK)/boucle_mme_views.sdc \
  TOP_TOOL_SETTINGS=$(VIEWS_ROOT)/tools/boucle_mme_layout.tcl VIEWS_INPUT=$(VIEWS_TOP_IN) VIEWS_OUT=$(VIEWS_TOP)

views-top:
	$(call views_inputs,$(addprefix $(VIEWS_TOP_IN)/,final.odb final.spef final.v final.gds bumps.csv) \
	  $(abspath $(VIEWS_TOP_SYNTH)) $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_TILE_LIBS_IN)/mme_tile_$(corner).lib))
	rm -rf $(VIEWS_TOP) $(VIEWS_TOP_WORK)
	mkdir -p $(VIEWS_TOP) $(VIEWS_TOP_WORK)
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/mode_sdc.py --level boucle_mme --sdc $(abspath $(VIEWS_TOP_SDC)) --out $(VIEWS_TOP)
	grep -v set_driving_cell $(VIEWS_TOP)/boucle_mme_func.sdc > $(VIEWS_TOP_WORK)/boucle_mme_views.sdc
	$(foreach corner,$(VIEWS_CORNERS),$(call views_session,liberty_$(corner),$(VIEWS_TOP_WORK),\
	  $(VIEWS_TOP_ENV) VIEWS_CORNER=$(corner),$(VIEWS_ROOT)/flow/boucle_mme/views.tcl,\
	  $(VIEWS_TOP)/boucle_mme_$(corner).lib)$(newline))
	$(call views_session,layout,$(VIEWS_TOP_WORK),$(VIEWS_TOP_ENV),$(VIEWS_ROOT)/flow/boucle_mme/views_layout.tcl,\
	  $(VIEWS_TOP)/boucle_mme_pg.v)
	cp $(VIEWS_TOP_IN)/final.gds $(VIEWS_TOP)/boucle_mme.gds
	cp $(abspath $(VIEWS_TOP_SYNTH)) $(VIEWS_TOP)/boucle_mme_synth.v
	cp $(VIEWS_TOP_IN)/final.v $(VIEWS_TOP)/boucle_mme.v
	cp $(VIEWS_TOP_IN)/final.spef $(VIEWS_TOP)/boucle_mme.spef
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/view_vt_mix.py --level boucle_mme --netlist $(VIEWS_TOP_IN)/final.v \
	  --report $(VIEWS_TOP)/boucle_mme_vt_mix.rpt > /dev/null || { cat $(VIEWS_TOP)/boucle_mme_vt_mix.rpt; exit 1; }
	-$(MAKE) --no-print-directory views-top-compare
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/views_manifest.py --folder $(VIEWS_TOP) --level boucle_mme \
	  --note "$(VIEWS_RC_NOTE)" \
	  --note "fakeram_256x128 has no layout in the kit and stays an empty cell, a black box, in boucle_mme.gds" \
	  --note "Liberty written in func mode from boucle_mme_func.sdc without its driving cells, with the tile's Liberty of each corner from $(VIEWS_TILE_LIBS_IN)" \
	  --note "Liberty against the routed top: $$(tail -n 1 $(VIEWS_TOP)/boucle_mme_liberty_check.rpt 2>/dev/null)" \
	  $(foreach corner,$(VIEWS_CORNERS),--source boucle_mme_$(corner).lib=$(VIEWS_TOP_IN)/final.odb,$(VIEWS_TOP_IN)/final.spef,$(VIEWS_TILE_LIBS_IN)/mme_tile_$(corner).lib) \
	  --source boucle_mme.lef=$(VIEWS_TOP_IN)/final.odb,$(VIEWS_TOP_IN)/bumps.csv \
	  --source boucle_mme_pg.v=$(VIEWS_TOP_IN)/final.odb \
	  --source boucle_mme.gds=$(VIEWS_TOP_IN)/final.gds --source boucle_mme_synth.v=$(abspath $(VIEWS_TOP_SYNTH)) \
	  --source boucle_mme.v=$(VIEWS_TOP_IN)/final.v --source boucle_mme.spef=$(VIEWS_TOP_IN)/final.spef \
	  $(foreach mode,func shift,--source boucle_mme_$(mode).sdc=$(VIEWS_TOP_SDC_NAME)) \
	  --source boucle_mme_vt_mix.rpt=$(VIEWS_TOP_IN)/final.v \
	  --source boucle_mme_liberty_check.rpt=$(VIEWS_TOP)/boucle_mme_ss.lib,$(VIEWS_TOP)/boucle_mme_ff.lib,$(VIEWS_TOP_IN)/final.odb
	@cat $(VIEWS_TOP_WORK)/times.txt $(VIEWS_TOP_WORK)/compare/times.txt
	@tail -n 1 $(VIEWS_TOP)/boucle_mme_liberty_check.rpt

# The top's Liberty at SS and FF beside the routed top's port timing, each corner
# and each of the two in a session of its own. A failed comparison is kept in the
# views and named in the manifest; it does not stop them.
VIEWS_COMPARE := $(VIEWS_TOP_WORK)/compare

views-top-compare:
	rm -rf $(VIEWS_COMPARE) && mkdir -p $(VIEWS_COMPARE)
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/view_compare.py bench --netlist $(VIEWS_TOP_IN)/final.v \
	  --out $(VIEWS_COMPARE)/bench.v
	$(foreach corner,ss ff,$(foreach timed,layout view,$(call views_session,timing_$(timed)_$(corner),$(VIEWS_COMPARE),\
	  $(VIEWS_TOP_ENV) VIEWS_CORNER=$(corner) VIEWS_TIMED=$(timed) VIEWS_BENCH=$(VIEWS_COMPARE)/bench.v \
	  VIEWS_TABLE=$(VIEWS_COMPARE)/$(timed)_$(corner).tsv,$(VIEWS_ROOT)/flow/boucle_mme/view_timing.tcl,\
	  $(VIEWS_COMPARE)/$(timed)_$(corner).tsv)$(newline)))
	cd $(VIEWS_ROOT) && $(PYTHON) scripts/view_compare.py compare \
	  $(foreach corner,ss ff,$(foreach timed,layout view,--$(timed)-$(corner) $(VIEWS_COMPARE)/$(timed)_$(corner).tsv)) \
	  --report $(VIEWS_TOP)/boucle_mme_liberty_check.rpt

# Release 1.2, the 1.25 GHz grade: both levels from the grade's own layouts and
# constraints
views-1.2:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(VIEWS_ROOT)/build/views_1.2 \
	  VIEWS_TILE_INPUT=$(VIEWS_ROOT)/build/mme_tile_1250 VIEWS_TOP_INPUT=$(VIEWS_ROOT)/build/boucle_mme_1250 \
	  VIEWS_TILE_SDC=$(VIEWS_ROOT)/constraints/mme_tile_1250.sdc VIEWS_TOP_SDC=$(VIEWS_ROOT)/constraints/boucle_mme_1250.sdc
