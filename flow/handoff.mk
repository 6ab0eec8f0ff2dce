# Hand-off views of both levels

HANDOFF ?= build/handoff
HANDOFF_SIGNOFF ?= build/signoff
HANDOFF_SCRATCH ?= build/x
HANDOFF_CORNERS := ss tt ff
MANIFEST = $(PYTHON) scripts/handoff_manifest.py

# The tile's views rule extracts one SPEF per corner beside the database.
TILE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(TILE)/final_$(corner).spef)
$(TILE_SPEF): $(TILE)/views/dpd_tile.lef ;

# Each view as NAME:SOURCE:STAGE:DATABASE, where the database is the one that
# the stage wrote the source from. Constraints are committed and have none.
TILE_VIEWS_OUT := \
  dpd_tile/dpd_tile.gds:$(TILE)/final.gds:gds:$(TILE)/final.odb \
  dpd_tile/dpd_tile.lef:$(TILE)/views/dpd_tile.lef:views:$(TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).lib:$(TILE)/views/dpd_tile_$(corner).lib:views:$(TILE)/final.odb) \
  dpd_tile/dpd_tile.v:$(TILE)/final.v:final:$(TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).spef:$(TILE)/final_$(corner).spef:views:$(TILE)/final.odb) \
  dpd_tile/dpd_tile_func.sdc:$(TILE_SDC):committed:- \
  dpd_tile/dpd_tile_shift.sdc:$(TILE_SHIFT_SDC):committed:-

TOP_VIEWS_OUT := \
  abancay_dpd/abancay_dpd.gds:$(TOP_BUILD)/final.gds:gds:$(TOP_BUILD)/final.odb \
  abancay_dpd/abancay_dpd.lef:$(TOP_BUILD)/views/abancay_dpd.lef:views:$(TOP_BUILD)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).lib:$(TOP_BUILD)/views/abancay_dpd_$(corner).lib:views:$(TOP_BUILD)/final.odb) \
  abancay_dpd/abancay_dpd.v:$(TOP_BUILD)/final.v:final:$(TOP_BUILD)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).spef:$(TOP_BUILD)/final_$(corner).spef:spef:$(TOP_BUILD)/final.odb) \
  abancay_dpd/abancay_dpd_func.sdc:$(TOP_FUNC_SDC):committed:- \
  abancay_dpd/abancay_dpd_shift.sdc:$(TOP_SHIFT_SDC):committed:-

view_field = $(word $(2),$(subst :, ,$(1)))

# tile files that the top's sign-off and the hand-off read
TILE_HANDOFF := $(foreach view,$(TILE_VIEWS_OUT),$(call view_field,$(view),2))
HANDOFF_FILES := $(foreach view,$(TILE_VIEWS_OUT) $(TOP_VIEWS_OUT),$(HANDOFF)/$(call view_field,$(view),1))

# copy each view under its hand-off name
define handoff_copy
$(HANDOFF)/$(call view_field,$(1),1): $(call view_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach view,$(TILE_VIEWS_OUT) $(TOP_VIEWS_OUT),$(eval $(call handoff_copy,$(view))))

# Check that each level's LEF, Liberty and netlist have the same pins, write
# the manifest, and check once that a Liberty with one pin renamed fails.
.PHONY: all handoff
handoff: $(HANDOFF_FILES)
	$(MANIFEST) --handoff $(HANDOFF) --signoff $(HANDOFF_SIGNOFF) --out $(HANDOFF)/manifest.toml \
	  $(foreach view,$(TILE_VIEWS_OUT) $(TOP_VIEWS_OUT),--view $(subst :, ,$(view)))
	@echo "handoff: a top Liberty with sym_valid renamed must fail"
	@mkdir -p $(HANDOFF_SCRATCH)
	sed 's/pin("sym_valid")/pin("sym_valid_renamed")/' $(HANDOFF)/abancay_dpd/abancay_dpd_ss.lib \
	  > $(HANDOFF_SCRATCH)/abancay_dpd_ss.lib
	! cmp -s $(HANDOFF)/abancay_dpd/abancay_dpd_ss.lib $(HANDOFF_SCRATCH)/abancay_dpd_ss.lib
	! $(MANIFEST) --pins abancay_dpd $(HANDOFF)/abancay_dpd/abancay_dpd.lef \
	  $(HANDOFF_SCRATCH)/abancay_dpd_ss.lib $(HANDOFF)/abancay_dpd/abancay_dpd.v
	@echo "handoff: views and manifest in $(HANDOFF)"

# Figure tables of the integration notes from the sign-off and flat timing
# reports. Name the runs as the run table does, for example
# make integration-figures TILE_RUN=S5 TOP_RUN=S7 FLAT_RUN=F2
INTEGRATION_FLAT ?= build/flat/flat_timing.toml
INTEGRATION_TILE ?= dpd_tile
INTEGRATION_TOP ?= abancay_dpd

.PHONY: integration-figures
integration-figures:
	$(PYTHON) scripts/integration_tables.py --signoff $(HANDOFF_SIGNOFF) --tile-run "$(TILE_RUN)" --top-run "$(TOP_RUN)" \
	  --tile-config $(INTEGRATION_TILE) --top-config $(INTEGRATION_TOP) \
	  --flat $(INTEGRATION_FLAT) --flat-run "$(FLAT_RUN)" --out doc/integration_figures.rst
