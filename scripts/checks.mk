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

scan-shift-top: $(TOP_BUILD)/$(TOP_SCAN_SHIFT_STAGE).odb
	@mkdir -p $(CHECKS_BUILD)
	tclsh scripts/scan_shift.tcl -top $(TOP) \
	  -netlists "$(TOP_BUILD)/$(TOP_SCAN_SHIFT_STAGE).v $(PARTITION_SCAN_SHIFT_NETLIST)" \
	  -chains $(TOP_BUILD)/5_place_scan_chains.txt -block_chains "$(PARTITION) $(PARTITION_CHAIN_LIST)" \
	  -clock scan_clk -hold "test_mode 1 scan_en 1 rst_core_n 1 rst_reg_n 1" \
	  -sources "$(SRAM_MODELS) views/pll/dm_pll_model.sv" -work $(CHECKS_BUILD)/scan_top_$(TOP_SCAN_SHIFT_STAGE) \
	  2>&1 | tee $(CHECKS_BUILD)/scan_top_$(TOP_SCAN_SHIFT_STAGE).log

# Four-state simulation of the RTL from unknown state through both resets and the PLL bring-up
RESET_XCHECK_SOURCES = tests/reset/dm_reset_xcheck_tb.sv $(sort $(wildcard rtl/common/*.sv)) \
  $(sort $(wildcard rtl/partition/*.sv)) $(filter-out rtl/spine/dm_pll.sv,$(sort $(wildcard rtl/spine/*.sv))) \
  views/pll/dm_pll_model.sv $(SRAM_MODELS)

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
