# The wen_fall_q launch flop is gone, so A_WEN floats
# expect: has no driver
/wen_fall_q\$_SDFF_NN0_/d
