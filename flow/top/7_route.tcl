# Top routing

source $::env(TOP_FLOW)/corners.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
open_stage_input

# Read the constraints of both modes with the tree built
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
read_shift_mode

set results $::env(RESULTS_DIR)

# Keep signals on M2 to M7 and the tree on M4 to M7, below the M8 and M9 supply straps
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route globally
#   M2 gives up half its tracks to the pin access of the cells beneath it, the upper layers a quarter.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M7 0.25
global_route -verbose \
  -guide_file $results/7_route.guide \
  -congestion_report_file $results/7_route_congestion.rpt

# Repair on the global routes, setup and hold in both modes and at both corners
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
eco_hold_buffers {ss ff shift_ss shift_ff} $::env(HOLD_MARGIN) $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_ROUNDS)
detailed_placement
global_route -end_incremental
global_connect

# Save the global routes, so that detailed routing can start again from here
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
write_db $results/7_route_global.odb

# Route in detail
lassign [split $::env(SIGNAL_LAYERS) -] bottom_layer top_layer
detailed_route \
  -output_drc $results/7_route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer \
  -verbose 1

# Check the wires: connectivity and antennas, of which the kit has no rules
check_wiring
check_antennas -report_file $results/7_route_antenna.rpt

# Time the routed wires as extracted, at both corners
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_wire_length -summary

save_stage 7_route
