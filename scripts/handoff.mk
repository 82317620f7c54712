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
