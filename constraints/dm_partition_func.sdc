# Partition constraints, functional mode

# Core clock, gated by the spine before it reaches the port
create_clock -name clk_core -period 800 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# Hold the test controls low, as the spine does in this mode
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

# Drive and load every port like a spine relay
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SRAM views are typical only, so they get twice the margin
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_64x256 */fakeram_256x64}]

# Spine relays, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival clk_core]
set relay_inputs [get_ports {blk_valid blk_amp[*] tbl_valid tbl_addr[*] tbl_data[*] rst_core_n}]
set result_outputs [get_ports {res_valid res_index[*] res_length[*] res_early}]
set_input_delay {*}$spine -max 400 $relay_inputs
set_input_delay {*}$spine -min 50 $relay_inputs
# Results from the north rows travel about 370 um to the queues at the south end,
# so the spine takes 600 ps of the 800 ps period and the registered outputs keep 200 ps,
# 170 ps after the 30 ps setup uncertainty
set_output_delay {*}$spine -max 600 $result_outputs
set_output_delay {*}$spine -min 0 $result_outputs

# Scan ports, with the relay budgets
set_input_delay {*}$spine -max 400 [get_ports {scan_in[*]}]
set_input_delay {*}$spine -min 50 [get_ports {scan_in[*]}]
set_output_delay {*}$spine -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]

# Setup on the scan ports is not checked in this mode: with scan_en held low
# no register captures scan_in, and scan_out is read only while shifting.
# Their hold checks stay, and mode shift times both.
set_false_path -setup -from [get_ports {scan_in[*]}]
set_false_path -setup -to [get_ports {scan_out[*]}]
