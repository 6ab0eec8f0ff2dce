# Release 1.2: power recovery as an ECO on the release 1.1 layout

REC := build/recovery
REC_TILE := $(REC)/dpd_tile
REC_TOP := $(REC)/abancay_dpd

# Swap floor and margins (ps): a cell needs the floor of setup slack at SS to
# be swapped, every path keeps the setup margin at SS, and every register
# the hold margin at FF.
RECOVERY_SLACK_FLOOR ?= 15
RECOVERY_SETUP_MARGIN ?= 10
RECOVERY_HOLD_MARGIN ?= 12
REC_MARGINS := RECOVERY_SLACK_FLOOR=$(RECOVERY_SLACK_FLOOR) RECOVERY_SETUP_MARGIN=$(RECOVERY_SETUP_MARGIN) \
               RECOVERY_HOLD_MARGIN=$(RECOVERY_HOLD_MARGIN)
REC_SCRIPTS := eco/recovery/swap.tcl eco/recovery/route.tcl eco/recovery/final.tcl flow/common/platform.tcl

.PHONY: recovery recovery-tile recovery-top

recovery: recovery-tile recovery-top

# Tile ECO on the tile's release 1.1 database: swap and give back, then
# route again on the same placement, time, restore and fill
$(REC)/stamps/tile_swap: $(POL_TILE)/final.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(POL_TILE)/final.odb eco/recovery/tile.tcl $(REC_SCRIPTS) $(TILE_SDC) -- $(REC_MARGINS)

$(REC_TILE)/swapped.odb $(REC_TILE)/reports/swaps_placed.tsv &: $(REC)/stamps/tile_swap
	@mkdir -p $(REC_TILE)/logs $(REC_TILE)/reports
	ECO_START=$(POL_TILE)/final.odb ECO_OUT=$(REC_TILE) $(REC_MARGINS) \
	  $(TILE_ODB) -log $(REC_TILE)/logs/eco_swap.log eco/recovery/tile.tcl
	cp $(REC_TILE)/reports/swaps.tsv $(REC_TILE)/reports/swaps_placed.tsv

$(REC)/stamps/tile_route: $(REC_TILE)/swapped.odb FORCE
	@$(STAMP) $@ $(REC_TILE)/swapped.odb $(REC_TILE)/reports/swaps_placed.tsv eco/recovery/tile_route.tcl \
	  $(REC_SCRIPTS) $(TILE_SDC) -- $(REC_MARGINS) adjustment=$(TILE_ROUTE_ADJUSTMENT)

$(REC_TILE)/routed.odb $(REC_TILE)/reports/swaps_routed.tsv $(REC_TILE)/reports/restores_routed.tsv &: $(REC)/stamps/tile_route
	cp $(REC_TILE)/reports/swaps_placed.tsv $(REC_TILE)/reports/swaps.tsv
	ECO_OUT=$(REC_TILE) $(REC_MARGINS) $(TILE_ODB) -log $(REC_TILE)/logs/eco_route.log eco/recovery/tile_route.tcl
	cp $(REC_TILE)/reports/swaps.tsv $(REC_TILE)/reports/swaps_routed.tsv
	cp $(REC_TILE)/reports/restores.tsv $(REC_TILE)/reports/restores_routed.tsv

# The slew limit (ps) below the kit's 320 ps that the restores keep to
RECOVERY_SLEW_LIMIT ?= 300

$(REC)/stamps/tile_restore: $(REC_TILE)/routed.odb FORCE
	@$(STAMP) $@ $(REC_TILE)/routed.odb $(REC_TILE)/reports/swaps_routed.tsv $(REC_TILE)/reports/restores_routed.tsv \
	  eco/recovery/tile_limits.tcl eco/recovery/tile_restore.tcl $(REC_SCRIPTS) $(TILE_SDC) -- slew=$(RECOVERY_SLEW_LIMIT)

$(REC_TILE)/final.odb $(REC_TILE)/final.def $(REC_TILE)/final.v $(REC_TILE)/reports/swaps.tsv &: $(REC)/stamps/tile_restore
	cp $(REC_TILE)/reports/swaps_routed.tsv $(REC_TILE)/reports/swaps.tsv
	cp $(REC_TILE)/reports/restores_routed.tsv $(REC_TILE)/reports/restores.tsv
	ECO_OUT=$(REC_TILE) RECOVERY_SLEW_LIMIT=$(RECOVERY_SLEW_LIMIT) $(TILE_ODB) -log $(REC_TILE)/logs/eco_limits.log eco/recovery/tile_limits.tcl
	ECO_OUT=$(REC_TILE) $(TILE_ODB) -log $(REC_TILE)/logs/eco_restore.log eco/recovery/tile_restore.tcl
	ECO_OUT=$(REC_TILE) $(TILE_ODB) -log $(REC_TILE)/logs/final.log eco/recovery/final.tcl

# Scan chains are those of release 1.1: no register is added, moved or
# rewired.
$(REC_TILE)/reports/scan_chains.txt: $(POL_TILE)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(REC_TILE)/klayout.lyt: $(FLOW_LEF)
	@mkdir -p $(@D)
	$(call klayout_tech,$@,$(FLOW_LEF))

$(REC_TILE)/final.gds: $(REC_TILE)/final.def $(REC_TILE)/klayout.lyt
	$(call stream_gds,dpd_tile,$(REC_TILE)/final.def,$(REC_TILE)/klayout.lyt,$(KIT_GDS),$@,$(REC_TILE)/logs/gds.log)

# tile views, one session per corner
REC_TILE_VIEWS := $(REC_TILE)/views/dpd_tile.lef $(REC_TILE)/views/dpd_tile_ss.lib \
                  $(REC_TILE)/views/dpd_tile_ff.lib $(REC_TILE)/views/dpd_tile_tt.lib

$(REC_TILE_VIEWS) &: $(REC_TILE)/final.odb $(TILE_VIEWS) $(LIB_TT)
	@mkdir -p $(REC_TILE)/views
	VIEW_CORNER=ss TILE_BUILD=$(REC_TILE) $(TILE_ODB) -log $(REC_TILE)/logs/views_ss.log flow/tile/views.tcl
	VIEW_CORNER=ff TILE_BUILD=$(REC_TILE) $(TILE_ODB) -log $(REC_TILE)/logs/views_ff.log flow/tile/views.tcl
	VIEW_CORNER=tt TILE_BUILD=$(REC_TILE) $(TILE_ODB) -log $(REC_TILE)/logs/views_tt.log flow/tile/views.tcl

recovery-tile: $(REC_TILE)/final.gds $(REC_TILE_VIEWS) $(REC_TILE)/reports/scan_chains.txt

# The top's own cells keep their masters: their RVT twins save 0.07 mW on
# the workload and cost hold slack (power recovery plan). Release 1.2's top
# is the release 1.1 database with the release 1.2 tiles in its GDS, views
# and parasitics.
REC_TOP_ENV = TOP_BUILD=$(REC_TOP) TILE_LEF=$(REC_TILE)/views/dpd_tile.lef \
              TILE_LIB_SS=$(REC_TILE)/views/dpd_tile_ss.lib TILE_LIB_FF=$(REC_TILE)/views/dpd_tile_ff.lib \
              TILE_LIB_TT=$(REC_TILE)/views/dpd_tile_tt.lib TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)

$(REC_TOP)/final.odb $(REC_TOP)/final.def $(REC_TOP)/final.v &: $(POL_TOP)/final.odb $(POL_TOP)/final.def $(POL_TOP)/final.v
	@mkdir -p $(REC_TOP)/logs $(REC_TOP)/reports
	cp $(POL_TOP)/final.odb $(POL_TOP)/final.def $(POL_TOP)/final.v $(REC_TOP)/

$(REC_TOP)/reports/scan_chains.txt: $(POL_TOP)/reports/scan_chains.txt
	@mkdir -p $(@D)
	cp $< $@

$(REC_TOP)/klayout.lyt: $(FLOW_LEF) $(TOP_SRAM_LEF) $(REC_TILE)/views/dpd_tile.lef
	@mkdir -p $(@D)
	$(call klayout_tech,$@,$(FLOW_LEF) $(TOP_SRAM_LEF) $(abspath $(REC_TILE)/views/dpd_tile.lef))

$(REC_TOP)/final.gds: $(REC_TOP)/final.def $(REC_TOP)/klayout.lyt $(REC_TILE)/final.gds
	GDS_ALLOW_EMPTY='fakeram.*' \
	$(call stream_gds,abancay_dpd,$(REC_TOP)/final.def,$(REC_TOP)/klayout.lyt,$(KIT_GDS) $(REC_TILE)/final.gds,$@,$(REC_TOP)/logs/gds.log)

recovery-top: $(REC_TOP)/final.gds $(REC_TOP)/reports/scan_chains.txt

# power by unit, cell and flavour, before and after, from the sign-off runs
.PHONY: power-breakdown
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POL_TILE)/final.v build/signoff/dpd_tile_polarity/power/instances.tsv \
	  > runs/reports/recovery_tile_power_before.txt
	$(PYTHON) scripts/power_breakdown.py $(REC_TILE)/final.v build/signoff/dpd_tile_recovery/power/instances.tsv \
	  > runs/reports/recovery_tile_power_after.txt
	$(PYTHON) scripts/power_breakdown.py $(POL_TOP)/final.v build/signoff/abancay_dpd_polarity/power/instances.tsv \
	  > runs/reports/recovery_top_power_before.txt
	$(PYTHON) scripts/power_breakdown.py $(REC_TOP)/final.v build/signoff/abancay_dpd_recovery/power/instances.tsv \
	  > runs/reports/recovery_top_power_after.txt

# picture of the swapped cells of the tile, for the run records
.PHONY: pictures-recovery
pictures-recovery: $(REC_TILE)/reports/swaps.tsv
	$(PYTHON_EXE) eco/recovery/picture.py $(REC_TILE)/final.def $(REC_TILE)/reports/swaps.tsv runs/images/tile_recovery.png 300

# Top parasitics and views of release 1.2, one session per corner
REC_TOP_SPEF := $(REC_TOP)/final_ss.spef $(REC_TOP)/final_tt.spef $(REC_TOP)/final_ff.spef
REC_TOP_VIEWS := $(REC_TOP)/views/abancay_dpd.lef $(REC_TOP)/views/abancay_dpd_ss.lib \
                 $(REC_TOP)/views/abancay_dpd_tt.lib $(REC_TOP)/views/abancay_dpd_ff.lib

$(REC_TOP_SPEF) &: $(REC_TOP)/final.odb $(REC_TILE_VIEWS) flow/top/spef.tcl flow/top/views.tcl
	$(REC_TOP_ENV) SPEF_CORNER=ss $(TOP_OPENROAD) -log $(REC_TOP)/logs/spef_ss.log flow/top/spef.tcl
	$(REC_TOP_ENV) SPEF_CORNER=tt $(TOP_OPENROAD) -log $(REC_TOP)/logs/spef_tt.log flow/top/spef.tcl
	$(REC_TOP_ENV) SPEF_CORNER=ff $(TOP_OPENROAD) -log $(REC_TOP)/logs/spef_ff.log flow/top/spef.tcl

$(REC_TOP_VIEWS) &: $(REC_TOP)/final.odb $(REC_TOP_SPEF) flow/top/abstract.tcl flow/common/view_limit.tcl $(TOP_FUNC_SDC)
	$(REC_TOP_ENV) VIEW_CORNER=ss $(TOP_OPENROAD) -log $(REC_TOP)/logs/views_ss.log flow/top/abstract.tcl
	$(REC_TOP_ENV) VIEW_CORNER=tt $(TOP_OPENROAD) -log $(REC_TOP)/logs/views_tt.log flow/top/abstract.tcl
	$(REC_TOP_ENV) VIEW_CORNER=ff $(TOP_OPENROAD) -log $(REC_TOP)/logs/views_ff.log flow/top/abstract.tcl
