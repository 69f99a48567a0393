# Boucle-MME build
#
# Flow stages for each level come from the make includes in tools/.
# build/ may be a link to a cache folder; every result is rebuilt from
# committed files.

SHELL := /bin/bash
.DEFAULT_GOAL := help

SIGNOFF ?= signoff
PYTHON ?= python3

-include tools/*.mk

.PHONY: help model-test check-function check-early check-grade check-spares check-derivative check-drain ci

help:
	@echo "make ci          the checks that run at every landing"
	@echo "make signoff     every product: release 1.1, the 1.25 GHz grade (release 1.2), the spare-cell respin"
	@echo "                 (release 1.3), its metal-only fix (release 1.4), the twelve-tile derivative"
	@echo "                 (release 1.5) and the drain buffer mend of the three (release 1.6), each level to"
	@echo "                 GDS, the whole sign-off, the own checks and the views, in chains side by side"
	@echo "make signoff-1.1 release 1.1: both levels to GDS, the ECO on the top, the whole sign-off and the views"
	@echo "make signoff-1.2 release 1.2, the 1.25 GHz grade: both levels to GDS, the whole sign-off and the views"
	@echo "make signoff-1.3 release 1.3, spare cells: both levels to GDS, the whole sign-off, the views and checks"
	@echo "make signoff-1.4 release 1.4: release 1.3's layouts and tile sign-off, the fix, its sign-off, views and checks"
	@echo "make signoff-1.5 release 1.5: release 1.3's tile and its sign-off, the twelve-tile top, its sign-off, views"
	@echo "                 and checks"
	@echo "make signoff-1.6 release 1.6, the drain buffer mend: both tiles and the three tops to GDS, their"
	@echo "                 sign-offs, views and checks"
	@echo "make signoff-1.0 release 1.0: both levels to GDS, the whole sign-off and the views"
	@echo "make views       hand-off views of release 1.0's routed levels in build/views_1.0"
	@echo "make views-1.1   hand-off views of release 1.1 (the ECO's top) in build/views"
	@echo "make views-1.2   hand-off views of release 1.2 in build/views_1.2"
	@echo "make views-1.3   hand-off views of release 1.3 in build/views_1.3"
	@echo "make views-1.4   hand-off views of release 1.4 in build/views_1.4"
	@echo "make views-1.5   hand-off views of release 1.5 in build/views_1.5"
	@echo "make views-1.6   hand-off views of release 1.6 in build/views_1.6, build/views_1.6_12 and build/views_1.6_1250"
	@echo "make signoff-record  sign-off of the built layouts, renewing runs/signoff.csv"
	@echo "make model-test  the reference model's tests"

model-test:
	$(PYTHON) -m pytest -q model

SIGNOFF_CORES ?= 12

# Lock, design, bench, mutant and coverage checks of the tile, the lock,
# design, bench and coverage checks of release 1.0's top, the lock, design and
# bench checks of release 1.1 on its patched copy, of release 1.4 and of
# release 1.5 on theirs, and all five of release 1.6's sixteen-tile top on its
# own copy, with the lock, design and bench checks of its twelve-tile and
# 1.25 GHz tops. The mended tile's configuration adds the tile bench, which
# runs under its coverage check. The top's mutants run on release 1.6, whose
# RTL differs from release 1.0's in the decoder's and the tile's patches;
# make signoff runs every configuration's mutants.
check-function: eco-copy metal-copy derivative-copy drain-copy drain12-copy drain1250-copy
	$(SIGNOFF) run signoff/mme_tile.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_mme_tile
	$(SIGNOFF) run signoff/boucle_mme.toml --only lock,design,bench,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_boucle_mme
	$(SIGNOFF) run signoff/boucle_mme_eco.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_boucle_mme_eco
	$(SIGNOFF) run signoff/boucle_mme_metal.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_boucle_mme_metal
	$(SIGNOFF) run signoff/boucle_mme_12.toml --only lock,design,bench -j $(SIGNOFF_CORES) --out build/signoff/ci_boucle_mme_12
	$(SIGNOFF) run signoff/boucle_mme_drain.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_boucle_mme_drain
	$(SIGNOFF) run signoff/mme_tile_drain.toml --only lock,design,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_mme_tile_drain
	$(SIGNOFF) run signoff/boucle_mme_12_drain.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_boucle_mme_12_drain
	$(SIGNOFF) run signoff/boucle_mme_1250_drain.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_boucle_mme_1250_drain

# Constraints and taps of both placed levels
check-early: tile-place tile-abstract top-place
	$(SIGNOFF) run signoff/mme_tile.toml --early build/mme_tile/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/boucle_mme.toml --early build/boucle_mme/placed.def -j $(SIGNOFF_CORES)

# The 1.25 GHz grade at a landing: its tile through global and detailed
# placement with the floorplan, scan and equivalence checks, the early sign-off
# on the placed DEF (with the tile configuration's lock check), and the lock and
# design checks of the top's configuration. The lock check is not applicable in
# a clone outside the project folder, and a run of it alone would then judge
# nothing, so it runs beside checks that judge. No bench runs for the grade: its
# tile RTL and the tile's own bench are byte for byte the files that
# check-function's mme_tile run judges, and its top bench with the patched
# decoder is the one that the boucle_mme_eco run judges.
check-grade: eco-copy grade-tile-ci
	$(SIGNOFF) run signoff/mme_tile_1250.toml --early build/mme_tile_1250/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/boucle_mme_1250.toml --only lock,design -j $(SIGNOFF_CORES) --out build/signoff/ci_boucle_mme_1250

# Release 1.3 at a landing: its tile through global and detailed placement
# with the spare insertion, the floorplan check, equivalence of the placed
# netlist, the spare check on the placed tile and the early sign-off on it. No
# bench runs for it: its configuration names release 1.1's tile design and
# bench, which check-function's mme_tile run judges.
check-spares: spares-tile-ci
	OWN_TOP_LAYOUT=boucle_mme_spares OWN_TILE_LAYOUT=mme_tile_spares $(PYTHON) scripts/spare_check.py --tile-only \
	  --tile-def build/mme_tile_spares/placed.def --lef $(OWN_CELL_LEFS) --tile-clusters 9
	$(SIGNOFF) run signoff/mme_tile_spares.toml --early build/mme_tile_spares/placed.def -j $(SIGNOFF_CORES)

# Release 1.5 at a landing: release 1.3's tile to its views, the twelve-tile
# top through global and detailed placement with its floorplan and constraint
# checks, and the early sign-off on the placed top.
check-derivative: derivative-copy spares-tile-abstract top12-ci
	$(SIGNOFF) run signoff/boucle_mme_12.toml --early build/boucle_mme_12/placed.def -j $(SIGNOFF_CORES)

# Release 1.6 at a landing: both mended tiles through global and detailed
# placement, with the floorplan, constraint and equivalence checks and the
# early sign-off on each placed tile, and the spare check on the 1.12 GHz one.
# Their tops' RTL is that of releases 1.4, 1.5 and 1.1, whose tops the checks
# above place.
check-drain: drain-tile-ci drain1250-tile-ci
	OWN_TOP_LAYOUT=boucle_mme_drain OWN_TILE_LAYOUT=mme_tile_drain $(PYTHON) scripts/spare_check.py --tile-only \
	  --tile-def build/mme_tile_drain/placed.def --lef $(OWN_CELL_LEFS) --tile-clusters 9
	$(SIGNOFF) run signoff/mme_tile_drain.toml --early build/mme_tile_drain/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/mme_tile_1250_drain.toml --early build/mme_tile_1250_drain/placed.def -j $(SIGNOFF_CORES)

# Landing checks
ci: model-test tile-ci tile-abstract top-ci check-early check-function check-grade check-spares check-derivative \
  check-drain

# Whole sign-off, outside CI: each level to GDS and through the sign-off
# command, the tile first, then the project's own checks and the hand-off views.
# Release 1.1 (make signoff) rebuilds release 1.0, applies the ECO to its top and
# signs off the tile and the ECO's top; make signoff-1.0 signs off release 1.0's
# top. A failed sign-off run or check does not stop the others, and the target
# fails unless both levels read SIGNOFF PASS, every own check passes and both
# levels' views are built.
SIGNOFF_JOBS ?= 7
SIGNOFF_LOGS := build/own_checks

# With nothing open in signoff/pending the command runs with its release bars.
# A release compares its figures with runs/signoff.csv, which only a run without
# them can renew: make signoff-record, on layouts already built.
SIGNOFF_OPEN := $(shell grep -c . signoff/pending 2>/dev/null || true)
SIGNOFF_RELEASE := $(if $(filter 0,$(SIGNOFF_OPEN)),--release)

.PHONY: signoff signoff-1.0 signoff-record views-1.1

# At most SIGNOFF_SLOTS top sign-offs run at once across the chains: each
# takes the first free lock file, or waits for one. A top's sign-off peaks
# near 14 GB, and with three side by side the machine's 47 GB ran out and a
# sign-off was killed. The tiles' sign-offs are small and take no slot.
SIGNOFF_SLOTS ?= 2
signoff_slot = until for slot in $$(seq $(SIGNOFF_SLOTS)); do \
  flock -n -E 200 $(SIGNOFF_LOGS)/signoff_slot_$$slot.lock $(1); status=$$?; [ $$status -ne 200 ] && break; done; \
  [ $$status -ne 200 ]; do sleep 20; done

signoff_command = $(SIGNOFF) run signoff/$(1).toml $(SIGNOFF_RELEASE) -j $(SIGNOFF_JOBS)
signoff_level = mkdir -p $(SIGNOFF_LOGS) && rm -f $(SIGNOFF_LOGS)/signoff_$(1).log && \
  { $(if $(filter boucle_mme%,$(1)),$(call signoff_slot,$(call signoff_command,$(1))),$(call signoff_command,$(1))) 2>&1 \
  | tee $(SIGNOFF_LOGS)/signoff_$(1).log; true; }

# Verdicts: the sign-off configurations, the own checks' folders and the views'
# folders, each with the name of its top's level after a colon where that is
# not boucle_mme. Release 1.3's folder also holds the spare and fabric offset
# checks, and releases 1.4 and 1.5 theirs.
define signoff_verdicts
	@failed=0; \
	for level in $(1); do \
	  verdict=$$(tail -n 1 $(SIGNOFF_LOGS)/signoff_$$level.log 2>/dev/null); \
	  echo "$$level: $${verdict:-no sign-off log}"; \
	  case "$$verdict" in "SIGNOFF PASS "*) ;; *) failed=1 ;; esac; \
	done; \
	for folder in $(2); do \
	  checks="$(OWN_CHECKS)"; \
	  [ "$$folder" = "$(SPARES_OWN_FOLDER)" ] && checks="$(SPARES_OWN_CHECKS)"; \
	  [ "$$folder" = "$(METAL_OWN_FOLDER)" ] && checks="$(METAL_OWN_CHECKS)"; \
	  [ "$$folder" = "$(DERIVATIVE_OWN_FOLDER)" ] && checks="$(DERIVATIVE_OWN_CHECKS)"; \
	  [ "$$folder" = "$(DRAIN_OWN_FOLDER)" ] && checks="$(DRAIN_OWN_CHECKS)"; \
	  [ "$$folder" = "$(DRAIN12_OWN_FOLDER)" ] && checks="$(DRAIN_OWN_CHECKS)"; \
	  for check in $$checks; do \
	    verdict=$$(tail -n 1 $$folder/$$check.rpt 2>/dev/null); \
	    echo "$$folder $$check: $${verdict:-no report}"; \
	    [ "$$verdict" = "$$check PASS" ] || failed=1; \
	  done; \
	done; \
	for entry in $(3); do \
	  folder=$${entry%%:*}; top=$${entry#*:}; [ "$$top" = "$$entry" ] && top=boucle_mme; \
	  for level in mme_tile $$top; do \
	    [ -s $$folder/$$level/MANIFEST.tsv ] && echo "$$folder $$level views: built" \
	      || { echo "$$folder $$level views: not built"; failed=1; }; \
	  done; \
	done; \
	exit $$failed
endef

signoff-record:
	$(SIGNOFF) run signoff/mme_tile.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme_eco.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/mme_tile_1250.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme_1250.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/mme_tile_spares.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme_spares.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme_metal.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme_12.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/mme_tile_drain.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme_drain.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme_12_drain.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/mme_tile_1250_drain.toml --record -j $(SIGNOFF_JOBS)
	$(SIGNOFF) run signoff/boucle_mme_1250_drain.toml --record -j $(SIGNOFF_JOBS)

views-1.1:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(abspath build/views) VIEWS_TOP_INPUT=$(ECO_BUILD) \
	  VIEWS_TOP_SYNTH=$(ECO_BUILD)/synth.v

# Release 1.1: the tile, release 1.0's top and the ECO on it
define release_1_1
	$(MAKE) --no-print-directory tile-final tile-abstract
	$(call signoff_level,mme_tile)
	$(MAKE) --no-print-directory top-gds eco-gds eco-picture eco-detail-picture
	$(call signoff_level,boucle_mme_eco)
	-OWN_TOP_LAYOUT=boucle_mme_eco OWN_DESIGN=eco/design.json $(MAKE) --no-print-directory own-checks
	-$(MAKE) --no-print-directory views-1.1
endef

# Release 1.3, spare cells: both levels again from release 1.1's RTL with spare
# clusters; the views come before the own checks, whose fabric offsets check
# reads the views' port timing.
SPARES_OWN_FOLDER := build/own_checks_boucle_mme_spares
SPARES_OWN_CHECKS = $(OWN_CHECKS) spare_check fabric_offsets
define release_1_3_tile
	$(MAKE) --no-print-directory spares-tile-final spares-tile-abstract
	$(call signoff_level,mme_tile_spares)
endef

define release_1_3
	$(MAKE) --no-print-directory spares-top-gds spares-top-routed-picture
	$(call signoff_level,boucle_mme_spares)
	-$(MAKE) --no-print-directory views-1.3
	-OWN_TOP_LAYOUT=boucle_mme_spares OWN_TILE_LAYOUT=mme_tile_spares OWN_DESIGN=eco/design.json \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(SPARES_OWN_CHECKS)"
endef

views-1.3:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(abspath build/views_1.3) \
	  VIEWS_TILE_INPUT=$(abspath build/mme_tile_spares) VIEWS_TOP_INPUT=$(abspath build/boucle_mme_spares)

# Release 1.4, the metal-only fix on release 1.3's routed top, with release
# 1.3's tile as it was signed off; its own checks add the used spares and the
# GDS comparison with release 1.3's top.
METAL_OWN_FOLDER := build/own_checks_boucle_mme_metal
METAL_OWN_CHECKS = $(OWN_CHECKS) spare_check fabric_offsets gds_compare
define release_1_4
	$(MAKE) --no-print-directory metal-gds metal-compare
	$(call signoff_level,boucle_mme_metal)
	-$(MAKE) --no-print-directory views-1.4
	-OWN_TOP_LAYOUT=boucle_mme_metal OWN_TILE_LAYOUT=mme_tile_spares OWN_DESIGN=eco/metal/design.json \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(METAL_OWN_CHECKS)" OWN_VIEWS=build/views_1.4 \
	  OWN_SPARE_USED=eco/metal/used_spares.txt
endef

views-1.4:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(abspath build/views_1.4) \
	  VIEWS_TILE_INPUT=$(abspath build/mme_tile_spares) VIEWS_TOP_INPUT=$(abspath build/boucle_mme_metal)

# Release 1.5, the twelve-tile derivative on release 1.3's tile as that was
# signed off; its spare check counts the 13 channel groups of three tile rows,
# and its fabric offsets are published from its own views with no floor.
DERIVATIVE_OWN_FOLDER := build/own_checks_boucle_mme_12
DERIVATIVE_OWN_CHECKS = $(OWN_CHECKS) spare_check fabric_offsets
define release_1_5
	$(MAKE) --no-print-directory top12-gds top12-routed-picture
	$(call signoff_level,boucle_mme_12)
	-$(MAKE) --no-print-directory views-1.5
	-OWN_TOP_LAYOUT=boucle_mme_12 OWN_TILE_LAYOUT=mme_tile_spares OWN_DESIGN=derivative/design.json \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(DERIVATIVE_OWN_CHECKS)" OWN_VIEWS=build/views_1.5 \
	  OWN_SPARE_COUNTS="--tile-clusters 9 --top-clusters 60 --top-channel-groups 13" OWN_FABRIC_FLOOR=no
endef

views-1.5:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(abspath build/views_1.5) VIEWS_TOP_NAME=boucle_mme_12 \
	  VIEWS_TILE_INPUT=$(abspath build/mme_tile_spares) VIEWS_TOP_INPUT=$(abspath build/boucle_mme_12)

# Release 1.6, the drain buffer mend: the 1.12 GHz tile with release 1.3's
# spare clusters under the sixteen-tile top (release 1.4's function) and the
# twelve-tile top (release 1.5's), and the 1.25 GHz grade's tile and top
# (release 1.2's function), each level laid out again from the patched RTL.
# The own checks of each top are those of the release that it mends.
DRAIN_OWN_FOLDER := build/own_checks_boucle_mme_drain
DRAIN12_OWN_FOLDER := build/own_checks_boucle_mme_12_drain
DRAIN_OWN_CHECKS = $(OWN_CHECKS) spare_check fabric_offsets
define release_1_6_tile
	$(MAKE) --no-print-directory drain-tile-final drain-tile-abstract
	$(call signoff_level,mme_tile_drain)
endef

define release_1_6
	$(MAKE) --no-print-directory drain-top-gds drain-top-routed-picture
	$(call signoff_level,boucle_mme_drain)
	-$(MAKE) --no-print-directory views-1.6-16
	-OWN_TOP_LAYOUT=boucle_mme_drain OWN_TILE_LAYOUT=mme_tile_drain OWN_DESIGN=eco/drain/design.json \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(DRAIN_OWN_CHECKS)" OWN_VIEWS=build/views_1.6
endef

define release_1_6_12
	$(MAKE) --no-print-directory drain12-top-gds drain12-top-routed-picture
	$(call signoff_level,boucle_mme_12_drain)
	-$(MAKE) --no-print-directory views-1.6-12
	-OWN_TOP_LAYOUT=boucle_mme_12_drain OWN_TILE_LAYOUT=mme_tile_drain OWN_DESIGN=eco/drain/design_12.json \
	  $(MAKE) --no-print-directory own-checks OWN_CHECKS="$(DRAIN_OWN_CHECKS)" OWN_VIEWS=build/views_1.6_12 \
	  OWN_SPARE_COUNTS="--tile-clusters 9 --top-clusters 60 --top-channel-groups 13" OWN_FABRIC_FLOOR=no
endef

define release_1_6_1250
	$(MAKE) --no-print-directory drain1250-tile-final drain1250-tile-abstract
	$(call signoff_level,mme_tile_1250_drain)
	$(MAKE) --no-print-directory drain1250-top-gds drain1250-top-routed-picture
	$(call signoff_level,boucle_mme_1250_drain)
	-OWN_TOP_LAYOUT=boucle_mme_1250_drain OWN_TILE_LAYOUT=mme_tile_1250_drain OWN_DESIGN=eco/drain/design_1250.json \
	  $(MAKE) --no-print-directory own-checks
	-$(MAKE) --no-print-directory views-1.6-1250
endef

.PHONY: views-1.6 views-1.6-16 views-1.6-12 views-1.6-1250 signoff-1.6 signoff-chain-1.6-tile signoff-chain-1.6 \
  signoff-chain-1.6-12 signoff-chain-1.6-1250

views-1.6: views-1.6-16 views-1.6-12 views-1.6-1250

views-1.6-16:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(abspath build/views_1.6) \
	  VIEWS_TILE_INPUT=$(abspath build/mme_tile_drain) VIEWS_TOP_INPUT=$(abspath build/boucle_mme_drain)

views-1.6-12:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(abspath build/views_1.6_12) VIEWS_TOP_NAME=boucle_mme_12 \
	  VIEWS_TILE_INPUT=$(abspath build/mme_tile_drain) VIEWS_TOP_INPUT=$(abspath build/boucle_mme_12_drain)

views-1.6-1250:
	$(MAKE) --no-print-directory views VIEWS_OUT=$(abspath build/views_1.6_1250) \
	  VIEWS_TILE_INPUT=$(abspath build/mme_tile_1250_drain) VIEWS_TOP_INPUT=$(abspath build/boucle_mme_1250_drain) \
	  VIEWS_TILE_SDC=$(abspath constraints/mme_tile_1250.sdc) VIEWS_TOP_SDC=$(abspath constraints/boucle_mme_1250.sdc)

signoff-chain-1.6-tile:
	$(release_1_6_tile)

signoff-chain-1.6:
	$(release_1_6)

signoff-chain-1.6-12:
	$(release_1_6_12)

signoff-chain-1.6-1250:
	$(release_1_6_1250)

RELEASE_1_6_LEVELS := mme_tile_drain boucle_mme_drain boucle_mme_12_drain mme_tile_1250_drain boucle_mme_1250_drain
RELEASE_1_6_OWN := $(DRAIN_OWN_FOLDER) $(DRAIN12_OWN_FOLDER) build/own_checks_boucle_mme_1250_drain
RELEASE_1_6_VIEWS := build/views_1.6 build/views_1.6_12:boucle_mme_12 build/views_1.6_1250

# Release 1.6 alone, in two chains: the 1.12 GHz tile and then its two tops
# side by side, beside the 1.25 GHz grade's tile and top
signoff-1.6: drain-copy drain12-copy drain1250-copy
	mkdir -p $(SIGNOFF_LOGS)
	{ $(MAKE) --no-print-directory -j1 signoff-chain-1.6-tile > $(SIGNOFF_LOGS)/chain_1.6_tile.log 2>&1; \
	  $(MAKE) --no-print-directory -j1 signoff-chain-1.6 > $(SIGNOFF_LOGS)/chain_1.6.log 2>&1 & \
	  $(MAKE) --no-print-directory -j1 signoff-chain-1.6-12 > $(SIGNOFF_LOGS)/chain_1.6_12.log 2>&1 & \
	  wait; } & \
	$(MAKE) --no-print-directory -j1 signoff-chain-1.6-1250 > $(SIGNOFF_LOGS)/chain_1.6_1250.log 2>&1 & \
	wait
	$(call signoff_verdicts,$(RELEASE_1_6_LEVELS),$(RELEASE_1_6_OWN),$(RELEASE_1_6_VIEWS))

# Release 1.2, the 1.25 GHz grade: both levels again from release 1.1's RTL
define release_1_2
	$(MAKE) --no-print-directory grade-tile-final grade-tile-abstract
	$(call signoff_level,mme_tile_1250)
	$(MAKE) --no-print-directory grade-top-gds grade-top-routed-picture
	$(call signoff_level,boucle_mme_1250)
	-OWN_TOP_LAYOUT=boucle_mme_1250 OWN_TILE_LAYOUT=mme_tile_1250 OWN_DESIGN=designs/boucle_mme_1250.json \
	  $(MAKE) --no-print-directory own-checks
	-$(MAKE) --no-print-directory views-1.2
endef

.PHONY: signoff-1.1 signoff-1.2 signoff-1.3 signoff-1.4 signoff-1.5 views-1.3 views-1.4 views-1.5 \
  signoff-chain-1.1 signoff-chain-1.3 signoff-chain-1.3-tile signoff-chain-1.5

# Chains side by side: releases 1.1 and 1.2, then release 1.6's grade, in
# one; 1.3 and 1.4 in another and 1.5 in a third; release 1.6's 1.12 GHz tile
# and then its two tops in the last. Each runs the layout tools at their
# pinned thread counts and the sign-off at SIGNOFF_JOBS, two top sign-offs at
# a time (SIGNOFF_SLOTS). The patched copies come first, since the chains read
# them. Releases 1.3, 1.4 and 1.5 share release 1.3's tile, and release 1.6's
# two 1.12 GHz tops share its tile, whose sign-off the tops' levels check
# reads, so each tile is built and signed off before its tops part. Each
# chain's output goes to its own log.
signoff:
	$(MAKE) --no-print-directory eco-copy metal-copy derivative-copy drain-copy drain12-copy drain1250-copy
	mkdir -p $(SIGNOFF_LOGS)
	{ $(MAKE) --no-print-directory -j1 signoff-chain-1.1 > $(SIGNOFF_LOGS)/chain_1.1.log 2>&1; \
	  $(MAKE) --no-print-directory -j1 signoff-chain-1.6-1250 > $(SIGNOFF_LOGS)/chain_1.6_1250.log 2>&1; } & \
	{ $(MAKE) --no-print-directory -j1 signoff-chain-1.3-tile > $(SIGNOFF_LOGS)/chain_1.3_tile.log 2>&1; \
	  $(MAKE) --no-print-directory -j1 signoff-chain-1.3 > $(SIGNOFF_LOGS)/chain_1.3.log 2>&1 & \
	  $(MAKE) --no-print-directory -j1 signoff-chain-1.5 > $(SIGNOFF_LOGS)/chain_1.5.log 2>&1 & \
	  wait; } & \
	{ $(MAKE) --no-print-directory -j1 signoff-chain-1.6-tile > $(SIGNOFF_LOGS)/chain_1.6_tile.log 2>&1; \
	  $(MAKE) --no-print-directory -j1 signoff-chain-1.6 > $(SIGNOFF_LOGS)/chain_1.6.log 2>&1 & \
	  $(MAKE) --no-print-directory -j1 signoff-chain-1.6-12 > $(SIGNOFF_LOGS)/chain_1.6_12.log 2>&1 & \
	  wait; } & \
	wait
	$(call signoff_verdicts,mme_tile boucle_mme_eco mme_tile_1250 boucle_mme_1250 mme_tile_spares boucle_mme_spares \
	  boucle_mme_metal boucle_mme_12 $(RELEASE_1_6_LEVELS),build/own_checks_boucle_mme_eco build/own_checks_boucle_mme_1250 \
	  $(SPARES_OWN_FOLDER) $(METAL_OWN_FOLDER) $(DERIVATIVE_OWN_FOLDER) $(RELEASE_1_6_OWN),build/views build/views_1.2 build/views_1.3 \
	  build/views_1.4 build/views_1.5:boucle_mme_12 $(RELEASE_1_6_VIEWS))

signoff-chain-1.1:
	$(release_1_1)
	$(release_1_2)

signoff-chain-1.3-tile:
	$(release_1_3_tile)

signoff-chain-1.3:
	$(release_1_3)
	$(release_1_4)

signoff-chain-1.5:
	$(release_1_5)

signoff-1.1:
	$(release_1_1)
	$(call signoff_verdicts,mme_tile boucle_mme_eco,build/own_checks_boucle_mme_eco,build/views)

signoff-1.2:
	$(release_1_2)
	$(call signoff_verdicts,mme_tile_1250 boucle_mme_1250,build/own_checks_boucle_mme_1250,build/views_1.2)

signoff-1.3:
	$(release_1_3_tile)
	$(release_1_3)
	$(call signoff_verdicts,mme_tile_spares boucle_mme_spares,$(SPARES_OWN_FOLDER),build/views_1.3)

# Release 1.4 alone: release 1.3's tile to GDS with its sign-off, which the
# fix's levels check reads, and release 1.3's top to its final database
signoff-1.4: eco-copy metal-copy
	$(MAKE) --no-print-directory spares-tile-final spares-tile-abstract
	$(call signoff_level,mme_tile_spares)
	$(MAKE) --no-print-directory spares-top-final
	$(release_1_4)
	$(call signoff_verdicts,mme_tile_spares boucle_mme_metal,$(METAL_OWN_FOLDER),build/views_1.4)

# Release 1.5 alone: release 1.3's tile to GDS with its sign-off, which the
# derivative's levels check reads, then the derivative
signoff-1.5: eco-copy metal-copy derivative-copy
	$(release_1_3_tile)
	$(release_1_5)
	$(call signoff_verdicts,mme_tile_spares boucle_mme_12,$(DERIVATIVE_OWN_FOLDER),build/views_1.5:boucle_mme_12)

signoff-1.0:
	$(MAKE) --no-print-directory tile-final tile-abstract
	$(call signoff_level,mme_tile)
	$(MAKE) --no-print-directory top-final top-gds
	$(call signoff_level,boucle_mme)
	-$(MAKE) --no-print-directory own-checks
	-$(MAKE) --no-print-directory views
	$(call signoff_verdicts,mme_tile boucle_mme,$(SIGNOFF_LOGS),$(VIEWS_OUT))

# README pictures, scaled from the layout flow's own pictures: the routed top
# (release 1.1's, which differs from release 1.0's only in the ECO's cells),
# the ECO's part of the strip and the routed top of the 1.25 GHz grade
.PHONY: doc-picture
doc-picture: build/boucle_mme_eco/routed.png build/boucle_mme_eco/eco_detail.png build/boucle_mme_1250/routed.png
	convert build/boucle_mme_eco/routed.png -resize 560x doc/images/boucle_mme_routed.png
	convert build/boucle_mme_eco/eco_detail.png -resize 220x doc/images/boucle_mme_eco_detail.png
	convert build/boucle_mme_1250/routed.png -resize 360x doc/images/boucle_mme_1250_routed.png

# Release 1.4's corner of the strip: the used spares of cluster 4 and the nine
# nets whose wires changed
.PHONY: fix-picture
fix-picture: build/boucle_mme_metal/fix_detail.png
	convert build/boucle_mme_metal/fix_detail.png -resize 420x doc/images/boucle_mme_metal_fix.png

# Spare map of release 1.3's top for the integration note: the strip's clusters
# and the channel groups, numbered, over the tiles and SRAMs
.PHONY: spare-picture
spare-picture: build/boucle_mme_spares/spares.png
	convert build/boucle_mme_spares/spares.png -resize 800x doc/images/boucle_mme_spares_map.png

build/boucle_mme_spares/spares.png: build/boucle_mme_spares/final.def build/mme_tile_spares/views/mme_tile.lef \
  flow/boucle_mme/picture_spares.tcl
	cd build/boucle_mme_spares && TOP_PLATFORM=$(TOP_PLATFORM) TOP_TILE_LEF=$(abspath build/mme_tile_spares/views/mme_tile.lef) \
	  TOP_PICTURE_DEF=$(abspath build/boucle_mme_spares/final.def) TOP_PICTURE=$(abspath $@) \
	  QT_QPA_PLATFORM=offscreen $(TOP_PICTURE_CMD) -exit $(abspath flow/boucle_mme/picture_spares.tcl) \
	  > logs/spare_picture.log 2>&1 || { tail -20 logs/spare_picture.log; exit 1; }

# Release 1.5's top, placed and routed, scaled from the layout flow's pictures
.PHONY: derivative-picture
derivative-picture: top12-picture top12-routed-picture
	convert build/boucle_mme_12/placed.png -resize 560x doc/images/boucle_mme_12_placed.png
	convert build/boucle_mme_12/routed.png -resize 560x doc/images/boucle_mme_12_routed.png

# Release 1.6's three routed tops, scaled from the layout flow's pictures
.PHONY: drain-picture
drain-picture: drain-top-routed-picture drain12-top-routed-picture drain1250-top-routed-picture
	convert build/boucle_mme_drain/routed.png -resize 560x doc/images/boucle_mme_drain_routed.png
	convert build/boucle_mme_12_drain/routed.png -resize 360x doc/images/boucle_mme_12_drain_routed.png
	convert build/boucle_mme_1250_drain/routed.png -resize 360x doc/images/boucle_mme_1250_drain_routed.png
