# After the tree: macros on register leaves, the trunk rule, timing repair

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc clock_net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc clock_net_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc inst_distance { a b } {
  set box_a [$a getBBox]
  set box_b [$b getBBox]
  return [expr { abs(([$box_a xMin] + [$box_a xMax]) / 2 - ([$box_b xMin] + [$box_b xMax]) / 2)
               + abs(([$box_a yMin] + [$box_a yMax]) / 2 - ([$box_b yMin] + [$box_b yMax]) / 2) }]
}

# Macros on the register tree
#
# Each macro takes the nearest leaf of the core_clk register tree that has room
# for both its clock pins under the Liberty fanout limit of 8, so it is clocked
# with the flops at its pins.
set leaves {}
foreach net [$block getNets] {
  set driver [clock_net_driver $net]
  if { $driver eq "NULL" || ![string match clkbuf_leaf_*core_clk* [$driver getName]] } {
    continue
  }
  lappend leaves $net
}
if { [llength $leaves] == 0 } {
  error "cts_post: no leaf of the core_clk tree found"
}
set macros {}
foreach {inst_name pin_name} $::macro_clock_pins {
  if { [lsearch -exact $macros $inst_name] < 0 } {
    lappend macros $inst_name
  }
}
foreach inst_name $macros {
  set inst [$block findInst $inst_name]
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if { [llength [clock_net_sinks $net]] > 6 } {
      continue
    }
    set distance [inst_distance $inst [clock_net_driver $net]]
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "cts_post: no leaf with room for $inst_name"
  }
  foreach {name pin_name} $::macro_clock_pins {
    if { $name eq $inst_name } {
      [$inst findITerm $pin_name] connect $best
    }
  }
  puts [format "cts_post: %s on %s, driver %.0f um away" $inst_name [$best getName] [expr { $best_distance / double([$block getDbUnitsPerMicron]) }]]
}

# Falling-edge drive registers
#
# The clock input pad falls about 0.6 ns later than it rises at the slow
# corner, so the drive registers on the falling edge would take their edge
# that much after the rising-edge port registers. Their clock inverters are
# fed from the tree net five levels above the leaves instead (net of a level-3
# buffer), one sg13g2_inv_4 beside each group of up to eight registers. With
# placement parasitics this moved them from 0.62-0.75 ns after the rising
# drive registers to 0.06-0.32 ns at slow, and from 0.26-0.33 to 0.03-0.14 ns
# at fast; four levels left them up to 0.45 ns late at slow.
set fall_tap_levels 5
set inverter_master [[ord::get_db] findMaster sg13g2_inv_4]
set taps [dict create]
set old_inverters {}
foreach inst [$block getInsts] {
  if { ![string match u_core.u_drive_out.* [$inst getName]] } {
    continue
  }
  set clock_pin [$inst findITerm CLK]
  if { $clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL" } {
    continue
  }
  set inverter [clock_net_driver [$clock_pin getNet]]
  if { $inverter eq "NULL" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]] } {
    continue
  }
  set net [[$inverter findITerm A] getNet]
  for { set level 1 } { $level < $fall_tap_levels } { incr level } {
    set buffer [clock_net_driver $net]
    if { $buffer eq "NULL" || ![string match clkbuf_* [$buffer getName]] } {
      error "cts_post: [$inst getName] has no clock buffer $level levels above its leaf"
    }
    set net [[$buffer findITerm A] getNet]
  }
  dict lappend taps [$net getName] $inst
  if { [lsearch -exact $old_inverters $inverter] < 0 } {
    lappend old_inverters $inverter
  }
}
if { [dict size $taps] == 0 } {
  error "cts_post: no falling-edge drive register found"
}

set group 0
dict for {tap_name registers} $taps {
  set tap [$block findNet $tap_name]
  set registers [lsort -command {apply {{a b} {
    expr { [lindex [$a getLocation] 0] - [lindex [$b getLocation] 0] }
  }}} $registers]
  for { set first 0 } { $first < [llength $registers] } { incr first 8 } {
    set members [lrange $registers $first [expr { $first + 7 }]]
    set inverter [odb::dbInst_create $block $inverter_master clkinv_drive_fall_$group]
    set net [odb::dbNet_create $block clknet_drive_fall_$group]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $tap
    [$inverter findITerm Y] connect $net
    set x 0
    set y 0
    foreach register $members {
      set pin [$register findITerm CLK]
      $pin disconnect
      $pin connect $net
      lassign [$register getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    $inverter setLocation [expr { $x / [llength $members] }] [expr { $y / [llength $members] }]
    $inverter setPlacementStatus PLACED
    puts "cts_post: clkinv_drive_fall_$group on $tap_name drives [llength $members] registers"
    incr group
  }
}

foreach inverter $old_inverters {
  set net [[$inverter findITerm Y] getNet]
  if { [llength [clock_net_sinks $net]] == 0 } {
    odb::dbInst_destroy $inverter
    odb::dbNet_destroy $net
  }
}

# Registers on leaves
#
# The tree builder hangs a few registers and the lockup latches on upper tree
# nets, whose far ends are too slow for the clock slew limit (up to 233 ps at
# typical) and arrive early. Each goes on the nearest leaf of its tree that
# has room under the fanout limit.
proc clock_leaf_nets { root } {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    set driver [clock_net_driver $net]
    if { $driver ne "NULL" && [string match clkbuf_leaf_*_$root [$driver getName]] } {
      lappend nets $net
    }
  }
  return $nets
}

proc nearest_leaf { inst leaves preferred } {
  set best NULL
  set best_distance 0
  foreach net $leaves {
    if { [llength [clock_net_sinks $net]] > 7 } {
      continue
    }
    set distance [inst_distance $inst [clock_net_driver $net]]
    if { $net eq $preferred } {
      set distance -1
    }
    if { $best eq "NULL" || $distance < $best_distance } {
      set best $net
      set best_distance $distance
    }
  }
  if { $best eq "NULL" } {
    error "cts_post: no leaf with room for [$inst getName]"
  }
  return $best
}

# Each lockup latch goes beside the rising-edge flop that takes its output,
# on that flop's leaf.
foreach latch [$block getInsts] {
  if { ![string match scan_lockup_* [$latch getName]] || [$latch findITerm GATE_N] eq "NULL" } {
    continue
  }
  # through any repair buffers on the scan path
  set capture NULL
  set net [[$latch findITerm Q] getNet]
  for { set depth 0 } { $depth < 10 && $capture eq "NULL" && $net ne "NULL" } { incr depth } {
    set next NULL
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set load [$iterm getInst]
      if { [$load findITerm CLK] ne "NULL" } {
        set capture $load
      } elseif { [$load findITerm X] ne "NULL" } {
        set next [[$load findITerm X] getNet]
      }
    }
    set net $next
  }
  if { $capture eq "NULL" } {
    error "cts_post: [$latch getName] drives no flop"
  }
  set capture_net [[$capture findITerm CLK] getNet]
  set leaf_driver [clock_net_driver $capture_net]
  if { $leaf_driver eq "NULL" || ![regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf_driver getName] -> root] } {
    error "cts_post: [$capture getName] is not on a leaf of the tree"
  }
  set leaf [nearest_leaf $capture [clock_leaf_nets $root] $capture_net]
  set gate [$latch findITerm GATE_N]
  $gate disconnect
  $gate connect $leaf
  lassign [$capture getLocation] x y
  $latch setLocation $x $y
  set tie [$block findInst scan_lockup_tie_[string range [$latch getName] 12 end]]
  if { $tie ne "NULL" } {
    $tie setLocation $x $y
  }
  puts "cts_post: [$latch getName] on [$leaf getName], beside [$capture getName]"
}

set moved 0
foreach net [$block getNets] {
  set driver [clock_net_driver $net]
  if { $driver eq "NULL" || ![regexp {^clkbuf_[0-9]+_[0-9]+_0_(.*)$} [$driver getName] -> root] } {
    continue
  }
  set leaves {}
  foreach iterm [clock_net_sinks $net] {
    if { [[$iterm getMTerm] getName] ne "CLK" || [string match *lgcp* [[[$iterm getInst] getMaster] getName]] } {
      continue
    }
    if { [llength $leaves] == 0 } {
      set leaves [clock_leaf_nets $root]
    }
    set leaf [nearest_leaf [$iterm getInst] $leaves NULL]
    $iterm disconnect
    $iterm connect $leaf
    incr moved
  }
}
puts "cts_post: $moved registers moved from upper tree nets to leaves"
detailed_placement

# Clock trunk
#
# From the core_clk pad to the first branch buffers the nets are routed at
# twice the minimum width, twice the spacing, and with two cuts in every via.
set ndr [odb::dbTechNonDefaultRule_create $block clock_trunk]
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $layer_name]
  set rule [odb::dbTechLayerRule_create $ndr $layer]
  $rule setWidth [expr { 2 * [$layer getWidth] }]
  $rule setSpacing [expr { 2 * [$layer getSpacing] }]
}
# Via1 stacks its two cuts along the row: the clock buffers' input pins are
# only 0.33 um tall, and a Via1 stacked across the row shorts to the cell's
# own Metal1.
foreach via_name {Via1_DC1L Via2_DC1B Via3_DC1B Via4_DC1B} {
  set via [$tech findVia $via_name]
  if { $via eq "NULL" } {
    error "cts_post: no via $via_name"
  }
  $ndr addUseVia $via
}

set net [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]
set ::clock_trunk_nets {}
while { 1 } {
  lappend ::clock_trunk_nets [$net getName]
  $net setNonDefaultRule $ndr
  set sinks [clock_net_sinks $net]
  if { [llength $sinks] != 1 } {
    break
  }
  set next [[lindex $sinks 0] getInst]
  set output NULL
  foreach iterm [$next getITerms] {
    if { [$iterm isOutputSignal] } {
      set output $iterm
    }
  }
  if { $output eq "NULL" || [$output getNet] eq "NULL" } {
    break
  }
  set net [$output getNet]
}
puts "cts_post: clock trunk nets: $::clock_trunk_nets"

# Timing repair with the built tree
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing_helper

# Video inputs: hold delay
#
# The video capture registers see the vid_pclk tree's latency, about 3 ns at
# the slow corner, against a 2 ns minimum input delay. repair_timing leaves
# these pad nets alone, so a delay cell goes on each net that still misses,
# in front of all its loads, until its hold slack clears 0.5 ns. Routed clock
# wires add about 0.35 ns to the capture latency, which placement parasitics
# do not show, and the setup side has 12 ns to spare.
set video_hold_margin 0.5
set video_pads {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [string match u_pad_vid_* $name] && $name ne "u_pad_vid_pclk" } {
    lappend video_pads $name
  }
}
for { set round 1 } { $round <= 4 } { incr round } {
  set added 0
  foreach pad $video_pads {
    set pin [get_pins $pad/p2c]
    if { [get_property $pin slack_min] >= $video_hold_margin } {
      continue
    }
    set net [get_nets -of_objects $pin]
    insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 -net $net \
      -buffer_name video_hold_${pad}_$round -net_name video_hold_${pad}_$round
    incr added
  }
  puts "cts_post: round $round, $added hold delay cells on video inputs"
  if { $added == 0 } {
    break
  }
  estimate_parasitics -placement
}

detailed_placement
check_placement -verbose
report_worst_slack -max
report_worst_slack -min
