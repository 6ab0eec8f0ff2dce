# Shared flow settings
#
# NUM_THREADS: threads for every tool run
# FLOW_HOME, PLATFORM_DIR: ORFS and its ASAP7 platform, read where they lie
# SYNTH_VT, FLOW_VT: threshold flavours for mapping and for OpenROAD, first one for flops and clock buffers
# LIB_SS, LIB_FF, LIB_TT, SYNTH_LIB: Liberty lists per corner (decompressed under build/synth/lib)
# FLOW_LEF: technology LEF first, then the cell LEFs of FLOW_VT
# DONT_USE: cells kept out of mapping and repair
# STAMP: $(call STAMP) is the stamp command, inputs as prerequisites, values after --

NUM_THREADS ?= 8
PYTHON ?= python3
YOSYS ?= yosys
OPENROAD ?= openroad

export FLOW_HOME ?= /opt/orfs/flow
export PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export NUM_THREADS

LIB_SRC := $(PLATFORM_DIR)/lib/NLDM
LIB_BUILD := build/synth/lib

SYNTH_VT ?= L
FLOW_VT ?= L R SL

# kit Liberty names for one flavour and corner
kit_libs = asap7sc7p5t_AO_$(1)VT_$(2)_nldm_211120.lib \
           asap7sc7p5t_INVBUF_$(1)VT_$(2)_nldm_220122.lib \
           asap7sc7p5t_OA_$(1)VT_$(2)_nldm_211120.lib \
           asap7sc7p5t_SIMPLE_$(1)VT_$(2)_nldm_211120.lib \
           asap7sc7p5t_SEQ_$(1)VT_$(2)_nldm_220123.lib

export LIB_SS := $(addprefix $(LIB_BUILD)/,$(foreach vt,$(FLOW_VT),$(call kit_libs,$(vt),SS)))
export LIB_FF := $(addprefix $(LIB_BUILD)/,$(foreach vt,$(FLOW_VT),$(call kit_libs,$(vt),FF)))
export LIB_TT := $(addprefix $(LIB_BUILD)/,$(foreach vt,$(FLOW_VT),$(call kit_libs,$(vt),TT)))
export SYNTH_LIB := $(addprefix $(LIB_BUILD)/,$(call kit_libs,$(SYNTH_VT),SS))

export FLOW_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                   $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)

# DFFHQx4 has no scan twin, and the platform bars the weakest sizes
export DONT_USE ?= *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7*

# decompress kit Liberty once for Yosys, ABC and OpenSTA
$(LIB_BUILD)/%.lib: $(LIB_SRC)/%.lib.gz
	@mkdir -p $(@D)
	gzip -dc $< > $@.tmp && mv $@.tmp $@

$(LIB_BUILD)/%.lib: $(LIB_SRC)/%.lib
	@mkdir -p $(@D)
	cp $< $@

STAMP = $(PYTHON) flow/common/stamp.py

# GDS: the kit's cell layouts, streamed under the DEF by KLayout
KLAYOUT ?= klayout
KIT_GDS := $(foreach vt,$(FLOW_VT),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(call klayout_tech,OUT,LEFS): the platform's layer table with our LEFs
klayout_tech = $(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
    --output $(1) --lef-files $(2) --reference-dir $(dir $(1))

# $(call stream_gds,TOP,DEF,LYT,GDS_FILES,OUT,LOG)
stream_gds = $(KLAYOUT) -zz -rd design_name=$(1) -rd in_def=$(2) -rd in_files="$(4)" -rd seal_file="" \
    -rd out_file=$(5:.gds=.tmp.gds) -rd tech_file=$(3) -rd layer_map= \
    -r $(FLOW_HOME)/util/def2stream.py > $(6) 2>&1 || (tail -20 $(6); exit 1); mv $(5:.gds=.tmp.gds) $(5)

.PHONY: FORCE
FORCE:
