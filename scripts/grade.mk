# PLL grade test

GRADE_BUILD = $(BUILD)/grade
GRADE_TIME_LIMIT ?= 600
GRADE_RUN = SIMULATE=$(SIMULATE) tclsh tests/grade/run_grade.tcl -time_limit $(GRADE_TIME_LIMIT)

.PHONY: grade-pll grade-pll-gates
grade-pll:
	@mkdir -p $(GRADE_BUILD)
	$(GRADE_RUN) -work $(GRADE_BUILD)/rtl -rtl rtl 2>&1 | tee $(GRADE_BUILD)/rtl.log

# Final netlists of the top and the partition, with the kit's cell models
#   Other netlists of both levels can be named, such as those of a release build.
GRADE_TOP_NETLIST ?= $(TOP_BUILD)/8_finish.v
GRADE_PARTITION_NETLIST ?= $(PARTITION_BUILD)/8_finish.v
GRADE_NETLIST_INPUTS = $(if $(filter $(TOP_BUILD)/8_finish.v,$(GRADE_TOP_NETLIST)),$(TOP_BUILD)/8_finish.odb,$(GRADE_TOP_NETLIST)) \
  $(if $(filter $(PARTITION_BUILD)/8_finish.v,$(GRADE_PARTITION_NETLIST)),$(PARTITION_BUILD)/8_finish.odb,$(GRADE_PARTITION_NETLIST))

grade-pll-gates: $(GRADE_NETLIST_INPUTS)
	@mkdir -p $(GRADE_BUILD)
	$(GRADE_RUN) -work $(GRADE_BUILD)/gates -netlists "$(GRADE_TOP_NETLIST) $(GRADE_PARTITION_NETLIST)" \
	  2>&1 | tee $(GRADE_BUILD)/gates.log
