# Two-cycle shot-done pulse

# stat_shot_done takes the OR of the shot's end and a copy of it one cycle late (u_cic.shot_done_first).
# All cells come from cluster spare_c0r3b, about 100 um from the output register.
set register {u_cic.stat_shot_done$_DFF_PN0_}
set shot_end [eco_pin_net $register D]

# Delay the shot's end by one cycle
# The new flop takes its clock and reset from nets with room in the output register's own trees.
set first [eco_net u_cic.shot_done_first]
eco_connect spare_c0r3b_dff_0 D $shot_end
eco_connect spare_c0r3b_dff_0 CLK [eco_tree_net [eco_pin_net $register CLK] spare_c0r3b_dff_0 CLK]
eco_connect spare_c0r3b_dff_0 RESET_B [eco_tree_net [eco_pin_net $register RESET_B] spare_c0r3b_dff_0 RESET_B]
eco_connect spare_c0r3b_dff_0 Q $first

# OR both into the output register
set either_n [eco_net eco_shot_done_either_n]
set either [eco_net eco_shot_done_either]
eco_connect spare_c0r3b_nor2_0 A $shot_end
eco_connect spare_c0r3b_nor2_0 B $first
eco_connect spare_c0r3b_nor2_0 Y $either_n
eco_connect spare_c0r3b_inv_0 A $either_n
eco_connect spare_c0r3b_inv_0 Y $either
eco_connect $register D $either
