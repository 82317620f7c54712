# Partition routing

source [file join [file dirname [info script]] corners.tcl]
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
open_stage_input

# Read the constraints with the tree built, and free the scan enable for hold as at the clock tree
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
unset_case_analysis [get_ports scan_en]

# Hold the scan inputs to the shift mode's budget, which has no minimum input delay, since hold
# repair runs in the functional mode alone
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[*]}]

# Keep signals on M2 to M6 and the tree on M4 to M6, below the M7 supply pins
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Route globally
#   M2 gives up half its tracks to the pin access of the cells beneath it, the upper layers a quarter,
#   which the placed route showed to be ample (14 % of the tracks in use).
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3-M6 0.25
set results $::env(RESULTS_DIR)
global_route -verbose \
  -guide_file $results/7_route.guide \
  -congestion_report_file $results/7_route_congestion.rpt

# Repair on the global routes, setup at the slow corner and hold at the fast one
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
eco_hold_buffers {ss ff} $::env(HOLD_MARGIN) $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_ROUNDS)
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

# Check the antennas, of which the kit has no rules
check_antennas -report_file $results/7_route_antenna.rpt

# Time the routed wires as extracted, at both corners
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_route.spef
read_spef $results/7_route.spef
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_wire_length -summary

save_stage 7_route
