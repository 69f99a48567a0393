# The project's own sign-off checks: laypnr runs the flat timing sessions and
# poppy the simulations. Included by the top-level Makefile.

OWN_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
OWN_THREADS ?= 4
PYTHON ?= python3
FLOW_HOME ?= /opt/orfs/flow
OWN_RUN = cd $(OWN_ROOT) && FLOW_HOME=$(FLOW_HOME) $(PYTHON)

# Flat timing runs one corner and one mode a session, since with several
# corners loaded the clock latencies mix them.
OWN_TIMER ?= /usr/local/bin/laypnr -exit
# Netlists run from X with the kit's cell models; their timing checks are off
# because the models carry no delays.
OWN_SIMULATOR ?= poppy sim --threads $(OWN_THREADS) --seed {seed} --top {top} -f {files}
OWN_NETLIST_SIMULATOR ?= poppy sim -nospecify --threads $(OWN_THREADS) --seed {seed} --top {top} -f {files}

# The layouts under check come from the environment: OWN_TOP_LAYOUT and
# OWN_TILE_LAYOUT name their build folders (boucle_mme and mme_tile unless set),
# and each layout's constraints, clock periods and design file come from its
# sign-off configuration, signoff/<layout>.toml. OWN_DESIGN, if set, must be the
# design file that the top's configuration names. The top's module name and its
# tile count come from its netlist or from the design's RTL, so the same checks
# serve the sixteen-tile engine and the twelve-tile derivative. Reports go to
# build/own_checks for release 1.0's top and to build/own_checks_<top layout>
# for any other.
OWN_CELL_LEFS := $(foreach tag,R L SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(tag)_1x_220121a.lef)
OWN_CHECKS := flat_timing vt_mix final_floorplan scan_flush reset_unknowns

.PHONY: own-checks own-flat-timing own-vt-mix own-final-floorplan own-scan-flush own-reset-unknowns \
  own-spare-check own-fabric-offsets own-gds-compare

own-flat-timing:
	$(OWN_RUN) scripts/flat_timing.py --timer '$(OWN_TIMER)' --threads $(OWN_THREADS)

own-vt-mix:
	$(OWN_RUN) scripts/vt_mix.py

own-final-floorplan:
	$(OWN_RUN) scripts/final_floorplan.py --lef $(OWN_CELL_LEFS)

own-scan-flush:
	$(OWN_RUN) scripts/scan_flush.py --simulator '$(OWN_NETLIST_SIMULATOR)'

own-reset-unknowns:
	$(OWN_RUN) scripts/reset_unknowns.py --simulator '$(OWN_SIMULATOR)'

# Release 1.3's spare cells at both levels, with the cluster counts of its grids,
# and its fabric clock offsets from its views' port timing. A top with another
# tile array passes its own counts.
OWN_SPARE_COUNTS ?= --tile-clusters 9 --top-clusters 60 --top-channel-groups 18
OWN_VIEWS ?= build/views_1.3
# Spares of the top that a metal-only fix has used (release 1.4)
OWN_SPARE_USED ?=
# The sixteen-tile products hold release 1.1's fabric offsets as a floor; a
# product that the floor does not cover publishes its own (OWN_FABRIC_FLOOR=no).
OWN_FABRIC_FLOOR ?= yes

own-spare-check:
	$(OWN_RUN) scripts/spare_check.py --lef $(OWN_CELL_LEFS) $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x128.lef \
	  $(OWN_SPARE_COUNTS) $(if $(OWN_SPARE_USED),--used $(OWN_SPARE_USED))

own-fabric-offsets:
	$(OWN_RUN) scripts/fabric_offsets.py --views $(OWN_VIEWS) $(if $(filter no,$(OWN_FABRIC_FLOOR)),--no-floor)

# A metal-only fix against the top that it started from: KLayout's Python
# reads both GDS files
PYTHON_EXE ?= /opt/eda/bin/python
OWN_GDS_BEFORE ?= build/boucle_mme_spares/final.gds

own-gds-compare:
	mkdir -p $(OWN_ROOT)/build/own_checks_$(OWN_TOP_LAYOUT)
	cd $(OWN_ROOT) && $(PYTHON_EXE) scripts/gds_compare.py --before $(OWN_GDS_BEFORE) \
	  --after build/$(OWN_TOP_LAYOUT)/final.gds --top boucle_mme --report build/own_checks_$(OWN_TOP_LAYOUT)/gds_compare.rpt

# Every check runs, also after one fails; the target fails if any did.
own-checks:
	@failed=""; \
	for check in $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory own-$$(echo $$check | tr _ -) || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "own checks failed:$$failed"; exit 1; fi; \
	echo "own checks passed: $(OWN_CHECKS)"
