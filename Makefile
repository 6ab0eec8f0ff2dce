# Abancay-DPD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -ec
.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

include flow/common/common.mk
include flow/tile/tile.mk
include flow/top/top.mk
include eco/polarity/polarity.mk
include eco/recovery/recovery.mk
include eco/lowpower/lowpower.mk
include eco/adapt/adapt.mk

SIGNOFF ?= signoff
CHECK_FLOORPLAN = $(OPENROAD) -python -no_init -no_splash scripts/check_floorplan.py

.PHONY: help
help:
	@echo "ci: the landing checks (README, Test)"
	@echo "tile-synth tile-floorplan tile-pdn tile-place tile-views ci-tile tile-clean"
	@echo "top-synth top-floorplan top-pdn top-place top-sources"
	@echo "check-floorplan function early"
	@echo "NUM_THREADS=$(NUM_THREADS)"

# model tests, of the frozen model and of release 1.4's
.PHONY: model-test
model-test: $(AD_SRC)/patched
	python3 -m pytest -q tests
	python3 -m pytest -q $(AD_SRC)/tests

# bench, coverage and mutants through sign-off
.PHONY: function
function:
	$(SIGNOFF) run signoff/dpd_tile.toml --only lock,design,bench,coverage,mutants --out build/ci/dpd_tile.function
	$(SIGNOFF) run signoff/abancay_dpd.toml --only lock,design,bench,coverage,mutants --out build/ci/abancay_dpd.function

# the same for release 1.1, on the patched copy of the sources
.PHONY: function-polarity
function-polarity: polarity-src
	$(SIGNOFF) run signoff/dpd_tile_polarity.toml --only lock,design,bench,coverage,mutants --out build/ci/dpd_tile_polarity.function
	$(SIGNOFF) run signoff/abancay_dpd_polarity.toml --only lock,design,bench,coverage,mutants --out build/ci/abancay_dpd_polarity.function

# Release 1.2 has the design files of release 1.1, so its bench, coverage
# and mutants are those of function-polarity. Its configurations are read
# and checked against the lock here.
.PHONY: function-recovery
function-recovery: polarity-src
	$(SIGNOFF) run signoff/dpd_tile_recovery.toml --only lock,design --out build/ci/dpd_tile_recovery.function
	$(SIGNOFF) run signoff/abancay_dpd_recovery.toml --only lock,design --out build/ci/abancay_dpd_recovery.function

# Release 1.3 has its own lane RTL, so its bench, coverage and mutants run
# on the copy with both patches.
.PHONY: function-lowpower
function-lowpower: lowpower-src
	$(SIGNOFF) run signoff/dpd_tile_lowpower.toml --only lock,design,bench,coverage,mutants --out build/ci/dpd_tile_lowpower.function
	$(SIGNOFF) run signoff/abancay_dpd_lowpower.toml --only lock,design,bench,coverage,mutants --out build/ci/abancay_dpd_lowpower.function

# Release 1.4, the current release: bench, coverage and mutants on the copy
# with all three patches
.PHONY: function-adapt
function-adapt: $(AD_SRC)/patched
	$(SIGNOFF) run signoff/dpd_tile_adapt.toml --only lock,design,bench,coverage,mutants --out build/ci/dpd_tile_adapt.function
	$(SIGNOFF) run signoff/abancay_dpd_adapt.toml --only lock,design,bench,coverage,mutants --out build/ci/abancay_dpd_adapt.function

# The top's bench at kernel memories 3 and 4, which the requirements allow
# beside the 5 that the design uses (design review, DR-4): release 1.4's
# patched copy with KERNEL_MEMORY set in its package and the LMS cases
# written again by its model at that memory, all twelve runs. The change to
# the LMS window in tests/cases/mutant_lms_past.txt shows only at these
# memories, and the lms run at M = 3 must fail on it with exit code 1. The
# three builds run side by side.
MEMORY_BENCH := scripts/memory_bench.sh
MEMORY_MUTANT := tests/cases/mutant_lms_past.txt

.PHONY: function-memory function-memory-frozen
function-memory: $(AD_SRC)/patched
	@mkdir -p build/memory
	$(MEMORY_BENCH) adapt 3 > build/memory/adapt_m3.txt 2>&1 & m3=$$!; \
	$(MEMORY_BENCH) adapt 4 > build/memory/adapt_m4.txt 2>&1 & m4=$$!; \
	MUTANT=$(MEMORY_MUTANT) $(MEMORY_BENCH) adapt 3 +test=lms > build/memory/adapt_m3_mutant.txt 2>&1 & mutant=$$!; \
	s3=0; wait $$m3 || s3=$$?; s4=0; wait $$m4 || s4=$$?; smut=0; wait $$mutant || smut=$$?; \
	cat build/memory/adapt_m3.txt build/memory/adapt_m4.txt build/memory/adapt_m3_mutant.txt; \
	echo "function-memory: M = 3 exit $$s3, M = 4 exit $$s4, the LMS window change at M = 3 exit $$smut (must be 1)"; \
	[ $$s3 -eq 0 ] && [ $$s4 -eq 0 ] && [ $$smut -eq 1 ]

# The same bench runs on the frozen sources (release 1.0's RTL and bench), out of CI
function-memory-frozen:
	@mkdir -p build/memory
	$(MEMORY_BENCH) frozen 3 > build/memory/frozen_m3.txt 2>&1 & m3=$$!; \
	$(MEMORY_BENCH) frozen 4 > build/memory/frozen_m4.txt 2>&1 & m4=$$!; \
	s3=0; wait $$m3 || s3=$$?; s4=0; wait $$m4 || s4=$$?; \
	cat build/memory/frozen_m3.txt build/memory/frozen_m4.txt; \
	echo "function-memory-frozen: M = 3 exit $$s3, M = 4 exit $$s4"; \
	[ $$s3 -eq 0 ] && [ $$s4 -eq 0 ]

# Constraints and taps of both levels before routing. CI places the tile
# alone, so the top is judged on its synthesized netlist.
.PHONY: early
early: $(TILE)/3_1_gpl.odb $(TOP_BUILD)/synth.v
	$(SIGNOFF) run signoff/dpd_tile.toml --early $(TILE)/3_1_gpl.odb
	$(SIGNOFF) run signoff/abancay_dpd.toml --early $(TOP_BUILD)/synth.v

# Release 1.1 starts from the routed release 1.0 databases, which CI does not
# build, so both changed levels are judged on their synthesized netlists.
.PHONY: early-polarity
early-polarity: $(POL_TILE)/synth.v $(POL_TOP)/synth.v
	$(SIGNOFF) run signoff/dpd_tile_polarity.toml --early $(POL_TILE)/synth.v --out build/ci/dpd_tile_polarity.early
	$(SIGNOFF) run signoff/abancay_dpd_polarity.toml --early $(POL_TOP)/synth.v --out build/ci/abancay_dpd_polarity.early

# Release 1.3's tile is judged on its synthesized netlist, and its top,
# whose netlist is release 1.1's, on that netlist.
.PHONY: early-lowpower
early-lowpower: $(LP_TILE)/synth.v $(POL_TOP)/synth.v
	$(SIGNOFF) run signoff/dpd_tile_lowpower.toml --early $(LP_TILE)/synth.v --out build/ci/dpd_tile_lowpower.early
	$(SIGNOFF) run signoff/abancay_dpd_lowpower.toml --early $(POL_TOP)/synth.v --out build/ci/abancay_dpd_lowpower.early

# Release 1.4's tile on its placed database, and its top on its synthesized
# netlist, since CI places the tile alone
.PHONY: early-adapt
early-adapt: $(LP_TILE)/3_1_gpl.odb adapt-top-synth
	$(SIGNOFF) run signoff/dpd_tile_adapt.toml --early $(LP_TILE)/3_1_gpl.odb --out build/ci/dpd_tile_adapt.early
	$(SIGNOFF) run signoff/abancay_dpd_adapt.toml --early $(AD_TOP)/synth.v --out build/ci/abancay_dpd_adapt.early

# floorplan and scan targets of the placed release 1.4 tile, and one run that must fail
.PHONY: check-floorplan-adapt
check-floorplan-adapt: $(LP_TILE)/3_1_gpl.odb
	$(CHECK_FLOORPLAN) --level tile --odb $(LP_TILE)/3_1_gpl.odb --top-layer $(TILE_TOP_LAYER) --supply-layer $(TILE_SUPPLY_LAYER)
	@echo "check-floorplan-adapt: a tile routed to M7 must fail"
	! $(CHECK_FLOORPLAN) --level tile --odb $(LP_TILE)/3_1_gpl.odb --top-layer M7 --supply-layer $(TILE_SUPPLY_LAYER)

# floorplan and scan targets of the placed tile, and one run that must fail
.PHONY: check-floorplan
check-floorplan: $(TILE)/3_1_gpl.odb
	$(CHECK_FLOORPLAN) --level tile --odb $(TILE)/3_1_gpl.odb --top-layer $(TILE_TOP_LAYER) --supply-layer $(TILE_SUPPLY_LAYER)
	@echo "check-floorplan: a tile routed to M7 must fail"
	! $(CHECK_FLOORPLAN) --level tile --odb $(TILE)/3_1_gpl.odb --top-layer M7 --supply-layer $(TILE_SUPPLY_LAYER)

# equivalence proofs of the top's three mutant survivors, and four changes
# that alter the outputs and must fail with 1
.PHONY: mutant-proofs mutant-proofs-adapt
mutant-proofs:
	proofs/run_proofs.sh
	for bad in bad_accept bad_table bad_feeder bad_cone; do \
	  echo "mutant-proofs: $$bad must fail"; \
	  status=0; proofs/run_proofs.sh $$bad || status=$$?; \
	  [ $$status -eq 1 ] || { echo "mutant-proofs: $$bad returned $$status, not 1"; exit 1; }; \
	done

# The two survivors in the LMS engine again on release 1.4's RTL, which
# changes that engine, and the two changes to them that must fail. The whole
# set passes on that RTL too (PROOF_DESIGN=eco/adapt/design.json
# proofs/run_proofs.sh), but the lane step of mutant 12 takes about half an
# hour on the release 1.3 lane (P2), so CI proves that step on the frozen one.
mutant-proofs-adapt: $(AD_SRC)/patched
	PROOF_DESIGN=eco/adapt/design.json PROOF_OUT=build/proofs_adapt proofs/run_proofs.sh accept table
	for bad in bad_accept bad_table; do \
	  echo "mutant-proofs-adapt: $$bad must fail"; \
	  status=0; PROOF_DESIGN=eco/adapt/design.json PROOF_OUT=build/proofs_adapt proofs/run_proofs.sh $$bad || status=$$?; \
	  [ $$status -eq 1 ] || { echo "mutant-proofs-adapt: $$bad returned $$status, not 1"; exit 1; }; \
	done

.PHONY: ci
ci: model-test function-adapt function-memory mutant-proofs mutant-proofs-adapt check-floorplan-adapt early-adapt
	@echo "ci: all passed"

# hand-off views of both levels; make alone builds release 1.4's
all: handoff-adapt

include flow/handoff.mk
include eco/polarity/handoff.mk
include eco/recovery/handoff.mk
include eco/lowpower/handoff.mk
include eco/adapt/handoff.mk


# sign-off of both levels, tile first, since the top's levels check reads its run
SIGNOFF_OUT := build/signoff

.PHONY: signoff signoff-tile signoff-top own-checks signoff-tile-polarity signoff-top-polarity own-checks-polarity
.PHONY: signoff-tile-recovery signoff-top-recovery own-checks-recovery
.PHONY: signoff-tile-lowpower signoff-top-lowpower own-checks-lowpower
.PHONY: signoff-tile-adapt signoff-top-adapt own-checks-adapt
signoff-tile: $(TILE)/synth.v $(TILE)/final.odb $(TILE)/final.gds
	$(SIGNOFF) run signoff/dpd_tile.toml

signoff-top: $(TOP_BUILD)/synth.v $(TOP_BUILD)/final.odb $(TOP_BUILD)/final.gds $(TILE_HANDOFF)
	$(SIGNOFF) run signoff/abancay_dpd.toml

signoff-tile-polarity: polarity-tile
	$(SIGNOFF) run signoff/dpd_tile_polarity.toml

signoff-top-polarity: polarity-top
	$(SIGNOFF) run signoff/abancay_dpd_polarity.toml

own-checks-polarity: polarity-tile polarity-top
	$(MAKE) own-checks OWN_TILE=$(POL_TILE) OWN_TOP=$(POL_TOP) OWN_TILE_LEF=$(POL_TILE)/views/dpd_tile.lef \
	  OWN_TILE_SIGNOFF=build/signoff/dpd_tile_polarity OWN_TOP_SIGNOFF=build/signoff/abancay_dpd_polarity \
	  OWN_RTL=$(POL_SRC)/rtl OWN_OUT=$(POL)

signoff-tile-recovery: recovery-tile
	$(SIGNOFF) run signoff/dpd_tile_recovery.toml

signoff-top-recovery: recovery-top
	$(SIGNOFF) run signoff/abancay_dpd_recovery.toml

own-checks-recovery: recovery-tile recovery-top
	$(MAKE) own-checks OWN_TILE=$(REC_TILE) OWN_TOP=$(REC_TOP) OWN_TILE_LEF=$(REC_TILE)/views/dpd_tile.lef \
	  OWN_TILE_SIGNOFF=build/signoff/dpd_tile_recovery OWN_TOP_SIGNOFF=build/signoff/abancay_dpd_recovery \
	  OWN_RTL=$(POL_SRC)/rtl OWN_OUT=$(REC)

signoff-tile-adapt: lowpower-tile $(AD_SRC)/patched
	$(SIGNOFF) run signoff/dpd_tile_adapt.toml

signoff-top-adapt: adapt-top
	$(SIGNOFF) run signoff/abancay_dpd_adapt.toml

own-checks-adapt: adapt-tile adapt-top
	$(MAKE) own-checks OWN_TILE=$(LP_TILE) OWN_TOP=$(AD_TOP) OWN_TILE_LEF=$(LP_TILE)/views/dpd_tile.lef \
	  OWN_TILE_SIGNOFF=build/signoff/dpd_tile_adapt OWN_TOP_SIGNOFF=build/signoff/abancay_dpd_adapt \
	  OWN_RTL=$(AD_SRC)/rtl OWN_OUT=$(AD)

signoff-tile-lowpower: lowpower-tile
	$(SIGNOFF) run signoff/dpd_tile_lowpower.toml

signoff-top-lowpower: lowpower-top
	$(SIGNOFF) run signoff/abancay_dpd_lowpower.toml

own-checks-lowpower: lowpower-tile lowpower-top
	$(MAKE) own-checks OWN_TILE=$(LP_TILE) OWN_TOP=$(LP_TOP) OWN_TILE_LEF=$(LP_TILE)/views/dpd_tile.lef \
	  OWN_TILE_SIGNOFF=build/signoff/dpd_tile_lowpower OWN_TOP_SIGNOFF=build/signoff/abancay_dpd_lowpower \
	  OWN_RTL=$(LP_SRC)/rtl OWN_OUT=$(LP)

# Run every check of release 1.4, then fail if any of them failed, so that
# one miss leaves the others on record. Each sign-off run and the own checks
# write their exit status under build/status and start as soon as what they
# read exists. The top's sign-off waits for the tile's, whose run its levels
# check reads. The manifest is written again at the end, so that it names
# the sign-off runs that read each view. The sign-off targets of releases 1.0
# to 1.3 stay below, but make builds those releases at the commits that the
# README names.
STATUS := build/status
SIGNOFF_JOBS ?= 3
SIGNOFF_CORES ?= 5

SIGNOFF_ITEMS := dpd_tile_adapt abancay_dpd_adapt own-checks-adapt

# The levels' folders are made first, because the parallel make can reach a
# rule that writes into one (the GDS layer table) before the flow has made it.
signoff:
	@mkdir -p $(STATUS) $(LP_TILE) $(AD_TOP)
	rm -f $(STATUS)/*
	$(MAKE) -k -j$(SIGNOFF_JOBS) $(addprefix $(STATUS)/,$(SIGNOFF_ITEMS)) || true
	status=0; $(MAKE) handoff-adapt || status=$$?; echo $$status > $(STATUS)/handoff
	@status=0; \
	for item in $(SIGNOFF_ITEMS) handoff; do \
	  result=$$(cat $(STATUS)/$$item 2>/dev/null || echo "not run"); \
	  echo "signoff: $$item: $$result"; \
	  [ "$$result" = 0 ] || status=1; \
	done; \
	echo "signoff: exit $$status"; exit $$status

$(STATUS)/dpd_tile_adapt: lowpower-tile $(AD_SRC)/patched
	@mkdir -p $(@D)
	status=0; $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/dpd_tile_adapt.toml || status=$$?; echo $$status > $@

$(STATUS)/abancay_dpd_adapt: adapt-top | $(STATUS)/dpd_tile_adapt
	status=0; $(SIGNOFF) run -j $(SIGNOFF_CORES) signoff/abancay_dpd_adapt.toml || status=$$?; echo $$status > $@

$(STATUS)/own-checks-adapt: | $(STATUS)/dpd_tile_adapt $(STATUS)/abancay_dpd_adapt
	status=0; $(MAKE) own-checks-adapt || status=$$?; echo $$status > $@

# The own checks read the levels named by these, release 1.0 unless set.
OWN_TILE ?= $(TILE)
OWN_TOP ?= $(TOP_BUILD)
OWN_TILE_LEF ?= $(TOP_TILE_LEF)
OWN_TILE_CHAINS ?= $(OWN_TILE)/reports/scan_chains.txt
OWN_TOP_CHAINS ?= $(OWN_TOP)/reports/scan_chains.txt
OWN_TILE_SIGNOFF ?= build/signoff/dpd_tile
OWN_TOP_SIGNOFF ?= build/signoff/abancay_dpd
OWN_RTL ?= rtl
OWN_OUT ?= build

own-checks:
	status=0; \
	$(MAKE) check-final || status=1; \
	$(MAKE) check-alignment || status=1; \
	$(MAKE) flat-timing || status=1; \
	$(MAKE) scan-shift || status=1; \
	$(MAKE) reset-xcheck || status=1; \
	echo "own-checks: exit $$status"; exit $$status

# floorplan and scan targets on the routed levels
.PHONY: check-final
check-final: $(OWN_TILE)/final.odb $(OWN_TOP)/final.odb
	$(CHECK_FLOORPLAN) --level tile --odb $(OWN_TILE)/final.odb --top-layer $(TILE_TOP_LAYER) --supply-layer $(TILE_SUPPLY_LAYER)
	$(CHECK_FLOORPLAN) --level top --odb $(OWN_TOP)/final.odb --top-layer $(TOP_TOP_LAYER) --supply-layer $(TOP_SUPPLY_LAYER) \
	  --tile-origin-x $(TOP_TILE_ORIGIN_X)

# tile-to-tile pin alignment and routed lengths, and a length limit that must fail
CHECK_ALIGNMENT = $(OPENROAD) -python -no_init -no_splash scripts/check_alignment.py --tile-lef $(OWN_TILE_LEF)

.PHONY: check-alignment
check-alignment: $(OWN_TOP)/final.odb $(OWN_TILE_LEF)
	@mkdir -p $(OWN_TOP)/reports
	$(CHECK_ALIGNMENT) --odb $(OWN_TOP)/final.odb --report $(OWN_TOP)/reports/alignment.toml
	@echo "check-alignment: a 4 um length limit must fail"
	! $(CHECK_ALIGNMENT) --odb $(OWN_TOP)/final.odb --max-length 4 --report $(OWN_TOP)/reports/alignment_must_fail.toml

# flat timing across the hierarchy from both levels' sign-off netlists and
# parasitics, in both modes, and a 1 ps skew limit that must fail on the skew
FLAT_OUT := $(OWN_OUT)/flat
FLAT_TIMING = $(PYTHON) scripts/flat_timing.py --threads $(NUM_THREADS) \
  --top-netlist $(OWN_TOP_SIGNOFF)/layout/final.v --tile-netlist $(OWN_TILE_SIGNOFF)/layout/final.v \
  --spef ss $(OWN_TOP_SIGNOFF)/parasitics/SS.spef $(OWN_TILE_SIGNOFF)/parasitics/SS.spef \
  --spef ff $(OWN_TOP_SIGNOFF)/parasitics/FF.spef $(OWN_TILE_SIGNOFF)/parasitics/FF.spef

.PHONY: flat-timing
flat-timing: | $(LIB_SS) $(LIB_FF)
	$(FLAT_TIMING) --out $(FLAT_OUT)
	@echo "flat-timing: a 1 ps skew limit must fail on the skew"
	status=0; $(FLAT_TIMING) --modes func --corners ss --skew-max 1 --out $(FLAT_OUT)/must_fail || status=$$?; \
	test $$status -eq 1 && grep -q '"clock_skew"' $(FLAT_OUT)/must_fail/flat_timing.toml

# scan shift through every chain of both levels, and a tile with one scan
# input cut that must fail
SCAN_SHIFT = $(PYTHON) scripts/scan_shift.py
SCAN_OUT := $(OWN_OUT)/scan_shift
SCAN_SRAM_MODELS := $(PLATFORM_DIR)/verilog/fakeram_256x64.v $(PLATFORM_DIR)/verilog/fakeram7_256x32.v \
                    sim/fakeram7_64x28.sv

.PHONY: scan-shift
scan-shift: $(OWN_TILE)/final.v $(OWN_TOP)/final.v
	$(SCAN_SHIFT) --top dpd_tile --netlist $(OWN_TILE)/final.v \
	  --chains dpd_tile=$(OWN_TILE_CHAINS) --out $(SCAN_OUT)/dpd_tile
	$(SCAN_SHIFT) --top abancay_dpd --netlist $(OWN_TOP)/final.v --netlist $(OWN_TILE)/final.v \
	  --chains dpd_tile=$(OWN_TILE_CHAINS) --chains abancay_dpd=$(OWN_TOP_CHAINS) \
	  $(addprefix --model ,$(SCAN_SRAM_MODELS)) --out $(SCAN_OUT)/abancay_dpd
	@echo "scan-shift: a tile with one scan input cut must fail"
	mkdir -p $(SCAN_OUT)
	sed -E '0,/\.SI\([^)s][^)]*\)/s//.SI()/' $(OWN_TILE)/final.v > $(SCAN_OUT)/dpd_tile_cut.v
	! cmp -s $(OWN_TILE)/final.v $(SCAN_OUT)/dpd_tile_cut.v
	! $(SCAN_SHIFT) --top dpd_tile --netlist $(SCAN_OUT)/dpd_tile_cut.v \
	  --chains dpd_tile=$(OWN_TILE_CHAINS) --out $(SCAN_OUT)/dpd_tile_cut

# four-state reset simulation, and an RTL copy without the reset in the
# active bank's clock gate enable that must fail
XCHECK_OUT := $(OWN_OUT)/reset_xcheck

.PHONY: reset-xcheck
reset-xcheck:
	XCHECK_RTL=$(OWN_RTL) XCHECK_OUT=$(XCHECK_OUT) scripts/reset_xcheck.sh
	@echo "reset-xcheck: the RTL without reset in the active bank's gate enable must fail"
	rm -rf $(XCHECK_OUT)/rtl_cut && mkdir -p $(XCHECK_OUT)/rtl_cut && cp $(OWN_RTL)/*.sv $(XCHECK_OUT)/rtl_cut/
	sed -i 's/assign active_enable = rst | commit;/assign active_enable = commit;/' $(XCHECK_OUT)/rtl_cut/dpd_coef_bank.sv
	grep -q 'assign active_enable = commit;' $(XCHECK_OUT)/rtl_cut/dpd_coef_bank.sv
	! XCHECK_RTL=$(XCHECK_OUT)/rtl_cut XCHECK_OUT=$(XCHECK_OUT)/cut scripts/reset_xcheck.sh

# layout pictures for the run records and the README: the routed levels,
# and the top's placement, which shows the floorplan at a small size
.PHONY: pictures
pictures: $(TILE)/final.gds $(TOP_BUILD)/final.gds $(TOP_BUILD)/4_place.odb
	$(PYTHON_EXE) flow/common/gds_picture.py $(TILE)/final.gds runs/images/tile_route.png 300
	$(PYTHON_EXE) flow/common/gds_picture.py $(TOP_BUILD)/final.gds runs/images/top_route.png 1600
	cp $(TOP_BUILD)/reports/place.png runs/images/top_place.png
