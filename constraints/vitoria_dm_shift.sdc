# Top constraints, scan shift mode

# Scan clock, which the test clock muxes pass to the core and register domains
create_clock -name scan_clk -period 10000 [get_ports scan_clk]

# Reference clock, which still runs the PLL control because it is never scanned
create_clock -name clk_ref -period 6400 [get_ports clk_ref]

# Forwarded clock outputs carry the scan clock in this mode
create_generated_clock -name clk_fec -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports clk_fec]
create_generated_clock -name clk_dm -source [get_ports scan_clk] -master_clock scan_clk -divide_by 1 [get_ports clk_dm]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode and scan enable are held high while the chains shift
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The register clock reaches only the test clock mux, which deselects it in
# this mode
set_case_analysis 0 [get_ports clk_reg]

# The tester holds both resets inactive while the chains shift
set_case_analysis 1 [get_ports rst_core_n]
set_case_analysis 1 [get_ports rst_reg_n]

# Drive and load every port like the neighbouring blocks
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views are typical only, so they get twice the margin. The SRAMs are
# seen here only when the partitions are read as netlists for flat timing.
set typical_only [get_lib_cells -quiet {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
if {[llength $typical_only]} {
  set_timing_derate -early 0.90 -cell_delay $typical_only
  set_timing_derate -late 1.10 -cell_delay $typical_only
}

# Scan chains, against the mean scan clock arrival
source /opt/signoff/sdc.tcl
set tester [at_mean_arrival scan_clk]
set_input_delay {*}$tester -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$tester -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$tester -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$tester -min 0 [get_ports {scan_out[*]}]

# The tester drives and strobes every other port on the scan clock
set tester_inputs [get_ports {fec_amp[*] fec_valid fec_block_start reg_req reg_write reg_addr[*] reg_wdata[*]}]
set tester_outputs [get_ports {dm_data[*] dm_valid dm_bits[*] reg_ack reg_rdata[*]}]
set_input_delay {*}$tester -max 2000 $tester_inputs
# While the chains shift, scan_en holds every flip-flop on its scan input, so no register captures a
# functional input; the tester holds them at least 100 ps past the scan clock's edge
set_input_delay {*}$tester -min 100 $tester_inputs
set_output_delay {*}$tester -max 2000 $tester_outputs
set_output_delay {*}$tester -min 0 $tester_outputs

# Crossings between the scan clock and the reference clock. Each is bounded to
# one core period, with no clock latency, and has no hold check because the
# clocks have no fixed phase.

# PLL lock has no clock and is synchronized in each domain that reads it
set_max_delay 800 -ignore_clock_latency -from [get_pins u_pll/lock]

# Status and handshake from the PLL control reach synchronizers in the scan
# clock domain
set status_synchronizers [get_cells {*u_reg_port*u_sync*stage1* *u_clock_reset*u_sync_core_pll*stage1*}]
set_max_delay 800 -ignore_clock_latency -from [get_clocks clk_ref] -to $status_synchronizers
set_false_path -hold -from [get_clocks clk_ref] -to $status_synchronizers

# Request, register reset and lock reach the PLL control through its own
# synchronizers
set control_synchronizers [get_cells {*u_pll_control*u_sync*stage1*}]
set_max_delay 800 -ignore_clock_latency -to $control_synchronizers
set_false_path -hold -to $control_synchronizers

# PLL settings are held while their request toggle crosses to clk_ref, which
# takes at least two reference cycles
set pll_request [get_cells {*u_reg_port*request_value*}]
set pll_settings [get_cells {*u_pll_control*target_*}]
set_max_delay 800 -ignore_clock_latency -from $pll_request -to $pll_settings
set_false_path -hold -from $pll_request -to $pll_settings
