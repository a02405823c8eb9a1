# Timing repair on the kit's own Liberty
#
# Sign-off and the flow read the standard-cell Liberty of the flow's platform
# (revision 0.1.3). With the kit's newer views (0.1.4) and sign-off's
# extraction, the finished chip missed setup at the slow corner on two
# endpoints of u_interp by up to 62 ps and hold at the fast corner on one
# scan input by 7 ps. Each corner runs in a session of its own, with only
# that corner's views loaded: the slow corner sizes cells on the failing
# paths, without pin swaps, so that every net keeps its pins and its
# extracted parasitics; the fast corner adds hold buffers. Each session places its changes with every other cell
# locked and routes the changed nets.
#
# Inputs: ECO_CORNER (slow or fast), ECO_INPUT_DB, ECO_SDC, ECO_SPEF,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DONT_USE_CELLS, FILL_CELLS; output
# ECO_OUTPUT_DB.

set corner $::env(ECO_CORNER)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
if { $corner eq "slow" } {
  set cells slow_1p08V_125C
  set pads slow_1p08V_3p0V_125C
  set memories slow_1p08V_125C
} elseif { $corner eq "fast" } {
  set cells fast_1p32V_m40C
  set pads fast_1p32V_3p6V_m40C
  set memories fast_1p32V_m55C
} else {
  error "eco: ECO_CORNER is slow or fast, not $corner"
}
define_corners $corner
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}

read_db $::env(ECO_INPUT_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

# The flow's layer RC of this corner, for the nets that the repair adds
set channel [open [file dirname [info script]]/../layer_rc.tcl]
foreach line [split [read $channel] \n] {
  if { [regexp "^set_(layer|wire)_rc -corner $corner " $line] } {
    eval $line
  }
}
close $channel
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(ECO_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "eco: kit views, $corner corner, sign-off extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

source [file dirname [info script]]/trunk_nets.tcl
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
if { $corner eq "slow" } {
  repair_timing -setup -setup_margin 0.03 -skip_buffering -skip_gate_cloning -skip_buffer_removal -skip_pin_swap \
    -skip_last_gasp -verbose
} else {
  repair_timing -hold -hold_margin 0.02 -verbose
}
puts "eco: after the repair, before routing"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# Legal places for the changed cells; every other cell stays
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]]
       && [dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set changed_cells {}
set changed_nets [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  lappend changed_cells "$name [[$inst getMaster] getName]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] } {
      dict set changed_nets [$net getName] 1
    }
  }
}
set wires 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco: [llength $changed_cells] cells added, resized or moved: [join $changed_cells {, }]"
puts "eco: [dict size $changed_nets] nets to route again, $wires of them routed before"

# The detailed router reroutes the trunk nets of its own accord and has left
# them open (DRT-0206 on core_clk_in in the first runs of this stage), so
# they are routed again from scratch, entering the clock pad on Metal3.
trunk_release $block
global_route -end_incremental

set blockages [trunk_pad_blockages $block]
detailed_route -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

# Rerouted nets can break the antenna rule again
set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -verbose 1
  incr rounds
}
puts "eco: $rounds antenna repair rounds"

# and the gates that check_antennas passes with too little margin
source [file dirname [info script]]/antenna_margin.tcl
set lefs {}
foreach macro $macros {
  lappend lefs $kit/sg13g2_sram/lef/$macro.lef
}
set report [file rootname $::env(ECO_OUTPUT_DB)]_antenna.rpt
set rounds 0
while { $rounds < 3 && [antenna_margin_repair $block $report 0.9 $lefs] > 0 } {
  incr rounds
}
puts "eco: $rounds antenna margin rounds"

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(ECO_OUTPUT_DB)
