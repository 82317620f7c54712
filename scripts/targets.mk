# Own target checks on the routed design

TARGETS_BUILD = $(BUILD)/targets
TARGET_SCRIPTS = scripts/targets
TARGET_THREADS ?= 3
TIMER = $(PIN) sta -no_splash -no_init -threads $(TARGET_THREADS) -exit
LAYOUT_READER = $(PIN) openroad -no_splash -no_init -threads $(TARGET_THREADS) -exit

PARTITION_FINAL = $(PARTITION_BUILD)/8_finish
TOP_FINAL = $(TOP_BUILD)/8_finish
PARTITION_CHAINS = $(PARTITION_BUILD)/5_place_scan_chains.txt
TOP_CHAINS = $(TOP_BUILD)/5_place_scan_chains.txt
PARTITION_COUNT = 8
PLL_TT_LIB = views/pll/dm_pll_tt.lib

# Registers of the realignment handshake, listed with their paths and clock arrival
REALIGN_REGISTERS = u_realign_sender.request u_realign_sender.pending u_realign_sender.u_sync_acknowledge.stage1 \
  u_realign_sender.u_sync_acknowledge.stage2 u_reg_port.u_sync_realign.stage1 u_reg_port.u_sync_realign.stage2 \
  u_reg_port.realign_ack u_reg_port.error[3]
LISTED_REGISTERS ?= $(REALIGN_REGISTERS)

# Limits of the specification
UTILIZATION_LOW = 52
UTILIZATION_HIGH = 56
CHANNEL_LIMIT = 10
PLL_KEEP_OUT = 10
SLVT_LIMIT = 32
SCAN_BALANCE = 10
INSERTION_LIMIT = 600
SKEW_LIMIT = 100
IDLE_POWER_LIMIT = 15

# Partition utilization over the core
target-utilization: $(PARTITION_FINAL).odb
	@mkdir -p $(TARGETS_BUILD)
	DEF_FILE=$(PARTITION_FINAL).def MACRO_LEFS="$(MACRO_LEFS)" \
	  UTILIZATION_LOW=$(UTILIZATION_LOW) UTILIZATION_HIGH=$(UTILIZATION_HIGH) \
	  $(LAYOUT_READER) $(TARGET_SCRIPTS)/utilization.tcl 2>&1 | tee $(TARGETS_BUILD)/utilization.log

# Channels, PLL keep-out, routing over the PLL and its supply feed at the top
target-top-floorplan: $(TOP_FINAL).odb $(PARTITION_LEF)
	@mkdir -p $(TARGETS_BUILD)
	DEF_FILE=$(TOP_FINAL).def BLOCK_LEFS="$(TOP_BLOCK_LEFS)" PARTITION_MASTER=$(PARTITION) \
	  PARTITION_COUNT=$(PARTITION_COUNT) CHANNEL_LIMIT=$(CHANNEL_LIMIT) PLL_INSTANCE=u_pll \
	  PLL_HALO=$(PLL_KEEP_OUT) PLL_FREE_LAYER=M8 PLL_SUPPLY=VDD_PLL PLL_SUPPLY_BUMPS=2 \
	  SOURCES_FILE=$(TOP_BUILD)/power_sources.toml BUMP_SIZE=$(TOP_BUMP_SIZE) FLOORPLAN_DOC=doc/floorplan.rst \
	  $(LAYOUT_READER) $(TARGET_SCRIPTS)/top_floorplan.tcl 2>&1 | tee $(TARGETS_BUILD)/top_floorplan.log

# SLVT share per level and over the design
target-slvt: $(PARTITION_FINAL).odb $(TOP_FINAL).odb
	@mkdir -p $(TARGETS_BUILD)
	python3 $(TARGET_SCRIPTS)/slvt_share.py --lef $(SC_LEF) $(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
	  $(MACRO_LEFS) $(TOP_BLOCK_LEFS) --top $(TOP_FINAL).v --top-module $(TOP) \
	  --block $(PARTITION) $(PARTITION_FINAL).v --limit $(SLVT_LIMIT) 2>&1 | tee $(TARGETS_BUILD)/slvt.log

# Scan chain lengths at both levels
target-scan: $(PARTITION_FINAL).odb $(TOP_FINAL).odb
	@mkdir -p $(TARGETS_BUILD)
	python3 $(TARGET_SCRIPTS)/scan_chains.py --block $(PARTITION) $(PARTITION_CHAINS) $(PARTITION_FINAL).v 4 \
	  --top $(TOP) $(TOP_CHAINS) $(TOP_FINAL).v $(TOP_SCAN_CHAINS) --tolerance $(SCAN_BALANCE) \
	  2>&1 | tee $(TARGETS_BUILD)/scan.log

# Flat design of both levels at a corner: Liberty, netlists and parasitics
ss_FLAT_LIBS = $(SS_LIB_FILES) $(MACRO_LIBS) $(PLL_SS_LIB)
tt_FLAT_LIBS = $(TT_LIB_FILES) $(MACRO_LIBS) $(PLL_TT_LIB)
ff_FLAT_LIBS = $(FF_LIB_FILES) $(MACRO_LIBS) $(PLL_FF_LIB)
FLAT_ENV = TOP=$(TOP) PARTITION=$(PARTITION) PARTITION_COUNT=$(PARTITION_COUNT) \
  TOP_NETLIST=$(TOP_FINAL).v PARTITION_NETLIST=$(PARTITION_FINAL).v \
  TOP_SPEF=$(TOP_FINAL).spef PARTITION_SPEF=$(PARTITION_FINAL).spef
flat_mode = $(word 1,$(subst -, ,$(1)))
flat_corner = $(word 2,$(subst -, ,$(1)))

# Flat timing in one mode at one corner, such as target-timing-func-ss
#   Hold is judged against the corner's margin in ps, none unless it is set. LISTED_REGISTERS adds the worst paths
#   into and out of the registers named.
TIMING_SCENES = func-ss func-ff shift-ss shift-ff
ff_HOLD_MARGIN = 10

target-timing-%: $(PARTITION_FINAL).odb $(TOP_FINAL).odb
	@mkdir -p $(TARGETS_BUILD)
	$(FLAT_ENV) MODE=$(call flat_mode,$*) CORNER=$(call flat_corner,$*) HOLD_MARGIN=$($(call flat_corner,$*)_HOLD_MARGIN) \
	  LISTED_REGISTERS="$(LISTED_REGISTERS)" \
	  LIB_FILES="$($(call flat_corner,$*)_FLAT_LIBS)" SDC_FILE=constraints/$(TOP)_$(call flat_mode,$*).sdc \
	  REPORT_FILE=$(TARGETS_BUILD)/timing_$*.rpt \
	  $(TIMER) $(TARGET_SCRIPTS)/flat_timing.tcl 2>&1 | tee $(TARGETS_BUILD)/timing_$*.log

target-timing: $(TIMING_SCENES:%=target-timing-%)

# FEC and client ports against the forwarded clocks at their pins, at one corner
#   The budgets are the neighbours' side of the port budgets, counted from the clk_fec and clk_dm pins.
FORWARDED_CORNERS = ss tt ff
FEC_INPUT_DELAY = 450
DM_OUTPUT_DELAY = 400

target-timing-ports-%: $(PARTITION_FINAL).odb $(TOP_FINAL).odb
	@mkdir -p $(TARGETS_BUILD)
	$(FLAT_ENV) MODE=func CORNER=$* LIB_FILES="$($*_FLAT_LIBS)" SDC_FILE=constraints/$(TOP)_func.sdc \
	  FEC_INPUT_DELAY=$(FEC_INPUT_DELAY) DM_OUTPUT_DELAY=$(DM_OUTPUT_DELAY) REPORT_FILE=$(TARGETS_BUILD)/ports_$*.rpt \
	  $(TIMER) $(TARGET_SCRIPTS)/forwarded_clocks.tcl 2>&1 | tee $(TARGETS_BUILD)/ports_$*.log

target-timing-ports: $(FORWARDED_CORNERS:%=target-timing-ports-%)

# Clock insertion and skew of the core clock, flat, at one corner
#   OTHER_CLOCKS adds the skew of more clocks, and LISTED_REGISTERS lists registers with their clock's arrival.
CLOCK_CORNERS = ss tt ff
OTHER_CLOCKS = clk_reg

target-clock-%: $(PARTITION_FINAL).odb $(TOP_FINAL).odb
	@mkdir -p $(TARGETS_BUILD)
	$(FLAT_ENV) MODE=func CORNER=$* LIB_FILES="$($*_FLAT_LIBS)" SDC_FILE=constraints/$(TOP)_func.sdc \
	  CLOCK=clk_core CLOCK_SOURCE=u_pll/clk_out INSERTION_LIMIT=$(INSERTION_LIMIT) SKEW_LIMIT=$(SKEW_LIMIT) \
	  OTHER_CLOCKS="$(OTHER_CLOCKS)" LISTED_REGISTERS="$(LISTED_REGISTERS)" \
	  $(TIMER) $(TARGET_SCRIPTS)/clock_tree.tcl 2>&1 | tee $(TARGETS_BUILD)/clock_$*.log

target-clock: $(CLOCK_CORNERS:%=target-clock-%)

# Idle standard-cell power against full load, from the workload's simulated activity of the routed netlists at
# the bench's period of the grade
POWER_BUILD = $(TARGETS_BUILD)/power
POWER_LIBS = $(TT_LIB_FILES)
POWER_MACRO_MASTERS = $(SRAM_MACROS) dm_pll
POWER_ANNOTATED = 90
POWER_BENCH = tb/dm_tb.sv
POWER_ENV = TOP=$(TOP) PARTITION=$(PARTITION) PARTITION_COUNT=$(PARTITION_COUNT) \
  FULL_ACTIVITY=$(POWER_BUILD)/full.saif IDLE_ACTIVITY=$(POWER_BUILD)/idle.saif LEAST_ANNOTATED=$(POWER_ANNOTATED) \
  MACRO_MASTERS="$(POWER_MACRO_MASTERS) $(PARTITION)"

target-power: $(PARTITION_FINAL).odb $(TOP_FINAL).odb
	@mkdir -p $(POWER_BUILD)
	PIN_CPUS=$(PIN_CPUS) THREADS=$(TARGET_THREADS) TOP_NETLIST=$(TOP_FINAL).v PARTITION_NETLIST=$(PARTITION_FINAL).v \
	  BENCH_FILE=$(POWER_BENCH) BENCH_PLUSARGS=+period_ns=$(BENCH_PERIOD_NS) \
	  LIB_FILES="$(POWER_LIBS)" MACRO_MASTERS="$(POWER_MACRO_MASTERS)" \
	  $(TARGET_SCRIPTS)/activity.sh $(POWER_BUILD) 2>&1 | tee $(POWER_BUILD)/activity.log
	$(POWER_ENV) LEVEL=partition DESIGN=$(PARTITION) SCOPE=dm_power_tb/bench/dut/u_partition0 NETLIST=$(PARTITION_FINAL).v \
	  SPEF=$(PARTITION_FINAL).spef LIB_FILES="$(POWER_LIBS) $(MACRO_LIBS)" RESULT_FILE=$(POWER_BUILD)/partition.power \
	  REPORT_FILE=$(POWER_BUILD)/partition_power.rpt $(TIMER) $(TARGET_SCRIPTS)/level_power.tcl \
	  2>&1 | tee $(POWER_BUILD)/partition_power.log
	$(POWER_ENV) LEVEL=top DESIGN=$(TOP) SCOPE=dm_power_tb/bench/dut NETLIST=$(TOP_FINAL).v SPEF=$(TOP_FINAL).spef \
	  LIB_FILES="$(POWER_LIBS) $(MACRO_LIBS) $(PLL_TT_LIB) $(PARTITION_BUILD)/$(PARTITION)_tt.lib" \
	  RESULT_FILE=$(POWER_BUILD)/top.power REPORT_FILE=$(POWER_BUILD)/top_power.rpt \
	  $(TIMER) $(TARGET_SCRIPTS)/level_power.tcl 2>&1 | tee $(POWER_BUILD)/top_power.log
	python3 $(TARGET_SCRIPTS)/idle_power.py --top $(POWER_BUILD)/top.power --partition $(POWER_BUILD)/partition.power \
	  --copies $(PARTITION_COUNT) --limit $(IDLE_POWER_LIMIT) 2>&1 | tee $(TARGETS_BUILD)/power.log

.PHONY: targets target-utilization target-top-floorplan target-slvt target-scan target-timing target-timing-ports \
  target-clock target-power
targets: target-utilization target-top-floorplan target-slvt target-scan target-timing target-timing-ports target-clock \
  target-power
