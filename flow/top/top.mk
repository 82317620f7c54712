# Top level

include flow/top/config.mk

TOP = vitoria_dm
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/spine/dm_pll.sv,$(sort $(wildcard rtl/spine/*.sv)))
TOP_SDC ?= constraints/vitoria_dm_func.sdc
SYNTH_TOP = $(BUILD)/synth_top
TOP_BUILD = $(BUILD)/top
TOP_IMAGE = doc/images/vitoria_dm_placed.png

# Partition and PLL views, read as black boxes
PARTITION_LEF ?= $(PARTITION_BUILD)/$(PARTITION).lef
PARTITION_SS_LIB ?= $(PARTITION_BUILD)/$(PARTITION)_ss.lib
PLL_LEF = views/pll/dm_pll.lef
PLL_SS_LIB = views/pll/dm_pll_ss.lib
TOP_BLOCK_LEFS = $(PLL_LEF) $(PARTITION_LEF)
TOP_BLOCK_LIBS = $(PLL_SS_LIB) $(PARTITION_SS_LIB)

TOP_ENV = DESIGN_NAME=$(TOP) SDC_FILE=$(TOP_SDC) SYNTH_DIR=$(SYNTH_TOP) RESULTS_DIR=$(TOP_BUILD) \
  LIB_FILES="$(SS_LIB_FILES)" MACRO_LEFS="$(TOP_BLOCK_LEFS)" MACRO_LIBS="$(TOP_BLOCK_LIBS)" \
  $(TOP_SETTINGS)

# Synthesis at the slow corner, with the partitions and the PLL as black boxes
$(SYNTH_TOP)/synth.sum: $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) FORCE
	$(call stamp,$(TOP_RTL) $(TOP_SDC) $(TOP_BLOCK_LIBS) $(TOP_BLOCK_LEFS) $(SYNTH_SCRIPT) tools/tools.mk flow/common/asap7.mk,$(SS_LIB_FILES) $(SYNTH_DONT_USE_CELLS) $(SYNTH_VERSION))

$(SYNTH_TOP)/$(TOP).v: $(SYNTH_TOP)/synth.sum
	rm -rf $(SYNTH_TOP)/stages
	$(TOP_ENV) RTL_FILES="$(TOP_RTL)" DESIGN_PARAMETERS="" \
	  $(SYNTHESIS) 2>&1 | tee $(SYNTH_TOP)/synth.log

# Layout stages, each from the database of the one before
TOP_STAGES = 2_floorplan 3_pdn 4_scan 5_place
TOP_2_floorplan_INPUT = $(SYNTH_TOP)/$(TOP).v
TOP_3_pdn_INPUT = $(TOP_BUILD)/2_floorplan.odb
TOP_4_scan_INPUT = $(TOP_BUILD)/3_pdn.odb
TOP_5_place_INPUT = $(TOP_BUILD)/4_scan.odb

$(TOP_STAGES:%=$(TOP_BUILD)/%.sum): $(TOP_BUILD)/%.sum: $$(TOP_$$*_INPUT) $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) FORCE
	$(call stamp,$(TOP_$*_INPUT) flow/top/$*.tcl $(FLOW_COMMON_FILES) $(TOP_SDC) $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) flow/common/asap7.mk flow/top/config.mk,$(LAYOUT_VERSION) $(DONT_USE_CELLS) $(TOP_SETTINGS))

$(TOP_STAGES:%=$(TOP_BUILD)/%.odb): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sum
	$(TOP_ENV) STAGE=$* STAGE_INPUT=$(TOP_$*_INPUT) \
	  $(LAYOUT) flow/top/$*.tcl 2>&1 | tee $(TOP_BUILD)/$*.log
	@! grep -E '$(subst $() ,|,$(UNMATCHED_CONSTRAINT_CODES))' $(TOP_BUILD)/$*.log

# Supply bumps as signoff source points, written by the power grid stage
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/3_pdn.odb

# Layout picture, drawn by OpenROAD's viewer off screen so that the density map shows
TOP_VIEWER = QT_QPA_PLATFORM=offscreen $(PIN) openroad -gui -no_splash -no_init -exit

$(TOP_IMAGE): $(TOP_BUILD)/5_place.odb flow/top/image.tcl
	@mkdir -p $(@D)
	DEF_FILE=$(TOP_BUILD)/5_place.def IMAGE=$@ MACRO_LEFS="$(TOP_BLOCK_LEFS)" \
	  $(TOP_VIEWER) flow/top/image.tcl 2>&1 | tee $(TOP_BUILD)/image.log

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-image
top-synth: $(SYNTH_TOP)/$(TOP).v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_place.odb
top-image: $(TOP_IMAGE)
top: top-place top-image
