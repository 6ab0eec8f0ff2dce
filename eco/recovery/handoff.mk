# Hand-off views of release 1.2

# Release 1.2 is handed off in its own folder, with its manifest.
REC_HANDOFF ?= build/handoff_1_2
REC_TILE_SPEF := $(foreach corner,$(HANDOFF_CORNERS),$(REC_TILE)/final_$(corner).spef)
$(REC_TILE_SPEF): $(REC_TILE)/views/dpd_tile.lef ;

REC_VIEWS_OUT := \
  dpd_tile/dpd_tile.gds:$(REC_TILE)/final.gds:gds:$(REC_TILE)/final.odb \
  dpd_tile/dpd_tile.lef:$(REC_TILE)/views/dpd_tile.lef:views:$(REC_TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).lib:$(REC_TILE)/views/dpd_tile_$(corner).lib:views:$(REC_TILE)/final.odb) \
  dpd_tile/dpd_tile.v:$(REC_TILE)/final.v:eco:$(REC_TILE)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),dpd_tile/dpd_tile_$(corner).spef:$(REC_TILE)/final_$(corner).spef:views:$(REC_TILE)/final.odb) \
  dpd_tile/dpd_tile_func.sdc:$(TILE_SDC):committed:- \
  dpd_tile/dpd_tile_shift.sdc:$(TILE_SHIFT_SDC):committed:- \
  abancay_dpd/abancay_dpd.gds:$(REC_TOP)/final.gds:gds:$(REC_TOP)/final.odb \
  abancay_dpd/abancay_dpd.lef:$(REC_TOP)/views/abancay_dpd.lef:views:$(REC_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).lib:$(REC_TOP)/views/abancay_dpd_$(corner).lib:views:$(REC_TOP)/final.odb) \
  abancay_dpd/abancay_dpd.v:$(REC_TOP)/final.v:eco:$(REC_TOP)/final.odb \
  $(foreach corner,$(HANDOFF_CORNERS),abancay_dpd/abancay_dpd_$(corner).spef:$(REC_TOP)/final_$(corner).spef:spef:$(REC_TOP)/final.odb) \
  abancay_dpd/abancay_dpd_func.sdc:$(TOP_FUNC_SDC):committed:- \
  abancay_dpd/abancay_dpd_shift.sdc:$(TOP_SHIFT_SDC):committed:-

define recovery_copy
$(REC_HANDOFF)/$(call view_field,$(1),1): $(call view_field,$(1),2)
	@mkdir -p $$(@D)
	cp $$< $$@
endef
$(foreach view,$(REC_VIEWS_OUT),$(eval $(call recovery_copy,$(view))))

.PHONY: handoff-recovery
handoff-recovery: $(foreach view,$(REC_VIEWS_OUT),$(REC_HANDOFF)/$(call view_field,$(view),1))
	$(MANIFEST) --handoff $(REC_HANDOFF) --signoff $(HANDOFF_SIGNOFF) --out $(REC_HANDOFF)/manifest.toml \
	  --run dpd_tile=dpd_tile_recovery --run abancay_dpd=abancay_dpd_recovery \
	  $(foreach view,$(REC_VIEWS_OUT),--view $(subst :, ,$(view)))
	@echo "handoff-recovery: views and manifest in $(REC_HANDOFF)"
