# Synchronizer MTBF and the own static drop estimate

MTBF_BUILD = $(BUILD)/mtbf
MTBF_SCRIPTS = scripts/mtbf
MTBF_THREADS ?= 3
MTBF_CELL ?= DFFHQNx1_ASAP7_75t_R
MTBF_CORNER = SS
MTBF_CELL_NETLIST = $(PDK_ROOT)/asap7/netlist/asap7sc7p5t_28_R.sp
MTBF_MODELS = $(PDK_ROOT)/asap7/models
MTBF_CLOCK = clk_core
MTBF_PERIODS = 0.8 1.0
MTBF_RATES = $(MTBF_SCRIPTS)/rates.toml

# Metastability of the stage cell from the kit's transistor models
$(MTBF_BUILD)/$(MTBF_CELL)/flop.json: $(MTBF_SCRIPTS)/characterize.py
	@mkdir -p $(MTBF_BUILD)
	python3 $(MTBF_SCRIPTS)/characterize.py --cell $(MTBF_CELL) --netlist $(MTBF_CELL_NETLIST) --models $(MTBF_MODELS) \
	  --corner $(MTBF_CORNER) --jobs $(MTBF_THREADS) --out $(MTBF_BUILD)/$(MTBF_CELL) 2>&1 | tee $(MTBF_BUILD)/characterize.log
	@test -s $@

# Stage-to-stage timing of every synchronizer into the clock, at the slow corner on the final layout
$(MTBF_BUILD)/resolution.rpt: $(MTBF_SCRIPTS)/resolution.tcl $(TOP_FINAL).odb
	@mkdir -p $(MTBF_BUILD)
	LIB_FILES="$(SS_LIB_FILES) $(PLL_SS_LIB) $(PARTITION_SS_LIB)" NETLIST=$(TOP_FINAL).v SPEF=$(TOP_FINAL).spef \
	  SDC_FILE=$(TOP_SDC) TOP=$(TOP) CLOCK=$(MTBF_CLOCK) REPORT=$@.tmp \
	  $(TIMER) $(MTBF_SCRIPTS)/resolution.tcl 2>&1 | tee $(MTBF_BUILD)/resolution.log
	@mv $@.tmp $@

# MTBF table; it stops on a figure that is missing or that it can't read
.PHONY: mtbf
mtbf: $(MTBF_BUILD)/$(MTBF_CELL)/flop.json $(MTBF_BUILD)/resolution.rpt
	python3 $(MTBF_SCRIPTS)/mtbf_table.py --flop $(MTBF_BUILD)/$(MTBF_CELL)/flop.json \
	  --timing $(MTBF_BUILD)/resolution.rpt --rates $(MTBF_RATES) --cell $(MTBF_CELL) \
	  --periods $(MTBF_PERIODS) --out $(MTBF_BUILD)/mtbf.rst 2>&1 | tee $(MTBF_BUILD)/mtbf.log; \
	  exit $${PIPESTATUS[0]}

# Own static drop estimate at the grade's clock, a scaling of sign-off's drop by the ratio of total currents
IR_ESTIMATE_BUILD = $(BUILD)/ir_estimate

.PHONY: ir-estimate
ir-estimate:
	@mkdir -p $(IR_ESTIMATE_BUILD)
	python3 scripts/ir_estimate/scale_drop.py --baseline scripts/ir_estimate/baseline.toml \
	  --out $(IR_ESTIMATE_BUILD)/estimate.rst 2>&1 | tee $(IR_ESTIMATE_BUILD)/estimate.log; exit $${PIPESTATUS[0]}

# Own static drop solve on the final layouts at the grade's clock, the macros drawing the grade's figures
IR_ESTIMATE_SRAM_W = fakeram_256x128 0.002 fakeram7_64x256 0.00175 fakeram_256x64 0.001125
IR_ESTIMATE_PLL_W = 0.0035
IR_ESTIMATE_PARTITION_W ?=
IR_ESTIMATE_ACTIVITY ?=
IR_SOLVE_ENV = TECH_LEF=$(TECH_LEF) SDC_FILE=$(1) OUT_DIR=$(IR_ESTIMATE_BUILD)/$(2) ACTIVITY=$(IR_ESTIMATE_ACTIVITY)

.PHONY: ir-solve-partition ir-solve-top
ir-solve-partition: $(PARTITION_FINAL).odb
	@mkdir -p $(IR_ESTIMATE_BUILD)/partition
	$(call IR_SOLVE_ENV,$(PARTITION_SDC),partition) LEFS="$(SC_LEF) $(MACRO_LEFS)" \
	  LIB_FILES="$(TT_LIB_FILES) $(MACRO_LIBS)" DB=$(PARTITION_FINAL).odb SPEF=$(PARTITION_FINAL).spef NETS="VDD VSS" \
	  INSTANCE_POWERS="$(IR_ESTIMATE_SRAM_W)" \
	  $(LAYOUT) scripts/ir_estimate/drop.tcl 2>&1 | tee $(IR_ESTIMATE_BUILD)/partition/drop.log; exit $${PIPESTATUS[0]}

ir-solve-top: $(TOP_FINAL).odb
	@test -n "$(IR_ESTIMATE_PARTITION_W)" || { echo "IR ESTIMATE FAIL: IR_ESTIMATE_PARTITION_W, the partition's power from its own solve, is not set"; exit 1; }
	@mkdir -p $(IR_ESTIMATE_BUILD)/top
	for net in VDD VSS VDD_PLL; do \
	  python3 scripts/ir_estimate/sources.py signoff/$(TOP).toml $$net $$([ $$net = VSS ] && echo 0 || echo 0.7) 2 \
	    $(IR_ESTIMATE_BUILD)/top/$$net.vsrc || exit 1; \
	done
	$(call IR_SOLVE_ENV,$(TOP_SDC),top) LEFS="$(SC_LEF) $(TOP_BLOCK_LEFS)" \
	  LIB_FILES="$(TT_LIB_FILES) $(PLL_TT_LIB) $(PARTITION_SS_LIB)" DB=$(TOP_FINAL).odb SPEF=$(TOP_FINAL).spef \
	  NETS="VDD VSS VDD_PLL" INSTANCE_POWERS="$(PARTITION) $(IR_ESTIMATE_PARTITION_W) dm_pll $(IR_ESTIMATE_PLL_W)" \
	  $(LAYOUT) scripts/ir_estimate/drop.tcl 2>&1 | tee $(IR_ESTIMATE_BUILD)/top/drop.log; exit $${PIPESTATUS[0]}
