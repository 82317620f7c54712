# PLL grade test

GRADE_BUILD = $(BUILD)/grade
GRADE_TIME_LIMIT ?= 600
GRADE_RUN = SIMULATE=$(SIMULATE) tclsh tests/grade/run_grade.tcl -time_limit $(GRADE_TIME_LIMIT)

# RTL run, or with GRADE_RTL_FAULT=NAME a faulty copy of the RTL in the build folder, which must fail
#   Each fault is a patch in tests/grade/faults and must fail at the check named beside it, so a copy that
#   fails for another reason, such as a patch that no longer applies or a build error, fails the target.
GRADE_RTL_FAULT ?=
GRADE_FAULTS = reg_reset fb_div_write fb_div_apply
reg_reset_GRADE_CHECK = PLL_CTRL in the first access after rst_reg_n
fb_div_write_GRADE_CHECK = PLL_CTRL after writing 00052801
fb_div_apply_GRADE_CHECK = grade bring-up: fb_div 40: clk_fec .* 0\.8000 ns
GRADE_FAULT_BUILD = $(GRADE_BUILD)/fault_$(GRADE_RTL_FAULT)

.PHONY: grade-pll grade-pll-faults grade-pll-gates
ifeq ($(GRADE_RTL_FAULT),)
grade-pll:
	@mkdir -p $(GRADE_BUILD)
	$(GRADE_RUN) -work $(GRADE_BUILD)/rtl -rtl rtl 2>&1 | tee $(GRADE_BUILD)/rtl.log
else
grade-pll:
	@[ -f tests/grade/faults/$(GRADE_RTL_FAULT).patch ] || { echo "GRADE PLL FAIL: no fault $(GRADE_RTL_FAULT)"; exit 1; }
	rm -rf $(GRADE_FAULT_BUILD)
	mkdir -p $(GRADE_FAULT_BUILD)
	cp -r rtl $(GRADE_FAULT_BUILD)/rtl
	patch -d $(GRADE_FAULT_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch < tests/grade/faults/$(GRADE_RTL_FAULT).patch
	$(GRADE_RUN) -work $(GRADE_FAULT_BUILD)/run -rtl $(GRADE_FAULT_BUILD)/rtl \
	  -expect_fail '$($(GRADE_RTL_FAULT)_GRADE_CHECK)' 2>&1 | tee $(GRADE_FAULT_BUILD)/run.log
endif

# Every fault in turn
grade-pll-faults:
	$(foreach fault,$(GRADE_FAULTS),$(MAKE) --no-print-directory grade-pll GRADE_RTL_FAULT=$(fault) &&) true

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
