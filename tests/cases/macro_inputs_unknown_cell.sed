# The A_DIN[1] buffer is a cell that the kit does not have
# expect: no model of cell sg13g2_buf_3
s/sg13g2_buf_2 _105_/sg13g2_buf_3 _105_/
