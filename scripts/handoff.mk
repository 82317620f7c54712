# Hand-off views for chip integration

# Views of each mode and corner, one session a corner, with the partition and PLL views of that corner
TOP_VIEW_CORNERS = ss tt ff
TOP_SHIFT_VIEW_CORNERS = ss ff
TOP_VIEW_BLOCK_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),views/pll/dm_pll_$(corner).lib $(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
MODES = func shift
COMPARE_CORNERS = ss ff
LIBERTY_DIFFERENCE_LIMIT = 5
TOP_VIEWS = $(TOP_BUILD)/$(TOP).lef $(TOP_VIEW_CORNERS:%=$(TOP_BUILD)/$(TOP)_%.lib) \
  $(TOP_SHIFT_VIEW_CORNERS:%=$(TOP_BUILD)/$(TOP)_shift_%.lib)

$(TOP_BUILD)/abstract.sum: $(TOP_FINAL).odb $(TOP_VIEW_BLOCK_LIBS) FORCE
	$(call stamp,$(TOP_FINAL).odb $(TOP_FINAL).spef $(TOP_BUILD)/power_sources.toml flow/top/abstract.tcl flow/top/port_arcs.tcl $(FLOW_COMMON_FILES) $(TOP_SDC) $(TOP_VIEW_BLOCK_LIBS),$(LAYOUT_VERSION))

$(TOP_BUILD)/$(TOP)_%.lib: $(TOP_BUILD)/abstract.sum
	$(TOP_ENV) LIB_FILES="$($*_LIBS)" MACRO_LIBS="views/pll/dm_pll_$*.lib $(PARTITION_BUILD)/$(PARTITION)_$*.lib" \
	  CORNER=$* STAGE_INPUT=$(TOP_FINAL).odb SPEF_FILE=$(TOP_FINAL).spef SOURCES_FILE=$(TOP_BUILD)/power_sources.toml \
	  $(LAYOUT) flow/top/abstract.tcl 2>&1 | tee $(TOP_BUILD)/abstract_$*.log

$(TOP_BUILD)/$(TOP).lef: $(TOP_BUILD)/$(TOP)_ss.lib

$(TOP_BUILD)/abstract_shift.sum: $(TOP_FINAL).odb $(TOP_VIEW_BLOCK_LIBS) FORCE
	$(call stamp,$(TOP_FINAL).odb $(TOP_FINAL).spef scripts/handoff/abstract_shift.tcl $(FLOW_COMMON_FILES) $(TOP_SHIFT_SDC) $(TOP_VIEW_BLOCK_LIBS),$(LAYOUT_VERSION))

$(TOP_BUILD)/$(TOP)_shift_%.lib: $(TOP_BUILD)/abstract_shift.sum
	$(TOP_ENV) LIB_FILES="$($*_LIBS)" MACRO_LIBS="views/pll/dm_pll_$*.lib $(PARTITION_BUILD)/$(PARTITION)_$*.lib" \
	  CORNER=$* STAGE_INPUT=$(TOP_FINAL).odb SPEF_FILE=$(TOP_FINAL).spef SDC_FILE=$(TOP_SHIFT_SDC) \
	  $(LAYOUT) scripts/handoff/abstract_shift.tcl 2>&1 | tee $(TOP_BUILD)/abstract_shift_$*.log

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)

# Constraints of each mode for the chip, with the reference pins of the final layout
$(TOP_BUILD)/$(TOP)_chip_%.sdc: $(TOP_FINAL).odb constraints/$(TOP)_%.sdc scripts/handoff/chip_sdc.tcl
	$(TOP_ENV) LIB_FILES="$(ss_LIBS)" MACRO_LIBS="$(TOP_BLOCK_LIBS)" STAGE_INPUT=$(TOP_FINAL).odb \
	  SDC_FILE=constraints/$(TOP)_$*.sdc SPEF_FILE=$(TOP_FINAL).spef OUTPUT_FILE=$@ \
	  $(LAYOUT) scripts/handoff/chip_sdc.tcl 2>&1 | tee $(TOP_BUILD)/chip_sdc_$*.log

# Partition budgets of each mode, with their reference pins fixed
$(PARTITION_BUILD)/$(PARTITION)_budgets_%.sdc: $(PARTITION_FINAL).odb constraints/$(PARTITION)_%.sdc \
  scripts/handoff/chip_sdc.tcl
	$(PARTITION_ENV) STAGE_INPUT=$(PARTITION_FINAL).odb \
	  SDC_FILE=constraints/$(PARTITION)_$*.sdc SPEF_FILE=$(PARTITION_FINAL).spef OUTPUT_FILE=$@ \
	  $(LAYOUT) scripts/handoff/chip_sdc.tcl 2>&1 | tee $(PARTITION_BUILD)/budgets_sdc_$*.log

# Flat timing of the top's ports, from the constraints that the views were written from
FLAT_PORT_DEPENDENCIES = $(PARTITION_FINAL).odb $(TOP_FINAL).odb scripts/handoff/flat_ports.tcl flow/top/port_arcs.tcl \
  $(TARGET_SCRIPTS)/flat_design.tcl

$(TARGETS_BUILD)/ports_flat_%.csv: $(TOP_BUILD)/$(TOP)_%.lib $(FLAT_PORT_DEPENDENCIES)
	@mkdir -p $(@D)
	$(FLAT_ENV) MODE=func CORNER=$* LIB_FILES="$($*_FLAT_LIBS)" SDC_FILE=$(TOP_BUILD)/$(TOP)_views_$*.sdc \
	  PORT_ARCS=flow/top/port_arcs.tcl TABLE_FILE=$@ \
	  $(LAYOUT) scripts/handoff/flat_ports.tcl 2>&1 | tee $(TARGETS_BUILD)/ports_flat_$*.log

$(TARGETS_BUILD)/ports_flat_shift_%.csv: $(TOP_BUILD)/$(TOP)_shift_%.lib $(FLAT_PORT_DEPENDENCIES)
	@mkdir -p $(@D)
	$(FLAT_ENV) MODE=shift CORNER=$* LIB_FILES="$($*_FLAT_LIBS)" SDC_FILE=$(TOP_BUILD)/$(TOP)_views_shift_$*.sdc \
	  PORT_ARCS=flow/top/port_arcs.tcl TABLE_FILE=$@ \
	  $(LAYOUT) scripts/handoff/flat_ports.tcl 2>&1 | tee $(TARGETS_BUILD)/ports_flat_shift_$*.log

# Each Liberty against flat timing of the same ports at the slow and fast corners
$(TARGETS_BUILD)/liberty_compare.csv: $(COMPARE_CORNERS:%=$(TARGETS_BUILD)/ports_flat_%.csv) \
  $(COMPARE_CORNERS:%=$(TOP_BUILD)/$(TOP)_%.lib) scripts/handoff/compare_liberty.py
	python3 scripts/handoff/compare_liberty.py \
	  $(foreach corner,$(COMPARE_CORNERS),--corner $(corner) $(TOP_BUILD)/$(TOP)_$(corner).lib $(TARGETS_BUILD)/ports_flat_$(corner).csv) \
	  --load 10 --limit $(LIBERTY_DIFFERENCE_LIMIT) --report $@ 2>&1 | tee $(TARGETS_BUILD)/liberty_compare.log

$(TARGETS_BUILD)/liberty_compare_shift.csv: $(COMPARE_CORNERS:%=$(TARGETS_BUILD)/ports_flat_shift_%.csv) \
  $(COMPARE_CORNERS:%=$(TOP_BUILD)/$(TOP)_shift_%.lib) scripts/handoff/compare_liberty.py
	python3 scripts/handoff/compare_liberty.py \
	  $(foreach corner,$(COMPARE_CORNERS),--corner $(corner) $(TOP_BUILD)/$(TOP)_shift_$(corner).lib $(TARGETS_BUILD)/ports_flat_shift_$(corner).csv) \
	  --load 10 --limit $(LIBERTY_DIFFERENCE_LIMIT) --report $@ 2>&1 | tee $(TARGETS_BUILD)/liberty_compare_shift.log

# Inputs that other rules and the sign-off command make
#   make handoff fails where one of them is missing, or older than the final databases, or where a
#   sign-off report was made from another layout. Run make targets and make signoff first.
HANDOFF_TIMING_REPORTS ?= $(TIMING_SCENES:%=$(TARGETS_BUILD)/timing_%.rpt)
HANDOFF_PORT_REPORTS ?= $(FORWARDED_CORNERS:%=$(TARGETS_BUILD)/ports_%.rpt)
HANDOFF_IR_MAPS ?= $(wildcard doc/images/$(PARTITION)_ir_*.png doc/images/$(TOP)_ir_*.png)

# Kinds of input left out on purpose, such as HANDOFF_WAIVE=IR_drop_maps; the manifest lists them
HANDOFF_WAIVE ?=
HANDOFF_BUILD = $(BUILD)/handoff
HANDOFF_SIGNOFF = $(BUILD)/signoff
HANDOFF_RELEASE = 1.3
SUPPLY_NETS = VDD VSS VDD_PLL
PARTITION_SUPPLY_NETS = VDD VSS

# Commit of the sources, read when the hand-off is written unless make signoff gives the one it read at its start
HANDOFF_COMMIT ?= $$($(SOURCE_STATE) >&2; echo $$commit)
HANDOFF_COMMIT_READ ?= when the hand-off was written

# Every file of the hand-off: destination, source, stage that made it and whether it is an estimate
#   SRAM timing and power rest on typical-only views, so every figure that includes them is one.
handoff_entry = --file '$(1)' '$(2)' '$(3)' '$(4)' '$(HANDOFF_RELEASE)'

HANDOFF_FILES = \
  $(call handoff_entry,gds/$(TOP).gds,$(TOP_GDS),top GDS merge of 8_finish with the partition GDS,no) \
  $(call handoff_entry,gds/$(PARTITION).gds,$(PARTITION_GDS),partition GDS merge of 8_finish,no) \
  $(call handoff_entry,lef/$(TOP).lef,$(TOP_BUILD)/$(TOP).lef,top abstract of 8_finish,no) \
  $(call handoff_entry,lef/$(PARTITION).lef,$(PARTITION_BUILD)/$(PARTITION).lef,partition abstract of 8_finish,no) \
  $(call handoff_entry,pll/dm_pll.lef,views/pll/dm_pll.lef,committed PLL view (make pll-views),no) \
  $(call handoff_entry,pll/dm_pll_model.sv,views/pll/dm_pll_model.sv,committed PLL simulation model,no) \
  $(foreach corner,$(TOP_VIEW_CORNERS), \
    $(call handoff_entry,lib/$(TOP)_$(corner).lib,$(TOP_BUILD)/$(TOP)_$(corner).lib,top abstract of 8_finish (func $(corner)),no) \
    $(call handoff_entry,lib/$(PARTITION)_$(corner).lib,$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib,partition abstract of 8_finish ($(corner)),yes) \
    $(call handoff_entry,pll/dm_pll_$(corner).lib,views/pll/dm_pll_$(corner).lib,committed PLL view (make pll-views),no) \
    $(call handoff_entry,spef/$(TOP)_$(corner).spef,$(TOP_FINAL).spef,top 8_finish extraction (one RC corner),no) \
    $(call handoff_entry,spef/$(PARTITION)_$(corner).spef,$(PARTITION_FINAL).spef,partition 8_finish extraction (one RC corner),no)) \
  $(foreach corner,$(TOP_SHIFT_VIEW_CORNERS), \
    $(call handoff_entry,lib/$(TOP)_shift_$(corner).lib,$(TOP_BUILD)/$(TOP)_shift_$(corner).lib,top abstract of 8_finish (shift $(corner)),no)) \
  $(call handoff_entry,netlist/$(TOP).v,$(TOP_FINAL).v,top 8_finish,no) \
  $(call handoff_entry,netlist/$(PARTITION).v,$(PARTITION_FINAL).v,partition 8_finish,no) \
  $(foreach mode,$(MODES), \
    $(call handoff_entry,sdc/$(TOP)_$(mode).sdc,$(TOP_BUILD)/$(TOP)_chip_$(mode).sdc,constraints/$(TOP)_$(mode).sdc with reference pins of 8_finish,no) \
    $(call handoff_entry,budgets/$(PARTITION)_$(mode).sdc,$(PARTITION_BUILD)/$(PARTITION)_budgets_$(mode).sdc,constraints/$(PARTITION)_$(mode).sdc with reference pins of 8_finish,no)) \
  $(foreach report,$(HANDOFF_TIMING_REPORTS),$(call handoff_entry,timing/$(notdir $(report)),$(report),flat timing of 8_finish at both levels,yes)) \
  $(foreach report,$(HANDOFF_PORT_REPORTS),$(call handoff_entry,timing/$(notdir $(report)),$(report),flat port timing of 8_finish against clk_fec and clk_dm,no)) \
  $(call handoff_entry,timing/liberty_compare.csv,$(TARGETS_BUILD)/liberty_compare.csv,top func Liberty against flat port timing,no) \
  $(call handoff_entry,timing/liberty_compare_shift.csv,$(TARGETS_BUILD)/liberty_compare_shift.csv,top shift Liberty against flat port timing,no) \
  $(foreach net,$(SUPPLY_NETS),$(call handoff_entry,ir/$(TOP)_$(net).rpt,$(HANDOFF_SIGNOFF)/$(TOP)/ir/$(net).log,signoff $(TOP) ir,yes)) \
  $(foreach net,$(PARTITION_SUPPLY_NETS),$(call handoff_entry,ir/$(PARTITION)_$(net).rpt,$(HANDOFF_SIGNOFF)/$(PARTITION)/ir/$(net).log,signoff $(PARTITION) ir,yes)) \
  $(foreach map,$(HANDOFF_IR_MAPS),$(call handoff_entry,ir/$(notdir $(map)),$(map),make ir-maps,yes)) \
  $(call handoff_entry,spares/$(TOP)_spares.csv,$(TOP_SPARE_LIST),top spare-cell check of 8_finish,no) \
  $(call handoff_entry,spares/$(PARTITION)_spares.csv,$(PARTITION_SPARE_LIST),partition spare-cell check of 8_finish,no)

HANDOFF_BUILT = $(TOP_GDS) $(PARTITION_GDS) $(TOP_VIEWS) $(PARTITION_VIEWS) \
  $(MODES:%=$(TOP_BUILD)/$(TOP)_chip_%.sdc) $(MODES:%=$(PARTITION_BUILD)/$(PARTITION)_budgets_%.sdc) \
  $(TARGETS_BUILD)/liberty_compare.csv $(TARGETS_BUILD)/liberty_compare_shift.csv $(TOP_SPARE_LIST) $(PARTITION_SPARE_LIST)

.PHONY: handoff
handoff: $(HANDOFF_BUILT)
	python3 scripts/handoff/manifest.py --out $(HANDOFF_BUILD) --commit "$(HANDOFF_COMMIT)" \
	  --commit-read "$(HANDOFF_COMMIT_READ)" --releases $(HANDOFF_RELEASE) \
	  --fresh $(TOP_FINAL).def,$(PARTITION_FINAL).def $(HANDOFF_TIMING_REPORTS) $(HANDOFF_PORT_REPORTS) \
	    $(TOP_SPARE_LIST) $(PARTITION_SPARE_LIST) \
	  --signoff $(HANDOFF_SIGNOFF)/$(TOP)/report.json $(TOP_FINAL).def ir $(HANDOFF_RELEASE) \
	  --signoff $(HANDOFF_SIGNOFF)/$(PARTITION)/report.json $(PARTITION_FINAL).def ir $(HANDOFF_RELEASE) \
	  --count "IR drop maps" $(words $(HANDOFF_IR_MAPS)) \
	  --count "port timing reports" $(words $(HANDOFF_PORT_REPORTS)) \
	  $(if $(HANDOFF_WAIVE),--waive $(foreach what,$(HANDOFF_WAIVE),"$(subst _, ,$(what))")) \
	  $(HANDOFF_FILES)
