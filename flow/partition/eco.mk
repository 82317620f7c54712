# Partition ECO settings

# Margins of the post-route repair: setup at the slow corner and hold at the fast one in ps, slew and
# load in percent of their limits. Hold keeps 16 ps here because the same paths read 4 to 6 ps worse
# inside the flat design, which is to keep 10 ps.
PARTITION_ECO_SETUP_MARGIN = 20
PARTITION_ECO_HOLD_MARGIN = 16
PARTITION_ECO_SLEW_MARGIN = 5
PARTITION_ECO_CAP_MARGIN = 5

# Hold buffer of the ECO, and the rounds of buffers that it may add before an endpoint
PARTITION_ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
PARTITION_ECO_HOLD_ROUNDS = 5
# Hold buffers that keep this much beyond the hold margin at their worst scene are removed first (ps): a
# buffer's own delay at FF is 12 to 17 ps, and a removal reroutes the net
PARTITION_ECO_REMOVE_GUARD = 25
# Low-threshold cells whose paths keep this much setup slack (ps) at their worst scene go back to regular
# threshold in the last ECO pass
PARTITION_ECO_LEAKAGE_GUARD = 80

ECO_SETTINGS = ECO_SETUP_MARGIN=$(PARTITION_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(PARTITION_ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(PARTITION_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(PARTITION_ECO_CAP_MARGIN) \
  ECO_HOLD_CELL=$(PARTITION_ECO_HOLD_CELL) ECO_HOLD_ROUNDS=$(PARTITION_ECO_HOLD_ROUNDS) ECO_REMOVE_GUARD=$(PARTITION_ECO_REMOVE_GUARD) \
  ECO_LEAKAGE_GUARD=$(PARTITION_ECO_LEAKAGE_GUARD)
