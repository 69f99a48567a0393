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

.PHONY: help model-test check-function check-early ci

help:
	@echo "make ci          the checks that run at every landing"
	@echo "make signoff     both levels to GDS, then the whole sign-off"
	@echo "make model-test  the reference model's tests"

model-test:
	$(PYTHON) -m pytest -q model

SIGNOFF_CORES ?= 12

# Lock, design, bench and mutant checks of both levels
check-function:
	$(SIGNOFF) run signoff/mme_tile.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_mme_tile
	$(SIGNOFF) run signoff/boucle_mme.toml --only lock,design,bench,mutants -j $(SIGNOFF_CORES) --out build/signoff/ci_boucle_mme

# Constraints and taps of both placed levels
check-early: tile-place top-place
	$(SIGNOFF) run signoff/mme_tile.toml --early build/mme_tile/placed.def -j $(SIGNOFF_CORES)
	$(SIGNOFF) run signoff/boucle_mme.toml --early build/boucle_mme/placed.def -j $(SIGNOFF_CORES)

# Landing checks
ci: model-test tile-ci top-ci check-early check-function
