# Hand-off views for chip integration

# Release 1.1 top, the ECO on the final 1.0 database, with its views in folders of its own
#   ECO_TOP_FINAL and ECO_TOP_GDS may name other files, such as the 1.0 top's while the ECO is not built.
ECO_TOP_FINAL ?= $(BUILD)/eco/top/8_finish
ECO_TOP_GDS ?= $(BUILD)/eco/top/$(TOP).gds
ECO_VIEWS_BUILD = $(BUILD)/eco/views
ECO_TARGETS_BUILD = $(REALIGN_TARGETS_BUILD)
ECO_SIGNOFF_NAME ?= $(TOP)_realign

# Views of each mode and corner, one session a corner, with the partition and PLL views of that corner
TOP_VIEW_CORNERS = ss tt ff
TOP_SHIFT_VIEW_CORNERS = ss ff
TOP_VIEW_BLOCK_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),views/pll/dm_pll_$(corner).lib $(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)
MODES = func shift
COMPARE_CORNERS = ss ff
LIBERTY_DIFFERENCE_LIMIT = 5
top_views = $(1)/$(TOP).lef $(TOP_VIEW_CORNERS:%=$(1)/$(TOP)_%.lib) $(TOP_SHIFT_VIEW_CORNERS:%=$(1)/$(TOP)_shift_%.lib)
TOP_VIEWS = $(call top_views,$(TOP_BUILD))
ECO_TOP_VIEWS = $(call top_views,$(ECO_VIEWS_BUILD))

# Flat design of both levels with a given top: its final database without the extension
flat_env = TOP=$(TOP) PARTITION=$(PARTITION) PARTITION_COUNT=$(PARTITION_COUNT) \
  TOP_NETLIST=$(1).v PARTITION_NETLIST=$(PARTITION_FINAL).v TOP_SPEF=$(1).spef PARTITION_SPEF=$(PARTITION_FINAL).spef

# Rules for the views of one top: the folder of its views, its final database without the extension,
# and the folder of its flat port timing
#   Each Liberty is compared with flat timing of the same ports, from the constraints that the views
#   were written from, at the slow and fast corners.
define top_view_rules
$(1)/abstract.sum: $(2).odb $(TOP_VIEW_BLOCK_LIBS) FORCE
	$$(call stamp,$(2).odb $(2).spef $(TOP_BUILD)/power_sources.toml flow/top/abstract.tcl flow/top/port_arcs.tcl $(FLOW_COMMON_FILES) $(TOP_SDC) $(TOP_VIEW_BLOCK_LIBS),$(LAYOUT_VERSION))

$(1)/$(TOP)_%.lib: $(1)/abstract.sum
	$(TOP_ENV) RESULTS_DIR=$(1) LIB_FILES="$$($$*_LIBS)" MACRO_LIBS="views/pll/dm_pll_$$*.lib $(PARTITION_BUILD)/$(PARTITION)_$$*.lib" \
	  CORNER=$$* STAGE_INPUT=$(2).odb SPEF_FILE=$(2).spef SOURCES_FILE=$(TOP_BUILD)/power_sources.toml \
	  $(LAYOUT) flow/top/abstract.tcl 2>&1 | tee $(1)/abstract_$$*.log

$(1)/$(TOP).lef: $(1)/$(TOP)_ss.lib

$(1)/abstract_shift.sum: $(2).odb $(TOP_VIEW_BLOCK_LIBS) FORCE
	$$(call stamp,$(2).odb $(2).spef scripts/handoff/abstract_shift.tcl $(FLOW_COMMON_FILES) $(TOP_SHIFT_SDC) $(TOP_VIEW_BLOCK_LIBS),$(LAYOUT_VERSION))

$(1)/$(TOP)_shift_%.lib: $(1)/abstract_shift.sum
	$(TOP_ENV) RESULTS_DIR=$(1) LIB_FILES="$$($$*_LIBS)" MACRO_LIBS="views/pll/dm_pll_$$*.lib $(PARTITION_BUILD)/$(PARTITION)_$$*.lib" \
	  CORNER=$$* STAGE_INPUT=$(2).odb SPEF_FILE=$(2).spef SDC_FILE=$(TOP_SHIFT_SDC) \
	  $(LAYOUT) scripts/handoff/abstract_shift.tcl 2>&1 | tee $(1)/abstract_shift_$$*.log

$(1)/$(TOP)_chip_%.sdc: $(2).odb constraints/$(TOP)_%.sdc scripts/handoff/chip_sdc.tcl
	@mkdir -p $$(@D)
	$(TOP_ENV) LIB_FILES="$(ss_LIBS)" MACRO_LIBS="$(TOP_BLOCK_LIBS)" STAGE_INPUT=$(2).odb \
	  SDC_FILE=constraints/$(TOP)_$$*.sdc SPEF_FILE=$(2).spef OUTPUT_FILE=$$@ \
	  $(LAYOUT) scripts/handoff/chip_sdc.tcl 2>&1 | tee $(1)/chip_sdc_$$*.log

$(3)/ports_flat_%.csv: $(PARTITION_FINAL).odb $(2).odb $(1)/$(TOP)_%.lib \
  scripts/handoff/flat_ports.tcl flow/top/port_arcs.tcl $(TARGET_SCRIPTS)/flat_design.tcl
	@mkdir -p $$(@D)
	$(call flat_env,$(2)) MODE=func CORNER=$$* LIB_FILES="$$($$*_FLAT_LIBS)" SDC_FILE=$(1)/$(TOP)_views_$$*.sdc \
	  PORT_ARCS=flow/top/port_arcs.tcl TABLE_FILE=$$@ \
	  $(LAYOUT) scripts/handoff/flat_ports.tcl 2>&1 | tee $(3)/ports_flat_$$*.log

$(3)/ports_flat_shift_%.csv: $(PARTITION_FINAL).odb $(2).odb $(1)/$(TOP)_shift_%.lib \
  scripts/handoff/flat_ports.tcl flow/top/port_arcs.tcl $(TARGET_SCRIPTS)/flat_design.tcl
	@mkdir -p $$(@D)
	$(call flat_env,$(2)) MODE=shift CORNER=$$* LIB_FILES="$$($$*_FLAT_LIBS)" SDC_FILE=$(1)/$(TOP)_views_shift_$$*.sdc \
	  PORT_ARCS=flow/top/port_arcs.tcl TABLE_FILE=$$@ \
	  $(LAYOUT) scripts/handoff/flat_ports.tcl 2>&1 | tee $(3)/ports_flat_shift_$$*.log

$(3)/liberty_compare.csv: $(COMPARE_CORNERS:%=$(3)/ports_flat_%.csv) $(COMPARE_CORNERS:%=$(1)/$(TOP)_%.lib) \
  scripts/handoff/compare_liberty.py
	python3 scripts/handoff/compare_liberty.py \
	  $(foreach corner,$(COMPARE_CORNERS),--corner $(corner) $(1)/$(TOP)_$(corner).lib $(3)/ports_flat_$(corner).csv) \
	  --load 10 --limit $(LIBERTY_DIFFERENCE_LIMIT) --report $$@ 2>&1 | tee $(3)/liberty_compare.log

$(3)/liberty_compare_shift.csv: $(COMPARE_CORNERS:%=$(3)/ports_flat_shift_%.csv) \
  $(COMPARE_CORNERS:%=$(1)/$(TOP)_shift_%.lib) scripts/handoff/compare_liberty.py
	python3 scripts/handoff/compare_liberty.py \
	  $(foreach corner,$(COMPARE_CORNERS),--corner $(corner) $(1)/$(TOP)_shift_$(corner).lib $(3)/ports_flat_shift_$(corner).csv) \
	  --load 10 --limit $(LIBERTY_DIFFERENCE_LIMIT) --report $$@ 2>&1 | tee $(3)/liberty_compare_shift.log
endef

$(eval $(call top_view_rules,$(TOP_BUILD),$(TOP_FINAL),$(TARGETS_BUILD)))
$(eval $(call top_view_rules,$(ECO_VIEWS_BUILD),$(ECO_TOP_FINAL),$(ECO_TARGETS_BUILD)))

.PHONY: top-abstract eco-abstract
top-abstract: $(TOP_VIEWS)
eco-abstract: $(ECO_TOP_VIEWS)

# Partition budgets of each mode, with their reference pins fixed
$(PARTITION_BUILD)/$(PARTITION)_budgets_%.sdc: $(PARTITION_BUILD)/8_finish.odb constraints/$(PARTITION)_%.sdc \
  scripts/handoff/chip_sdc.tcl
	$(PARTITION_ENV) STAGE_INPUT=$(PARTITION_BUILD)/8_finish.odb \
	  SDC_FILE=constraints/$(PARTITION)_$*.sdc SPEF_FILE=$(PARTITION_BUILD)/8_finish.spef OUTPUT_FILE=$@ \
	  $(LAYOUT) scripts/handoff/chip_sdc.tcl 2>&1 | tee $(PARTITION_BUILD)/budgets_sdc_$*.log

# Flat timing and port timing of the release 1.1 top, as make targets-realign gives them
.PHONY: eco-flat-timing
eco-flat-timing:
	$(MAKE) -k target-realign-timing target-realign-timing-ports

# Inputs that other rules and the sign-off command make
#   make handoff fails where one of them is missing, or older than the final databases, or where a
#   sign-off report was made from another layout. Run make targets, make eco-flat-timing and
#   make signoff first.
HANDOFF_TIMING_REPORTS ?= $(TIMING_SCENES:%=$(TARGETS_BUILD)/timing_%.rpt)
HANDOFF_PORT_REPORTS ?= $(foreach corner,ss tt ff,$(TARGETS_BUILD)/ports_$(corner).rpt)
ECO_HANDOFF_TIMING_REPORTS ?= $(TIMING_SCENES:%=$(ECO_TARGETS_BUILD)/timing_%.rpt)
ECO_HANDOFF_PORT_REPORTS ?= $(foreach corner,ss tt ff,$(ECO_TARGETS_BUILD)/ports_$(corner).rpt)
HANDOFF_IR_MAPS ?= $(wildcard doc/images/$(PARTITION)_ir_*.png doc/images/$(TOP)_realign_ir_*.png) \
  $(if $(has_1.0),$(wildcard doc/images/$(TOP)_ir_*.png))

# Kinds of input left out on purpose, such as HANDOFF_WAIVE=IR_drop_maps; the manifest lists them
HANDOFF_WAIVE ?=
HANDOFF_BUILD = $(BUILD)/handoff
HANDOFF_SIGNOFF = $(BUILD)/signoff
SUPPLY_NETS = VDD VSS VDD_PLL
PARTITION_SUPPLY_NETS = VDD VSS

# Releases in the folder: the partition and the changed top of release 1.1, and with HANDOFF_RELEASES="1.0 1.1"
# the 1.0 top as well, after make signoff-1.0
HANDOFF_RELEASES ?= 1.1
space := $(subst ,, )
has_1.0 = $(filter 1.0,$(HANDOFF_RELEASES))

# Every file of the hand-off: destination, source, stage that made it, whether it is an estimate and
# the releases that it belongs to
#   SRAM timing and power rest on typical-only views, so every figure that includes them is one.
handoff_entry = --file '$(1)' '$(2)' '$(3)' '$(4)' '$(5)'
comma = ,
PARTITION_RELEASES = $(subst $(space),$(comma),$(strip $(HANDOFF_RELEASES)))

# Files of one top in a folder named after its release: the release, the folder of its views, its
# final database without the extension, its GDS, the folder of its flat checks, its timing and port
# reports, its sign-off run and the name of its final stage
top_handoff_files = \
  $(call handoff_entry,$(1)/gds/$(TOP).gds,$(4),top GDS merge of $(9) with the partition GDS,no,$(1)) \
  $(call handoff_entry,$(1)/lef/$(TOP).lef,$(2)/$(TOP).lef,top abstract of $(9),no,$(1)) \
  $(foreach corner,$(TOP_VIEW_CORNERS), \
    $(call handoff_entry,$(1)/lib/$(TOP)_$(corner).lib,$(2)/$(TOP)_$(corner).lib,top abstract of $(9) (func $(corner)),no,$(1)) \
    $(call handoff_entry,$(1)/spef/$(TOP)_$(corner).spef,$(3).spef,top $(9) extraction (one RC corner),no,$(1))) \
  $(foreach corner,$(TOP_SHIFT_VIEW_CORNERS), \
    $(call handoff_entry,$(1)/lib/$(TOP)_shift_$(corner).lib,$(2)/$(TOP)_shift_$(corner).lib,top abstract of $(9) (shift $(corner)),no,$(1))) \
  $(call handoff_entry,$(1)/netlist/$(TOP).v,$(3).v,top $(9),no,$(1)) \
  $(foreach mode,$(MODES), \
    $(call handoff_entry,$(1)/sdc/$(TOP)_$(mode).sdc,$(2)/$(TOP)_chip_$(mode).sdc,constraints/$(TOP)_$(mode).sdc with reference pins of $(9),no,$(1))) \
  $(foreach report,$(6),$(call handoff_entry,$(1)/timing/$(notdir $(report)),$(report),flat timing of $(9) at both levels,yes,$(1))) \
  $(foreach report,$(7),$(call handoff_entry,$(1)/timing/$(notdir $(report)),$(report),flat port timing of $(9) against clk_fec and clk_dm,no,$(1))) \
  $(call handoff_entry,$(1)/timing/liberty_compare.csv,$(5)/liberty_compare.csv,top func Liberty against flat port timing,no,$(1)) \
  $(call handoff_entry,$(1)/timing/liberty_compare_shift.csv,$(5)/liberty_compare_shift.csv,top shift Liberty against flat port timing,no,$(1)) \
  $(foreach net,$(SUPPLY_NETS),$(call handoff_entry,$(1)/ir/$(TOP)_$(net).rpt,$(HANDOFF_SIGNOFF)/$(8)/ir/$(net).log,signoff $(8) ir,yes,$(1)))

HANDOFF_FILES = \
  $(if $(has_1.0),$(call top_handoff_files,1.0,$(TOP_BUILD),$(TOP_FINAL),$(TOP_GDS),$(TARGETS_BUILD),$(HANDOFF_TIMING_REPORTS),$(HANDOFF_PORT_REPORTS),$(TOP),8_finish)) \
  $(call top_handoff_files,1.1,$(ECO_VIEWS_BUILD),$(ECO_TOP_FINAL),$(ECO_TOP_GDS),$(ECO_TARGETS_BUILD),$(ECO_HANDOFF_TIMING_REPORTS),$(ECO_HANDOFF_PORT_REPORTS),$(ECO_SIGNOFF_NAME),$(notdir $(ECO_TOP_FINAL))) \
  $(call handoff_entry,gds/$(PARTITION).gds,$(PARTITION_GDS),partition GDS merge of 8_finish,no,$(PARTITION_RELEASES)) \
  $(call handoff_entry,lef/$(PARTITION).lef,$(PARTITION_BUILD)/$(PARTITION).lef,partition abstract of 8_finish,no,$(PARTITION_RELEASES)) \
  $(foreach corner,$(TOP_VIEW_CORNERS), \
    $(call handoff_entry,lib/$(PARTITION)_$(corner).lib,$(PARTITION_BUILD)/$(PARTITION)_$(corner).lib,partition abstract of 8_finish ($(corner)),yes,$(PARTITION_RELEASES)) \
    $(call handoff_entry,spef/$(PARTITION)_$(corner).spef,$(PARTITION_BUILD)/8_finish.spef,partition 8_finish extraction (one RC corner),no,$(PARTITION_RELEASES)) \
    $(call handoff_entry,pll/dm_pll_$(corner).lib,views/pll/dm_pll_$(corner).lib,committed PLL view (make pll-views),no,$(PARTITION_RELEASES))) \
  $(call handoff_entry,netlist/$(PARTITION).v,$(PARTITION_BUILD)/8_finish.v,partition 8_finish,no,$(PARTITION_RELEASES)) \
  $(foreach mode,$(MODES), \
    $(call handoff_entry,budgets/$(PARTITION)_$(mode).sdc,$(PARTITION_BUILD)/$(PARTITION)_budgets_$(mode).sdc,constraints/$(PARTITION)_$(mode).sdc with reference pins of 8_finish,no,$(PARTITION_RELEASES))) \
  $(call handoff_entry,pll/dm_pll.lef,views/pll/dm_pll.lef,committed PLL view (make pll-views),no,$(PARTITION_RELEASES)) \
  $(call handoff_entry,pll/dm_pll_model.sv,views/pll/dm_pll_model.sv,committed PLL simulation model,no,$(PARTITION_RELEASES)) \
  $(foreach net,$(PARTITION_SUPPLY_NETS),$(call handoff_entry,ir/$(PARTITION)_$(net).rpt,$(HANDOFF_SIGNOFF)/$(PARTITION)/ir/$(net).log,signoff $(PARTITION) ir,yes,$(PARTITION_RELEASES))) \
  $(foreach map,$(filter $(PARTITION)_%,$(notdir $(HANDOFF_IR_MAPS))),$(call handoff_entry,ir/$(map),doc/images/$(map),make ir-maps-partition,yes,$(PARTITION_RELEASES))) \
  $(foreach map,$(filter $(TOP)_realign_%,$(notdir $(HANDOFF_IR_MAPS))),$(call handoff_entry,1.1/ir/$(map),doc/images/$(map),make ir-maps-realign,yes,1.1)) \
  $(if $(has_1.0),$(foreach map,$(filter-out $(TOP)_realign_%,$(filter $(TOP)_%,$(notdir $(HANDOFF_IR_MAPS)))),$(call handoff_entry,1.0/ir/$(map),doc/images/$(map),make ir-maps-top,yes,1.0)))

HANDOFF_BUILT = $(ECO_TOP_GDS) $(PARTITION_GDS) $(ECO_TOP_VIEWS) $(PARTITION_VIEWS) \
  $(MODES:%=$(ECO_VIEWS_BUILD)/$(TOP)_chip_%.sdc) $(MODES:%=$(PARTITION_BUILD)/$(PARTITION)_budgets_%.sdc) \
  $(ECO_TARGETS_BUILD)/liberty_compare.csv $(ECO_TARGETS_BUILD)/liberty_compare_shift.csv \
  $(if $(has_1.0),$(TOP_GDS) $(TOP_VIEWS) $(MODES:%=$(TOP_BUILD)/$(TOP)_chip_%.sdc) \
    $(TARGETS_BUILD)/liberty_compare.csv $(TARGETS_BUILD)/liberty_compare_shift.csv)

.PHONY: handoff
handoff: $(HANDOFF_BUILT)
	python3 scripts/handoff/manifest.py --out $(HANDOFF_BUILD) --commit "$$(git describe --always --dirty)" \
	  --releases $(HANDOFF_RELEASES) \
	  --fresh $(ECO_TOP_FINAL).def,$(PARTITION_FINAL).def $(ECO_HANDOFF_TIMING_REPORTS) $(ECO_HANDOFF_PORT_REPORTS) \
	  --signoff $(HANDOFF_SIGNOFF)/$(ECO_SIGNOFF_NAME)/report.json $(ECO_TOP_FINAL).def 1.1/ir 1.1 \
	  --signoff $(HANDOFF_SIGNOFF)/$(PARTITION)/report.json $(PARTITION_FINAL).def ir $(PARTITION_RELEASES) \
	  $(if $(has_1.0),--fresh $(TOP_FINAL).def$(comma)$(PARTITION_FINAL).def $(HANDOFF_TIMING_REPORTS) $(HANDOFF_PORT_REPORTS) \
	    --signoff $(HANDOFF_SIGNOFF)/$(TOP)/report.json $(TOP_FINAL).def 1.0/ir 1.0 \
	    --count "port timing reports" $(words $(HANDOFF_PORT_REPORTS))) \
	  --count "IR drop maps" $(words $(HANDOFF_IR_MAPS)) \
	  --count "release 1.1 port timing reports" $(words $(ECO_HANDOFF_PORT_REPORTS)) \
	  $(if $(HANDOFF_WAIVE),--waive $(foreach what,$(HANDOFF_WAIVE),"$(subst _, ,$(what))")) \
	  $(HANDOFF_FILES)
