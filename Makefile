# Abancay-DPD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := help
.DELETE_ON_ERROR:

include flow/common/common.mk
include flow/tile/tile.mk
-include flow/top/top.mk

.PHONY: help
help:
	@echo "tile-synth tile-floorplan tile-pdn tile-place tile-views ci-tile tile-clean"
	@echo "NUM_THREADS=$(NUM_THREADS)"
