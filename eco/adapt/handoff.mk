# Hand-off views of release 1.4

# Release 1.4 is handed off in its own folder, with its manifest. Its tile
# is release 1.3's, and its top has a flow run of its own.
AD_HANDOFF ?= build/handoff_1_4
AD_VIEWS_OUT := \
  dpd_tile/dpd_tile.gds:$(LP_TILE)/final.gds:gds:$(LP_TILE)/final.odb \
  dpd_tile/dpd_tile.lef:$(LP_TILE)/views/dpd_tile.lef:views:$(LP_TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).lib:$(LP_TILE)/views/dpd_tile_$(corner).lib:views:$(LP_TILE)/final.odb) \
  dpd_tile/dpd_tile.v:$(LP_TILE)/final.v:final:$(LP_TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).spef:$(LP_TILE)/final_$(corner).spef:views:$(LP_TILE)/final.odb) \
  dpd_tile/dpd_tile_func.sdc:$(TILE_SDC):committed:- \
  dpd_tile/dpd_tile_shift.sdc:$(TILE_SHIFT_SDC):committed:- \
  abancay_dpd/abancay_dpd.gds:$(AD_TOP)/final.gds:gds:$(AD_TOP)/final.odb \
  abancay_dpd/abancay_dpd.lef:$(AD_TOP)/views/abancay_dpd.lef:views:$(AD_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).lib:$(AD_TOP)/views/abancay_dpd_$(corner).lib:views:$(AD_TOP)/final.odb) \
  abancay_dpd/abancay_dpd.v:$(AD_TOP)/final.v:final:$(AD_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).spef:$(AD_TOP)/final_$(corner).spef:spef:$(AD_TOP)/final.odb) \
  abancay_dpd/abancay_dpd_func.sdc:$(TOP_FUNC_SDC):committed:- \
  abancay_dpd/abancay_dpd_shift.sdc:$(TOP_SHIFT_SDC):committed:-

define adapt_copy
$(AD_HANDOFF)/$(call view_field,$(1),1): $(call view_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach view,$(AD_VIEWS_OUT),$(eval $(call adapt_copy,$(view))))

.PHONY: handoff-adapt
handoff-adapt: $(foreach view,$(AD_VIEWS_OUT),$(AD_HANDOFF)/$(call view_field,$(view),1))
	$(MANIFEST) --handoff $(AD_HANDOFF) --signoff $(HANDOFF_SIGNOFF) --out $(AD_HANDOFF)/manifest.toml \
	  --run dpd_tile=dpd_tile_adapt --run abancay_dpd=abancay_dpd_adapt \
	  $(foreach view,$(AD_VIEWS_OUT),--view $(subst :, ,$(view)))
	@echo "handoff-adapt: views and manifest in $(AD_HANDOFF)"
