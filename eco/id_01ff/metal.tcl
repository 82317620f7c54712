# ID 0x444D_01FF in metal

# Move bits 7 to 1 from the tie-low cell of their pair to the tie-high cell
#   Each bit's net leaves the tie-low output, which stays open, for the tie-high output, whose own net had no
#   load and is removed.
for {set bit 1} {$bit <= 7} {incr bit} {
  eco_move "u_reg_port.gen_id\[$bit\].u_id_tie._1_" L "u_reg_port.gen_id\[$bit\].u_id_tie._2_" H
}
