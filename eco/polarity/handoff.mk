# Hand-off views of release 1.1

# Release 1.1 is handed off in its own folder, with its manifest.
POL_HANDOFF ?= build/handoff_1_1
POL_TILE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(POL_TILE)/final_$(corner).spef)
$(POL_TILE_SPEF): $(POL_TILE)/views/dpd_tile.lef ;

POL_VIEWS_OUT := \
  dpd_tile/dpd_tile.gds:$(POL_TILE)/final.gds:gds:$(POL_TILE)/final.odb \
  dpd_tile/dpd_tile.lef:$(POL_TILE)/views/dpd_tile.lef:views:$(POL_TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).lib:$(POL_TILE)/views/dpd_tile_$(corner).lib:views:$(POL_TILE)/final.odb) \
  dpd_tile/dpd_tile.v:$(POL_TILE)/final.v:eco:$(POL_TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).spef:$(POL_TILE)/final_$(corner).spef:views:$(POL_TILE)/final.odb) \
  dpd_tile/dpd_tile_func.sdc:$(TILE_SDC):committed:- \
  dpd_tile/dpd_tile_shift.sdc:$(TILE_SHIFT_SDC):committed:- \
  abancay_dpd/abancay_dpd.gds:$(POL_TOP)/final.gds:gds:$(POL_TOP)/final.odb \
  abancay_dpd/abancay_dpd.lef:$(POL_TOP)/views/abancay_dpd.lef:views:$(POL_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).lib:$(POL_TOP)/views/abancay_dpd_$(corner).lib:views:$(POL_TOP)/final.odb) \
  abancay_dpd/abancay_dpd.v:$(POL_TOP)/final.v:eco:$(POL_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).spef:$(POL_TOP)/final_$(corner).spef:spef:$(POL_TOP)/final.odb) \
  abancay_dpd/abancay_dpd_func.sdc:$(TOP_FUNC_SDC):committed:- \
  abancay_dpd/abancay_dpd_shift.sdc:$(TOP_SHIFT_SDC):committed:-

define polarity_copy
$(POL_HANDOFF)/$(call view_field,$(1),1): $(call view_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach view,$(POL_VIEWS_OUT),$(eval $(call polarity_copy,$(view))))

.PHONY: handoff-polarity
handoff-polarity: $(foreach view,$(POL_VIEWS_OUT),$(POL_HANDOFF)/$(call view_field,$(view),1))
	$(MANIFEST) --handoff $(POL_HANDOFF) --signoff $(HANDOFF_SIGNOFF) --out $(POL_HANDOFF)/manifest.toml \
	  --run dpd_tile=dpd_tile_polarity --run abancay_dpd=abancay_dpd_polarity \
	  $(foreach view,$(POL_VIEWS_OUT),--view $(subst :, ,$(view)))
	@echo "handoff-polarity: views and manifest in $(POL_HANDOFF)"
