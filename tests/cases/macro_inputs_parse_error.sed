# An instance loses its closing semicolon
# expect: expected ';'
/^  sg13g2_buf_2 _105_/s/;$//
