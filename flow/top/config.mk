# Top settings

# Floorplan: spine between the partition columns, planned channel between partition rows,
# keep-out round the PLL, rows kept clear of the partitions' pin edges, tap pitch and layers
TOP_SPINE_WIDTH = 80.0
TOP_CHANNEL = 5.0
TOP_PLL_HALO = 10.0
TOP_ROW_HALO = 2.0
TOP_TAP_DISTANCE = 25.0
TOP_SIGNAL_LAYERS = M2-M7
TOP_CLOCK_LAYERS = M4-M7

# Spine regions: depth of the north and south units, and of the bands beside the PLL halo that hold
# the clock cells (south) and the table loader (north)
TOP_UNIT_DEPTH = 60.0
TOP_BAND_DEPTH = 12.0

# Power grid: bump pitch and pad size of the supply array
TOP_BUMP_PITCH = 60.0
TOP_BUMP_SIZE = 16.0

# Scan: registers that stay plain besides the synchronizer stages
TOP_SCAN_EXCLUDE = u_pll_control.*

# Placement
TOP_PLACE_DENSITY = 0.60

TOP_SETTINGS = SPINE_WIDTH=$(TOP_SPINE_WIDTH) CHANNEL=$(TOP_CHANNEL) PLL_HALO=$(TOP_PLL_HALO) \
  ROW_HALO=$(TOP_ROW_HALO) TAP_DISTANCE=$(TOP_TAP_DISTANCE) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) UNIT_DEPTH=$(TOP_UNIT_DEPTH) BAND_DEPTH=$(TOP_BAND_DEPTH) \
  BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_SIZE=$(TOP_BUMP_SIZE) \
  SCAN_EXCLUDE='$(TOP_SCAN_EXCLUDE)' PLACE_DENSITY=$(TOP_PLACE_DENSITY)
