# Routed length of every signal net by layer, for fit_layer_rc.py
read_db $::env(RC_FIT_DB)

set nets {}
foreach net [[ord::get_db_block] getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    lappend nets [$net getName]
  }
}
report_wire_length -net $nets -detailed_route -verbose -file $::env(RC_FIT_LENGTHS)
