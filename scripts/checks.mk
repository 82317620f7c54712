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
#   The final netlist is shifted, with the repair and ECO buffers on its scan paths, against the placement's
#   chain list. The partition netlist is the one that the top's partition views were written from.
TOP_SCAN_SHIFT_STAGE ?= 8_finish
PARTITION_SCAN_SHIFT_NETLIST ?= $(PARTITION_BUILD)/$(PARTITION_ABSTRACT_SOURCE).v
PARTITION_CHAIN_LIST ?= $(PARTITION_BUILD)/5_place_scan_chains.txt

# Shift a top netlist (1) through the chains of a list (2), in a work folder (3)
scan_shift_top = tclsh scripts/scan_shift.tcl -top $(TOP) -netlists "$(1) $(PARTITION_SCAN_SHIFT_NETLIST)" \
  -chains $(2) -block_chains "$(PARTITION) $(PARTITION_CHAIN_LIST)" \
  -clock scan_clk -hold "test_mode 1 scan_en 1 rst_core_n 1 rst_reg_n 1" \
  -sources "$(SRAM_MODELS) views/pll/dm_pll_model.sv" -work $(3) 2>&1 | tee $(3).log

scan-shift-top: $(TOP_BUILD)/$(TOP_SCAN_SHIFT_STAGE).odb
	@mkdir -p $(CHECKS_BUILD)
	$(call scan_shift_top,$(TOP_BUILD)/$(TOP_SCAN_SHIFT_STAGE).v,$(TOP_BUILD)/5_place_scan_chains.txt,$(CHECKS_BUILD)/scan_top_$(TOP_SCAN_SHIFT_STAGE))

# Four-state simulation of the RTL from unknown state through both resets and the PLL bring-up
reset_xcheck_sources = tests/reset/dm_reset_xcheck_tb.sv $(sort $(wildcard $(1)/common/*.sv)) \
  $(sort $(wildcard $(1)/partition/*.sv)) $(filter-out $(1)/spine/dm_pll.sv,$(sort $(wildcard $(1)/spine/*.sv))) \
  views/pll/dm_pll_model.sv $(SRAM_MODELS)
RESET_XCHECK_SOURCES = $(call reset_xcheck_sources,rtl) tests/reset/dm_reset_xcheck_probes.sv

reset-xcheck:
	@mkdir -p $(CHECKS_BUILD)
	tclsh scripts/reset_xcheck.tcl -work $(CHECKS_BUILD)/reset -sources "$(RESET_XCHECK_SOURCES)" \
	  2>&1 | tee $(CHECKS_BUILD)/reset_xcheck.log

# Length of every partition core reset inside the top, asserted in the bench's core reset run, in the
# four-state simulator, whose build takes seconds where the two-state one takes minutes
reset-length:
	@mkdir -p $(CHECKS_BUILD)
	BENCH_BUILD=$(abspath $(CHECKS_BUILD))/bench tb/run.sh --four-state core_reset 2>&1 | tee $(CHECKS_BUILD)/reset_length.log

.PHONY: scan-shift-partition scan-shift-top reset-xcheck reset-length checks
checks: scan-shift-partition scan-shift-top reset-xcheck reset-length

# Release 1.1: the same checks on the changed top
#   The variables name the ECO's final netlist, its chain list and the patched RTL, so that the checks can be
#   pointed at other files, such as the 1.0 top's, without a change to the 1.0 checks.
REALIGN_LAYOUT ?= $(BUILD)/eco/top
REALIGN_FINAL ?= $(REALIGN_LAYOUT)/8_finish
REALIGN_CHAIN_LIST ?= $(REALIGN_LAYOUT)/scan_chains.txt
REALIGN_SOURCE ?= $(BUILD)/eco/source
REALIGN_RTL ?= $(REALIGN_SOURCE)/rtl
REALIGN_ID ?= 444D0101
REALIGN_CHECKS_BUILD = $(BUILD)/checks_realign
REALIGN_RESET_SOURCES = $(call reset_xcheck_sources,$(REALIGN_RTL)) tests/reset/dm_reset_xcheck_probes.sv \
  tests/reset/dm_reset_realign_probes.sv

# Scan shift through every chain at its new length
scan-shift-realign: $(REALIGN_FINAL).odb
	@mkdir -p $(REALIGN_CHECKS_BUILD)
	$(call scan_shift_top,$(REALIGN_FINAL).v,$(REALIGN_CHAIN_LIST),$(REALIGN_CHECKS_BUILD)/scan_top)

# Four-state reset simulation of the patched RTL, with ERROR read at once after each register reset
reset-xcheck-realign: $(if $(filter $(REALIGN_SOURCE)/rtl,$(REALIGN_RTL)),$(REALIGN_SOURCE)/applied)
	@mkdir -p $(REALIGN_CHECKS_BUILD)
	tclsh scripts/reset_xcheck.tcl -work $(REALIGN_CHECKS_BUILD)/reset -sources "$(REALIGN_RESET_SOURCES)" \
	  -plusargs +expected_id=$(REALIGN_ID) 2>&1 | tee $(REALIGN_CHECKS_BUILD)/reset_xcheck.log

# The same bench on the changed top's final netlist from all ones, from all zeros, and with the core's realignment
# registers high and the rest unknown
#   The kit's flip-flops store the complement of their output, so all ones starts every register low and all zeros
#   starts every register high. Neither start holds a realignment request from power-up: with every register high,
#   the PLL control's bypass passes clk_ref to the core until the register reset clears it, and the core reset then
#   clears the request. The third start keeps the core clock stopped with the request high, which the register port
#   must ignore while the core is in reset.
#   REALIGN_ONES_NETLIST can name another netlist of the changed top, such as the patched RTL's synthesis, which
#   make then builds in place of the final layout.
REALIGN_ONES_NETLIST ?= $(REALIGN_FINAL).v
REALIGN_HIGH_REGISTERS = u_realign_sender.request u_realign_sender.pending
REALIGN_ONES_SOURCES = tests/reset/dm_reset_xcheck_tb.sv views/pll/dm_pll_model.sv $(SRAM_MODELS)

reset-ones-realign: $(if $(filter $(REALIGN_FINAL).v,$(REALIGN_ONES_NETLIST)),$(REALIGN_FINAL).odb,$(REALIGN_ONES_NETLIST))
	@mkdir -p $(REALIGN_CHECKS_BUILD)
	tclsh scripts/reset_xcheck.tcl -work $(REALIGN_CHECKS_BUILD)/reset_ones -start ones -design $(TOP) \
	  -netlists "$(REALIGN_ONES_NETLIST) $(PARTITION_SCAN_SHIFT_NETLIST)" \
	  -sources "$(REALIGN_ONES_SOURCES)" \
	  -plusargs +expected_id=$(REALIGN_ID) 2>&1 | tee $(REALIGN_CHECKS_BUILD)/reset_ones.log
	tclsh scripts/reset_xcheck.tcl -work $(REALIGN_CHECKS_BUILD)/reset_zeros -start zeros -design $(TOP) \
	  -netlists "$(REALIGN_ONES_NETLIST) $(PARTITION_SCAN_SHIFT_NETLIST)" -sources "$(REALIGN_ONES_SOURCES)" \
	  -plusargs +expected_id=$(REALIGN_ID) 2>&1 | tee $(REALIGN_CHECKS_BUILD)/reset_zeros.log
	tclsh scripts/reset_xcheck.tcl -work $(REALIGN_CHECKS_BUILD)/reset_request_high -high "$(REALIGN_HIGH_REGISTERS)" \
	  -netlists "$(REALIGN_ONES_NETLIST) $(PARTITION_SCAN_SHIFT_NETLIST)" -sources "$(REALIGN_ONES_SOURCES)" \
	  -plusargs +expected_id=$(REALIGN_ID) 2>&1 | tee $(REALIGN_CHECKS_BUILD)/reset_request_high.log

# Length of every partition core reset, in the patched bench's core reset run on the patched RTL
reset-length-realign: $(REALIGN_SOURCE)/applied
	@mkdir -p $(REALIGN_CHECKS_BUILD)
	SIMULATE=$(abspath $(SIMULATE)) BENCH_BUILD=$(abspath $(REALIGN_CHECKS_BUILD))/bench \
	  $(REALIGN_SOURCE)/tb/run.sh --four-state core_reset \
	  2>&1 | tee $(REALIGN_CHECKS_BUILD)/reset_length.log

.PHONY: scan-shift-realign reset-xcheck-realign reset-ones-realign reset-length-realign checks-realign
checks-realign: scan-shift-realign reset-xcheck-realign reset-ones-realign reset-length-realign
