# Timing ECO on the routed database
#
# The flow's last repair runs at global route, and sign-off's extraction of
# the routed chip still finds a few paths and slews that miss. Here the placed
# cells of the routed database are kept, the clock root moves to the pad, the
# chip is routed again globally and repaired, and then routed in detail.
# The result is written as the flow's 6_1_fill stage of another variant, so
# that the flow's final report and GDS merge run on it unchanged.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

# Libraries of both corners
define_corners slow fast
foreach corner {slow fast} {
  if { $corner eq "slow" } {
    set cells slow_1p08V_125C
    set pads slow_1p08V_3p0V_125C
    set memories slow_1p08V_125C
  } else {
    set cells fast_1p32V_m40C
    set pads fast_1p32V_3p6V_m40C
    set memories fast_1p32V_m55C
  }
  read_liberty -corner $corner $platform/lib/sg13g2_stdcell_$cells.lib
  read_liberty -corner $corner $platform/lib/sg13g2_io_$pads.lib
  foreach macro $macros {
    read_liberty -corner $corner $sram/${macro}_$memories.lib
  }
}

read_db $::env(ECO_INPUT_DB)
read_sdc $::env(ECO_INPUT_SDC)
source [file dirname [info script]]/../layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

read_spef -corner slow $::env(ECO_SPEF_SLOW)
read_spef -corner fast $::env(ECO_SPEF_FAST)
puts "eco: sign-off extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Repair
#
# The resizer estimates the nets that it changes from their global routes.
# With the SPEF loaded it fell back to wire loads on those nets, called the
# worst paths repaired and left 0.38 ns at sign-off. A global route on the
# routed database skipped the routed nets, and the resizer then stopped with
# RSZ-0074. So every signal wire is removed and the chip is routed again:
# global route, repair on its parasitics with the fitted layer RC, then a
# full detailed route. On b3_eco the global route read the worst path 0.57 ns
# worse than sign-off and hold 0.004 ns better.
remove_fillers
set block [ord::get_db_block]

# Clock root at the pad
#
# The clock input pad drove the whole trunk to the die's centre (0.19 pF), and
# its output fell 0.54 ns later than it rose at the slow corner. A buffer
# beside the pad now drives the trunk, which keeps its name and rule. Most of
# that difference is the pad's own: with the buffer its output still falls in
# 0.66 ns and rises in 0.13 ns, which cts_post.tcl offsets for the
# falling-edge drive registers. The buffer is made in the database, since
# insert_buffer stopped in the legalizer (signal 8).
if { [$block findInst clkbuf_pad_core_clk] eq "NULL" } {
  set pad [$block findInst u_pad_core_clk]
  set core [$block getCoreArea]
  set pad_box [$pad getBBox]
  set x [expr { min(max(([$pad_box xMin] + [$pad_box xMax]) / 2, [$core xMin]), [$core xMax] - 20000) }]
  set y [expr { min(max(([$pad_box yMin] + [$pad_box yMax]) / 2, [$core yMin]), [$core yMax] - 20000) }]
  set trunk [$block findNet core_clk_in]
  set pad_net [odb::dbNet_create $block core_clk_pad]
  $pad_net setSigType CLOCK
  $pad_net setNonDefaultRule [$trunk getNonDefaultRule]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_16] clkbuf_pad_core_clk]
  set p2c [$pad findITerm p2c]
  $p2c disconnect
  $p2c connect $pad_net
  [$buffer findITerm A] connect $pad_net
  [$buffer findITerm X] connect $trunk
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement

set wires 0
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: $wires nets to route again"

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/global_route.tcl
global_route
estimate_parasitics -global_routing
puts "eco: global-route parasitics, pad buffer in place"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Nets to three or four SRAMs ran 500 to 1,300 um, and after routing and
# antenna diodes reached 1.08 ns of slew at SRAM inputs limited to 0.60 ns,
# so long wires are split as well.
repair_design -max_wire_length 400 -slew_margin 20 -cap_margin 20 -verbose

global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Buffer removal is left out: on the routed database it stops the resizer
# with a segmentation fault in its unbuffer move.
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose

global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
puts "eco: after repair"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

detailed_route -verbose 1

# Rerouted nets can break the antenna rule again
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -verbose 1
  incr rounds
}
puts "eco: $rounds antenna repair rounds"

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUTPUT_DB)
