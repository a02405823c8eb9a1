# The din_fall_q[1] launch flop takes the core reset on its clear, and reaches A_DIN[1] through a buffer
# expect: din_fall_q[1]$_SDFF_NN0_ (sg13g2_dfrbpq_1), RESET_B on rst_core_n_buffered
/din_fall_q\[1\]\$_SDFF_NN0_/s/\.RESET_B(tie_high)/.RESET_B(rst_core_n_buffered)/
