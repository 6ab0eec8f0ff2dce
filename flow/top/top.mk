# Top level: abancay_dpd

TOP_BUILD := build/abancay_dpd
TOP_LOGS := $(TOP_BUILD)/logs
TOP_STAMPS := $(TOP_BUILD)/stamps

TOP_TILE_VIEWS ?= build/dpd_tile/views
TOP_TILE_LEF ?= $(TOP_TILE_VIEWS)/dpd_tile.lef
TOP_TILE_LIB_SS ?= $(TOP_TILE_VIEWS)/dpd_tile_ss.lib
TOP_TILE_LIB_FF ?= $(TOP_TILE_VIEWS)/dpd_tile_ff.lib

TOP_SRAMS := fakeram_256x64 fakeram7_256x32 fakeram7_64x28
TOP_SRAM_LEF := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
TOP_SRAM_LIB := $(foreach sram,$(TOP_SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(sram).lib)

# The kit's SRAM models only declare the ports here, since the SRAMs are
# read as black boxes like the tile.
TOP_RTL := rtl/dpd_pkg.sv $(filter-out rtl/dpd_pkg.sv,$(sort $(wildcard rtl/*.sv)))
TOP_SRAM_MODELS := $(PLATFORM_DIR)/verilog/fakeram_256x64.v \
                   $(PLATFORM_DIR)/verilog/fakeram7_256x32.sv \
                   $(PLATFORM_DIR)/verilog/fakeram7_64x28.sv
TOP_BLACKBOX := dpd_tile $(TOP_SRAMS)
TOP_PERIOD_PS := 903

# Tile 0's west edge (um), which sets the top region's width. At 63.36 the
# region is 58.536 um wide, and at 63.168, the outline at RTL freeze, 58.344.
export TOP_TILE_ORIGIN_X ?= 63.168

# layers: signals up to M7, M8 and M9 for the supply mesh
export TOP_TOP_LAYER ?= M7
export TOP_SUPPLY_LAYER ?= M9

TOP_SCAN_SWAP ?= flow/common/scan_swap.py
TOP_FUNC_SDC := constraints/abancay_dpd_func.sdc
TOP_SHIFT_SDC := constraints/abancay_dpd_shift.sdc

TOP_OPENROAD = $(OPENROAD) -no_init -no_splash -exit -threads $(NUM_THREADS)
TOP_PYTHON = $(OPENROAD) -python -no_init -no_splash
PYTHON_EXE ?= python3

TOP_ENV = TOP_BUILD=$(TOP_BUILD) \
          TILE_LEF=$(TOP_TILE_LEF) TILE_LIB_SS=$(TOP_TILE_LIB_SS) TILE_LIB_FF=$(TOP_TILE_LIB_FF) \
          TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)

.PHONY: top-synth top-floorplan top-pdn top-place top-sources
top-synth: $(TOP_BUILD)/synth.v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-place: $(TOP_BUILD)/4_place.odb

# Synthesis
$(TOP_STAMPS)/synth: FORCE | $(SYNTH_LIB)
	@$(STAMP) $@ $(TOP_RTL) $(TOP_SRAM_MODELS) flow/common/synth.tcl flow/top/drop_parameters.py $(SYNTH_LIB) \
	  -- DONT_USE=$(DONT_USE) PERIOD=$(TOP_PERIOD_PS)

$(TOP_BUILD)/synth.v: $(TOP_STAMPS)/synth
	@mkdir -p $(TOP_LOGS)
	@echo "top-synth: abancay_dpd with $(TOP_BLACKBOX) as black boxes"
	SYNTH_TOP=abancay_dpd SYNTH_RTL="$(TOP_RTL) $(TOP_SRAM_MODELS)" \
	SYNTH_BLACKBOX="$(TOP_BLACKBOX)" SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) \
	SYNTH_NETLIST=$(TOP_BUILD)/1_0_yosys.v SYNTH_REPORTS=$(TOP_BUILD)/reports/synth \
	  $(YOSYS) -c flow/common/synth.tcl > $(TOP_LOGS)/1_synth.log 2>&1 \
	  || (tail -20 $(TOP_LOGS)/1_synth.log; exit 1)
	$(PYTHON) flow/top/drop_parameters.py $(TOP_BUILD)/1_0_yosys.v $@.tmp
	mv $@.tmp $@

# Floorplan: die, rows, blockages, tiles, SRAMs, ports, taps, scan flops
$(TOP_STAMPS)/floorplan: FORCE $(TOP_BUILD)/synth.v $(TOP_TILE_LEF) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF) \
                          | $(LIB_SS) $(LIB_FF)
	@$(STAMP) $@ $(TOP_BUILD)/synth.v flow/top/floorplan.tcl flow/top/outline.tcl \
	  flow/top/views.tcl flow/top/pins.tcl flow/common/platform.tcl $(TOP_SCAN_SWAP) \
	  $(TOP_TILE_LEF) $(TOP_SRAM_LEF) $(FLOW_LEF) \
	  -- DONT_USE="$(DONT_USE)" FLOW_VT="$(FLOW_VT)" origin=$(TOP_TILE_ORIGIN_X)

$(TOP_BUILD)/2_floorplan.odb: $(TOP_STAMPS)/floorplan
	@mkdir -p $(TOP_LOGS)
	$(TOP_ENV) TOP_NETLIST=$(TOP_BUILD)/synth.v \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/2_1_floorplan.log flow/top/floorplan.tcl
	STAGE_IN=$(TOP_BUILD)/2_1_floorplan.odb STAGE_OUT=$@.tmp SCAN_ENABLE=scan_en \
	  $(TOP_PYTHON) $(TOP_SCAN_SWAP) 2>&1 | tee $(TOP_LOGS)/2_2_scan_swap.log
	mv $@.tmp $@

# Power grid
$(TOP_STAMPS)/pdn: FORCE $(TOP_BUILD)/2_floorplan.odb
	@$(STAMP) $@ $(TOP_BUILD)/2_floorplan.odb flow/top/pdn.tcl flow/top/outline.tcl \
	  flow/top/views.tcl

$(TOP_BUILD)/3_pdn.odb: $(TOP_STAMPS)/pdn
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/3_pdn.log flow/top/pdn.tcl

# Placement: global, scan stitch, then repair, legalization, timing and
# the picture
TOP_PLACE_INPUTS := flow/top/outline.tcl flow/top/views.tcl flow/common/platform.tcl \
                    $(TOP_FUNC_SDC) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF)

$(TOP_STAMPS)/global_place: FORCE $(TOP_BUILD)/3_pdn.odb
	@$(STAMP) $@ $(TOP_BUILD)/3_pdn.odb flow/top/place_global.tcl $(TOP_PLACE_INPUTS)

$(TOP_BUILD)/4_1_stitch.odb: $(TOP_STAMPS)/global_place
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/4_1_global_place.log flow/top/place_global.tcl
	@mkdir -p $(TOP_BUILD)/reports
	STAGE_IN=$(TOP_BUILD)/4_0_gpl.odb STAGE_OUT=$@.tmp SCAN_REPORT=$(TOP_BUILD)/reports/scan_chains.txt \
	  $(TOP_PYTHON) flow/top/scan_stitch.py 2>&1 | tee $(TOP_LOGS)/4_2_scan_stitch.log
	mv $@.tmp $@

$(TOP_STAMPS)/detail_place: FORCE $(TOP_BUILD)/4_1_stitch.odb
	@$(STAMP) $@ $(TOP_BUILD)/4_1_stitch.odb flow/top/scan_stitch.py flow/top/place_detail.tcl \
	  flow/top/picture.py $(TOP_PLACE_INPUTS)

$(TOP_BUILD)/4_place.odb: $(TOP_STAMPS)/detail_place
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/4_3_detail_place.log flow/top/place_detail.tcl
	$(PYTHON_EXE) flow/top/picture.py $(TOP_BUILD)/4_place.def $(TOP_BUILD)/reports/place.png \
	  $(FLOW_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF) > $(TOP_LOGS)/4_4_picture.log 2>&1 \
	  || (tail -5 $(TOP_LOGS)/4_4_picture.log; exit 1)

# Bump feed points for IR analysis, as TOML for the sign-off configuration
top-sources: $(TOP_BUILD)/3_pdn.odb
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/sources.log flow/top/sources.tcl
	@echo "top-sources: wrote signoff/abancay_dpd.power.toml"

# Clock tree: corridor trunk, tile tree, top branch
export TOP_CLOCK_BUFFER ?= BUFx12f_ASAP7_75t_L
export TOP_SRAM_CLOCK_BUFFER ?= BUFx8_ASAP7_75t_L
export TOP_TRUNK_Y ?= 1.08
export TOP_TILE_TREE_Y ?= 2.7
export TOP_BRANCH_Y ?= 4.32
export TOP_TRUNK_STEP ?= 100
export TOP_BRANCH_TAP ?= 0
export TOP_BRANCH_X ?= 40
export TOP_BRANCH_REPEATERS ?= 3
export TOP_GATE_DIRECT ?= 16

# repair margins in ps, and for slew and capacitance in percent: the long
# corridor nets came out 13% over the slew limit after routing with none
export TOP_SETUP_MARGIN ?= 10
export TOP_HOLD_MARGIN ?= 10
export TOP_SLEW_MARGIN ?= 20
# Longest signal wire that repair leaves, in um. At 200 um, the last corridor
# wire to tile 7's scan input reached 135 um, and the ECO's repeater on it (a
# BUFx2, from its estimate at the 90 ps target) gave 121 ps at the tile pin
# after routing, over the view's 100 ps (T10).
export TOP_MAX_WIRE_LENGTH ?= 100

# The ECO repairs hold to 0 ps at the top. Its one hold buffer for a 4.4 ps
# endpoint (5 ps margin) left a register's scan-enable pin without router
# access (DRT-1231).
export TOP_ECO_HOLD_MARGIN ?= 0
# The ECO repairs slew with the top's own 20% margin, not the tile's 10%.
export TOP_ECO_SLEW_MARGIN ?= 20

# global-route capacity held back on every layer
export TOP_ROUTE_ADJUSTMENT ?= 0.25

TOP_CTS_SETTINGS = buffer=$(TOP_CLOCK_BUFFER) sram=$(TOP_SRAM_CLOCK_BUFFER) y=$(TOP_TRUNK_Y) $(TOP_TILE_TREE_Y) $(TOP_BRANCH_Y) step=$(TOP_TRUNK_STEP) tap=$(TOP_BRANCH_TAP) branch=$(TOP_BRANCH_X) \
  repeaters=$(TOP_BRANCH_REPEATERS) direct=$(TOP_GATE_DIRECT) setup=$(TOP_SETUP_MARGIN) hold=$(TOP_HOLD_MARGIN) \
  slew=$(TOP_SLEW_MARGIN) wire=$(TOP_MAX_WIRE_LENGTH)

.PHONY: top-cts top-grt top-route top-eco top-final top-gds
top-cts: $(TOP_BUILD)/5_cts.odb
top-grt: $(TOP_BUILD)/6_1_grt.odb
top-route: $(TOP_BUILD)/6_2_route.odb
top-eco: $(TOP_BUILD)/6_3_eco.odb
top-final: $(TOP_BUILD)/final.odb
top-gds: $(TOP_BUILD)/final.gds

$(TOP_STAMPS)/cts: FORCE $(TOP_BUILD)/4_place.odb
	@$(STAMP) $@ $(TOP_BUILD)/4_place.odb flow/top/cts.tcl flow/top/clock_spread.tcl flow/common/clock_gates.tcl $(TOP_PLACE_INPUTS) -- $(TOP_CTS_SETTINGS)

$(TOP_BUILD)/5_cts.odb: $(TOP_STAMPS)/cts
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/5_cts.log flow/top/cts.tcl

$(TOP_STAMPS)/grt: FORCE $(TOP_BUILD)/5_cts.odb
	@$(STAMP) $@ $(TOP_BUILD)/5_cts.odb flow/top/route_global.tcl flow/top/clock_spread.tcl $(TOP_PLACE_INPUTS) \
	  -- adjustment=$(TOP_ROUTE_ADJUSTMENT) setup=$(TOP_SETUP_MARGIN) hold=$(TOP_HOLD_MARGIN) slew=$(TOP_SLEW_MARGIN) \
	     wire=$(TOP_MAX_WIRE_LENGTH)

$(TOP_BUILD)/6_1_grt.odb: $(TOP_STAMPS)/grt
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/6_1_grt.log flow/top/route_global.tcl

$(TOP_STAMPS)/drt: FORCE $(TOP_BUILD)/6_1_grt.odb
	@$(STAMP) $@ $(TOP_BUILD)/6_1_grt.odb flow/top/route_detail.tcl

$(TOP_BUILD)/6_2_route.odb: $(TOP_STAMPS)/drt
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/6_2_route.log flow/top/route_detail.tcl

$(TOP_STAMPS)/eco: FORCE $(TOP_BUILD)/6_2_route.odb
	@$(STAMP) $@ $(TOP_BUILD)/6_2_route.odb flow/top/eco.tcl flow/top/extract.tcl flow/common/eco.tcl flow/common/route_access.tcl \
	  $(TOP_PLACE_INPUTS) -- setup=$(ECO_SETUP_MARGIN) hold=$(TOP_ECO_HOLD_MARGIN) slew=$(TOP_ECO_SLEW_MARGIN)

$(TOP_BUILD)/6_3_eco.odb: $(TOP_STAMPS)/eco
	$(TOP_ENV) EXTRACT_ODB=$(TOP_BUILD)/6_2_route.odb EXTRACT_SPEF=$(TOP_BUILD)/6_2_route.spef \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/6_3_extract.log flow/top/extract.tcl
	$(TOP_ENV) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) \
	  $(TOP_OPENROAD) -log $(TOP_LOGS)/6_3_eco.log flow/top/eco.tcl

$(TOP_STAMPS)/final: FORCE $(TOP_BUILD)/6_3_eco.odb
	@$(STAMP) $@ $(TOP_BUILD)/6_3_eco.odb flow/top/final.tcl

$(TOP_BUILD)/final.odb $(TOP_BUILD)/final.def $(TOP_BUILD)/final.v &: $(TOP_STAMPS)/final
	$(TOP_ENV) $(TOP_OPENROAD) -log $(TOP_LOGS)/7_final.log flow/top/final.tcl

$(TOP_BUILD)/klayout.lyt: $(FLOW_LEF) $(TOP_SRAM_LEF) $(TOP_TILE_LEF)
	$(call klayout_tech,$@,$(FLOW_LEF) $(TOP_SRAM_LEF) $(abspath $(TOP_TILE_LEF)))

TOP_TILE_GDS ?= $(TILE)/final.gds

# The SRAMs have no layout in the kit, so their cells stay empty.
$(TOP_BUILD)/final.gds: $(TOP_BUILD)/final.def $(TOP_BUILD)/klayout.lyt $(TOP_TILE_GDS)
	GDS_ALLOW_EMPTY='fakeram.*' \
	$(call stream_gds,abancay_dpd,$(TOP_BUILD)/final.def,$(TOP_BUILD)/klayout.lyt,$(KIT_GDS) $(TOP_TILE_GDS),$@,$(TOP_LOGS)/7_gds.log)

# Parasitics for hand-off, one session per corner
TOP_TILE_LIB_TT ?= $(TOP_TILE_VIEWS)/dpd_tile_tt.lib
TOP_SPEF := $(TOP_BUILD)/final_ss.spef $(TOP_BUILD)/final_tt.spef $(TOP_BUILD)/final_ff.spef

$(TOP_STAMPS)/spef: FORCE $(TOP_BUILD)/final.odb
	@$(STAMP) $@ $(TOP_BUILD)/final.odb flow/top/spef.tcl flow/top/views.tcl flow/common/platform.tcl

$(TOP_SPEF) &: $(TOP_STAMPS)/spef
	$(TOP_ENV) TILE_LIB_TT=$(TOP_TILE_LIB_TT) SPEF_CORNER=ss $(TOP_OPENROAD) -log $(TOP_LOGS)/8_spef_ss.log flow/top/spef.tcl
	$(TOP_ENV) TILE_LIB_TT=$(TOP_TILE_LIB_TT) SPEF_CORNER=tt $(TOP_OPENROAD) -log $(TOP_LOGS)/8_spef_tt.log flow/top/spef.tcl
	$(TOP_ENV) TILE_LIB_TT=$(TOP_TILE_LIB_TT) SPEF_CORNER=ff $(TOP_OPENROAD) -log $(TOP_LOGS)/8_spef_ff.log flow/top/spef.tcl

# Abstract and timing views of the whole block, one session per corner
TOP_VIEWS := $(TOP_BUILD)/views/abancay_dpd.lef $(TOP_BUILD)/views/abancay_dpd_ss.lib \
             $(TOP_BUILD)/views/abancay_dpd_tt.lib $(TOP_BUILD)/views/abancay_dpd_ff.lib

.PHONY: top-views
top-views: $(TOP_VIEWS)

$(TOP_STAMPS)/views: FORCE $(TOP_BUILD)/final.odb $(TOP_SPEF)
	@$(STAMP) $@ $(TOP_BUILD)/final.odb $(TOP_SPEF) flow/top/abstract.tcl flow/top/views.tcl \
	  flow/common/view_limit.tcl flow/common/platform.tcl $(TOP_FUNC_SDC) $(TOP_TILE_LIB_SS) $(TOP_TILE_LIB_FF) $(TOP_TILE_LIB_TT)

$(TOP_VIEWS) &: $(TOP_STAMPS)/views
	$(TOP_ENV) TILE_LIB_TT=$(TOP_TILE_LIB_TT) VIEW_CORNER=ss $(TOP_OPENROAD) -log $(TOP_LOGS)/8_views_ss.log flow/top/abstract.tcl
	$(TOP_ENV) TILE_LIB_TT=$(TOP_TILE_LIB_TT) VIEW_CORNER=tt $(TOP_OPENROAD) -log $(TOP_LOGS)/8_views_tt.log flow/top/abstract.tcl
	$(TOP_ENV) TILE_LIB_TT=$(TOP_TILE_LIB_TT) VIEW_CORNER=ff $(TOP_OPENROAD) -log $(TOP_LOGS)/8_views_ff.log flow/top/abstract.tcl
