# The clock trunk routed again, after the clock balance
#
# The balance stage's detailed route reroutes the trunk nets of its own
# accord, although they are not among the nets that it routes again, and on
# the database of cec1b12 it left core_clk_in open at one buffer input and
# core_clk_pad shorted twice to the clock pad (sign-off routing and lvs).
# Here both trunk nets lose their wires and are routed again, globally and in
# detail, with their non-default rule; nothing else is asked to change.
#
# Inputs: TRUNK_INPUT_DB, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, FILL_CELLS;
# output TRUNK_OUTPUT_DB.

read_db $::env(TRUNK_INPUT_DB)
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental
foreach name {core_clk_pad core_clk_in} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "trunk_reroute: no net $name"
  }
  puts "trunk: $name rule [[$net getNonDefaultRule] getName]"
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -verbose 1
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(TRUNK_OUTPUT_DB)
