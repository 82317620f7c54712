# Partition back-end settings

# Clock tree: skew bound and register clock slew at the slow corner, in ps
PARTITION_CTS_MAX_SKEW = 30
PARTITION_CTS_MAX_SLEW = 60

# Repair margins in ps: setup at the slow corner, hold at the fast one, with room for flat timing
PARTITION_SETUP_MARGIN = 20
PARTITION_HOLD_MARGIN = 8

BACKEND_SETTINGS = CTS_MAX_SKEW=$(PARTITION_CTS_MAX_SKEW) CTS_MAX_SLEW=$(PARTITION_CTS_MAX_SLEW) \
  SETUP_MARGIN=$(PARTITION_SETUP_MARGIN) HOLD_MARGIN=$(PARTITION_HOLD_MARGIN)
