# Top constraints, functional mode

# Core clock, from the PLL output pin
create_clock -name clk_core -period 800 [get_pins u_pll/clk_out]

# Reference and register clocks, asynchronous to the core and to each other
#   The reference is timed at 5.12 ns, the period at which the bench runs it so that the PLL gives
#   clk_core at 0.8 ns with the reset divider values; sign-off's power and drop run that workload
#   against this mode. It is shorter than the chip's 6.4 ns (fb_div 40), so it covers it.
create_clock -name clk_ref -period 5120 [get_ports clk_ref]
create_clock -name clk_reg -period 5000 [get_ports clk_reg]

# Forwarded copies of the core clock for the neighbours
create_generated_clock -name clk_fec -source [get_pins u_pll/clk_out] -master_clock clk_core -divide_by 1 [get_ports clk_fec]
create_generated_clock -name clk_dm -source [get_pins u_pll/clk_out] -master_clock clk_core -divide_by 1 [get_ports clk_dm]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Test mode and scan enable are held low on the chip in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# The scan clock pin is idle in this mode, and the test clock muxes
# deselect it anyway
set_case_analysis 0 [get_ports scan_clk]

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

# FEC input and client output, against the mean core clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fec_inputs [get_ports {fec_amp[*] fec_valid fec_block_start}]
set client_outputs [get_ports {dm_data[*] dm_valid dm_bits[*]}]
set_input_delay {*}$core -max 450 $fec_inputs
set_input_delay {*}$core -min 0 $fec_inputs
set_output_delay {*}$core -max 400 $client_outputs
set_output_delay {*}$core -min 0 $client_outputs

# Register port, against the mean register clock arrival
set register [at_mean_arrival clk_reg]
set register_inputs [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set register_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$register -max 2200 $register_inputs
set_input_delay {*}$register -min 0 $register_inputs
set_output_delay {*}$register -max 2200 $register_outputs
set_output_delay {*}$register -min 0 $register_outputs

# Test pins, with the budgets of the north edge ports
set_input_delay {*}$core -max 450 [get_ports {scan_in[*]}]
set_input_delay {*}$core -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# Setup on the scan pins is not checked in this mode: with scan_en held low no
# register captures scan_in, and scan_out is read only while shifting. Their
# hold checks stay, and mode shift times both.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]

# Scan lockup latches hand each chain from one clock branch to the next, and
# each drives only the SI pin of the next flip-flop. Where that flip-flop is in
# the other domain, the hop is a crossing, bounded to one core period like the
# others: with scan_en held low no register captures SI in this mode. Its hold
# check stays, and mode shift times the hop on the scan clock.
set core_lockups [get_cells -quiet [all_registers -clock clk_core -level_sensitive]]
set register_lockups [get_cells -quiet [all_registers -clock clk_reg -level_sensitive]]
if {[llength $core_lockups]} {
  set_max_delay 800 -ignore_clock_latency -from $core_lockups -to [all_registers -clock clk_reg -edge_triggered]
}
if {[llength $register_lockups]} {
  set_max_delay 800 -ignore_clock_latency -from $register_lockups -to [all_registers -clock clk_core -edge_triggered]
}

# Crossings. Each is bounded to one core period, with no clock latency, and has
# no hold check because the clocks have no fixed phase.

# Reset pins are asynchronous and reach only the first stages of their
# synchronizers
set reset_pins [get_ports {rst_core_n rst_reg_n}]
set_max_delay 800 -ignore_clock_latency -from $reset_pins
set_false_path -hold -from $reset_pins

# PLL lock has no clock and is synchronized in each domain that reads it. It
# has no hold check to remove, since its start has no clock.
set_max_delay 800 -ignore_clock_latency -from [get_pins u_pll/lock]

# Every synchronizer input comes from another clock domain: the table FIFO
# pointers, the PLL control handshake and status, and core ready
set synchronizer_inputs [get_cells {*u_sync*stage1*}]
set_max_delay 800 -ignore_clock_latency -to $synchronizer_inputs
set_false_path -hold -to $synchronizer_inputs

# Table FIFO words are written in clk_reg and read in clk_core once the
# synchronized write pointer shows them, two core cycles at the earliest
set fifo_words [get_cells {*u_table_fifo*storage*}]
set loader_registers [get_cells {*u_table_loader*load_addr* *u_table_loader*load_data*}]
set_max_delay 800 -ignore_clock_latency -from $fifo_words -to $loader_registers
set_false_path -hold -from $fifo_words -to $loader_registers

# PLL settings are held in clk_reg while their request toggle crosses to
# clk_ref, which takes at least two reference cycles
set pll_request [get_cells {*u_reg_port*request_value*}]
set pll_settings [get_cells {*u_pll_control*target_*}]
set_max_delay 800 -ignore_clock_latency -from $pll_request -to $pll_settings
set_false_path -hold -from $pll_request -to $pll_settings
