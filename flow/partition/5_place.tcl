# Partition placement

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
open_stage_input
read_constraints
set block [ord::get_db_block]

# Place once without timing to order the scan chains
set density $::env(PLACE_DENSITY)
global_placement -density $density -skip_initial_place
set inputs {}
set outputs {}
for {set chain 0} {$chain < $::env(SCAN_CHAINS)} {incr chain} {
  lappend inputs scan_in\[$chain\]
  lappend outputs scan_out\[$chain\]
}
set chains [stitch_scan_chains $block $inputs $outputs $::env(SCAN_BAND)]
write_scan_chains $chains $::env(RESULTS_DIR)/5_place_scan_chains.txt

# Buffer the ports, so that the spine sees one cell's load and drive at each
buffer_ports

# Place again, timing driven, with the chains and port buffers in the netlist
global_placement -density $density -timing_driven -incremental

# Repair slew, capacitance and fanout, scan enable included
estimate_parasitics -placement
repair_design
report_design_area

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Join the supplies of the new cells and fail on a supply that is not joined
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# Write the gaps in the constraints, which the constraint check holds to none
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops -generated_clocks \
  > $::env(RESULTS_DIR)/5_place_check_setup.rpt
report_worst_slack -max
report_tns

save_stage 5_place
