# Spare cells of both levels

SPARES_BUILD = $(BUILD)/spares
SPARES_SCRIPTS = scripts/spares
SPARES_SOURCES = $(SPARES_SCRIPTS)/check.py $(SPARES_SCRIPTS)/layout.py

# Stage whose DEF is judged; SPARES_STAGE=5_place judges the placement
SPARES_STAGE ?= 8_finish

# DEF and LEF files of each level, with the PLL's halo at the top
partition_SPARES_DEF = $(PARTITION_BUILD)/$(SPARES_STAGE).def
top_SPARES_DEF = $(TOP_BUILD)/$(SPARES_STAGE).def
partition_SPARES_ARGUMENTS = --lef $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
top_SPARES_ARGUMENTS = --lef $(TECH_LEF) $(SC_LEF) $(TOP_BLOCK_LEFS) --pll-instance u_pll --pll-halo $(TOP_PLL_HALO)

# Share, coverage and register reach of a level's spares, and its spare list, from the DEF that the stage
# wrote beside its database; a failing check leaves no list behind
spares_check = python3 $(SPARES_SCRIPTS)/check.py --level $(1) --def $(2) $($(1)_SPARES_ARGUMENTS) --csv $(3) \
  2>&1 | tee $(basename $(3)).log

$(SPARES_BUILD)/$(PARTITION)_%.csv: $(PARTITION_BUILD)/%.odb $(SPARES_SOURCES)
	@mkdir -p $(@D)
	$(call spares_check,partition,$(PARTITION_BUILD)/$*.def,$@)

$(SPARES_BUILD)/$(TOP)_%.csv: $(TOP_BUILD)/%.odb $(SPARES_SOURCES)
	@mkdir -p $(@D)
	$(call spares_check,top,$(TOP_BUILD)/$*.def,$@)

spares-partition: $(SPARES_BUILD)/$(PARTITION)_$(SPARES_STAGE).csv
spares-top: $(SPARES_BUILD)/$(TOP)_$(SPARES_STAGE).csv

# Spare lists of the final layouts, for the hand-off
PARTITION_SPARE_LIST = $(SPARES_BUILD)/$(PARTITION)_8_finish.csv
TOP_SPARE_LIST = $(SPARES_BUILD)/$(TOP)_8_finish.csv

# The check on a copy of a level's DEF without one spare group, which must fail the check named
#   SPARES_FAULT_GROUP picks the group, by default the logic group whose loss is worst. Two cases are
#   kept: with no arguments the partition must fail coverage, and with SPARES_FAULT_LEVEL=top
#   SPARES_FAULT_GROUP=f04 SPARES_FAULT_CHECK=registers the top without its clk_ref flip-flop group
#   must fail the register check. The flow numbers the groups, so the group table of the check's log
#   gives each group's clock.
SPARES_FAULT_LEVEL ?= partition
SPARES_FAULT_GROUP ?=
SPARES_FAULT_CHECK ?= coverage
SPARES_FAULT_BUILD = $(SPARES_BUILD)/fault_$(SPARES_FAULT_LEVEL)

spares-fault: $(subst .def,.odb,$($(SPARES_FAULT_LEVEL)_SPARES_DEF))
	@mkdir -p $(SPARES_FAULT_BUILD)
	python3 $(SPARES_SCRIPTS)/fault.py --level $(SPARES_FAULT_LEVEL) --def $($(SPARES_FAULT_LEVEL)_SPARES_DEF) \
	  $($(SPARES_FAULT_LEVEL)_SPARES_ARGUMENTS) $(if $(SPARES_FAULT_GROUP),--group $(SPARES_FAULT_GROUP)) \
	  --expect $(SPARES_FAULT_CHECK) --work $(SPARES_FAULT_BUILD) 2>&1 | tee $(SPARES_FAULT_BUILD)/fault.log

.PHONY: spares-partition spares-top spares-fault
