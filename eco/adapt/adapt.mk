# Release 1.4: the LMS engine mended in the top, both levels laid out again

AD := build/adapt
AD_SRC := $(AD)/src
AD_TOP := $(AD)/abancay_dpd
AD_PATCH := eco/adapt/adapt.patch

.PHONY: adapt adapt-src adapt-tile adapt-top adapt-top-synth

adapt: adapt-tile adapt-top

# Patched copy of the sources: the release 1.1, 1.3 and 1.4 patches, then
# the LMS vector cases written again by the patched model.
adapt-src: $(AD_SRC)/patched

$(AD)/stamps/src: FORCE
	@mkdir -p $(@D)
	@$(STAMP) $@ $(POL_PATCH) $(LP_PATCH) $(AD_PATCH) $(POL_SOURCES)

$(AD_SRC)/patched: $(AD)/stamps/src
	rm -rf $(AD_SRC) && mkdir -p $(AD_SRC)
	cp -r rtl tb model tests sim $(AD_SRC)/
	patch -p1 -d $(AD_SRC) --no-backup-if-mismatch < $(POL_PATCH)
	patch -p1 -d $(AD_SRC) --no-backup-if-mismatch < $(LP_PATCH)
	patch -p1 -d $(AD_SRC) --no-backup-if-mismatch < $(AD_PATCH)
	cd $(AD_SRC) && $(PYTHON) model/dpd_model.py generate --out tests/cases
	touch $@

# Release 1.4 changes no file of the tile, so its tile is release 1.3's,
# built by the release 1.3 tile flow from the same tile sources.
adapt-tile: lowpower-tile

# The top's own flow, from synthesis to views, on the patched copy and with
# the release 1.3 tile. Its variables are given to a second make, so that the
# release 1.0 top keeps its rules and folder.
AD_TOP_RTL := $(AD_SRC)/rtl/dpd_pkg.sv $(filter-out $(AD_SRC)/rtl/dpd_pkg.sv,$(addprefix $(AD_SRC)/,$(TOP_RTL)))
AD_TOP_MAKE = $(MAKE) TOP_BUILD=$(AD_TOP) TOP_RTL="$(AD_TOP_RTL)" \
  TOP_TILE_VIEWS=$(LP_TILE)/views TOP_TILE_GDS=$(LP_TILE)/final.gds

AD_TOP_OUT := $(addprefix $(AD_TOP)/,final.odb final.def final.v final.gds final_ss.spef final_tt.spef final_ff.spef \
  views/abancay_dpd.lef views/abancay_dpd_ss.lib views/abancay_dpd_tt.lib views/abancay_dpd_ff.lib reports/scan_chains.txt)

adapt-top-synth: $(AD_SRC)/patched
	$(AD_TOP_MAKE) top-synth

adapt-top: $(AD_TOP_OUT)

# The second make decides what is out of date, so this rule always hands
# over to it. Inside that make the top's own rules build these files.
ifneq ($(TOP_BUILD),$(AD_TOP))
$(AD_TOP_OUT) &: $(AD_SRC)/patched $(LP_TILE)/final.gds $(LP_TILE_VIEWS) FORCE
	$(AD_TOP_MAKE) top-gds top-views
endif

# layout pictures of release 1.4, for the README and the run records
.PHONY: pictures-adapt
pictures-adapt: $(AD_TOP)/final.gds $(LP_TILE)/final.gds
	$(PYTHON_EXE) flow/common/gds_picture.py $(LP_TILE)/final.gds runs/images/tile_adapt.png 300
	$(PYTHON_EXE) flow/common/gds_picture.py $(AD_TOP)/final.gds runs/images/top_adapt.png 1600
	cp $(AD_TOP)/reports/place.png runs/images/top_place.png
