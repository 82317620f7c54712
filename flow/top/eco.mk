# Top ECO settings

# Margins of the post-route repair: setup at the slow corner and hold at the fast one in ps, slew and
# load in percent of their limits, the hold buffer and its rounds
TOP_ECO_SETUP_MARGIN = 20
TOP_ECO_HOLD_MARGIN = 12
TOP_ECO_SLEW_MARGIN = 5
TOP_ECO_CAP_MARGIN = 5
TOP_ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
TOP_ECO_HOLD_ROUNDS = 5

TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) \
  ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) ECO_HOLD_ROUNDS=$(TOP_ECO_HOLD_ROUNDS)
