# The blue table macro is left out
# expect: 10 of 11 macros found
/u_predist\.u_lut_b\.g_lut\.u_macro/,/);/d
