# Top level

include flow/top/config.mk
include flow/top/eco.mk

TOP = vitoria_dm
TOP_RTL = $(sort $(wildcard rtl/common/*.sv)) $(filter-out rtl/spine/dm_pll.sv,$(sort $(wildcard rtl/spine/*.sv)))
TOP_SDC ?= constraints/vitoria_dm_func.sdc
TOP_SHIFT_SDC ?= constraints/vitoria_dm_shift.sdc
SYNTH_TOP = $(BUILD)/synth_top
TOP_BUILD = $(BUILD)/top
TOP_IMAGE = doc/images/vitoria_dm_placed.png

# Partition and PLL views, read as black boxes
PARTITION_LEF ?= $(PARTITION_BUILD)/$(PARTITION).lef
PARTITION_SS_LIB ?= $(PARTITION_BUILD)/$(PARTITION)_ss.lib
PLL_LEF = views/pll/dm_pll.lef
PLL_SS_LIB = views/pll/dm_pll_ss.lib
PLL_FF_LIB = views/pll/dm_pll_ff.lib
PARTITION_FF_LIB ?= $(PARTITION_BUILD)/$(PARTITION)_ff.lib
TOP_BLOCK_LEFS = $(PLL_LEF) $(PARTITION_LEF)

# LEF views with absolute paths for the layout readers, which take a relative path from the DEF's folder
# and, not finding the file, place a mirrored block without its width
TOP_ABSOLUTE_LEFS = $(TECH_LEF) $(SC_LEF) $(abspath $(TOP_BLOCK_LEFS))
TOP_BLOCK_LIBS = $(PLL_SS_LIB) $(PARTITION_SS_LIB)

TOP_FLOW = flow/top
TOP_FLOW_FILES = $(TOP_FLOW)/clock_mux.tcl $(TOP_FLOW)/constraints.tcl $(TOP_FLOW)/scan_chains.tcl $(TOP_FLOW)/corners.tcl
TOP_ENV = TOP_FLOW=$(TOP_FLOW) DESIGN_NAME=$(TOP) SDC_FILE=$(TOP_SDC) SYNTH_DIR=$(SYNTH_TOP) RESULTS_DIR=$(TOP_BUILD) \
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
	$(call stamp,$(TOP_$*_INPUT) flow/top/$*.tcl $(TOP_FLOW_FILES) $(FLOW_COMMON_FILES) $(TOP_SDC) $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS) flow/common/asap7.mk flow/top/config.mk,$(LAYOUT_VERSION) $(DONT_USE_CELLS) $(TOP_SETTINGS))

$(TOP_STAGES:%=$(TOP_BUILD)/%.odb): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sum
	$(TOP_ENV) STAGE=$* STAGE_INPUT=$(TOP_$*_INPUT) \
	  $(LAYOUT) flow/top/$*.tcl 2>&1 | tee $(TOP_BUILD)/$*.log
	@! grep -E '$(subst $() ,|,$(UNMATCHED_CONSTRAINT_CODES))' $(TOP_BUILD)/$*.log

# Back-end stages, each from the database of the one before, with the slow and fast corners loaded
TOP_BACKEND_STAGES = 6_cts 7_route 8_finish
TOP_6_cts_INPUT = $(TOP_BUILD)/5_place.odb
TOP_7_route_INPUT = $(TOP_BUILD)/6_cts.odb
TOP_7_eco_INPUT = $(TOP_BUILD)/7_route.odb
TOP_8_finish_INPUT = $(TOP_BUILD)/7_eco.odb
TOP_CORNER_LIBS = $(PLL_SS_LIB) $(PARTITION_SS_LIB) $(PLL_FF_LIB) $(PARTITION_FF_LIB)
TOP_BACKEND_ENV = $(TOP_ENV) SHIFT_SDC_FILE=$(TOP_SHIFT_SDC) LIB_FILES= MACRO_LIBS= SS_BLOCK_LIBS="$(PLL_SS_LIB) $(PARTITION_SS_LIB)" \
  FF_BLOCK_LIBS="$(PLL_FF_LIB) $(PARTITION_FF_LIB)" $(TOP_BACKEND_SETTINGS) $(TOP_ECO_SETTINGS)
TOP_6_cts_FILES = flow/common/eco.tcl flow/top/eco.mk
TOP_7_route_FILES = flow/common/eco.tcl flow/top/eco.mk
TOP_7_eco_FILES = $(ECO_COMMON_FILES) flow/top/eco.mk

$(TOP_BACKEND_STAGES:%=$(TOP_BUILD)/%.sum) $(TOP_BUILD)/7_eco.sum: $(TOP_BUILD)/%.sum: $$(TOP_$$*_INPUT) $(TOP_CORNER_LIBS) FORCE
	$(call stamp,$(TOP_$*_INPUT) flow/top/$*.tcl $(TOP_FLOW_FILES) $(FLOW_COMMON_FILES) $(TOP_SDC) $(TOP_SHIFT_SDC) $(TOP_BLOCK_LEFS) $(TOP_CORNER_LIBS) flow/common/asap7.mk flow/top/config.mk $(TOP_$*_FILES),$(LAYOUT_VERSION) $(DONT_USE_CELLS) $(TOP_SETTINGS) $(TOP_BACKEND_SETTINGS))

$(TOP_BACKEND_STAGES:%=$(TOP_BUILD)/%.odb): $(TOP_BUILD)/%.odb: $(TOP_BUILD)/%.sum
	$(TOP_BACKEND_ENV) STAGE=$* STAGE_INPUT=$(TOP_$*_INPUT) \
	  $(LAYOUT) flow/top/$*.tcl 2>&1 | tee $(TOP_BUILD)/$*.log
	@! grep -E '$(subst $() ,|,$(UNMATCHED_CONSTRAINT_CODES))' $(TOP_BUILD)/$*.log

# Post-route ECO on the routed database, in two passes as at the partition, and each corner timed alone
TOP_OPEN_ENV = FLOW_COMMON=$(FLOW_COMMON) SDC_FILE=$(TOP_SDC) MACRO_LEFS="$(TOP_BLOCK_LEFS)" $(TOP_ECO_SETTINGS)

$(TOP_BUILD)/7_eco.odb: $(TOP_BUILD)/7_eco.sum
	$(TOP_OPEN_ENV) LIB_FILES= DEF_FILE=$(TOP_BUILD)/7_route.def SPEF_FILE=$(TOP_BUILD)/7_eco_route.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee $(TOP_BUILD)/7_eco_extract.log
	$(TOP_BACKEND_ENV) STAGE=7_eco STAGE_INPUT=$(TOP_7_eco_INPUT) ECO_SPEF=$(TOP_BUILD)/7_eco_route.spef ECO_OUTPUT=7_eco_pass1 \
	  $(LAYOUT) flow/top/7_eco.tcl 2>&1 | tee $(TOP_BUILD)/7_eco_pass1.log
	@! grep -E '$(subst $() ,|,$(UNMATCHED_CONSTRAINT_CODES))' $(TOP_BUILD)/7_eco_pass1.log
	$(TOP_OPEN_ENV) LIB_FILES= DEF_FILE=$(TOP_BUILD)/7_eco_pass1.def SPEF_FILE=$(TOP_BUILD)/7_eco_pass1.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee -a $(TOP_BUILD)/7_eco_extract.log
	$(TOP_BACKEND_ENV) STAGE=7_eco STAGE_INPUT=$(TOP_BUILD)/7_eco_pass1.odb ECO_SPEF=$(TOP_BUILD)/7_eco_pass1.spef \
	  ECO_OUTPUT=7_eco $(LAYOUT) flow/top/7_eco.tcl 2>&1 | tee $(TOP_BUILD)/7_eco.log
	@! grep -E '$(subst $() ,|,$(UNMATCHED_CONSTRAINT_CODES))' $(TOP_BUILD)/7_eco.log
	$(TOP_OPEN_ENV) LIB_FILES= DEF_FILE=$(TOP_BUILD)/7_eco.def SPEF_FILE=$(TOP_BUILD)/7_eco.spef \
	  $(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee -a $(TOP_BUILD)/7_eco_extract.log

ss_TOP_BLOCK_LIBS = $(PLL_SS_LIB) $(PARTITION_SS_LIB)
ff_TOP_BLOCK_LIBS = $(PLL_FF_LIB) $(PARTITION_FF_LIB)

$(TOP_BUILD)/7_eco_%.rpt: $(TOP_BUILD)/7_eco.odb
	$(TOP_OPEN_ENV) LIB_FILES="$($*_LIBS) $($*_TOP_BLOCK_LIBS)" CORNER=$* JUDGE_LABEL=after \
	  DEF_FILE=$(TOP_BUILD)/7_eco.def SPEF_FILE=$(TOP_BUILD)/7_eco.spef REPORT_FILE=$@ \
	  $(OPEN_LAYOUT) flow/common/eco_judge.tcl 2>&1 | tee $(TOP_BUILD)/7_eco_$*.log

$(TOP_BUILD)/8_finish.sum: $(ECO_CORNERS:%=$(TOP_BUILD)/7_eco_%.rpt)

# GDS of the finished top, merged from its DEF, the cells' layouts and the partition's GDS
#   The PLL has no layout and stays an empty black box, as do the SRAMs inside the partition.
PARTITION_GDS_VIEW ?= $(PARTITION_GDS)
TOP_GDS = $(TOP_BUILD)/$(TOP).gds

$(TOP_BUILD)/gds.sum: $(TOP_BUILD)/8_finish.odb $(PARTITION_GDS_VIEW) FORCE
	$(call stamp,$(TOP_BUILD)/8_finish.def $(PARTITION_GDS_VIEW) flow/common/merge_gds.py flow/top/top.mk,$(CELL_GDS))

$(TOP_GDS): $(TOP_BUILD)/gds.sum
	$(PIN) klayout -zz -r flow/common/merge_gds.py -rd tech=$(KLAYOUT_TECH) \
	  -rd lefs="$(TOP_ABSOLUTE_LEFS)" -rd def_file=$(TOP_BUILD)/8_finish.def \
	  -rd cell_gds="$(CELL_GDS) $(PARTITION_GDS_VIEW)" -rd allow_empty='dm_pll' -rd output=$@ \
	  2>&1 | tee $(TOP_BUILD)/gds.log

# Supply bumps as signoff source points, written by the power grid stage
$(TOP_BUILD)/power_sources.toml: $(TOP_BUILD)/3_pdn.odb

# Layout pictures, drawn from the DEF with each cell's outline: the placed cells, and the routed cells
#   under the M6 and M7 wires
TOP_ROUTED_IMAGE = doc/images/vitoria_dm_routed.png
TOP_LAYOUT_IMAGE = $(PIN) klayout -zz -r flow/common/layout_image.py -rd tech=$(KLAYOUT_TECH) -rd lefs="$(TOP_ABSOLUTE_LEFS)"

$(TOP_BUILD)/image.sum: $(TOP_BUILD)/5_place.odb FORCE
	$(call stamp,$(TOP_BUILD)/5_place.def flow/common/layout_image.py,)

$(TOP_IMAGE): $(TOP_BUILD)/image.sum
	@mkdir -p $(@D)
	$(TOP_LAYOUT_IMAGE) -rd def_file=$(TOP_BUILD)/5_place.def -rd layers="OUTLINE MACRO DIE" -rd output=$@ \
	  2>&1 | tee $(TOP_BUILD)/image.log

$(TOP_BUILD)/routed_image.sum: $(TOP_BUILD)/8_finish.odb FORCE
	$(call stamp,$(TOP_BUILD)/8_finish.def flow/common/layout_image.py,)

$(TOP_ROUTED_IMAGE): $(TOP_BUILD)/routed_image.sum
	@mkdir -p $(@D)
	$(TOP_LAYOUT_IMAGE) -rd def_file=$(TOP_BUILD)/8_finish.def -rd layers="M6 M7 OUTLINE MACRO DIE" -rd output=$@ \
	  2>&1 | tee $(TOP_BUILD)/routed_image.log

.PHONY: top top-synth top-floorplan top-pdn top-scan top-place top-image top-cts top-route top-eco top-finish top-gds
top-synth: $(SYNTH_TOP)/$(TOP).v
top-floorplan: $(TOP_BUILD)/2_floorplan.odb
top-pdn: $(TOP_BUILD)/3_pdn.odb
top-scan: $(TOP_BUILD)/4_scan.odb
top-place: $(TOP_BUILD)/5_place.odb
top-image: $(TOP_IMAGE) $(TOP_ROUTED_IMAGE)
top-cts: $(TOP_BUILD)/6_cts.odb
top-route: $(TOP_BUILD)/7_route.odb
top-eco: $(ECO_CORNERS:%=$(TOP_BUILD)/7_eco_%.rpt)
top-finish: $(TOP_BUILD)/8_finish.odb
top-gds: $(TOP_GDS)
top: top-place $(TOP_IMAGE)

# Constraints and taps of the placed top against the sign-off limits
.PHONY: top-early
top-early: $(TOP_BUILD)/5_place.odb
	signoff run signoff/$(TOP).toml --early $(TOP_BUILD)/5_place.def
