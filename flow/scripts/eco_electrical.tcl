# Electrical ECO on the routed database: fanout and macro output load
#
# Run U's sign-off found three limits missed in the core after the kit
# stages: the root buffer of the tck tree drove 16 fan buffers against the
# kit's fanout limit of 8, and two SRAM outputs (A_DOUT) drove long wires
# over their 64 fF limit. We clone every buffer that drives more than 8
# cells other than antenna diodes, with its input on the same net and half
# of the loads (split at the median x) on the clone, so both halves keep
# one stage of delay. Each macro output over its capacitance limit gets a
# buffer at the pin. The changed cells are placed with every other cell
# locked, and only their nets are routed again.
#
# Inputs: ECO_INPUT_DB, ECO_SDC, ECO_SPEF (slow corner), MIN_ROUTING_LAYER,
# MAX_ROUTING_LAYER, FILL_CELLS; output ECO_OUTPUT_DB.

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}
define_corners slow
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(ECO_INPUT_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
set spef $::env(ECO_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set block [ord::get_db_block]
set max_fanout 8

# Macro outputs over their capacitance limit, from the timer
set overloaded {}
sta::redirect_string_begin
report_check_types -max_capacitance -violators
set text [sta::redirect_string_end]
foreach line [split $text \n] {
  if { [regexp {^(\S+)/(A_DOUT\[\d+\])\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> inst_name pin_name] } {
    lappend overloaded [list $inst_name $pin_name]
  }
}
puts "eco_electrical: [llength $overloaded] macro outputs over their capacitance limit: $overloaded"

source [file dirname [info script]]/trunk_nets.tcl
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set changed_nets [dict create]

# Buffers over the fanout limit, collected before any net is added
set clones 0
set crowded {}
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    } elseif { [$iterm isInputSignal] && ![string match sg13g2_antenna* [$master getName]] } {
      lappend loads $iterm
    }
  }
  if { $driver eq "" || [llength $loads] <= $max_fanout } {
    continue
  }
  set inst [$driver getInst]
  if { ![string match sg13g2_buf_* [[$inst getMaster] getName]] } {
    continue
  }
  if { [llength $loads] > 2 * $max_fanout } {
    error "eco_electrical: [$inst getName] drives [llength $loads] cells, more than two buffers can take"
  }
  lappend crowded [list $net $inst $loads]
}
foreach item $crowded {
  lassign $item net inst loads
  set sorted [lsort -integer -index 1 [lmap iterm $loads { list $iterm [lindex [[$iterm getInst] getLocation] 0] }]]
  set half [expr { [llength $sorted] / 2 }]
  set name [$inst getName]_split
  set clone [odb::dbInst_create $block [$inst getMaster] $name]
  set clone_net [odb::dbNet_create $block [$net getName]_split]
  $clone_net setSigType [$net getSigType]
  [$clone findITerm A] connect [[$inst findITerm A] getNet]
  [$clone findITerm X] connect $clone_net
  set xs {}
  foreach pair [lrange $sorted $half end] {
    set iterm [lindex $pair 0]
    $iterm disconnect
    $iterm connect $clone_net
    lappend xs [lindex [[$iterm getInst] getLocation] 0]
  }
  set x [expr { int(([tcl::mathop::+ {*}$xs] / [llength $xs] + [lindex [$inst getLocation] 0]) / 2) }]
  set y [lindex [$inst getLocation] 1]
  $clone setLocation $x $y
  $clone setPlacementStatus PLACED
  dict set changed_nets [$net getName] 1
  dict set changed_nets [$clone_net getName] 1
  dict set changed_nets [[[$inst findITerm A] getNet] getName] 1
  puts "eco_electrical: $name takes [expr { [llength $sorted] - $half }] of the [llength $sorted] loads of [$inst getName]"
  incr clones
}

# A buffer at each overloaded macro output: the pin drives the buffer on a
# new net, and the buffer drives the old one
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]
set buffers 0
foreach item $overloaded {
  lassign $item inst_name pin_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set net [$iterm getNet]
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    error "eco_electrical: no location for $inst_name/$pin_name"
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_dout_buf_$buffers]
  set pin_net [odb::dbNet_create $block eco_dout_net_$buffers]
  $iterm disconnect
  $iterm connect $pin_net
  [$buffer findITerm A] connect $pin_net
  [$buffer findITerm X] connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  dict set changed_nets [$net getName] 1
  dict set changed_nets [$pin_net getName] 1
  puts "eco_electrical: [$buffer getName] at $inst_name/$pin_name"
  incr buffers
}

# Legal places for the new cells; every other cell stays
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
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "eco_electrical: $clones buffers cloned; [llength $changed_cells] cells added or moved: [join $changed_cells {, }]"
puts "eco_electrical: [dict size $changed_nets] nets to route again, $wires of them routed before"

# The trunk is routed again from scratch, as in the kit stage, and
# trunk_widen.tcl widens its pin-access paths after this stage
trunk_release $block
global_route -end_incremental
set blockages [trunk_pad_blockages $block]
detailed_route -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}

set rounds 0
while { [check_antennas] && $rounds < 3 } {
  repair_antennas
  detailed_route -verbose 1
  incr rounds
}
puts "eco_electrical: $rounds antenna repair rounds"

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
puts "eco_electrical: $rounds antenna margin rounds"

filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(ECO_OUTPUT_DB)
