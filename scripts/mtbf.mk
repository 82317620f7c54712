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
