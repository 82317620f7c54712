# ASAP7 platform

export PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours, the first naming the tap and tie cells
#   Super-low threshold is allowed for the partition's index add and type count, which miss 800 ps at
#   placement in regular and low threshold alone; the last ECO pass returns cells with slack to slower flavours.
VT_LIST ?= R L SL
VT_TAG = $(firstword $(VT_LIST))

# Liberty by corner
corner_libs = $(foreach vt,$(VT_LIST), \
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)VT_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)VT_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)VT_$(1)_nldm_220123.lib)
export SS_LIB_FILES = $(call corner_libs,SS)
export TT_LIB_FILES = $(call corner_libs,TT)
export FF_LIB_FILES = $(call corner_libs,FF)

# SRAM views, typical only, so every corner reads the same file
SRAM_MACROS = fakeram_256x128 fakeram7_64x256 fakeram_256x64
export MACRO_LIBS = $(foreach macro,$(SRAM_MACROS),$(LIB_DIR)/$(macro).lib)
export MACRO_LEFS = $(foreach macro,$(SRAM_MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

# Physical views
export TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
export SC_LEF = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
export SET_RC_TCL = $(PLATFORM_DIR)/setRC.tcl
export MAKE_TRACKS = $(PLATFORM_DIR)/openRoad/make_tracks.tcl
export PLACE_SITE = asap7sc7p5t

# Cells
export TIEHI_CELL_AND_PORT = TIEHIx1_ASAP7_75t_$(VT_TAG) H
export TIELO_CELL_AND_PORT = TIELOx1_ASAP7_75t_$(VT_TAG) L
export TAP_CELL_NAME = TAPCELL_ASAP7_75t_$(VT_TAG)
export SPARE_THRESHOLD = $(VT_TAG)

# Cells kept out of repair
#   x1p and xp sizes crowd the pins, DFFHQx4 and the falling-edge, set-reset and latch cells have
#   no scan twin, and the only clock gate is the one that the RTL instantiates
export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASR* DHL* DLL* SDFL* ICG*

# Synthesis maps to plain flip-flops, which the scan step swaps for their twins
export SYNTH_DONT_USE_CELLS = $(DONT_USE_CELLS) SDF*
