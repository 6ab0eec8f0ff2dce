# Release 1.1: the DAC polarity inversion as an ECO on the release 1.0 layout

POL := build/polarity
POL_SRC := $(POL)/src
POL_TILE := $(POL)/dpd_tile
POL_TOP := $(POL)/abancay_dpd
POL_PATCH := eco/polarity/polarity.patch
POL_SOURCES := $(sort $(wildcard rtl/*.sv tb/*.sv tb/*.sh model/*.py tests/*.py sim/*.sv))

# ECO margins: the tile's as in its release 1.0 ECO, the top's hold at 0 ps
POL_TILE_MARGINS := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(ECO_SLEW_MARGIN)
POL_TOP_MARGINS := ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN)

.PHONY: polarity polarity-src polarity-tile polarity-top

polarity: $(POL_TILE)/final.gds $(POL_TILE)/views/dpd_tile_ss.lib $(POL_TOP)/final.gds

# patched copy of the sources
polarity-src: $(POL_SRC)/patched

$(POL)/stamps/src: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(POL_PATCH) $(POL_SOURCES)

$(POL_SRC)/patched: $(POL)/stamps/src
	rm -rf $(POL_SRC) && mkdir -p $(POL_SRC)
	cp -r rtl tb model tests sim $(POL_SRC)/
	patch -p1 -d $(POL_SRC) --no-backup-if-mismatch < $(POL_PATCH)
	touch $@

# synthesis of the patched RTL, for equiv
POL_TILE_RTL := $(addprefix $(POL_SRC)/,$(TILE_RTL))
POL_TOP_RTL := $(POL_SRC)/rtl/dpd_pkg.sv $(filter-out $(POL_SRC)/rtl/dpd_pkg.sv,$(addprefix $(POL_SRC)/,$(TOP_RTL)))

$(POL)/stamps/tile_synth: $(POL_SRC)/patched FORCE
	@$(STAMP) $@ $(POL_TILE_RTL) flow/common/synth.tcl -- top=dpd_tile period=$(TILE_PERIOD_PS) dont_use="$(DONT_USE)"

$(POL_TILE)/synth.v: $(POL)/stamps/tile_synth | $(SYNTH_LIB)
	@mkdir -p $(POL_TILE)/logs
	SYNTH_TOP=dpd_tile SYNTH_RTL="$(POL_TILE_RTL)" SYNTH_BLACKBOX= SYNTH_PERIOD_PS=$(TILE_PERIOD_PS) \
	SYNTH_NETLIST=$@.tmp SYNTH_REPORTS=$(POL_TILE)/synth \
	$(YOSYS) -q -l $(POL_TILE)/logs/1_synth.log -c flow/common/synth.tcl
	mv $@.tmp $@

$(POL)/stamps/top_synth: $(POL_SRC)/patched FORCE
	@$(STAMP) $@ $(POL_TOP_RTL) $(TOP_SRAM_MODELS) flow/common/synth.tcl flow/top/drop_parameters.py \
	  -- top=abancay_dpd period=$(TOP_PERIOD_PS) dont_use="$(DONT_USE)"

$(POL_TOP)/synth.v: $(POL)/stamps/top_synth | $(SYNTH_LIB)
	@mkdir -p $(POL_TOP)/logs
	SYNTH_TOP=abancay_dpd SYNTH_RTL="$(POL_TOP_RTL) $(TOP_SRAM_MODELS)" SYNTH_BLACKBOX="$(TOP_BLACKBOX)" \
	SYNTH_PERIOD_PS=$(TOP_PERIOD_PS) SYNTH_NETLIST=$(POL_TOP)/1_0_yosys.v SYNTH_REPORTS=$(POL_TOP)/synth \
	  $(YOSYS) -c flow/common/synth.tcl > $(POL_TOP)/logs/1_synth.log 2>&1 \
	  || (tail -20 $(POL_TOP)/logs/1_synth.log; exit 1)
	$(PYTHON) flow/top/drop_parameters.py $(POL_TOP)/1_0_yosys.v $@.tmp
	mv $@.tmp $@

# Tile ECO on the tile's release 1.0 database: edit, place, repair, route, fill
POL_ECO_SCRIPTS := eco/polarity/edit.tcl eco/polarity/repair.tcl flow/common/platform.tcl

$(POL)/stamps/tile_eco: $(TILE)/final.odb FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(TILE)/final.odb eco/polarity/tile.tcl eco/polarity/final.tcl $(POL_ECO_SCRIPTS) $(TILE_SDC) -- $(POL_TILE_MARGINS)

$(POL_TILE)/final.odb $(POL_TILE)/final.def $(POL_TILE)/final.v $(POL_TILE)/reports/scan_chains.txt &: $(POL)/stamps/tile_eco
	@mkdir -p $(POL_TILE)/logs $(POL_TILE)/reports
	ECO_START=$(TILE)/final.odb ECO_OUT=$(POL_TILE) $(POL_TILE_MARGINS) \
	  $(TILE_ODB) -log $(POL_TILE)/logs/eco.log eco/polarity/tile.tcl
	ECO_OUT=$(POL_TILE) $(TILE_ODB) -log $(POL_TILE)/logs/final.log eco/polarity/final.tcl

$(POL_TILE)/klayout.lyt: $(FLOW_LEF)
	@mkdir -p $(@D)
	$(call klayout_tech,$@,$(FLOW_LEF))

$(POL_TILE)/final.gds: $(POL_TILE)/final.def $(POL_TILE)/klayout.lyt
	$(call stream_gds,dpd_tile,$(POL_TILE)/final.def,$(POL_TILE)/klayout.lyt,$(KIT_GDS),$@,$(POL_TILE)/logs/gds.log)

# tile views, one session per corner
POL_TILE_VIEWS := $(POL_TILE)/views/dpd_tile.lef $(POL_TILE)/views/dpd_tile_ss.lib \
                  $(POL_TILE)/views/dpd_tile_ff.lib $(POL_TILE)/views/dpd_tile_tt.lib

$(POL_TILE_VIEWS) &: $(POL_TILE)/final.odb $(TILE_VIEWS) $(LIB_TT)
	@mkdir -p $(POL_TILE)/views
	VIEW_CORNER=ss TILE_BUILD=$(POL_TILE) $(TILE_ODB) -log $(POL_TILE)/logs/views_ss.log flow/tile/views.tcl
	VIEW_CORNER=ff TILE_BUILD=$(POL_TILE) $(TILE_ODB) -log $(POL_TILE)/logs/views_ff.log flow/tile/views.tcl
	VIEW_CORNER=tt TILE_BUILD=$(POL_TILE) $(TILE_ODB) -log $(POL_TILE)/logs/views_tt.log flow/tile/views.tcl

# timing before and after, the lane's last stage, the polarity's fan-out and the clock leaves
$(POL_TILE)/reports/eco_timing.txt: $(POL_TILE)/views/dpd_tile_ss.lib eco/polarity/report.tcl
	REPORT_LEVEL=tile REPORT_ODB=$(TILE)/final.odb REPORT_SPEF=$(TILE) REPORT_SDC=$(TILE_SDC) \
	  REPORT_LEAVES=$(POL_TILE)/reports/clock_leaves.txt REPORT_OUT=$(POL_TILE)/reports/eco_before.txt \
	  $(TILE_ODB) -log $(POL_TILE)/logs/report_before.log eco/polarity/report.tcl
	REPORT_LEVEL=tile REPORT_ODB=$(POL_TILE)/final.odb REPORT_SPEF=$(POL_TILE) REPORT_SDC=$(TILE_SDC) \
	  REPORT_LEAVES=$(POL_TILE)/reports/clock_leaves.txt REPORT_OUT=$(POL_TILE)/reports/eco_after.txt \
	  $(TILE_ODB) -log $(POL_TILE)/logs/report_after.log eco/polarity/report.tcl
	cat $(POL_TILE)/reports/eco_before.txt $(POL_TILE)/reports/eco_after.txt > $@

polarity-tile: $(POL_TILE)/synth.v $(POL_TILE)/final.gds $(POL_TILE_VIEWS) $(POL_TILE)/reports/eco_timing.txt

# Top ECO on the top's release 1.0 database, timed with the changed tile's views
POL_TOP_ENV = TOP_BUILD=$(POL_TOP) TILE_LEF=$(POL_TILE)/views/dpd_tile.lef \
              TILE_LIB_SS=$(POL_TILE)/views/dpd_tile_ss.lib TILE_LIB_FF=$(POL_TILE)/views/dpd_tile_ff.lib \
              TILE_LIB_TT=$(POL_TILE)/views/dpd_tile_tt.lib TOP_FUNC_SDC=$(TOP_FUNC_SDC) TOP_SHIFT_SDC=$(TOP_SHIFT_SDC)

$(POL)/stamps/top_eco: $(TOP_BUILD)/final.odb $(POL_TILE_VIEWS) FORCE
	@$(STAMP) $@ $(TOP_BUILD)/final.odb $(POL_TILE_VIEWS) eco/polarity/top.tcl eco/polarity/final.tcl $(POL_ECO_SCRIPTS) \
	  flow/top/views.tcl $(TOP_FUNC_SDC) -- $(POL_TOP_MARGINS)

$(POL_TOP)/final.odb $(POL_TOP)/final.def $(POL_TOP)/final.v $(POL_TOP)/reports/scan_chains.txt &: $(POL)/stamps/top_eco
	@mkdir -p $(POL_TOP)/logs $(POL_TOP)/reports
	$(POL_TOP_ENV) ECO_START=$(TOP_BUILD)/final.odb ECO_OUT=$(POL_TOP) $(POL_TOP_MARGINS) \
	  $(TOP_OPENROAD) -log $(POL_TOP)/logs/eco.log eco/polarity/top.tcl
	ECO_OUT=$(POL_TOP) $(TOP_OPENROAD) -log $(POL_TOP)/logs/final.log eco/polarity/final.tcl

$(POL_TOP)/klayout.lyt: $(FLOW_LEF) $(TOP_SRAM_LEF) $(POL_TILE)/views/dpd_tile.lef
	@mkdir -p $(@D)
	$(call klayout_tech,$@,$(FLOW_LEF) $(TOP_SRAM_LEF) $(abspath $(POL_TILE)/views/dpd_tile.lef))

$(POL_TOP)/final.gds: $(POL_TOP)/final.def $(POL_TOP)/klayout.lyt $(POL_TILE)/final.gds
	GDS_ALLOW_EMPTY='fakeram.*' \
	$(call stream_gds,abancay_dpd,$(POL_TOP)/final.def,$(POL_TOP)/klayout.lyt,$(KIT_GDS) $(POL_TILE)/final.gds,$@,$(POL_TOP)/logs/gds.log)

$(POL_TOP)/reports/eco_timing.txt: $(POL_TOP)/final.odb eco/polarity/report.tcl
	$(TOP_ENV) REPORT_LEVEL=top REPORT_ODB=$(TOP_BUILD)/final.odb REPORT_SPEF= REPORT_SDC=$(TOP_FUNC_SDC) \
	  REPORT_LEAVES=$(POL_TOP)/reports/clock_leaves.txt REPORT_OUT=$(POL_TOP)/reports/eco_before.txt \
	  $(TOP_OPENROAD) -log $(POL_TOP)/logs/report_before.log eco/polarity/report.tcl
	$(POL_TOP_ENV) REPORT_LEVEL=top REPORT_ODB=$(POL_TOP)/final.odb REPORT_SPEF= REPORT_SDC=$(TOP_FUNC_SDC) \
	  REPORT_LEAVES=$(POL_TOP)/reports/clock_leaves.txt REPORT_OUT=$(POL_TOP)/reports/eco_after.txt \
	  $(TOP_OPENROAD) -log $(POL_TOP)/logs/report_after.log eco/polarity/report.tcl
	cat $(POL_TOP)/reports/eco_before.txt $(POL_TOP)/reports/eco_after.txt > $@

polarity-top: $(POL_TOP)/synth.v $(POL_TOP)/final.gds $(POL_TOP)/reports/eco_timing.txt

# pictures of the added cells on each level, for the run records
.PHONY: pictures-polarity
pictures-polarity: $(POL_TILE)/final.def $(POL_TOP)/final.def
	$(PYTHON_EXE) eco/polarity/picture.py $(TILE)/final.def $(POL_TILE)/final.def runs/images/tile_polarity.png 300
	$(PYTHON_EXE) eco/polarity/picture.py $(TOP_BUILD)/final.def $(POL_TOP)/final.def runs/images/top_polarity.png 1200

# Top parasitics and views of release 1.1, one session per corner
POL_TOP_SPEF := $(POL_TOP)/final_ss.spef $(POL_TOP)/final_tt.spef $(POL_TOP)/final_ff.spef
POL_TOP_VIEWS := $(POL_TOP)/views/abancay_dpd.lef $(POL_TOP)/views/abancay_dpd_ss.lib \
                 $(POL_TOP)/views/abancay_dpd_tt.lib $(POL_TOP)/views/abancay_dpd_ff.lib

$(POL_TOP_SPEF) &: $(POL_TOP)/final.odb $(POL_TILE_VIEWS) flow/top/spef.tcl flow/top/views.tcl
	$(POL_TOP_ENV) SPEF_CORNER=ss $(TOP_OPENROAD) -log $(POL_TOP)/logs/spef_ss.log flow/top/spef.tcl
	$(POL_TOP_ENV) SPEF_CORNER=tt $(TOP_OPENROAD) -log $(POL_TOP)/logs/spef_tt.log flow/top/spef.tcl
	$(POL_TOP_ENV) SPEF_CORNER=ff $(TOP_OPENROAD) -log $(POL_TOP)/logs/spef_ff.log flow/top/spef.tcl

$(POL_TOP_VIEWS) &: $(POL_TOP)/final.odb $(POL_TOP_SPEF) flow/top/abstract.tcl flow/common/view_limit.tcl $(TOP_FUNC_SDC)
	$(POL_TOP_ENV) VIEW_CORNER=ss $(TOP_OPENROAD) -log $(POL_TOP)/logs/views_ss.log flow/top/abstract.tcl
	$(POL_TOP_ENV) VIEW_CORNER=tt $(TOP_OPENROAD) -log $(POL_TOP)/logs/views_tt.log flow/top/abstract.tcl
	$(POL_TOP_ENV) VIEW_CORNER=ff $(TOP_OPENROAD) -log $(POL_TOP)/logs/views_ff.log flow/top/abstract.tcl
