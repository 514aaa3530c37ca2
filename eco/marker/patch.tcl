# First-frame marker in the burst header

# Bit 15 of both frame header registers takes the held word's new-sequence flag in place of bit 15 of
# its shot count. Both nets are driven from the corner-turn's input register, so no spare cell is needed.
set new_sequence [eco_pin_net {u_ctrn.word_new_seq$_DFF_P_} Q]
foreach parity {0 1} {
    eco_connect "u_ctrn.g_shot\\\[$parity\\\].shot\\\[15\\\]\$_DFF_P_" D $new_sequence
}
