# The memory enable gate takes the core reset in place of scan_en
# expect: A_MEN: reset net rst_core_n in its cone
/^  sg13g2_nor2b_1 _104_/s/\.A(scan_en_in)/.A(rst_core_n)/
