# The clock trunk routed again, after the last edit
#
# A detailed route after the clock balance reroutes the trunk nets of its own
# accord, although they are not among the nets that it routes again, and on
# the database of cec1b12 it left core_clk_in open at one buffer input and
# core_clk_pad shorted twice to the clock pad (sign-off routing and lvs).
# Here both trunk nets lose their wires and are routed again, globally and in
# detail, with their non-default rule; nothing else is asked to change.
#
# Inputs: TRUNK_INPUT_DB, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, FILL_CELLS;
# output TRUNK_OUTPUT_DB.

source [file dirname [info script]]/trunk_nets.tcl
read_db $::env(TRUNK_INPUT_DB)
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental
trunk_release $block
global_route -end_incremental

set blockages [trunk_pad_blockages $block]
detailed_route -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# The router can reroute other nets near the trunk: the antenna margin again
source [file dirname [info script]]/antenna_margin.tcl
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set lefs {}
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
  lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}
set report [file rootname $::env(TRUNK_OUTPUT_DB)]_antenna.rpt
set rounds 0
while { $rounds < 3 && [antenna_margin_repair $block $report 0.9 $lefs] > 0 } {
  incr rounds
}
puts "trunk: $rounds antenna margin rounds"
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(TRUNK_OUTPUT_DB)
