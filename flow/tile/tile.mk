# Tile flow

export TILE_BUILD := build/dpd_tile
TILE := $(TILE_BUILD)
TILE_LOG := $(TILE)/logs
TILE_ODB = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)
TILE_PY = $(OPENROAD) -python -no_init -no_splash -exit

# synthesis
TILE_RTL ?= rtl/dpd_pkg.sv rtl/dpd_tile.sv rtl/dpd_tile_ft.sv rtl/dpd_coef_bank.sv \
            rtl/dpd_lane.sv rtl/dpd_clock_gate.sv
TILE_PERIOD_PS := 903

# Outline at RTL freeze: 1,040 sites wide. The release 1.0 tile filled 58.8%
# of that core once routed and was built 1,064 sites wide (57.456 um), which
# releases 1.0 to 1.3 keep; the release 1.3 tile, 3,536 um2 of cells, fits
# the freeze width.
export TILE_WIDTH ?= 56.16
export TILE_HEIGHT ?= 116.1

# layers: signals up to M6, supply pins on the M6 straps
export TILE_TOP_LAYER ?= M6
export TILE_SUPPLY_LAYER ?= M6
export TILE_SDC := constraints/dpd_tile_func.sdc
export TILE_SHIFT_SDC := constraints/dpd_tile_shift.sdc

# power grid straps, shared with the pin order so that M5 and M6 pins miss them
export TILE_M5_STRAP ?= 0.12 0.072 5.376 2.112
export TILE_M6_STRAP ?= 0.288 0.096 5.376 1.968

# placement, with the density just above the utilization
export TILE_DENSITY ?= 0.70

TILE_FLOORPLAN := flow/tile/floorplan.tcl flow/tile/pin_order.py flow/common/scan_swap.py flow/common/platform.tcl
TILE_PDN := flow/tile/pdn.tcl flow/common/platform.tcl
TILE_GPL := flow/tile/place_global.tcl flow/common/scan_stitch.py flow/common/platform.tcl $(TILE_SDC)
TILE_DPL := flow/tile/place_detail.tcl flow/tile/picture.py flow/common/platform.tcl $(TILE_SDC)
TILE_CTS := flow/tile/cts.tcl flow/common/platform.tcl $(TILE_SDC)
TILE_GRT := flow/tile/route_global.tcl flow/common/platform.tcl $(TILE_SDC)
TILE_DRT := flow/tile/route_detail.tcl flow/common/platform.tcl
TILE_ECO := flow/tile/eco.tcl flow/common/eco.tcl flow/common/route_access.tcl flow/common/extract.tcl flow/common/platform.tcl $(TILE_SDC)
TILE_FINAL := flow/tile/final.tcl flow/common/platform.tcl
TILE_VIEWS := flow/tile/views.tcl flow/common/view_limit.tcl flow/common/platform.tcl $(TILE_SDC)

# repair margins in ps: flat timing reads hold inside a tile some 5 ps worse than alone
export TILE_SETUP_MARGIN ?= 10
export TILE_HOLD_MARGIN ?= 10

# ECO margins in ps on extracted parasitics, slew and capacitance in percent.
# Hold is repaired to 12 ps, because flat timing reads hold inside a tile
# 4 to 6 ps worse than the tile's own sign-off does.
export ECO_SETUP_MARGIN ?= 5
export ECO_HOLD_MARGIN ?= 12
export ECO_SLEW_MARGIN ?= 10

# global-route capacity held back on every layer
export TILE_ROUTE_ADJUSTMENT ?= 0.25

.PHONY: tile-synth tile-floorplan tile-pdn tile-place tile-cts tile-grt tile-route tile-eco tile-final tile-gds tile-views ci-tile tile-clean

tile-synth: $(TILE)/synth.v
tile-floorplan: $(TILE)/1_floorplan.odb
tile-pdn: $(TILE)/2_pdn.odb
tile-place: $(TILE)/3_place.odb
tile-cts: $(TILE)/4_cts.odb
tile-grt: $(TILE)/5_1_grt.odb
tile-route: $(TILE)/5_2_route.odb
tile-eco: $(TILE)/5_3_eco.odb
tile-final: $(TILE)/final.odb
tile-gds: $(TILE)/final.gds
tile-views: $(TILE)/views/dpd_tile.lef $(TILE)/views/dpd_tile_ss.lib $(TILE)/views/dpd_tile_ff.lib $(TILE)/views/dpd_tile_tt.lib


# stamps
$(TILE)/synth.stamp: $(TILE_RTL) flow/common/synth.tcl $(SYNTH_LIB) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- top=dpd_tile period=$(TILE_PERIOD_PS) dont_use="$(DONT_USE)"

$(TILE)/floorplan.stamp: $(TILE)/synth.v $(TILE_FLOORPLAN) $(LIB_SS) $(LIB_FF) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- "$(TILE_WIDTH) $(TILE_HEIGHT)" "$(TILE_M5_STRAP)" "$(TILE_M6_STRAP)" vt="$(FLOW_VT)"

$(TILE)/pdn.stamp: $(TILE)/1_floorplan.odb $(TILE_PDN) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- supply=$(TILE_SUPPLY_LAYER) "$(TILE_M5_STRAP)" "$(TILE_M6_STRAP)"

$(TILE)/gpl.stamp: $(TILE)/2_pdn.odb $(TILE_GPL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- density=$(TILE_DENSITY) layer=$(TILE_TOP_LAYER)

$(TILE)/dpl.stamp: $(TILE)/3_1_gpl.odb $(TILE_DPL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TILE)/cts.stamp: $(TILE)/3_place.odb $(TILE_CTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- setup=$(TILE_SETUP_MARGIN) hold=$(TILE_HOLD_MARGIN) layer=$(TILE_TOP_LAYER)

$(TILE)/grt.stamp: $(TILE)/4_cts.odb $(TILE_GRT) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- setup=$(TILE_SETUP_MARGIN) hold=$(TILE_HOLD_MARGIN) adjustment=$(TILE_ROUTE_ADJUSTMENT)

$(TILE)/drt.stamp: $(TILE)/5_1_grt.odb $(TILE_DRT) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TILE)/eco.stamp: $(TILE)/5_2_route.odb $(TILE_ECO) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) slew=$(ECO_SLEW_MARGIN)

$(TILE)/final.stamp: $(TILE)/5_3_eco.odb $(TILE_FINAL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(TILE)/views.stamp: $(TILE)/final.odb $(TILE_VIEWS) $(LIB_TT) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

# stages
$(TILE)/synth.v: $(TILE)/synth.stamp
	@mkdir -p $(TILE_LOG)
	SYNTH_TOP=dpd_tile SYNTH_RTL="$(TILE_RTL)" SYNTH_BLACKBOX= SYNTH_PERIOD_PS=$(TILE_PERIOD_PS) \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(TILE)/synth \
	$(YOSYS) -q -l $(TILE_LOG)/1_synth.log -c flow/common/synth.tcl
	mv $@.tmp $@

$(TILE)/1_floorplan.odb: $(TILE)/floorplan.stamp
	@mkdir -p $(TILE_LOG) $(TILE)/reports
	$(TILE_ODB) -log $(TILE_LOG)/2_1_floorplan.log flow/tile/floorplan.tcl
	STAGE_IN=$(TILE)/1_1_outline.odb STAGE_OUT=$(TILE)/1_2_pins.odb \
	$(TILE_PY) flow/tile/pin_order.py 2>&1 | tee $(TILE_LOG)/2_2_pins.log
	STAGE_IN=$(TILE)/1_2_pins.odb STAGE_OUT=$@.tmp SCAN_ENABLE=scan_en \
	$(TILE_PY) flow/common/scan_swap.py 2>&1 | tee $(TILE_LOG)/2_3_scan_swap.log
	mv $@.tmp $@

$(TILE)/2_pdn.odb: $(TILE)/pdn.stamp
	$(TILE_ODB) -log $(TILE_LOG)/3_pdn.log flow/tile/pdn.tcl

$(TILE)/3_1_gpl.odb: $(TILE)/gpl.stamp
	$(TILE_ODB) -log $(TILE_LOG)/4_1_gpl.log flow/tile/place_global.tcl
	STAGE_IN=$(TILE)/3_0_gpl.odb STAGE_OUT=$@.tmp SCAN_IN=scan_in SCAN_OUT=scan_out \
	SCAN_REPORT=$(TILE)/reports/scan_chains.txt \
	$(TILE_PY) flow/common/scan_stitch.py 2>&1 | tee $(TILE_LOG)/4_2_scan_stitch.log
	mv $@.tmp $@

$(TILE)/3_place.odb: $(TILE)/dpl.stamp
	$(TILE_ODB) -log $(TILE_LOG)/4_3_place.log flow/tile/place_detail.tcl
	PICTURE_CELLS=$(TILE)/reports/3_place_cells.txt PICTURE_PNG=$(TILE)/reports/3_place.png \
	klayout -zz -r flow/tile/picture.py 2>&1 | tee $(TILE_LOG)/4_4_picture.log

$(TILE)/4_cts.odb: $(TILE)/cts.stamp
	$(TILE_ODB) -log $(TILE_LOG)/5_cts.log flow/tile/cts.tcl

$(TILE)/5_1_grt.odb: $(TILE)/grt.stamp
	$(TILE_ODB) -log $(TILE_LOG)/6_1_grt.log flow/tile/route_global.tcl

$(TILE)/5_2_route.odb: $(TILE)/drt.stamp
	$(TILE_ODB) -log $(TILE_LOG)/6_2_route.log flow/tile/route_detail.tcl

$(TILE)/5_3_eco.odb: $(TILE)/eco.stamp
	EXTRACT_ODB=$(TILE)/5_2_route.odb EXTRACT_SPEF=$(TILE)/5_2_route.spef \
	$(TILE_ODB) -log $(TILE_LOG)/6_3_extract.log flow/common/extract.tcl
	$(TILE_ODB) -log $(TILE_LOG)/6_3_eco.log flow/tile/eco.tcl

$(TILE)/final.odb $(TILE)/final.def $(TILE)/final.v &: $(TILE)/final.stamp
	$(TILE_ODB) -log $(TILE_LOG)/7_final.log flow/tile/final.tcl

$(TILE)/final.gds: $(TILE)/final.def $(TILE)/klayout.lyt
	$(call stream_gds,dpd_tile,$(TILE)/final.def,$(TILE)/klayout.lyt,$(KIT_GDS),$@,$(TILE_LOG)/7_gds.log)

$(TILE)/klayout.lyt: $(FLOW_LEF)
	$(call klayout_tech,$@,$(FLOW_LEF))

$(TILE)/views/dpd_tile.lef $(TILE)/views/dpd_tile.spef $(TILE)/views/dpd_tile_ss.lib $(TILE)/views/dpd_tile_ff.lib $(TILE)/views/dpd_tile_tt.lib &: $(TILE)/views.stamp
	@mkdir -p $(TILE)/views
	VIEW_CORNER=ss $(TILE_ODB) -log $(TILE_LOG)/8_views_ss.log flow/tile/views.tcl
	VIEW_CORNER=ff $(TILE_ODB) -log $(TILE_LOG)/8_views_ff.log flow/tile/views.tcl
	VIEW_CORNER=tt $(TILE_ODB) -log $(TILE_LOG)/8_views_tt.log flow/tile/views.tcl

# CI: through global placement, then the checks
ci-tile: $(TILE)/3_1_gpl.odb
	CHECK_ODB=$< CHECK_SDC=$(TILE_SDC) $(TILE_ODB) -log $(TILE_LOG)/ci_func.log flow/common/ci_checks.tcl
	CHECK_ODB=$< CHECK_SDC=$(TILE_SHIFT_SDC) CHECK_OPEN_GATES=1 $(TILE_ODB) -log $(TILE_LOG)/ci_shift.log flow/common/ci_checks.tcl

tile-clean:
	rm -rf $(TILE)
