# Release 1.1 of the top as a functional ECO on the released routed top: the
# patches of eco/ applied to a copy of the RTL and bench, gatesyn on the patched
# RTL, the patch data, then laypnr on the released final database. Included by
# the top-level Makefile after tools/top.mk, whose variables it reads.

ECO_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
ECO_COPY := $(ECO_ROOT)/build/eco
ECO_BUILD := $(ECO_ROOT)/build/boucle_mme_eco
ECO_PATCHES := $(sort $(wildcard $(ECO_ROOT)/eco/*.patch))
ECO_SOURCES := $(sort $(wildcard $(ECO_ROOT)/rtl/*.sv $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/models/*.sv))
ECO_RTL = $(sort $(wildcard $(ECO_COPY)/rtl/*.sv))
ECO_LEFS = $(TOP_CELL_LEFS) $(TOP_TILE_VIEWS)/mme_tile.lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef

ECO_ENV = $(subst TOP_BUILD=$(TOP_BUILD),TOP_BUILD=$(ECO_BUILD),$(TOP_ENV)) ECO_RELEASED=$(TOP_BUILD)

.PHONY: eco-copy eco-synth eco-patch eco-layout eco-final eco-gds eco-picture eco-detail-picture

# Patched copy of the RTL and bench
eco-copy: $(ECO_COPY)/copy.sum

$(ECO_COPY)/copy.sum: $(ECO_SOURCES) $(ECO_PATCHES)
	rm -rf $(ECO_COPY)
	mkdir -p $(ECO_COPY)/tb
	cp -r $(ECO_ROOT)/rtl $(ECO_COPY)/rtl
	cp -r $(ECO_ROOT)/tb/*.sv $(ECO_ROOT)/tb/models $(ECO_COPY)/tb/
	for patch in $(ECO_PATCHES); do patch -p1 -s -d $(ECO_COPY) < $$patch || exit 1; done
	cd $(ECO_COPY) && find rtl tb -type f | sort | xargs sha256sum > $@.new && mv $@.new $@

# Stage stamps, by content as in tools/top.mk
define eco_stamp
$(ECO_BUILD)/stamps/$(1).sum: FORCE $(2)
	@mkdir -p $$(@D) $(ECO_BUILD)/logs $(ECO_BUILD)/reports
	@{ sha256sum $(2) $(3) | sed 's| .*/| |'; echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "eco $(1): inputs changed"; fi
endef

$(eval $(call eco_stamp,synth,$(ECO_COPY)/copy.sum $(TOP_SDC) $(ECO_ROOT)/tools/boucle_mme_synth.tcl,\
  $(TOP_TILE_VIEWS)/mme_tile_ss.lib,$(TOP_VTS) $(TOP_SYNTH_DONT_USE) $(TOP_SYNTH_EFFORT)))
$(eval $(call eco_stamp,patch,$(ECO_BUILD)/stamps/synth.sum $(ECO_ROOT)/scripts/eco_patch.py \
  $(ECO_ROOT)/scripts/netlist.py $(TOP_BUILD)/synth.v,$(ECO_LEFS),))
$(eval $(call eco_stamp,layout,$(ECO_BUILD)/stamps/patch.sum $(TOP_FLOW)/clear_eco.tcl $(TOP_SETUP) \
  $(TOP_FLOW)/supplies.tcl $(TOP_BUILD)/final.def,$(TOP_TILE_VIEWS)/mme_tile_ff.lib,$(TOP_THREADS)))
$(eval $(call eco_stamp,final,$(ECO_BUILD)/stamps/layout.sum $(TOP_FLOW)/final.tcl,\
  $(TOP_TILE_VIEWS)/mme_tile_tt.lib,$(shell grep -h '^mme_tile,power_mw,' $(ECO_ROOT)/runs/signoff.csv)))
$(eval $(call eco_stamp,gds,$(ECO_BUILD)/stamps/final.sum,$(TOP_TILE_GDS),$(TOP_KLAYOUT_CMD)))

# Synthesis of the patched RTL, with the released top's script and settings
eco-synth: $(ECO_BUILD)/synth.v

$(ECO_BUILD)/synth.v: $(ECO_BUILD)/stamps/synth.sum
	$(ECO_ENV) TOP_RTL='$(ECO_RTL)' TOP_SYNTH_EFFORT=$(TOP_SYNTH_EFFORT) \
	  $(TOP_SYNTH_CMD) $(ECO_ROOT)/tools/boucle_mme_synth.tcl > $(ECO_BUILD)/logs/synth.log 2>&1 \
	  || { tail -20 $(ECO_BUILD)/logs/synth.log; exit 1; }

# The changed registers' cone, cut where the released synthesis has the same logic
eco-patch: $(ECO_BUILD)/patch.tcl

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/stamps/patch.sum $(ECO_BUILD)/synth.v
	$(PYTHON) $(ECO_ROOT)/scripts/eco_patch.py --released $(TOP_BUILD)/synth.v --patched $(ECO_BUILD)/synth.v \
	  $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --lib ,$(TOP_SYNTH_LIBS)) --tcl $@ --report $(ECO_BUILD)/reports/eco_patch.txt

# The patch on the released final database: new cells placed beside the decoder,
# dead cells removed, changed nets routed
eco-layout: $(ECO_BUILD)/eco.odb

$(ECO_BUILD)/eco.odb: $(ECO_BUILD)/stamps/layout.sum $(ECO_BUILD)/patch.tcl $(TOP_BUILD)/final.def
	cp $(TOP_BUILD)/bumps.csv $(ECO_BUILD)/bumps.csv
	cd $(ECO_BUILD) && $(ECO_ENV) TOP_CORNERS='slow fast' $(TOP_PNR_CMD) -exit $(TOP_FLOW)/clear_eco.tcl \
	  > logs/clear_eco.log 2>&1 || { tail -20 logs/clear_eco.log; exit 1; }
	@cat $(ECO_BUILD)/reports/eco_clear_summary.txt

# Final DEF, netlist, SPEF and IR estimate, with the released top's final script
define eco_layout_report
	cd $(ECO_BUILD) && $(ECO_ENV) TOP_STAGE=$(1) TOP_CORNER=$(2) TOP_DATABASE=$(ECO_BUILD)/final.odb \
	  TOP_PARASITICS=$(ECO_BUILD)/final.spef TOP_MODE=$(3) $(TOP_PNR_CMD) -exit $(TOP_FLOW)/report_layout.tcl \
	  > logs/report_$(1)_$(2).log 2>&1 || { tail -20 logs/report_$(1)_$(2).log; exit 1; }
endef

eco-final: $(ECO_BUILD)/final.def

$(ECO_BUILD)/final.def: $(ECO_BUILD)/stamps/final.sum $(ECO_BUILD)/eco.odb
	cd $(ECO_BUILD) && $(ECO_ENV) TOP_CORNERS=typical $(TOP_PNR_CMD) -exit $(TOP_FLOW)/final.tcl \
	  > logs/final.log 2>&1 || { tail -20 logs/final.log; exit 1; }
	$(call eco_layout_report,final,slow,func)
	$(call eco_layout_report,final,fast,func)
	$(call eco_layout_report,final_shift,slow,shift)
	$(call eco_layout_report,final_shift,fast,shift)
	@cat $(ECO_BUILD)/reports/final_slow_summary.txt $(ECO_BUILD)/reports/final_fast_summary.txt
	@grep -h "drop\|Worst\|Average" $(ECO_BUILD)/reports/final_ir.txt || true

# GDS of the ECO's top with the tile's GDS
eco-gds: $(ECO_BUILD)/final.gds

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/stamps/gds.sum $(ECO_BUILD)/final.def
	mkdir -p $(ECO_BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(ECO_BUILD)/gds/klayout.lyt --lef-files $(TOP_GDS_LEFS) --reference-dir $(ECO_BUILD) \
	  > $(ECO_BUILD)/logs/gds.log 2>&1
	cd $(ECO_BUILD) && GDS_ALLOW_EMPTY='fakeram_256x128' $(TOP_KLAYOUT_CMD) -zz -rd design_name=boucle_mme \
	  -rd in_def=$(ECO_BUILD)/final.def -rd in_files="$(TOP_CELL_GDS) $(TOP_TILE_GDS)" -rd seal_file="" \
	  -rd out_file=$(ECO_BUILD)/gds/merged.gds -rd tech_file=$(ECO_BUILD)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(ECO_BUILD)/logs/gds.log 2>&1 || { tail -20 $(ECO_BUILD)/logs/gds.log; exit 1; }
	mv $(ECO_BUILD)/gds/merged.gds $@

# Picture of the ECO's top
eco-picture: $(ECO_BUILD)/routed.png

$(ECO_BUILD)/routed.png: $(ECO_BUILD)/final.def $(TOP_FLOW)/picture.tcl
	cd $(ECO_BUILD) && $(ECO_ENV) TOP_PICTURE_DEF=$(ECO_BUILD)/final.def TOP_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_CMD) -exit $(TOP_FLOW)/picture.tcl > logs/routed_picture.log 2>&1 \
	  || { tail -20 logs/routed_picture.log; exit 1; }

# Picture of the ECO's part of the strip, the new cells highlighted
eco-detail-picture: $(ECO_BUILD)/eco_detail.png

$(ECO_BUILD)/eco_detail.png: $(ECO_BUILD)/final.def $(TOP_FLOW)/picture_eco.tcl
	cd $(ECO_BUILD) && $(ECO_ENV) TOP_PICTURE_DEF=$(ECO_BUILD)/final.def TOP_PICTURE=$@ \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_CMD) -exit $(TOP_FLOW)/picture_eco.tcl > logs/picture_eco.log 2>&1 \
	  || { tail -20 logs/picture_eco.log; exit 1; }
