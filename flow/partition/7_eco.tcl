# Partition post-route ECO

source [file join [file dirname [info script]] corners.tcl]
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
open_stage_input

# Read the constraints as routing did, scan enable free
set ::clock_tree_built 1
read_constraints
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[*]}]
set_routing_layers -signal $::env(SIGNAL_LAYERS) -clock $::env(CLOCK_LAYERS)

# Report what the routed layout misses on its extracted wires
eco_read_parasitics $::env(ECO_SPEF) {ss ff}
eco_report found {ss ff} $::env(RESULTS_DIR)/$::env(ECO_OUTPUT)_found.rpt

# Repair inside the margins and route the changed nets
eco_repair {ss ff}
eco_route

save_stage $::env(ECO_OUTPUT)
