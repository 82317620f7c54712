# Metal-only ECOs on a level's final routed database
#   make eco-NAME applies eco/NAME/metal.tcl to the final database of its level in $(BUILD)/eco/NAME/layout and
#   writes the DEF, netlist, GDS and parasitics there, with eco_summary.txt. make eco-checks-NAME runs the scan
#   shift and four-state reset checks on the result. The base is each level's final layout; ECO_BASE_DEPENDS=
#   (empty) takes it as it stands, without asking make to bring it up to date.

METAL_ECOS = id_01ff error3 result open_chain
id_01ff_ECO_LEVEL = top
error3_ECO_LEVEL = top
result_ECO_LEVEL = partition
open_chain_ECO_LEVEL = partition

# Plus-arguments of the reset bench, where the ECO changes what the bench must read
id_01ff_ECO_RESET_PLUSARGS = +expected_id=444D01FF

ECO_BUILD = $(BUILD)/eco
METAL_ECO_SCRIPTS = flow/common/metal_eco.tcl flow/common/metal_eco_patch.tcl flow/common/eco.tcl \
  flow/common/extract.tcl flow/common/merge_gds.py flow/common/setup.tcl scripts/eco.mk
ECO_HOLD_SPARES = spare_*_buf_*
ECO_HOLD_ROUNDS = 3

# Levels: the base, the layout and extraction settings, the supplies and the GDS merge
ECO_top_BASE = $(TOP_BUILD)
ECO_top_DESIGN = $(TOP)
ECO_top_ENV = $(TOP_BACKEND_ENV) LEVEL_FLOW=flow/top ECO_SCENES="ss ff shift_ss shift_ff" \
  ECO_SUPPLY_NETS="VDD VSS VDD_PLL"
ECO_top_OPEN_ENV = $(TOP_OPEN_ENV)
ECO_top_LEFS = $(TOP_ABSOLUTE_LEFS)
ECO_top_CELL_GDS = $(CELL_GDS) $(PARTITION_GDS_VIEW)
ECO_top_ALLOW_EMPTY = dm_pll
ECO_top_DEPENDS = $(TOP_BUILD)/8_finish.odb $(PARTITION_GDS_VIEW)

ECO_partition_BASE = $(PARTITION_BUILD)
ECO_partition_DESIGN = $(PARTITION)
ECO_partition_ENV = $(BACKEND_ENV) LEVEL_FLOW=flow/partition ECO_SCENES="ss ff" ECO_SUPPLY_NETS="VDD VSS"
ECO_partition_OPEN_ENV = $(PARTITION_OPEN_ENV)
ECO_partition_LEFS = $(TECH_LEF) $(SC_LEF) $(MACRO_LEFS)
ECO_partition_CELL_GDS = $(CELL_GDS)
ECO_partition_ALLOW_EMPTY = $(GDS_ALLOW_EMPTY)
ECO_partition_DEPENDS = $(PARTITION_BUILD)/8_finish.odb

ECO_BASE_DEPENDS ?= yes

# Scan shift and reset checks of each level, on an ECO's netlist in place of the level's own
#   The chains are those of the base's placement, which a metal-only change keeps.
#   The renames of the ECO are applied to a copy of the list first.
ECO_top_CHAINS = $(TOP_BUILD)/5_place_scan_chains.txt
ECO_partition_CHAINS = $(PARTITION_BUILD)/5_place_scan_chains.txt
eco_scan_top = tclsh scripts/scan_shift.tcl -top $(TOP) -netlists "$(1) $(PARTITION_SCAN_SHIFT_NETLIST)" \
  -chains $(3) -block_chains "$(PARTITION) $(PARTITION_CHAIN_LIST)" \
  -clock scan_clk -hold "test_mode 1 scan_en 1 rst_core_n 1 rst_reg_n 1" \
  -sources "$(SRAM_MODELS) views/pll/dm_pll_model.sv" -work $(2)
eco_scan_partition = tclsh scripts/scan_shift.tcl -top $(PARTITION) -netlists $(1) \
  -chains $(3) -clock clk_core -hold "test_mode 1 scan_en 1 rst_core_n 1" \
  -sources "$(SRAM_MODELS)" -work $(2)
eco_reset_netlists_top = $(1) $(PARTITION_SCAN_SHIFT_NETLIST)
eco_reset_netlists_partition = $(TOP_BUILD)/8_finish.v $(1)

define metal_eco_rules
$(1)_ECO_PATCH ?= eco/$(1)/metal.tcl
$(1)_ECO_DIR = $(ECO_BUILD)/$(1)/layout
$(1)_ECO_OUTPUT = $$($(1)_ECO_DIR)/eco

$$($(1)_ECO_DIR)/eco.sum: FORCE
	$$(call stamp,$$($(1)_ECO_PATCH) $(METAL_ECO_SCRIPTS) $$(ECO_$(2)_BASE)/8_finish.odb,$$(LAYOUT_VERSION) $$(ECO_HOLD_SPARES) $$(ECO_HOLD_ROUNDS) $$(PARTITION_ECO_HOLD_MARGIN) $$(TOP_ECO_HOLD_MARGIN))

# Edit and route, then repair hold on the extracted wires until the changed paths keep the margin, then finish
$$($(1)_ECO_OUTPUT).odb: $$($(1)_ECO_DIR)/eco.sum $$(if $$(ECO_BASE_DEPENDS),$$(ECO_$(2)_DEPENDS))
	@started=$$$$(date +%s); \
	directory=$$($(1)_ECO_DIR); \
	rm -f $$$$directory/eco.odb $$$$directory/eco_hold.*; \
	$$(ECO_$(2)_ENV) RESULTS_DIR=$$$$directory ECO_PASS=edit ECO_OUTPUT=eco_edit ECO_PATCH=$$($(1)_ECO_PATCH) \
	  STAGE_INPUT=$$(ECO_$(2)_BASE)/8_finish.odb ECO_HOLD_SPARES='$$(ECO_HOLD_SPARES)' \
	  ECO_HOLD_ROUNDS=$$(ECO_HOLD_ROUNDS) ECO_ROUND=0 \
	  $$(LAYOUT) flow/common/metal_eco.tcl 2>&1 | tee $$$$directory/eco_edit.log || exit 1; \
	input=$$$$directory/eco_edit; \
	for round in 1 2 3 4; do \
	  $$(ECO_$(2)_OPEN_ENV) LIB_FILES= DEF_FILE=$$$$input.def SPEF_FILE=$$$$input.spef \
	    $$(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee -a $$$$directory/eco_extract.log || exit 1; \
	  $$(ECO_$(2)_ENV) RESULTS_DIR=$$$$directory ECO_PASS=hold ECO_OUTPUT=eco_hold ECO_ROUND=$$$$round \
	    STAGE_INPUT=$$$$input.odb ECO_SPEF=$$$$input.spef ECO_HOLD_SPARES='$$(ECO_HOLD_SPARES)' \
	    ECO_HOLD_ROUNDS=$$(ECO_HOLD_ROUNDS) \
	    $$(LAYOUT) flow/common/metal_eco.tcl 2>&1 | tee $$$$directory/eco_hold_$$$$round.log || exit 1; \
	  [ -f $$$$directory/eco.odb ] && break; \
	  input=$$$$directory/eco_hold; \
	done; \
	[ -f $$$$directory/eco.odb ] || { echo "FAIL eco $(1): no finished layout"; exit 1; }; \
	$$(ECO_$(2)_OPEN_ENV) LIB_FILES= DEF_FILE=$$$$directory/eco.def SPEF_FILE=$$$$directory/eco.spef \
	  $$(OPEN_LAYOUT) flow/common/extract.tcl 2>&1 | tee -a $$$$directory/eco_extract.log || exit 1; \
	$$(PIN) klayout -zz -r flow/common/merge_gds.py -rd tech=$$(KLAYOUT_TECH) -rd lefs="$$(ECO_$(2)_LEFS)" \
	  -rd def_file=$$$$directory/eco.def -rd cell_gds="$$(ECO_$(2)_CELL_GDS)" \
	  -rd allow_empty='$$(ECO_$(2)_ALLOW_EMPTY)' -rd output=$$$$directory/$$(ECO_$(2)_DESIGN).gds \
	  2>&1 | tee $$$$directory/gds.log || exit 1; \
	echo "wall $$$$(( $$$$(date +%s) - started ))" >> $$$$directory/eco_times.txt; \
	tclsh scripts/eco_summary.tcl $$$$directory | tee $$$$directory/eco_summary.txt

.PHONY: eco-$(1) eco-checks-$(1)
eco-$(1): $$($(1)_ECO_OUTPUT).odb

# Scan shift through every chain and the four-state reset runs on the ECO's netlist
eco-checks-$(1): $$($(1)_ECO_OUTPUT).odb
	@mkdir -p $(ECO_BUILD)/$(1)/checks
	tclsh scripts/eco_chains.tcl $$($(1)_ECO_DIR)/eco_cells.txt $$(ECO_$(2)_CHAINS) $(ECO_BUILD)/$(1)/checks/scan_chains.txt
	$$(call eco_scan_$(2),$$($(1)_ECO_OUTPUT).v,$(ECO_BUILD)/$(1)/checks/scan,$(ECO_BUILD)/$(1)/checks/scan_chains.txt) 2>&1 | tee $(ECO_BUILD)/$(1)/checks/scan.log
	tclsh scripts/reset_xcheck.tcl -work $(ECO_BUILD)/$(1)/checks/reset_ones -start ones -design $(TOP) \
	  -netlists "$$(call eco_reset_netlists_$(2),$$($(1)_ECO_OUTPUT).v)" -sources "$$(RESET_ONES_SOURCES)" \
	  -plusargs "$$($(1)_ECO_RESET_PLUSARGS)" 2>&1 | tee $(ECO_BUILD)/$(1)/checks/reset_ones.log
	tclsh scripts/reset_xcheck.tcl -work $(ECO_BUILD)/$(1)/checks/reset_zeros -start zeros -design $(TOP) \
	  -netlists "$$(call eco_reset_netlists_$(2),$$($(1)_ECO_OUTPUT).v)" -sources "$$(RESET_ONES_SOURCES)" \
	  -plusargs "$$($(1)_ECO_RESET_PLUSARGS)" 2>&1 | tee $(ECO_BUILD)/$(1)/checks/reset_zeros.log
	tclsh scripts/reset_xcheck.tcl -work $(ECO_BUILD)/$(1)/checks/reset_request_high -high "$$(RESET_HIGH_REGISTERS)" \
	  -netlists "$$(call eco_reset_netlists_$(2),$$($(1)_ECO_OUTPUT).v)" -sources "$$(RESET_ONES_SOURCES)" \
	  -plusargs "$$($(1)_ECO_RESET_PLUSARGS)" 2>&1 | tee $(ECO_BUILD)/$(1)/checks/reset_request_high.log
endef

$(foreach eco,$(METAL_ECOS),$(eval $(call metal_eco_rules,$(eco),$($(eco)_ECO_LEVEL))))

# Make the scan shift check fail on a chain left open at a spare's scan input
.PHONY: eco-open-chain-fails
eco-open-chain-fails: $(open_chain_ECO_OUTPUT).odb
	@mkdir -p $(ECO_BUILD)/open_chain/checks
	tclsh scripts/eco_chains.tcl $(open_chain_ECO_DIR)/eco_cells.txt $(ECO_partition_CHAINS) \
	  $(ECO_BUILD)/open_chain/checks/scan_chains.txt
	@if $(call eco_scan_partition,$(open_chain_ECO_OUTPUT).v,$(ECO_BUILD)/open_chain/checks/scan,$(ECO_BUILD)/open_chain/checks/scan_chains.txt) \
	  > $(ECO_BUILD)/open_chain/checks/scan.log 2>&1; then \
	  cat $(ECO_BUILD)/open_chain/checks/scan.log; echo "FAIL eco-open-chain-fails: the scan shift passed an open chain"; exit 1; \
	fi; \
	grep -E 'SCAN SHIFT FAIL|stage' $(ECO_BUILD)/open_chain/checks/scan.log | head -n 12; \
	echo "PASS eco-open-chain-fails: the scan shift check fails on the open chain"
