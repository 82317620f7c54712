# Own simulation checks

SIMULATE ?= tools/simulate.sh
export SIMULATE
CHECKS_BUILD = $(BUILD)/checks
SRAM_MODELS = $(sort $(wildcard views/sram/*.sv))

# Scan shift through every chain of the partition
#   The chains are stitched at placement and later stages keep them, so a later netlist is checked
#   against the placement's chain list. SCAN_SHIFT_STAGE=5_place checks the placed netlist.
SCAN_SHIFT_STAGE ?= 8_finish

scan-shift-partition: $(PARTITION_BUILD)/$(SCAN_SHIFT_STAGE).odb
	@mkdir -p $(CHECKS_BUILD)
	tclsh scripts/scan_shift.tcl -top $(PARTITION) -netlists $(PARTITION_BUILD)/$(SCAN_SHIFT_STAGE).v \
	  -chains $(PARTITION_BUILD)/5_place_scan_chains.txt -clock clk_core -hold "test_mode 1 scan_en 1 rst_core_n 1" \
	  -sources "$(SRAM_MODELS)" -work $(CHECKS_BUILD)/scan_partition_$(SCAN_SHIFT_STAGE) \
	  2>&1 | tee $(CHECKS_BUILD)/scan_partition_$(SCAN_SHIFT_STAGE).log

# Scan shift through every chain of the top, on into the partitions' chains
#   The final netlist is shifted, with the repair buffers on its scan paths, against the placement's chain list.
#   The partition netlist is the one that the top's partition views were written from.
TOP_SCAN_SHIFT_STAGE ?= 8_finish
PARTITION_SCAN_SHIFT_NETLIST ?= $(PARTITION_BUILD)/$(PARTITION_ABSTRACT_SOURCE).v
PARTITION_CHAIN_LIST ?= $(PARTITION_BUILD)/5_place_scan_chains.txt

scan-shift-top: $(TOP_BUILD)/$(TOP_SCAN_SHIFT_STAGE).odb
	@mkdir -p $(CHECKS_BUILD)
	tclsh scripts/scan_shift.tcl -top $(TOP) -netlists "$(TOP_BUILD)/$(TOP_SCAN_SHIFT_STAGE).v $(PARTITION_SCAN_SHIFT_NETLIST)" \
	  -chains $(TOP_BUILD)/5_place_scan_chains.txt -block_chains "$(PARTITION) $(PARTITION_CHAIN_LIST)" \
	  -clock scan_clk -hold "test_mode 1 scan_en 1 rst_core_n 1 rst_reg_n 1" \
	  -sources "$(SRAM_MODELS) views/pll/dm_pll_model.sv" -work $(CHECKS_BUILD)/scan_top_$(TOP_SCAN_SHIFT_STAGE) \
	  2>&1 | tee $(CHECKS_BUILD)/scan_top_$(TOP_SCAN_SHIFT_STAGE).log

# Four-state simulation of the RTL from unknown state through both resets and the PLL bring-up, with ERROR and ID
# read at once after each register reset
RESET_XCHECK_SOURCES = tests/reset/dm_reset_xcheck_tb.sv $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/partition/*.sv)) $(filter-out rtl/spine/dm_pll.sv,$(sort $(wildcard rtl/spine/*.sv))) \
  views/pll/dm_pll_model.sv $(SRAM_MODELS) tests/reset/dm_reset_xcheck_probes.sv

reset-xcheck:
	@mkdir -p $(CHECKS_BUILD)
	tclsh scripts/reset_xcheck.tcl -work $(CHECKS_BUILD)/reset -sources "$(RESET_XCHECK_SOURCES)" \
	  2>&1 | tee $(CHECKS_BUILD)/reset_xcheck.log

# The same bench on the top's final netlist from all ones, from all zeros, and with the core's realignment
# registers high and the rest unknown
#   The kit's flip-flops store the complement of their output, so all ones starts every register low and all zeros
#   starts every register high. Neither start holds a realignment request from power-up: with every register high,
#   the PLL control's bypass passes clk_ref to the core until the register reset clears it, and the core reset then
#   clears the request. The third start keeps the core clock stopped with the request high, which the register port
#   must ignore while the core is in reset.
#   RESET_ONES_NETLIST can name another netlist of the top, such as a fault build's synthesis (below), which make
#   then builds in place of the final layout.
RESET_ONES_NETLIST ?= $(TOP_BUILD)/8_finish.v
RESET_HIGH_REGISTERS = u_realign_sender.request u_realign_sender.pending
RESET_ONES_SOURCES = tests/reset/dm_reset_xcheck_tb.sv views/pll/dm_pll_model.sv $(SRAM_MODELS)
reset_ones_run = tclsh scripts/reset_xcheck.tcl -work $(CHECKS_BUILD)/$(1) $(2) \
  -netlists "$(RESET_ONES_NETLIST) $(PARTITION_SCAN_SHIFT_NETLIST)" -sources "$(RESET_ONES_SOURCES)" \
  2>&1 | tee $(CHECKS_BUILD)/$(1).log

reset-ones: $(if $(filter $(TOP_BUILD)/8_finish.v,$(RESET_ONES_NETLIST)),$(TOP_BUILD)/8_finish.odb,$(RESET_ONES_NETLIST))
	@mkdir -p $(CHECKS_BUILD)
	$(call reset_ones_run,reset_ones,-start ones -design $(TOP))
	$(call reset_ones_run,reset_zeros,-start zeros -design $(TOP))
	$(call reset_ones_run,reset_request_high,-high "$(RESET_HIGH_REGISTERS)")

# Length of every partition core reset inside the top, asserted in the bench's core reset run at the grade's
# period, in the four-state simulator, whose build takes seconds where the two-state one takes minutes
BENCH_PERIOD_NS = 0.8

reset-length:
	@mkdir -p $(CHECKS_BUILD)
	BENCH_BUILD=$(abspath $(CHECKS_BUILD))/bench tb/run.sh --four-state core_reset +period_ns=$(BENCH_PERIOD_NS) \
	  2>&1 | tee $(CHECKS_BUILD)/reset_length.log

# Identification tie pairs of a netlist of the top against the register port's ID
#   Each bit needs one tie-high and one tie-low cell, the bit's logic on the cell of its value and the
#   other cell present with its output open, so that a revision change is a change of metal alone.
#   The final netlist is checked by default; ID_TIES_NETLIST=$(SYNTH_TOP)/$(TOP).v checks the synthesis.
ID_TIES_NETLIST ?= $(TOP_BUILD)/8_finish.v
ID_TIES_RTL ?= rtl/spine/dm_reg_port.sv

id-ties: $(ID_TIES_NETLIST)
	@mkdir -p $(CHECKS_BUILD)
	python3 scripts/id_ties.py $(ID_TIES_NETLIST) --rtl $(ID_TIES_RTL) 2>&1 | tee $(CHECKS_BUILD)/id_ties.log

.PHONY: scan-shift-partition scan-shift-top reset-xcheck reset-ones reset-length checks
.PHONY: id-ties
checks: scan-shift-partition scan-shift-top reset-xcheck reset-ones reset-length id-ties

# Synthesis of a faulty copy of the top's RTL, for seeing a check fail on a bad input
#   FAULT_PATCH is applied to a copy of rtl/ in FAULT_BUILD, which the top's synthesis then reads. The default
#   patch takes the core-in-reset mask out of the register port's realignment path, which make reset-ones
#   must find in its third run:
#     make fault-synth
#     make reset-ones RESET_ONES_NETLIST=build/fault/synth/vitoria_dm.v CHECKS_BUILD=build/fault/checks
FAULT_BUILD ?= $(BUILD)/fault
FAULT_PATCH ?= tests/reset/core_in_reset_fault.patch
FAULT_RTL = $(patsubst rtl/%,$(FAULT_BUILD)/rtl/%,$(TOP_RTL))

$(FAULT_BUILD)/synth/$(TOP).v: $(FAULT_PATCH) $(TOP_RTL) $(TOP_BLOCK_LEFS) $(TOP_BLOCK_LIBS)
	rm -rf $(FAULT_BUILD)/rtl $(@D)
	mkdir -p $(@D)
	cp -r rtl $(FAULT_BUILD)/
	patch -d $(FAULT_BUILD) -p1 --fuzz=0 --no-backup-if-mismatch --batch < $(FAULT_PATCH)
	$(TOP_ENV) SYNTH_DIR=$(@D) RTL_FILES="$(FAULT_RTL)" DESIGN_PARAMETERS="" \
	  $(SYNTHESIS) 2>&1 | tee $(@D)/synth.log

.PHONY: fault-synth
fault-synth: $(FAULT_BUILD)/synth/$(TOP).v
