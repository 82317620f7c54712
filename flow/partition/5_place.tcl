# Partition placement

source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/scan.tcl
source $::env(FLOW_COMMON)/spares.tcl
open_stage_input
read_constraints
set block [ord::get_db_block]

# Place once without timing to order the scan chains
set density $::env(PLACE_DENSITY)
global_placement -density $density -skip_initial_place

# Place the spare groups over the free rows, on the clock port ahead of the partition's gates
set points [spare_sample_points $block $::env(SPARE_STEP) $::env(MACRO_HALO) {}]
set centres [spare_cover $points $::env(SPARE_RADIUS) $::env(SPARE_PITCH) {}]
set rows [spare_rows $block]
array set used {}
spare_used_sites $block $rows $::env(MACRO_HALO) {} used
set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
foreach centre $centres number [lsearch -all $centres *] {
  set cells [spare_create_group $block [format g%02d $number] [spare_mix $::env(SPARE_GROUP)] $clock_net $enable_net]
  spare_place_group $block $cells $centre $rows used
}

# Add groups where a fine sample of the rows lies beyond the coverage from the placed groups' centroids
set fine [spare_sample_points $block $::env(SPARE_FINE_STEP) $::env(MACRO_HALO) {}]
set added [spare_fill_placed $block $fine $::env(SPARE_FINE_RADIUS) [spare_mix $::env(SPARE_GROUP)] $clock_net $enable_net $rows used]
puts "Placed [llength $centres] spare groups and $added more on the fine samples, [spare_protect $block] spare cells kept from repair"
spare_report_area $block

# Stitch the chains by location, spare scan flip-flops with the rest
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

spare_write_list $block $::env(RESULTS_DIR)/5_place_spares.csv
save_stage 5_place
