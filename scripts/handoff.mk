# Hand-off views for chip integration

# Top views, one session a corner, with the partition and PLL views of that corner
TOP_VIEW_CORNERS = ss tt ff
TOP_VIEWS = $(TOP_BUILD)/$(TOP).lef $(TOP_VIEW_CORNERS:%=$(TOP_BUILD)/$(TOP)_%.lib)
TOP_VIEW_BLOCK_LIBS = $(foreach corner,$(TOP_VIEW_CORNERS),views/pll/dm_pll_$(corner).lib $(PARTITION_BUILD)/$(PARTITION)_$(corner).lib)

$(TOP_BUILD)/abstract.sum: $(TOP_BUILD)/8_finish.odb $(TOP_VIEW_BLOCK_LIBS) FORCE
	$(call stamp,$(TOP_BUILD)/8_finish.odb $(TOP_BUILD)/8_finish.spef $(TOP_BUILD)/power_sources.toml flow/top/abstract.tcl flow/top/port_arcs.tcl $(FLOW_COMMON_FILES) $(TOP_SDC) $(TOP_VIEW_BLOCK_LIBS),$(LAYOUT_VERSION))

$(TOP_BUILD)/$(TOP)_%.lib: $(TOP_BUILD)/abstract.sum
	$(TOP_ENV) LIB_FILES="$($*_LIBS)" MACRO_LIBS="views/pll/dm_pll_$*.lib $(PARTITION_BUILD)/$(PARTITION)_$*.lib" \
	  CORNER=$* STAGE_INPUT=$(TOP_BUILD)/8_finish.odb SPEF_FILE=$(TOP_BUILD)/8_finish.spef \
	  SOURCES_FILE=$(TOP_BUILD)/power_sources.toml \
	  $(LAYOUT) flow/top/abstract.tcl 2>&1 | tee $(TOP_BUILD)/abstract_$*.log

$(TOP_BUILD)/$(TOP).lef: $(TOP_BUILD)/$(TOP)_ss.lib

.PHONY: top-abstract
top-abstract: $(TOP_VIEWS)

# Flat timing of the top's boundary ports, from the constraints that the views were written from
HANDOFF_BUILD = $(BUILD)/handoff
COMPARE_CORNERS = ss ff

$(TARGETS_BUILD)/ports_flat_%.csv: $(PARTITION_FINAL).odb $(TOP_FINAL).odb $(TOP_BUILD)/$(TOP)_%.lib
	@mkdir -p $(@D)
	$(FLAT_ENV) MODE=func CORNER=$* LIB_FILES="$($*_FLAT_LIBS)" SDC_FILE=$(TOP_BUILD)/$(TOP)_views_$*.sdc \
	  PORT_ARCS=flow/top/port_arcs.tcl TABLE_FILE=$@ \
	  $(LAYOUT) scripts/handoff/flat_ports.tcl 2>&1 | tee $(TARGETS_BUILD)/ports_flat_$*.log
