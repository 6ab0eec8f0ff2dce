# Hand-off views of release 1.3

# Release 1.3 is handed off in its own folder, with its manifest.
LP_HANDOFF ?= build/handoff_1_3
LP_TILE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(LP_TILE)/final_$(corner).spef)
$(LP_TILE_SPEF): $(LP_TILE)/views/dpd_tile.lef ;

LP_VIEWS_OUT := \
  dpd_tile/dpd_tile.gds:$(LP_TILE)/final.gds:gds:$(LP_TILE)/final.odb \
  dpd_tile/dpd_tile.lef:$(LP_TILE)/views/dpd_tile.lef:views:$(LP_TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).lib:$(LP_TILE)/views/dpd_tile_$(corner).lib:views:$(LP_TILE)/final.odb) \
  dpd_tile/dpd_tile.v:$(LP_TILE)/final.v:final:$(LP_TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).spef:$(LP_TILE)/final_$(corner).spef:views:$(LP_TILE)/final.odb) \
  dpd_tile/dpd_tile_func.sdc:$(TILE_SDC):committed:- \
  dpd_tile/dpd_tile_shift.sdc:$(TILE_SHIFT_SDC):committed:- \
  abancay_dpd/abancay_dpd.gds:$(LP_TOP)/final.gds:gds:$(LP_TOP)/final.odb \
  abancay_dpd/abancay_dpd.lef:$(LP_TOP)/views/abancay_dpd.lef:views:$(LP_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).lib:$(LP_TOP)/views/abancay_dpd_$(corner).lib:views:$(LP_TOP)/final.odb) \
  abancay_dpd/abancay_dpd.v:$(LP_TOP)/final.v:eco:$(LP_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).spef:$(LP_TOP)/final_$(corner).spef:spef:$(LP_TOP)/final.odb) \
  abancay_dpd/abancay_dpd_func.sdc:$(TOP_FUNC_SDC):committed:- \
  abancay_dpd/abancay_dpd_shift.sdc:$(TOP_SHIFT_SDC):committed:-

define lowpower_copy
$(LP_HANDOFF)/$(call view_field,$(1),1): $(call view_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach view,$(LP_VIEWS_OUT),$(eval $(call lowpower_copy,$(view))))

.PHONY: handoff-lowpower
handoff-lowpower: $(foreach view,$(LP_VIEWS_OUT),$(LP_HANDOFF)/$(call view_field,$(view),1))
	$(MANIFEST) --handoff $(LP_HANDOFF) --signoff $(HANDOFF_SIGNOFF) --out $(LP_HANDOFF)/manifest.toml \
	  --run dpd_tile=dpd_tile_lowpower --run abancay_dpd=abancay_dpd_lowpower \
	  $(foreach view,$(LP_VIEWS_OUT),--view $(subst :, ,$(view)))
	@echo "handoff-lowpower: views and manifest in $(LP_HANDOFF)"
