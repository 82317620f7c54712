# Top ECO settings

# Margins of the post-route repair: setup at the slow corner and hold at the fast one in ps, slew and
# load in percent of their limits, the hold buffer and its rounds. Hold keeps 14 ps, 4 ps over the
# specification's margin, for the flat timing of both levels.
TOP_ECO_SETUP_MARGIN = 20
TOP_ECO_HOLD_MARGIN = 14
TOP_ECO_SLEW_MARGIN = 5
TOP_ECO_CAP_MARGIN = 5
TOP_ECO_HOLD_CELL = BUFx2_ASAP7_75t_R
TOP_ECO_HOLD_ROUNDS = 5
# The scan inputs' paths, whose budget sign-off counts from each corner's own mean arrival (it read one 4 ps
# under the ECO's own figure in mode shift at FF), and the synchronizer first stages, which the flat timing
# of mode shift read 4 ps under it, are held to hold margins of their own (ps)
TOP_ECO_PORT_HOLD_PORTS = scan_in*
TOP_ECO_PORT_HOLD_MARGIN = 20
TOP_ECO_PIN_HOLD_PINS = *u_sync*stage1*/D
TOP_ECO_PIN_HOLD_MARGIN = 22
# Hold buffers that keep this much beyond the hold margin at their worst scene are removed first (ps): a
# buffer's own delay at FF is 12 to 17 ps, and a removal reroutes the net
TOP_ECO_REMOVE_GUARD = 15
# Low-threshold cells whose paths keep this much setup slack (ps) at their worst scene go back to regular
# threshold in the last ECO pass
TOP_ECO_LEAKAGE_GUARD = 80

TOP_ECO_SETTINGS = ECO_SETUP_MARGIN=$(TOP_ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(TOP_ECO_HOLD_MARGIN) \
  ECO_SLEW_MARGIN=$(TOP_ECO_SLEW_MARGIN) ECO_CAP_MARGIN=$(TOP_ECO_CAP_MARGIN) \
  ECO_HOLD_CELL=$(TOP_ECO_HOLD_CELL) ECO_HOLD_ROUNDS=$(TOP_ECO_HOLD_ROUNDS) \
  ECO_PIN_HOLD_PINS="$(TOP_ECO_PIN_HOLD_PINS)" ECO_PIN_HOLD_MARGIN=$(TOP_ECO_PIN_HOLD_MARGIN) \
  ECO_PORT_HOLD_PORTS="$(TOP_ECO_PORT_HOLD_PORTS)" ECO_PORT_HOLD_MARGIN=$(TOP_ECO_PORT_HOLD_MARGIN) \
  ECO_REMOVE_GUARD=$(TOP_ECO_REMOVE_GUARD) \
  ECO_LEAKAGE_GUARD=$(TOP_ECO_LEAKAGE_GUARD)
