# Result valid rebuilt from spares

# Rebuild the next state in group g09, beside the register at the result pins
#   res_valid takes res_early outside reset, so its next state is the NOR of reset (the QN of reset_n_q)
#   and the QN of res_early, each taken from the copy of its buffer tree nearest to the gate.
set reset [eco_tree_net {reset_n_q$_DFF_P_} QN -same spare_g09_nor2_0]
set early_n [eco_tree_net {res_early$_SDFF_PP0_} QN -same spare_g09_nor2_0]
eco_connect spare_g09_nor2_0 A $reset
eco_connect spare_g09_nor2_0 B $early_n
eco_connect spare_g09_nor2_0 Y eco_res_valid_next
eco_connect spare_g09_sdff_0 D eco_res_valid_next

# Move the inverter at the pin, which drives the port's buffer, to the new register's QN
#   A complement held in the register would save that inverter's delay, but the RTL comparison matches
#   registers by name and value and fails on it.
set pin_inverter [eco_driver [eco_net_of [eco_driver res_valid] A]]
eco_connect $pin_inverter A [eco_net_of spare_g09_sdff_0 QN]

# Take the old register and the gates of its next state out of use
#   Its clock, scan enable and scan input stay, and its QN keeps its scan load, so its chain stays whole.
set old_next [eco_net_of {res_valid$_SDFF_PP0_} D]
eco_retire {res_valid$_SDFF_PP0_}
eco_sweep $old_next

# Give the new register the register's name, which the RTL comparison matches
eco_rename {res_valid$_SDFF_PP0_} eco_retired_res_valid
eco_rename spare_g09_sdff_0 {res_valid$_SDFF_PP0_}
