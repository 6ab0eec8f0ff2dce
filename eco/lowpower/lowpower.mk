# Release 1.3: the tile re-implemented for power inside release 1.2's outline and pins

LP ?= build/lowpower
LP_SRC := $(LP)/src
LP_TILE := $(LP)/dpd_tile
LP_TOP := $(LP)/abancay_dpd
LP_PATCH := eco/lowpower/lowpower.patch

.PHONY: lowpower lowpower-src lowpower-tile lowpower-top function-lowpower

lowpower: lowpower-tile lowpower-top

# patched copy of the sources: the polarity patch, then the lane pipeline
lowpower-src: $(LP_SRC)/patched

$(LP)/stamps/src: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(POL_PATCH) $(LP_PATCH) $(POL_SOURCES)

$(LP_SRC)/patched: $(LP)/stamps/src
	rm -rf $(LP_SRC) && mkdir -p $(LP_SRC)
	cp -r rtl tb model tests sim $(LP_SRC)/
	patch -p1 -d $(LP_SRC) --no-backup-if-mismatch < $(POL_PATCH)
	patch -p1 -d $(LP_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	touch $@

# Tile flow of release 1.3: the stages of the tile's own flow on the new RTL,
# with a clock tree of its own and a flavour choice at global route. Mapping
# to RVT first (LP_FLAVOUR=R) was tried and left the tile larger and hungrier
# once repair had met the clock (power recovery plan).
LP_FLAVOUR ?= L
LP_TILE_RTL := $(addprefix $(LP_SRC)/,$(TILE_RTL))
LP_SYNTH_LIB := $(addprefix $(LIB_BUILD)/,$(call kit_libs,$(LP_FLAVOUR),SS))
LP_CELL_LIB := $(LIB_BUILD)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
LP_TILE_ENV := TILE_BUILD=$(LP_TILE)
LP_SCAN := SCAN_FROM=DFFHQNx1_ASAP7_75t_$(LP_FLAVOUR) SCAN_TO=SDFHx1_ASAP7_75t_$(LP_FLAVOUR)
LP_TILE_CTS := eco/lowpower/cts.tcl flow/common/clock_gates.tcl flow/common/platform.tcl $(TILE_SDC)

# Clock leaves take the smallest drive whose sinks see at most this slew
# (ps) at SS, which keeps the clock pins within the 60 ps limit at TT.
LP_LEAF_SLEW ?= 70

$(LP)/stamps/tile_synth: $(LP_SRC)/patched FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(LP_TILE_RTL) flow/common/synth.tcl -- top=dpd_tile period=$(TILE_PERIOD_PS) dont_use="$(DONT_USE)" flavour=$(LP_FLAVOUR)

$(LP_TILE)/synth.v: $(LP)/stamps/tile_synth | $(LP_SYNTH_LIB) $(LP_CELL_LIB)
	@mkdir -p $(LP_TILE)/logs
	SYNTH_TOP=dpd_tile SYNTH_RTL="$(LP_TILE_RTL)" SYNTH_BLACKBOX= SYNTH_PERIOD_PS=$(TILE_PERIOD_PS) \
	SYNTH_LIB="$(LP_SYNTH_LIB)" SYNTH_FLAVOUR=$(LP_FLAVOUR) SYNTH_CELL_LIB=$(LP_CELL_LIB) \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(LP_TILE)/synth \
	$(YOSYS) -q -l $(LP_TILE)/logs/1_synth.log -c flow/common/synth.tcl
	mv $@.tmp $@

$(LP)/stamps/tile_floorplan: $(LP_TILE)/synth.v $(TILE_FLOORPLAN) eco/lowpower/unbuffer.tcl $(LIB_SS) $(LIB_FF) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- "$(TILE_WIDTH) $(TILE_HEIGHT)" "$(TILE_M5_STRAP)" "$(TILE_M6_STRAP)" vt="$(FLOW_VT)" $(LP_SCAN)

$(LP_TILE)/1_floorplan.odb: $(LP)/stamps/tile_floorplan
	@mkdir -p $(LP_TILE)/logs $(LP_TILE)/reports
	$(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/2_1_floorplan.log flow/tile/floorplan.tcl
	STAGE_IN=$(LP_TILE)/1_1_outline.odb STAGE_OUT=$(LP_TILE)/1_2_pins.odb \
	$(LP_TILE_ENV) $(TILE_PY) flow/tile/pin_order.py 2>&1 | tee $(LP_TILE)/logs/2_2_pins.log
	STAGE_IN=$(LP_TILE)/1_2_pins.odb STAGE_OUT=$(LP_TILE)/1_3_scan.odb SCAN_ENABLE=scan_en $(LP_SCAN) \
	$(TILE_PY) flow/common/scan_swap.py 2>&1 | tee $(LP_TILE)/logs/2_3_scan_swap.log
	STAGE_IN=$(LP_TILE)/1_3_scan.odb STAGE_OUT=$@.tmp \
	$(TILE_ODB) -log $(LP_TILE)/logs/2_4_unbuffer.log eco/lowpower/unbuffer.tcl
	mv $@.tmp $@

$(LP)/stamps/tile_pdn: $(LP_TILE)/1_floorplan.odb $(TILE_PDN) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- supply=$(TILE_SUPPLY_LAYER) "$(TILE_M5_STRAP)" "$(TILE_M6_STRAP)"

$(LP_TILE)/2_pdn.odb: $(LP)/stamps/tile_pdn
	$(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/3_pdn.log flow/tile/pdn.tcl

$(LP)/stamps/tile_gpl: $(LP_TILE)/2_pdn.odb $(TILE_GPL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- density=$(TILE_DENSITY) layer=$(TILE_TOP_LAYER)

$(LP_TILE)/3_1_gpl.odb: $(LP)/stamps/tile_gpl
	$(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/4_1_gpl.log flow/tile/place_global.tcl
	STAGE_IN=$(LP_TILE)/3_0_gpl.odb STAGE_OUT=$@.tmp SCAN_IN=scan_in SCAN_OUT=scan_out \
	SCAN_MASTER=SDFH SCAN_BUFFER=BUFx2_ASAP7_75t_$(LP_FLAVOUR) SCAN_REPORT=$(LP_TILE)/reports/scan_chains.txt \
	$(TILE_PY) flow/common/scan_stitch.py 2>&1 | tee $(LP_TILE)/logs/4_2_scan_stitch.log
	mv $@.tmp $@

$(LP)/stamps/tile_dpl: $(LP_TILE)/3_1_gpl.odb $(TILE_DPL) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LP_TILE)/3_place.odb: $(LP)/stamps/tile_dpl
	$(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/4_3_place.log flow/tile/place_detail.tcl
	PICTURE_CELLS=$(LP_TILE)/reports/3_place_cells.txt PICTURE_PNG=$(LP_TILE)/reports/3_place.png \
	klayout -zz -r flow/tile/picture.py 2>&1 | tee $(LP_TILE)/logs/4_4_picture.log

$(LP)/stamps/tile_cts: $(LP_TILE)/3_place.odb $(LP_TILE_CTS) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- setup=$(TILE_SETUP_MARGIN) hold=$(TILE_HOLD_MARGIN) layer=$(TILE_TOP_LAYER) leaf_slew=$(LP_LEAF_SLEW)

$(LP_TILE)/4_cts.odb: $(LP)/stamps/tile_cts
	LP_LEAF_SLEW=$(LP_LEAF_SLEW) $(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/5_cts.log eco/lowpower/cts.tcl

# Flavour choice at global route (ps): a cell needs the floor of setup slack
# at SS to take its cheaper twin, every path keeps the setup margin at SS and
# every register the hold margin at FF.
LP_SLACK_FLOOR ?= 15
LP_SETUP_MARGIN ?= 10
LP_HOLD_MARGIN ?= 12
LP_MARGINS := LP_SLACK_FLOOR=$(LP_SLACK_FLOOR) LP_SETUP_MARGIN=$(LP_SETUP_MARGIN) LP_HOLD_MARGIN=$(LP_HOLD_MARGIN)
LP_TILE_GRT := eco/lowpower/route_global.tcl eco/lowpower/route_repair.tcl eco/recovery/swap.tcl eco/recovery/route.tcl \
               flow/common/platform.tcl $(TILE_SDC)

$(LP)/stamps/tile_grt: $(LP_TILE)/4_cts.odb $(LP_TILE_GRT) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- setup=$(TILE_SETUP_MARGIN) hold=$(TILE_HOLD_MARGIN) adjustment=$(TILE_ROUTE_ADJUSTMENT) $(LP_MARGINS)

$(LP_TILE)/5_1_grt.odb: $(LP)/stamps/tile_grt
	$(LP_MARGINS) $(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/6_1_grt.log eco/lowpower/route_global.tcl
	$(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/6_1_repair.log eco/lowpower/route_repair.tcl

$(LP)/stamps/tile_drt: $(LP_TILE)/5_1_grt.odb $(TILE_DRT) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LP_TILE)/5_2_route.odb: $(LP)/stamps/tile_drt
	$(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/6_2_route.log flow/tile/route_detail.tcl

$(LP)/stamps/tile_eco: $(LP_TILE)/5_2_route.odb $(TILE_ECO) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- setup=$(ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) slew=$(ECO_SLEW_MARGIN)

$(LP_TILE)/5_3_eco.odb: $(LP)/stamps/tile_eco
	EXTRACT_ODB=$(LP_TILE)/5_2_route.odb EXTRACT_SPEF=$(LP_TILE)/5_2_route.spef \
	$(TILE_ODB) -log $(LP_TILE)/logs/6_3_extract.log flow/common/extract.tcl
	$(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/6_3_eco.log flow/tile/eco.tcl

# A second round of the same ECO, with more setup margin, since the first
# round's rerouted nets cost setup again. It first splits any clock leaf whose
# registers see more than LP_LEAF_SLEW ps at SS on the routed wires.
LP_ECO_SETUP_MARGIN ?= 15

$(LP)/stamps/tile_eco2: $(LP_TILE)/5_3_eco.odb eco/lowpower/eco.tcl $(TILE_ECO) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- setup=$(LP_ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) slew=$(ECO_SLEW_MARGIN) leaf_slew=$(LP_LEAF_SLEW)

$(LP_TILE)/5_4_eco.odb: $(LP)/stamps/tile_eco2
	ECO_SETUP_MARGIN=$(LP_ECO_SETUP_MARGIN) LP_LEAF_SLEW=$(LP_LEAF_SLEW) $(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/6_4_eco.log eco/lowpower/eco.tcl

# A third round on the second round's extraction, for the registers whose
# clock the leaf split moved.
$(LP)/stamps/tile_eco3: $(LP_TILE)/5_4_eco.odb eco/lowpower/eco3.tcl $(TILE_ECO) FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^) -- setup=$(LP_ECO_SETUP_MARGIN) hold=$(ECO_HOLD_MARGIN) slew=$(ECO_SLEW_MARGIN)

$(LP_TILE)/5_5_eco.odb: $(LP)/stamps/tile_eco3
	ECO_SETUP_MARGIN=$(LP_ECO_SETUP_MARGIN) $(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/6_5_eco.log eco/lowpower/eco3.tcl

$(LP)/stamps/tile_final: $(LP_TILE)/5_5_eco.odb eco/lowpower/final.tcl flow/common/platform.tcl FORCE
	@$(STAMP) $@ $(filter-out FORCE,$^)

$(LP_TILE)/final.odb $(LP_TILE)/final.def $(LP_TILE)/final.v &: $(LP)/stamps/tile_final
	$(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/7_final.log eco/lowpower/final.tcl

$(LP_TILE)/klayout.lyt: $(FLOW_LEF)
	@mkdir -p $(@D)
	$(call klayout_tech,$@,$(FLOW_LEF))

$(LP_TILE)/final.gds: $(LP_TILE)/final.def $(LP_TILE)/klayout.lyt
	$(call stream_gds,dpd_tile,$(LP_TILE)/final.def,$(LP_TILE)/klayout.lyt,$(KIT_GDS),$@,$(LP_TILE)/logs/7_gds.log)

# tile views, one session per corner
LP_TILE_VIEWS := $(LP_TILE)/views/dpd_tile.lef $(LP_TILE)/views/dpd_tile_ss.lib \
                 $(LP_TILE)/views/dpd_tile_ff.lib $(LP_TILE)/views/dpd_tile_tt.lib

$(LP_TILE_VIEWS) &: $(LP_TILE)/final.odb $(TILE_VIEWS) $(LIB_TT)
	@mkdir -p $(LP_TILE)/views
	VIEW_CORNER=ss $(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/8_views_ss.log flow/tile/views.tcl
	VIEW_CORNER=ff $(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/8_views_ff.log flow/tile/views.tcl
	VIEW_CORNER=tt $(LP_TILE_ENV) $(TILE_ODB) -log $(LP_TILE)/logs/8_views_tt.log flow/tile/views.tcl

lowpower-tile: $(LP_TILE)/final.gds $(LP_TILE_VIEWS)

# Release 1.3's top is the release 1.2 database, itself release 1.1's, with
# the release 1.3 tiles in its GDS, views and parasitics.
LP_TOP_ENV = TOP_BUILD=$(LP_TOP) TILE_LEF=$(LP_TILE)/views/dpd_tile.lef \
             TILE_LIB_SS=$(LP_TILE)/views/dpd_tile_ss.lib TILE_LIB_FF=$(LP_TILE)/views/dpd_tile_ff.lib \
             TILE_LIB_TT=$(LP_TILE)/views/dpd_tile_tt.lib TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)

$(LP_TOP)/final.odb $(LP_TOP)/final.def $(LP_TOP)/final.v &: $(REC_TOP)/final.odb $(REC_TOP)/final.def $(REC_TOP)/final.v
	@mkdir -p $(LP_TOP)/logs $(LP_TOP)/reports
	cp $(REC_TOP)/final.odb $(REC_TOP)/final.def $(REC_TOP)/final.v $(LP_TOP)/

$(LP_TOP)/reports/scan_chains.txt: $(REC_TOP)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(LP_TOP)/klayout.lyt: $(FLOW_LEF) $(TOP_SRAM_LEF) $(LP_TILE)/views/dpd_tile.lef
	@mkdir -p $(@D)
	$(call klayout_tech,$@,$(FLOW_LEF) $(TOP_SRAM_LEF) $(abspath $(LP_TILE)/views/dpd_tile.lef))

$(LP_TOP)/final.gds: $(LP_TOP)/final.def $(LP_TOP)/klayout.lyt $(LP_TILE)/final.gds
	GDS_ALLOW_EMPTY='fakeram.*' \
	$(call stream_gds,abancay_dpd,$(LP_TOP)/final.def,$(LP_TOP)/klayout.lyt,$(KIT_GDS) $(LP_TILE)/final.gds,$@,$(LP_TOP)/logs/gds.log)

lowpower-top: $(LP_TOP)/final.gds $(LP_TOP)/reports/scan_chains.txt

# top parasitics and views of release 1.3, one session per corner
LP_TOP_SPEF := $(LP_TOP)/final_ss.spef $(LP_TOP)/final_tt.spef $(LP_TOP)/final_ff.spef
LP_TOP_VIEWS := $(LP_TOP)/views/abancay_dpd.lef $(LP_TOP)/views/abancay_dpd_ss.lib \
                $(LP_TOP)/views/abancay_dpd_tt.lib $(LP_TOP)/views/abancay_dpd_ff.lib

$(LP_TOP_SPEF) &: $(LP_TOP)/final.odb $(LP_TILE_VIEWS) flow/top/spef.tcl flow/top/views.tcl
	$(LP_TOP_ENV) SPEF_CORNER=ss $(TOP_OPENROAD) -log $(LP_TOP)/logs/spef_ss.log flow/top/spef.tcl
	$(LP_TOP_ENV) SPEF_CORNER=tt $(TOP_OPENROAD) -log $(LP_TOP)/logs/spef_tt.log flow/top/spef.tcl
	$(LP_TOP_ENV) SPEF_CORNER=ff $(TOP_OPENROAD) -log $(LP_TOP)/logs/spef_ff.log flow/top/spef.tcl

$(LP_TOP_VIEWS) &: $(LP_TOP)/final.odb $(LP_TOP_SPEF) flow/top/abstract.tcl flow/common/view_limit.tcl $(TOP_FUNC_SDC)
	$(LP_TOP_ENV) VIEW_CORNER=ss $(TOP_OPENROAD) -log $(LP_TOP)/logs/views_ss.log flow/top/abstract.tcl
	$(LP_TOP_ENV) VIEW_CORNER=tt $(TOP_OPENROAD) -log $(LP_TOP)/logs/views_tt.log flow/top/abstract.tcl
	$(LP_TOP_ENV) VIEW_CORNER=ff $(TOP_OPENROAD) -log $(LP_TOP)/logs/views_ff.log flow/top/abstract.tcl

# power by unit, cell and flavour of the release 1.3 levels, from their sign-off runs
.PHONY: power-breakdown-lowpower pictures-lowpower
power-breakdown-lowpower:
	$(PYTHON) scripts/power_breakdown.py $(LP_TILE)/final.v build/signoff/dpd_tile_lowpower/power/instances.tsv \
	  > runs/reports/lowpower_tile_power.txt
	$(PYTHON) scripts/power_breakdown.py $(LP_TOP)/final.v build/signoff/abancay_dpd_lowpower/power/instances.tsv \
	  > runs/reports/lowpower_top_power.txt

# picture of the routed release 1.3 tile, for the run records
pictures-lowpower: $(LP_TILE)/final.gds
	$(PYTHON_EXE) flow/common/gds_picture.py $(LP_TILE)/final.gds runs/images/tile_lowpower.png 300
