# Partition constraints, scan shift mode

# Scan clock, which reaches the partition on its clk_core port
create_clock -name scan_clk -period 10000 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# Hold the test controls high for shifting
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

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

# Scan chains, against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set spine [at_mean_arrival scan_clk]
set_input_delay {*}$spine -max 2000 [get_ports {scan_in[*]}]
set_input_delay {*}$spine -min 0 [get_ports {scan_in[*]}]
set_output_delay {*}$spine -max 2000 [get_ports {scan_out[*]}]
set_output_delay {*}$spine -min 0 [get_ports {scan_out[*]}]

# Spine relays shift too, so the functional ports keep their budgets
set relay_inputs [get_ports {blk_valid blk_amp[*] tbl_valid tbl_addr[*] tbl_data[*] rst_core_n}]
set result_outputs [get_ports {res_valid res_index[*] res_length[*] res_early}]
set_input_delay {*}$spine -max 400 $relay_inputs
set_input_delay {*}$spine -min 50 $relay_inputs
set_output_delay {*}$spine -max 400 $result_outputs
set_output_delay {*}$spine -min 0 $result_outputs
