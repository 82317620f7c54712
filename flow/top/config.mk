# Top settings

# Floorplan: die fixed at RTL freeze, least spine between the partition columns, planned channel
# between partition rows, keep-out round the PLL, rows kept clear of the partitions' pin edges, tap
# pitch and layers
TOP_DIE_WIDTH = 419.364
TOP_DIE_HEIGHT = 447.660
TOP_DIE_AREA = 0 0 $(TOP_DIE_WIDTH) $(TOP_DIE_HEIGHT)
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

# Scan: registers that stay plain besides the synchronizer stages, chains, the partition chains that
# each top chain runs through, the band height of the stitching snake, the lockup latch and the gate
# of the partitions' scan inputs
TOP_SCAN_EXCLUDE = u_pll_control.*
TOP_SCAN_CHAINS = 16
TOP_PARTITION_CHAINS_PER_CHAIN = 2
TOP_SCAN_BAND = 5.4
TOP_LOCKUP_CELL = DLLx1_ASAP7_75t_R
TOP_SCAN_GATE_CELL = AND2x2_ASAP7_75t_R

# Placement
TOP_PLACE_DENSITY = 0.60

# Spare groups: cells of a group as master, kind and count (regular threshold), the distances that the
# plan keeps from any free row position to a group and from each served register to a spare flip-flop
# of its clock and kind (Manhattan, um, under the 40 um and 30 um of the specification by the group
# centroid's offset and the registers' legalization), how close control units share a group, the pitch
# of the candidate grid and of the row samples, the finer samples and distance of the last fill, the
# registers served and the synchronizers' cell
TOP_SPARE_GROUP = SDFHx1 sdff 2 NAND2x1 nand2 2 NOR2x1 nor2 3 INVx1 inv 3 AOI22x1 aoi22 1 OAI22x1 oai22 2 \
  XOR2x2 xor2 1 XNOR2x1 xnor2 1 BUFx2 buf 1
TOP_SPARE_RADIUS = 39.8
TOP_SPARE_FLOP_RADIUS = 24
TOP_SPARE_UNIT_MERGE = 25.0
TOP_SPARE_PITCH = 4.0
TOP_SPARE_FINE_STEP = 0.5
TOP_SPARE_FINE_RADIUS = 39.9
TOP_SPARE_STEP = 1.0
TOP_SPARE_SERVED = u_reg_port.* u_pll_control.* u_realign_sender.* *u_sync*
TOP_SPARE_SYNC_CELL = DFFHQNx1_ASAP7_75t_R

TOP_SETTINGS = DIE_AREA="$(TOP_DIE_AREA)" PARTITION_DIE_AREA="$(PARTITION_DIE_AREA)" \
  SPINE_WIDTH=$(TOP_SPINE_WIDTH) CHANNEL=$(TOP_CHANNEL) PLL_HALO=$(TOP_PLL_HALO) \
  ROW_HALO=$(TOP_ROW_HALO) TAP_DISTANCE=$(TOP_TAP_DISTANCE) SIGNAL_LAYERS=$(TOP_SIGNAL_LAYERS) \
  CLOCK_LAYERS=$(TOP_CLOCK_LAYERS) UNIT_DEPTH=$(TOP_UNIT_DEPTH) BAND_DEPTH=$(TOP_BAND_DEPTH) \
  BUMP_PITCH=$(TOP_BUMP_PITCH) BUMP_SIZE=$(TOP_BUMP_SIZE) \
  SCAN_EXCLUDE='$(TOP_SCAN_EXCLUDE)' SCAN_CHAINS=$(TOP_SCAN_CHAINS) \
  PARTITION_CHAINS_PER_CHAIN=$(TOP_PARTITION_CHAINS_PER_CHAIN) SCAN_BAND=$(TOP_SCAN_BAND) \
  LOCKUP_CELL=$(TOP_LOCKUP_CELL) SCAN_GATE_CELL=$(TOP_SCAN_GATE_CELL) PLACE_DENSITY=$(TOP_PLACE_DENSITY) \
  SPARE_GROUP="$(TOP_SPARE_GROUP)" SPARE_RADIUS=$(TOP_SPARE_RADIUS) SPARE_FLOP_RADIUS=$(TOP_SPARE_FLOP_RADIUS) \
  SPARE_UNIT_MERGE=$(TOP_SPARE_UNIT_MERGE) \
  SPARE_PITCH=$(TOP_SPARE_PITCH) SPARE_STEP=$(TOP_SPARE_STEP) SPARE_FINE_STEP=$(TOP_SPARE_FINE_STEP) SPARE_FINE_RADIUS=$(TOP_SPARE_FINE_RADIUS) SPARE_SERVED='$(TOP_SPARE_SERVED)' \
  SPARE_SYNC_CELL=$(TOP_SPARE_SYNC_CELL)

# Clock tree: skew bound and register clock slew at the slow corner, in ps, and the longest wire
# between two of its buffers, in um. The skew bound is 30 ps because the partitions' registers are the
# latest sinks of the core tree. With 60 ps the builder left them 40 to 60 ps at FF after the spine
# relay registers that feed them, and each such hop of clock-to-output and wire took hold buffers.
TOP_CTS_MAX_SKEW = 30
TOP_CTS_MAX_SLEW = 60
TOP_CTS_BUFFER_DISTANCE = 100

# Scan clock into the register clock mux: delay cell, and the gap to the core tree left in ps
TOP_SCAN_BALANCE_CELL = BUFx4_ASAP7_75t_R
TOP_SCAN_BALANCE_STEP = 20

# Repair margins in ps: setup at the slow corner, hold at the fast one
TOP_SETUP_MARGIN = 20
TOP_HOLD_MARGIN = 15

TOP_BACKEND_SETTINGS = CTS_MAX_SKEW=$(TOP_CTS_MAX_SKEW) CTS_MAX_SLEW=$(TOP_CTS_MAX_SLEW) \
  CTS_BUFFER_DISTANCE=$(TOP_CTS_BUFFER_DISTANCE) \
  SCAN_BALANCE_CELL=$(TOP_SCAN_BALANCE_CELL) SCAN_BALANCE_STEP=$(TOP_SCAN_BALANCE_STEP) \
  SETUP_MARGIN=$(TOP_SETUP_MARGIN) HOLD_MARGIN=$(TOP_HOLD_MARGIN)
