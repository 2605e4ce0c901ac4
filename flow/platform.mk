# ASAP7 VIEWS
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR := $(PLATFORM_DIR)/lib/NLDM
LEF_DIR := $(PLATFORM_DIR)/lef

# Threshold flavours in order of preference. The first gives the taps, ties and
# fillers; the place stage holds SLVT to a quarter of the cells.
VT_FLAVOURS ?= RVT LVT SLVT

vt_tag = $(patsubst %VT,%,$(1))
cell_libs = $(foreach vt,$(VT_FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)

SLOW_CELL_LIBS := $(call cell_libs,SS)
TYPICAL_CELL_LIBS := $(call cell_libs,TT)
FAST_CELL_LIBS := $(call cell_libs,FF)

TECH_LEF := $(LEF_DIR)/asap7_tech_1x_201209.lef
CELL_LEFS := $(foreach vt,$(VT_FLAVOURS),$(LEF_DIR)/asap7sc7p5t_28_$(call vt_tag,$(vt))_1x_220121a.lef)

# SRAMS
# The platform ships a typical view only, so every figure through them is an estimate.
SRAM_MASTERS := fakeregfile_32x46 fakeregfile_128x64 fakeram_256x128
SRAM_LIBS := $(foreach m,$(SRAM_MASTERS),$(LIB_DIR)/$(m).lib)
SRAM_LEFS := $(foreach m,$(SRAM_MASTERS),$(LEF_DIR)/$(m).lef)

# LAYOUTS
# The platform has no layout of its fake SRAMs, so they stay empty cells in
# the merged GDS.
CELL_GDS := $(foreach vt,$(VT_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(call vt_tag,$(vt))_220121a.gds)
KLAYOUT_TECH := $(PLATFORM_DIR)/KLayout/asap7.lyt
EMPTY_LAYOUTS := ^fake

# CELLS WE KEEP OUT
# Weak cells with a half or third drive congest M1 and are slow at SS, as the
# platform also finds. Plain flops that have no scan twin of the same output
# (DFFHQx4, DFFLQx4, DFFASRHQNx1) are barred so that every flop can be swapped
# for a scan flop after the floorplan.
WEAK_CELLS := *xp*_ASAP7_75t_* *x1p*_ASAP7_75t_*
UNSCANNABLE_FLOPS := DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFASRHQNx1_ASAP7_75t_*
SYNTH_DONT_USE := $(WEAK_CELLS) $(UNSCANNABLE_FLOPS) SDF*_ASAP7_75t_* ICG*_ASAP7_75t_* DHL*_ASAP7_75t_* DLL*_ASAP7_75t_*
LAYOUT_DONT_USE := $(WEAK_CELLS) $(UNSCANNABLE_FLOPS) DHL*_ASAP7_75t_*

export PLATFORM_DIR VT_FLAVOURS TECH_LEF CELL_LEFS SRAM_LEFS SRAM_LIBS
export SLOW_CELL_LIBS TYPICAL_CELL_LIBS FAST_CELL_LIBS SYNTH_DONT_USE LAYOUT_DONT_USE
