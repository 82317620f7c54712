# ERROR bit 3 rebuilt from spares

# Find the next state's inputs
#   The write data bit and the synchronized realignment request come from registers. The register reset,
#   core_in_reset and the select of a write to ERROR are gates of the register port in this base (_18131_,
#   _17638_ and _18251_), each proved by the equivalence check against the unchanged RTL.
set near spare_g12_nor2_2
set reset [eco_tree_net _18131_ Y -same $near]
set core_in_reset [eco_tree_net _17638_ Y -same $near]
set write_error [eco_tree_net _18251_ Y -same $near]
set data [eco_net_of {u_reg_port.pending_wdata[3]$_DFF_P_} D]
set request_n [eco_net_of {u_reg_port.u_sync_realign.stage2$_DFF_P_} QN]
set ack_n [eco_tree_net {u_reg_port.realign_ack$_DFFE_PP_} QN -same $near]
set error_n [eco_net_of spare_f07_sdff_0 QN]

# Build the set term in group g12: a realignment request not yet acknowledged, outside core reset
eco_connect spare_g12_inv_0 A $request_n
eco_connect spare_g12_inv_0 Y eco_error3_request
eco_connect spare_g12_nand2_0 A eco_error3_request
eco_connect spare_g12_nand2_0 B $ack_n
eco_connect spare_g12_nand2_0 Y eco_error3_no_request
eco_connect spare_g12_nor2_0 A eco_error3_no_request
eco_connect spare_g12_nor2_0 B $core_in_reset
eco_connect spare_g12_nor2_0 Y eco_error3_set

# Build the held term: the bit, unless a write to ERROR clears it with data bit 3
eco_connect spare_g12_aoi22_0 A1 $write_error
eco_connect spare_g12_aoi22_0 A2 $data
eco_connect spare_g12_aoi22_0 B1 $error_n
eco_connect spare_g12_aoi22_0 B2 $error_n
eco_connect spare_g12_aoi22_0 Y eco_error3_held

# Join the terms outside the register reset, into the clk_reg spare scan flip-flop of group f07
eco_connect spare_g12_nor2_1 A eco_error3_set
eco_connect spare_g12_nor2_1 B eco_error3_held
eco_connect spare_g12_nor2_1 Y eco_error3_next_n
eco_connect spare_g12_nor2_2 A $reset
eco_connect spare_g12_nor2_2 B eco_error3_next_n
eco_connect spare_g12_nor2_2 Y eco_error3_next
eco_connect spare_f07_sdff_0 D eco_error3_next

# Move the bit's loads to the new register, but for the old register's scan load, which keeps its chain whole
set old {u_reg_port.error[3]$_DFF_P_}
foreach load [eco_loads [eco_net_of $old QN]] {
  eco_connect {*}$load $error_n
}

# Take the old register and the gates of its next state out of use
set old_next [eco_net_of $old D]
eco_retire $old
eco_sweep $old_next

# Give the new register the register's name, which the RTL comparison matches
eco_rename $old u_reg_port.eco_retired_error_3
eco_rename spare_f07_sdff_0 $old
