# Release 1.4, the metal-only fix: release 1.1's patched copy with the patches
# of eco/metal applied on top, gatesyn on that RTL, the patch data against
# release 1.3's routed top, and laypnr on release 1.3's final database.
# Included by the top-level Makefile after tools/top.mk and tools/top_eco.mk,
# whose variables it reads. A sub-make of the top flow on the fix's folder
# (synthesis) sees none of the fix's own rules.

METAL_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
METAL_COPY := $(METAL_ROOT)/build/eco_metal
METAL_BUILD := $(METAL_ROOT)/build/boucle_mme_metal
METAL_PATCHES := $(sort $(wildcard $(METAL_ROOT)/eco/metal/*.patch))

.PHONY: metal-copy metal-synth

# Release 1.1's patched copy, then release 1.4's patches
metal-copy: $(METAL_COPY)/copy.sum

$(METAL_COPY)/copy.sum: $(METAL_ROOT)/build/eco/copy.sum $(METAL_PATCHES)
	rm -rf $(METAL_COPY)
	mkdir -p $(METAL_COPY)
	cp -r $(METAL_ROOT)/build/eco/rtl $(METAL_ROOT)/build/eco/tb $(METAL_COPY)/
	for patch in $(METAL_PATCHES); do patch -p1 -s -d $(METAL_COPY) < $$patch || exit 1; done
	cd $(METAL_COPY) && find rtl tb -type f | sort | xargs sha256sum > $@.new && mv $@.new $@

# Synthesis of the patched RTL with the top's script and settings, on release
# 1.3's tile views
METAL_TOP = $(MAKE) --no-print-directory TOP_BUILD=$(METAL_BUILD) \
  TOP_RTL='$(sort $(wildcard $(METAL_COPY)/rtl/*.sv))' \
  TOP_TILE_VIEWS=$(METAL_ROOT)/build/mme_tile_spares/views TOP_TILE_GDS=$(METAL_ROOT)/build/mme_tile_spares/final.gds TOP_TILE_LEVEL=mme_tile_spares

metal-synth: metal-copy
	$(METAL_TOP) top-synth

ifneq ($(TOP_BUILD),$(METAL_BUILD))

METAL_TILE := $(METAL_ROOT)/build/mme_tile_spares
METAL_RELEASED := $(METAL_ROOT)/build/boucle_mme_spares
METAL_FLOW := $(METAL_ROOT)/flow/boucle_mme_metal
METAL_LEFS = $(TOP_CELL_LEFS) $(METAL_TILE)/views/mme_tile.lef $(TOP_PLATFORM)/lef/fakeram_256x128.lef
METAL_ENV = $(subst TOP_BUILD=$(TOP_BUILD),TOP_BUILD=$(METAL_BUILD),$(TOP_ENV)) \
  TOP_TILE_LEF=$(METAL_TILE)/views/mme_tile.lef TOP_TILE_LIB=$(METAL_TILE)/views/mme_tile_ss.lib \
  TOP_TILE_LIB_FAST=$(METAL_TILE)/views/mme_tile_ff.lib TOP_TILE_LIB_TYPICAL=$(METAL_TILE)/views/mme_tile_tt.lib \
  TOP_TILE_LEVEL=mme_tile_spares TOP_SETTINGS=$(METAL_ROOT)/flow/boucle_mme_spares/settings.tcl \
  METAL_RELEASED=$(METAL_RELEASED)

.PHONY: metal-patch metal-grt metal-layout metal-final metal-gds metal-compare metal-paths metal-picture

# Stage stamps, by content as in tools/top.mk
define metal_stamp
$(METAL_BUILD)/stamps/metal_$(1).sum: FORCE $(2)
	@mkdir -p $$(@D) $(METAL_BUILD)/logs $(METAL_BUILD)/reports
	@{ sha256sum $(2) $(3) | sed 's| .*/| |'; echo '$(4)'; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; echo "metal $(1): inputs changed"; fi
endef

$(eval $(call metal_stamp,patch,$(METAL_ROOT)/scripts/metal_patch.py $(METAL_ROOT)/scripts/eco_patch.py \
  $(METAL_ROOT)/scripts/netlist.py $(METAL_RELEASED)/final.v $(METAL_BUILD)/synth.v,$(METAL_LEFS),))
$(eval $(call metal_stamp,layout,$(METAL_BUILD)/stamps/metal_patch.sum $(METAL_FLOW)/metal_eco.tcl $(TOP_SETUP) \
  $(TOP_FLOW)/supplies.tcl $(METAL_RELEASED)/final.def,$(METAL_TILE)/views/mme_tile_ff.lib,$(TOP_THREADS)))
$(eval $(call metal_stamp,final,$(METAL_BUILD)/stamps/metal_layout.sum $(TOP_FLOW)/final.tcl,\
  $(METAL_TILE)/views/mme_tile_tt.lib,$(shell grep -h '^mme_tile_spares,power_mw,' $(METAL_ROOT)/runs/signoff.csv)))
$(eval $(call metal_stamp,gds,$(METAL_BUILD)/stamps/metal_final.sum,$(METAL_TILE)/final.gds,$(TOP_KLAYOUT_CMD)))

# The changed registers and the nets to gate, from release 1.3's routed
# netlist and the synthesis of the patched RTL
metal-patch: $(METAL_BUILD)/metal_patch.tcl

$(METAL_BUILD)/metal_patch.tcl: $(METAL_BUILD)/stamps/metal_patch.sum $(METAL_BUILD)/synth.v
	$(PYTHON) $(METAL_ROOT)/scripts/metal_patch.py --released $(METAL_RELEASED)/final.v --patched $(METAL_BUILD)/synth.v \
	  $(addprefix --lef ,$(METAL_LEFS)) $(addprefix --lib ,$(TOP_SYNTH_LIBS)) --tcl $@ \
	  --report $(METAL_BUILD)/reports/metal_patch.txt

$(METAL_BUILD)/synth.v: metal-copy
	$(METAL_TOP) top-synth

# The wiring on release 1.3's routed database, judged at global route
metal-grt: $(METAL_BUILD)/metal_patch.tcl
	cd $(METAL_BUILD) && $(METAL_ENV) TOP_CORNERS='slow fast' METAL_STOP_AT_GRT=1 $(TOP_PNR_CMD) -exit \
	  $(METAL_FLOW)/metal_eco.tcl > logs/metal_grt.log 2>&1 || { tail -20 logs/metal_grt.log; exit 1; }
	@cat $(METAL_BUILD)/reports/metal_wiring.txt

metal-layout: $(METAL_BUILD)/eco.odb

$(METAL_BUILD)/eco.odb: $(METAL_BUILD)/stamps/metal_layout.sum $(METAL_BUILD)/metal_patch.tcl
	cp $(METAL_RELEASED)/bumps.csv $(METAL_BUILD)/bumps.csv
	cd $(METAL_BUILD) && $(METAL_ENV) TOP_CORNERS='slow fast' $(TOP_PNR_CMD) -exit $(METAL_FLOW)/metal_eco.tcl \
	  > logs/metal_eco.log 2>&1 || { tail -20 logs/metal_eco.log; exit 1; }
	@cat $(METAL_BUILD)/reports/metal_wiring.txt $(METAL_BUILD)/reports/metal_summary.txt

# The committed list of used spares, which the spare check reads
.PHONY: metal-used-list
metal-used-list: $(METAL_BUILD)/eco.odb
	{ echo "# Spares that release 1.4 uses, written by make metal-used-list from the list of"; \
	  echo "# flow/boucle_mme_metal/metal_eco.tcl"; cat $(METAL_BUILD)/used_spares.txt; } > $(METAL_ROOT)/eco/metal/used_spares.txt

# Final DEF, netlist, SPEF and IR estimate, with the top's final script
define metal_layout_report
	cd $(METAL_BUILD) && $(METAL_ENV) TOP_STAGE=$(1) TOP_CORNER=$(2) TOP_DATABASE=$(METAL_BUILD)/final.odb \
	  TOP_PARASITICS=$(METAL_BUILD)/final.spef TOP_MODE=$(3) $(TOP_PNR_CMD) -exit $(TOP_FLOW)/report_layout.tcl \
	  > logs/report_$(1)_$(2).log 2>&1 || { tail -20 logs/report_$(1)_$(2).log; exit 1; }
endef

metal-final: $(METAL_BUILD)/final.def

$(METAL_BUILD)/final.def: $(METAL_BUILD)/stamps/metal_final.sum $(METAL_BUILD)/eco.odb
	@grep -v '^#' $(METAL_ROOT)/eco/metal/used_spares.txt | cmp -s - $(METAL_BUILD)/used_spares.txt \
	  || { echo "the layout used other spares than eco/metal/used_spares.txt lists: make metal-used-list"; exit 1; }
	cd $(METAL_BUILD) && $(METAL_ENV) TOP_CORNERS=typical $(TOP_PNR_CMD) -exit $(TOP_FLOW)/final.tcl \
	  > logs/final.log 2>&1 || { tail -20 logs/final.log; exit 1; }
	$(call metal_layout_report,final,slow,func)
	$(call metal_layout_report,final,fast,func)
	$(call metal_layout_report,final_shift,slow,shift)
	$(call metal_layout_report,final_shift,fast,shift)
	@cat $(METAL_BUILD)/reports/final_slow_summary.txt $(METAL_BUILD)/reports/final_fast_summary.txt
	@grep -h "drop\|Worst\|Average" $(METAL_BUILD)/reports/final_ir.txt || true

# The changed paths before and after the fix, a corner a session
metal-paths: $(METAL_BUILD)/final.def
	for corner in slow fast; do \
	  for release in 1.3:$(METAL_RELEASED) 1.4:$(METAL_BUILD); do \
	    cd $(METAL_BUILD) && $(METAL_ENV) TOP_CORNERS=$$corner METAL_PATHS_DATABASE=$${release#*:} \
	      METAL_PATHS_REPORT=$(METAL_BUILD)/reports/changed_paths_$${release%%:*}_$$corner.txt \
	      $(TOP_PNR_CMD) -exit $(METAL_FLOW)/changed_paths.tcl > logs/changed_paths_$${release%%:*}_$$corner.log 2>&1 \
	      || { tail -20 logs/changed_paths_$${release%%:*}_$$corner.log; exit 1; }; \
	  done; \
	done
	@cd $(METAL_BUILD)/reports && for corner in slow fast; do echo "$$corner: release 1.3, release 1.4"; \
	  paste changed_paths_1.3_$$corner.txt changed_paths_1.4_$$corner.txt | awk -F'\t' '{print $$1 "  " substr($$2, 36)}'; done

# Every register of the fixed netlist against the patched RTL's synthesis
metal-compare: $(METAL_BUILD)/final.def
	$(PYTHON) $(METAL_ROOT)/scripts/metal_patch.py --check --released $(METAL_BUILD)/final.v \
	  --patched $(METAL_BUILD)/synth.v $(addprefix --lef ,$(METAL_LEFS)) $(addprefix --lib ,$(TOP_SYNTH_LIBS)) \
	  --report $(METAL_BUILD)/reports/metal_compare.txt

# Picture of the fix's corner of the strip
metal-picture: $(METAL_BUILD)/fix_detail.png

$(METAL_BUILD)/fix_detail.png: $(METAL_BUILD)/final.def $(METAL_FLOW)/picture_fix.tcl
	cd $(METAL_BUILD) && TOP_PLATFORM=$(TOP_PLATFORM) TOP_TILE_LEF=$(METAL_TILE)/views/mme_tile.lef \
	  TOP_PICTURE_DEF=$(METAL_BUILD)/final.def TOP_PICTURE=$@ METAL_CHANGED_NETS=$(METAL_BUILD)/reports/metal_changed_nets.txt \
	  METAL_USED_SPARES=$(METAL_ROOT)/eco/metal/used_spares.txt QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_CMD) \
	  -exit $(METAL_FLOW)/picture_fix.tcl > logs/picture_fix.log 2>&1 || { tail -20 logs/picture_fix.log; exit 1; }

# GDS of the fixed top with the tile GDS that release 1.3's tile sign-off judged
metal-gds: $(METAL_BUILD)/final.gds

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/stamps/metal_gds.sum $(METAL_BUILD)/final.def
	mkdir -p $(METAL_BUILD)/gds
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(TOP_PLATFORM)/KLayout/asap7.lyt \
	  --output $(METAL_BUILD)/gds/klayout.lyt --lef-files $(TOP_TECH_LEF) $(METAL_LEFS) --reference-dir $(METAL_BUILD) \
	  > $(METAL_BUILD)/logs/gds.log 2>&1
	cd $(METAL_BUILD) && GDS_ALLOW_EMPTY='fakeram_256x128' $(TOP_KLAYOUT_CMD) -zz -rd design_name=boucle_mme \
	  -rd in_def=$(METAL_BUILD)/final.def -rd in_files="$(TOP_CELL_GDS) $(METAL_TILE)/final.gds" -rd seal_file="" \
	  -rd out_file=$(METAL_BUILD)/gds/merged.gds -rd tech_file=$(METAL_BUILD)/gds/klayout.lyt -rd layer_map="" \
	  -r $(FLOW_HOME)/util/def2stream.py >> $(METAL_BUILD)/logs/gds.log 2>&1 || { tail -20 $(METAL_BUILD)/logs/gds.log; exit 1; }
	mv $(METAL_BUILD)/gds/merged.gds $@

endif
