PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR      := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR      := $(PLATFORM_DIR)/lef

# CELL VIEWS
TECH_LEF  := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(LEF_DIR)/asap7sc7p5t_28_L_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_R_1x_220121a.lef \
             $(LEF_DIR)/asap7sc7p5t_28_SL_1x_220121a.lef

# Synthesis starts from LVT and RVT. SLVT joins only where timing needs it.
VT_LIST ?= LVT RVT

cell_libs = $(foreach vt,$(VT_LIST),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz)

SLOW_LIBS := $(call cell_libs,SS)
FAST_LIBS := $(call cell_libs,FF)
TYP_LIBS  := $(call cell_libs,TT)

# REGISTER FILES
MACRO_NAMES := fakeregfile_128x64 fakeregfile_64x64
MACRO_LEFS  := $(foreach m,$(MACRO_NAMES),$(LEF_DIR)/$(m).lef)
MACRO_LIBS  := $(foreach m,$(MACRO_NAMES),$(LIB_DIR)/$(m).lib)

# CELLS KEPT OUT OF SYNTHESIS
# The smallest drives congest pins, scan flops come from the swap after the
# floorplan, and flops without a scan twin (DFFHQx4 has Q, SDFH only QN),
# negative-edge and asynchronous flops and latches cannot join a chain.
# Clock gates are only instantiated by the wrapper.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASR* DHL* DLL*

# A speed grade may bar more cells from synthesis, or free some for the
# layout (flow/grade.mk). For release 1.4's grade both lists are DONT_USE.
SYNTH_DONT_USE  := $(DONT_USE) $(GRADE_SYNTH_DONT_USE)
LAYOUT_DONT_USE := $(filter-out $(GRADE_LAYOUT_USE),$(DONT_USE)) $(GRADE_LAYOUT_DONT_USE)
