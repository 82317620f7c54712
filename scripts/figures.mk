# Figures for planning the next release, from the final layouts and the power target's activity
#   They read what make signoff left in the build folder (both levels' layout stages and the activity of the
#   power target) and rebuild none of it, so a missing input stops them. Each scene is a session of its own.

FIGURES_BUILD = $(BUILD)/figures
FIGURE_SCRIPTS = scripts/figures
FIGURE_THREADS ?= 3
FIGURE_TIMER = $(PIN) sta -no_splash -no_init -threads $(FIGURE_THREADS) -exit
FIGURE_LEFS = $(TECH_LEF) $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(MACRO_LEFS) $(TOP_BLOCK_LEFS)

# Both levels' final layouts, and every stage of each
FIGURES_PARTITION = $(PARTITION_FINAL)
FIGURES_TOP = $(TOP_FINAL)
FIGURE_STAGES = 2_floorplan 3_pdn 4_scan 5_place 6_cts 7_route 7_eco_pass1 7_eco 8_finish
PARTITION_STAGE_DEFS = $(FIGURE_STAGES:%=$(PARTITION_BUILD)/%.def)
TOP_STAGE_DEFS = $(FIGURE_STAGES:%=$(TOP_BUILD)/%.def)

# Cells by kind and flavour, and what each stage added, removed or resized
.PHONY: figures-cells
figures-cells:
	@mkdir -p $(FIGURES_BUILD)
	python3 $(FIGURE_SCRIPTS)/cells.py --lef $(FIGURE_LEFS) --level partition --stages $(PARTITION_STAGE_DEFS) \
	  --output $(FIGURES_BUILD) 2>&1 | tee $(FIGURES_BUILD)/cells_partition.log
	python3 $(FIGURE_SCRIPTS)/cells.py --lef $(FIGURE_LEFS) --level top --stages $(TOP_STAGE_DEFS) \
	  --output $(FIGURES_BUILD) 2>&1 | tee $(FIGURES_BUILD)/cells_top.log

# Setup at SS in both modes and the hold buffers' endpoints at FF of each level alone
#   The partition's scan enable is freed at FF, as its hold repair freed it. The top is timed at FF in both
#   modes, since its repair covered both.
partition_FIGURE_ENV = SCOPE=partition DESIGN=$(PARTITION) NETLIST=$(FIGURES_PARTITION).v SPEF=$(FIGURES_PARTITION).spef
top_FIGURE_ENV = SCOPE=top DESIGN=$(TOP) NETLIST=$(FIGURES_TOP).v SPEF=$(FIGURES_TOP).spef
partition_ss_FIGURE_LIBS = $(SS_LIB_FILES) $(MACRO_LIBS)
partition_ff_FIGURE_LIBS = $(FF_LIB_FILES) $(MACRO_LIBS)
top_ss_FIGURE_LIBS = $(SS_LIB_FILES) $(PLL_SS_LIB) $(PARTITION_BUILD)/$(PARTITION)_ss.lib
top_ff_FIGURE_LIBS = $(FF_LIB_FILES) $(PLL_FF_LIB) $(PARTITION_BUILD)/$(PARTITION)_ff.lib
partition_func_SDC = $(PARTITION_SDC)
partition_shift_SDC = constraints/$(PARTITION)_shift.sdc
top_func_SDC = $(TOP_SDC)
top_shift_SDC = $(TOP_SHIFT_SDC)
FIGURE_LEVEL_SCENES = partition-func-ss partition-shift-ss partition-func-ff top-func-ss top-shift-ss top-func-ff \
  top-shift-ff
figure_level = $(word 1,$(subst -, ,$(1)))
figure_mode = $(word 2,$(subst -, ,$(1)))
figure_corner = $(word 3,$(subst -, ,$(1)))

.PHONY: $(FIGURE_LEVEL_SCENES:%=figures-timing-%)
$(FIGURE_LEVEL_SCENES:%=figures-timing-%): figures-timing-%:
	@mkdir -p $(FIGURES_BUILD)
	$($(call figure_level,$*)_FIGURE_ENV) LABEL=$* OUTPUT_DIR=$(FIGURES_BUILD) WORST_PATHS=20 \
	  CHECKS=$(if $(filter ss,$(call figure_corner,$*)),setup,hold) \
	  FREE_SCAN_ENABLE=$(if $(filter partition-func-ff,$*),1,0) \
	  LIB_FILES="$($(call figure_level,$*)_$(call figure_corner,$*)_FIGURE_LIBS)" \
	  SDC_FILE=$($(call figure_level,$*)_$(call figure_mode,$*)_SDC) \
	  $(FIGURE_TIMER) $(FIGURE_SCRIPTS)/timing.tcl 2>&1 | tee $(FIGURES_BUILD)/timing_$*.log
	@grep -q '^FIGURES DONE' $(FIGURES_BUILD)/timing_$*.log

# Setup at SS of both levels flat, as the flat timing target reads them
.PHONY: figures-timing-flat
figures-timing-flat:
	@mkdir -p $(FIGURES_BUILD)
	$(FLAT_ENV) TOP_NETLIST=$(FIGURES_TOP).v TOP_SPEF=$(FIGURES_TOP).spef PARTITION_NETLIST=$(FIGURES_PARTITION).v \
	  PARTITION_SPEF=$(FIGURES_PARTITION).spef SCOPE=flat LABEL=flat-func-ss MODE=func CORNER=ss CHECKS=setup \
	  WORST_PATHS=20 OUTPUT_DIR=$(FIGURES_BUILD) LIB_FILES="$(ss_FLAT_LIBS)" SDC_FILE=$(TOP_SDC) \
	  $(FIGURE_TIMER) $(FIGURE_SCRIPTS)/timing.tcl 2>&1 | tee $(FIGURES_BUILD)/timing_flat-func-ss.log
	@grep -q '^FIGURES DONE' $(FIGURES_BUILD)/timing_flat-func-ss.log

# Power of every instance and the clock gates' enables, over the workload's full and idle windows
#   The activity is that of the power target, which make signoff runs
FIGURE_POWER_BUILD = $(POWER_BUILD)
FIGURE_ACTIVITY = FULL_ACTIVITY=$(FIGURE_POWER_BUILD)/full.saif IDLE_ACTIVITY=$(FIGURE_POWER_BUILD)/idle.saif \
  LEAST_ANNOTATED=$(POWER_ANNOTATED) OUTPUT_DIR=$(FIGURES_BUILD)

.PHONY: figures-power
figures-power:
	@mkdir -p $(FIGURES_BUILD)
	$(FIGURE_ACTIVITY) LEVEL=partition DESIGN=$(PARTITION) SCOPE=dm_power_tb/bench/dut/u_partition0 \
	  NETLIST=$(FIGURES_PARTITION).v SPEF=$(FIGURES_PARTITION).spef LIB_FILES="$(POWER_LIBS) $(MACRO_LIBS)" \
	  $(FIGURE_TIMER) $(FIGURE_SCRIPTS)/instance_power.tcl 2>&1 | tee $(FIGURES_BUILD)/power_partition.log
	@grep -q '^FIGURES DONE' $(FIGURES_BUILD)/power_partition.log
	$(FIGURE_ACTIVITY) LEVEL=top DESIGN=$(TOP) SCOPE=dm_power_tb/bench/dut NETLIST=$(FIGURES_TOP).v SPEF=$(FIGURES_TOP).spef \
	  LIB_FILES="$(POWER_LIBS) $(MACRO_LIBS) $(PLL_TT_LIB) $(PARTITION_BUILD)/$(PARTITION)_tt.lib" \
	  $(FIGURE_TIMER) $(FIGURE_SCRIPTS)/instance_power.tcl 2>&1 | tee $(FIGURES_BUILD)/power_top.log
	@grep -q '^FIGURES DONE' $(FIGURES_BUILD)/power_top.log

# Tables of the run record, from the files above, the sessions one after the other
.PHONY: figures
.NOTPARALLEL: figures
figures: figures-cells $(FIGURE_LEVEL_SCENES:%=figures-timing-%) figures-timing-flat figures-power
	python3 $(FIGURE_SCRIPTS)/tables.py --input $(FIGURES_BUILD) --copies $(PARTITION_COUNT) \
	  --output $(FIGURES_BUILD)/tables.rst 2>&1 | tee $(FIGURES_BUILD)/tables.log
