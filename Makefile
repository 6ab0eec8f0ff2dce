# Abancay-DPD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include flow/common/common.mk
include flow/tile/tile.mk
include flow/top/top.mk

SIGNOFF ?= signoff
CHECK_FLOORPLAN = $(OPENROAD) -python -no_init -no_splash scripts/check_floorplan.py

.PHONY: help
help:
	@echo "ci: the landing checks (README, Test)"
	@echo "tile-synth tile-floorplan tile-pdn tile-place tile-views ci-tile tile-clean"
	@echo "top-synth top-floorplan top-pdn top-place top-sources"
	@echo "check-floorplan function early"
	@echo "NUM_THREADS=$(NUM_THREADS)"

# model tests
.PHONY: model-test
model-test:
	python3 -m pytest -q tests

# bench, coverage and mutants through sign-off
.PHONY: function
function:
	$(SIGNOFF) run signoff/dpd_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/dpd_tile.function
	$(SIGNOFF) run signoff/abancay_dpd.toml --only lock,design,bench,coverage,mutants --out build/ci/abancay_dpd.function

# constraints and taps of both levels before routing
.PHONY: early
early: $(TILE)/3_1_gpl.odb $(TOP_BUILD)/4_place.odb
	$(SIGNOFF) run signoff/dpd_tile.toml --early $(TILE)/3_1_gpl.odb
	$(SIGNOFF) run signoff/abancay_dpd.toml --early $(TOP_BUILD)/4_place.odb

# floorplan and scan targets of the placed levels, and one run that must fail
.PHONY: check-floorplan
check-floorplan: $(TILE)/3_1_gpl.odb $(TOP_BUILD)/4_place.odb
	$(CHECK_FLOORPLAN) --level tile --odb $(TILE)/3_1_gpl.odb --top-layer $(TILE_TOP_LAYER) --supply-layer $(TILE_SUPPLY_LAYER)
	$(CHECK_FLOORPLAN) --level top --odb $(TOP_BUILD)/4_place.odb --top-layer $(TOP_TOP_LAYER) --supply-layer $(TOP_SUPPLY_LAYER)
	@echo "check-floorplan: a tile routed to M7 must fail"
	! $(CHECK_FLOORPLAN) --level tile --odb $(TILE)/3_1_gpl.odb --top-layer M7 --supply-layer $(TILE_SUPPLY_LAYER)

.PHONY: ci
ci: model-test function ci-tile check-floorplan early
	@echo "ci: all passed"

# hand-off views of both levels
HANDOFF := build/handoff
TILE_HANDOFF := $(TILE)/final.gds $(TILE)/final.v $(TILE)/views/dpd_tile.lef $(TILE)/views/dpd_tile.spef \
                $(TILE)/views/dpd_tile_ss.lib $(TILE)/views/dpd_tile_tt.lib $(TILE)/views/dpd_tile_ff.lib
TOP_HANDOFF := $(TOP_BUILD)/final.gds $(TOP_BUILD)/final.v $(TOP_BUILD)/final.spef

.PHONY: all handoff
all: handoff
handoff: $(TILE_HANDOFF) $(TOP_HANDOFF)
	@mkdir -p $(HANDOFF)/dpd_tile $(HANDOFF)/abancay_dpd
	cp $(TILE)/final.gds $(HANDOFF)/dpd_tile/dpd_tile.gds
	cp $(TILE)/final.v $(HANDOFF)/dpd_tile/dpd_tile.v
	cp $(filter $(TILE)/views/%,$(TILE_HANDOFF)) $(HANDOFF)/dpd_tile/
	cp $(TILE_SDC) $(TILE_SHIFT_SDC) $(HANDOFF)/dpd_tile/
	cp $(TOP_BUILD)/final.gds $(HANDOFF)/abancay_dpd/abancay_dpd.gds
	cp $(TOP_BUILD)/final.v $(HANDOFF)/abancay_dpd/abancay_dpd.v
	cp $(TOP_BUILD)/final.spef $(HANDOFF)/abancay_dpd/abancay_dpd.spef
	cp $(TOP_FUNC_SDC) $(TOP_SHIFT_SDC) $(HANDOFF)/abancay_dpd/
	@echo "handoff: views in $(HANDOFF)"
