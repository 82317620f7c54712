# Top post-route ECO

source $::env(TOP_FLOW)/corners.tcl
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
open_stage_input

# Read the constraints of both modes with the tree built
set ::clock_tree_built 1
read_constraints
read_shift_mode
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Report what the routed layout misses on its extracted wires, in both modes
set scenes {ss ff shift_ss shift_ff}
eco_read_parasitics $::env(ECO_SPEF) $scenes
eco_report found $scenes $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_found.rpt

# Repair inside the margins and route the changed nets
eco_repair $scenes
eco_route

save_stage $::env(ECO_OUTPUT)
