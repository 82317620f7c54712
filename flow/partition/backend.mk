# Partition back-end settings

# Repair margins in ps: setup at the slow corner, hold at the fast one, with room for flat timing
PARTITION_SETUP_MARGIN = 20
PARTITION_HOLD_MARGIN = 10

# Planned offset of the SRAM clock pins before the registers' mean arrival, in ps at the fast corner: the
# SRAM views ask 50 ps of hold, with 10% of derate on a typical-only view and the 8 ps of uncertainty, less
# the launching register's clock-to-output and wire
PARTITION_SRAM_CLOCK_OFFSET = 45

BACKEND_SETTINGS = SETUP_MARGIN=$(PARTITION_SETUP_MARGIN) HOLD_MARGIN=$(PARTITION_HOLD_MARGIN) \
  SRAM_CLOCK_OFFSET=$(PARTITION_SRAM_CLOCK_OFFSET)

# Extraction rules of the routed layout
export RCX_RULES = $(PLATFORM_DIR)/rcx_patterns.rules

# Finish: fill cells of every flavour, since a gap beside a cell takes a filler of its implant
export FILL_CELLS = $(foreach vt,$(VT_LIST),FILLER_ASAP7_75t_$(vt) FILLERxp5_ASAP7_75t_$(vt))

# GDS merge: the platform's layer map and the cells' own layouts; the fakeram SRAMs have none
# and stay empty black boxes
KLAYOUT_TECH = $(PLATFORM_DIR)/KLayout/asap7.lyt
CELL_GDS = $(foreach vt,$(VT_LIST),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_ALLOW_EMPTY = fakeram.*
