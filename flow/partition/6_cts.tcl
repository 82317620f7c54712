# Partition clock tree

source [file join [file dirname [info script]] corners.tcl]
source $::env(FLOW_COMMON)/setup.tcl
source $::env(FLOW_COMMON)/eco.tcl
open_stage_input
read_constraints

# Estimate clock wires on M5, where the tree is routed, instead of the platform's mean of all layers
set_wire_rc -clock -layer M5

# Build the tree from the clock port, SRAMs and gated branches balanced with the registers
#   LVT buffers keep the insertion near 230 ps at the slow corner, where RVT gave 285 ps.
#   The SRAM clock pins are built into the tree with the registers, and moved up it afterwards.
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis \
  -buf_list $tree_buffers \
  -root_buf BUFx16f_ASAP7_75t_L

# Read the constraints again with the tree built, so that the port budgets count from the mean arrival
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5

# Free the scan enable, which the functional constraints hold low, so that hold repair covers the
# scan paths too: the shift mode runs on this same tree
unset_case_analysis [get_ports scan_en]

# Hold the scan inputs to the shift mode's budget, which has no minimum input delay, since hold
# repair runs in the functional mode alone
set_input_delay {*}[at_mean_arrival clk_core] -min 0 [get_ports {scan_in[*]}]

# Time the tree on placement wires
estimate_parasitics -placement

# Clock the SRAMs early by about their hold requirement, a planned offset apart from the registers' skew,
# so that their inputs need no delay cells; their inputs have over 100 ps of setup slack to pay for it
source $::env(FLOW_COMMON)/clock_offset.tcl
offset_sram_clocks $::env(SRAM_CLOCK_OFFSET) BUFx6f_ASAP7_75t_L {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}

# Report the tree before repair
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_clock_latency -scene ss -digits 1
report_clock_latency -scene ff -digits 1
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# Repair slew and load, then setup at the slow corner and hold at the fast one
#   Hold takes the project's own delay buffers, path by path, in place of the stock repair, which put
#   about two buffers on each endpoint and up to 100 ps more than the routed paths needed.
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
eco_hold_buffers {ss ff} $::env(HOLD_MARGIN) $::env(ECO_HOLD_CELL) $::env(ECO_HOLD_ROUNDS)

# Legalize the new cells and join their supplies
detailed_placement
check_placement -verbose
global_connect

# Report the repaired tree and slack
estimate_parasitics -placement
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1
report_worst_slack -max -digits 1
report_tns -digits 1
report_worst_slack -min -digits 1
report_design_area

save_stage 6_cts
