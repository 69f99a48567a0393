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
include formal/formal.mk

.PHONY: help model-test check-function check-drain check-formal ci

help:
	@echo "make ci          the checks that run at every landing, on release 1.6"
	@echo "make signoff     release 1.6, every product that the project delivers: the mended 1.12 GHz tile"
	@echo "                 under the sixteen-tile and twelve-tile tops, and the mended 1.25 GHz tile and top,"
	@echo "                 each level to GDS, the whole sign-off, the own checks and the views"
	@echo "make views-1.6   hand-off views of release 1.6 in build/views_1.6, build/views_1.6_12 and build/views_1.6_1250"
	@echo "make signoff-record  sign-off of release 1.6's built layouts, renewing runs/signoff.csv"
	@echo "make model-test  the reference model's tests"
	@echo "Releases 1.0 to 1.5 (make signoff-1.0 to signoff-1.5, views-1.1 to views-1.5) stay outside make signoff"
	@echo "and make ci; their release runs are listed in doc/releases.rst."

model-test:
	$(PYTHON) -m pytest -q model

SIGNOFF_CORES ?= 12

# Release 1.6's function at a landing: all five checks of the sixteen-tile
# top on its patched copy, the lock, design and coverage checks of the mended
# tile's configuration, whose coverage check also runs the tile bench, and the
# lock, design and bench checks of the twelve-tile and 1.25 GHz tops. The
# 1.25 GHz tile's configuration judges the same tile RTL and benches as the
# grade's top and the 1.12 GHz tile, so only its lock and design checks run.
# make signoff runs every configuration's mutants.
check-function: drain-copy drain12-copy drain1250-copy
	$(SIGNOFF) run signoff/boucle_mme_drain.toml --only lock,design,bench,mutants,coverage -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_boucle_mme_drain
	$(SIGNOFF) run signoff/mme_tile_drain.toml --only lock,design,coverage -j $(SIGNOFF_CORES) --out build/signoff/ci_mme_tile_drain
	$(SIGNOFF) run signoff/boucle_mme_12_drain.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_boucle_mme_12_drain
	$(SIGNOFF) run signoff/boucle_mme_1250_drain.toml --only lock,design,bench -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_boucle_mme_1250_drain
	$(SIGNOFF) run signoff/mme_tile_1250_drain.toml --only lock,design -j $(SIGNOFF_CORES) \
	  --out build/signoff/ci_mme_tile_1250_drain

# Release 1.6's layouts at a landing: both mended tiles through global and
# detailed placement with the floorplan, constraint and equivalence checks,
# and on to their views; the three tops through placement on those views with
# their floorplan and constraint checks; the spare check on the 1.12 GHz
# tile; and the early sign-off on every placed level.
check-drain: drain-tile-ci drain1250-tile-ci drain-tile-abstract drain1250-tile-abstract \
  drain-top-ci drain12-top-ci drain1250-top-ci
	OWN_TOP_LAYOUT=boucle_mme_drain OWN_TILE_LAYOUT=mme_tile_drain $(PYTHON) scripts/spare_check.py --tile-only \
	  --tile-def build/mme_tile_drain/placed.def --lef $(OWN_CELL_LEFS) --tile-clusters 9
	$(SIGNOFF) run signoff/mme_tile_drain.toml --early build/mme_tile_drain/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/mme_tile_1250_drain.toml --early build/mme_tile_1250_drain/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/boucle_mme_drain.toml --early build/boucle_mme_drain/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/boucle_mme_12_drain.toml --early build/boucle_mme_12_drain/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/boucle_mme_1250_drain.toml --early build/boucle_mme_1250_drain/placed.def -j $(SIGNOFF_CORES)

# Landing checks
# The proof that the drain buffer's word-0 rule also covers words 1 to 3 of
# row 0, and its run on the unmended rule, which must fail
check-formal: drain-copy
	$(MAKE) --no-print-directory drain-word0-proof drain-word0-negative

ci: model-test check-function check-drain check-formal

# Whole sign-off, outside CI: each level to GDS and through the sign-off
# command, the tiles first, then the project's own checks and the hand-off
# views. make signoff builds release 1.6, the products that the project
# delivers. A failed sign-off run or check does not stop the others, and the
# target fails unless every level reads SIGNOFF PASS, every own check passes
# and every product's views are built. The targets of releases 1.0 to 1.5
# below rebuild those releases with their ECO and metal-fix stages, which
# release 1.6's layouts do not need; they are outside make signoff and make
# ci.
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

# Release 1.6 in two chains side by side: the 1.12 GHz tile, then its
# sixteen-tile and twelve-tile tops side by side, and the 1.25 GHz grade's
# tile and top. Each runs the layout tools at their pinned thread counts and
# the sign-off at SIGNOFF_JOBS, two top sign-offs at a time (SIGNOFF_SLOTS).
# The patched copies come first, since the chains read them. Both 1.12 GHz
# tops read the tile's sign-off in their levels check, so the tile is built
# and signed off before they part. Each chain's output goes to its own log.
signoff: signoff-1.6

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
