# The wen_fall_q launch flop becomes a flop with a set, driven by the core reset
# expect: wen_fall_q$_SDFF_NN0_ (sg13g2_sdfbbp_1), SET_B on rst_core_n_buffered
/wen_fall_q\$_SDFF_NN0_/s/sg13g2_dfrbpq_1/sg13g2_sdfbbp_1/
/wen_fall_q\$_SDFF_NN0_/s/\.RESET_B(tie_high)/.RESET_B(tie_high), .SET_B(rst_core_n_buffered), .SCD(tie_low), .SCE(tie_low)/
