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

# Registers on leaves
#
# The tree builder hangs a few registers and the lockup latches on upper tree
# nets, whose far ends are too slow for the clock slew limit (up to 233 ps at
# typical) and arrive early. Each goes on the nearest leaf of its tree that
# has room under the fanout limit. In the register tree this takes in the
# nets of the last level above the leaf clusters (clkbuf_N_M__f_*), whose 34
# registers took the edge 0.14 ns before the leaves once routed. The gated
# trees keep theirs, since those nets are their leaves.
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
  return $best
}

set moved 0
foreach net [$block getNets] {
  set driver [clock_net_driver $net]
  if { $driver eq "NULL" || ![regexp {^clkbuf_[0-9]+_[0-9]+_(0|_f)_(.*)$} [$driver getName] -> level root] } {
    continue
  }
  if { $level eq "_f" && $root ne "core_clk_in_regs" } {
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
    if { $leaf eq "NULL" } {
      continue
    }
    $iterm disconnect
    $iterm connect $leaf
    incr moved
  }
}
puts "cts_post: $moved registers moved from upper tree nets to leaves"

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
  set leaf NULL
  if { $leaf_driver ne "NULL" && [regexp {^clkbuf_leaf_[0-9]+_(.*)$} [$leaf_driver getName] -> root] } {
    set leaf [nearest_leaf $capture [clock_leaf_nets $root] $capture_net]
  }
  if { $leaf eq "NULL" && [llength [clock_net_sinks $capture_net]] <= 7 } {
    set leaf $capture_net
  }
  if { $leaf eq "NULL" } {
    puts "cts_post: [$latch getName] left in place, [$capture getName] has a full clock net"
    continue
  }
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

# Clock balance
#
# The tree builder leaves two groups far from the leaf registers' latency.
# The clock gates hang on a short tree of their own, so their registers take
# the edge about 0.4 ns early at the slow corner. The falling-edge registers
# sit behind an inverter on a leaf, and the clock input pad falls about 0.6 ns
# later than it rises, so they take their edge about 0.7 ns late. Each gate's
# clock pin, and a new sg13g2_inv_8 for each group of up to eight falling-edge
# registers, goes on the register tree net whose arrival (placement
# parasitics, slow corner) brings their registers nearest the leaf registers'
# mean latency, counting 0.04 ns for each 100 um to the net's driver.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::half_period [expr { [get_property [get_clocks core_clk] period] / 2.0 }]

proc pin_arrival { name edge } {
  set pin [get_pins -quiet $name]
  if { [llength $pin] != 1 } {
    error "cts_post: no pin $name"
  }
  return [get_property $pin arrival_max_$edge]
}

proc is_register { iterm } {
  return [expr { [[$iterm getMTerm] getName] eq "CLK"
                 && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]] }]
}

proc register_latency { inst } {
  set arrival [pin_arrival "[$inst getName]/CLK" rise]
  if { $arrival > $::half_period } {
    set arrival [expr { $arrival - $::half_period }]
  }
  return $arrival
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

# registers below a clock net, through buffers, inverters and gates
proc clock_registers { net } {
  set found {}
  set nets [list $net]
  while { [llength $nets] > 0 } {
    set nets [lassign $nets net]
    foreach iterm [clock_net_sinks $net] {
      set inst [$iterm getInst]
      if { [is_register $iterm] } {
        lappend found $inst
        continue
      }
      if { ![regexp {^sg13g2_(buf|inv|s?lgcp)_} [[$inst getMaster] getName]] } {
        continue
      }
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set ::taps {}
foreach net [$block getNets] {
  set driver [clock_net_driver $net]
  if { $driver eq "NULL" || ![string match clkbuf_*_core_clk_in_regs [$driver getName]] } {
    continue
  }
  set box [$driver getBBox]
  lappend ::taps [list $net [pin_arrival "[$driver getName]/X" rise] [pin_arrival "[$driver getName]/X" fall] \
    [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc choose_tap { x y desired edge } {
  set units [[ord::get_db_block] getDbUnitsPerMicron]
  set best NULL
  set best_cost 0
  foreach tap $::taps {
    lassign $tap net rise fall tap_x tap_y
    if { [llength [clock_net_sinks $net]] > 7 } {
      continue
    }
    set distance [expr { (abs($x - $tap_x) + abs($y - $tap_y)) / double($units) }]
    set cost [expr { abs([set $edge] - $desired) + 0.0004 * $distance }]
    if { $best eq "NULL" || $cost < $best_cost } {
      set best $net
      set best_cost $cost
    }
  }
  if { $best eq "NULL" } {
    error "cts_post: no register tree net with room"
  }
  return $best
}

set latencies {}
foreach net [clock_leaf_nets core_clk_in_regs] {
  foreach iterm [clock_net_sinks $net] {
    if { [is_register $iterm] } {
      lappend latencies [register_latency [$iterm getInst]]
    }
  }
}
set target [mean $latencies]
puts [format "cts_post: leaf registers' mean latency %.3f ns over %d registers" $target [llength $latencies]]

# Clock gates
foreach gate [$block getInsts] {
  if { ![string match *lgcp* [[$gate getMaster] getName]] } {
    continue
  }
  set driver [clock_net_driver [[$gate findITerm CLK] getNet]]
  if { $driver eq "NULL" || ![string match clkbuf_*_core_clk_in* [$driver getName]] } {
    continue
  }
  set registers [clock_registers [[$gate findITerm GCLK] getNet]]
  if { [llength $registers] == 0 } {
    continue
  }
  set shift [expr { $target - [mean [lmap register $registers { register_latency $register }]] }]
  if { abs($shift) < 0.05 } {
    continue
  }
  set desired [expr { [pin_arrival "[$driver getName]/X" rise] + $shift }]
  lassign [$gate getLocation] x y
  set tap [choose_tap $x $y $desired rise]
  set pin [$gate findITerm CLK]
  $pin disconnect
  $pin connect $tap
  puts [format "cts_post: %s (%d registers, %+.3f ns) on %s" [$gate getName] [llength $registers] $shift [$tap getName]]
}

# Falling-edge registers
set inverter_master [[ord::get_db] findMaster sg13g2_inv_8]
set old_inverters {}
set groups [dict create]
foreach inst [$block getInsts] {
  set pin [$inst findITerm CLK]
  if { $pin eq "NULL" || ![is_register $pin] || [$pin getNet] eq "NULL" } {
    continue
  }
  set inverter [clock_net_driver [$pin getNet]]
  if { $inverter eq "NULL" || ![string match sg13g2_inv_* [[$inverter getMaster] getName]]
       || [string match clkinv_* [$inverter getName]] } {
    continue
  }
  set driver [clock_net_driver [[$inverter findITerm A] getNet]]
  if { $driver eq "NULL" || ![string match clkbuf_*_core_clk_in_regs [$driver getName]] } {
    continue
  }
  set desired [expr { [pin_arrival "[$driver getName]/X" fall] + $target - [register_latency $inst] }]
  lassign [$inst getLocation] x y
  dict lappend groups [choose_tap $x $y $desired fall] [list $inst $x $desired $y]
  if { [lsearch -exact $old_inverters $inverter] < 0 } {
    lappend old_inverters $inverter
  }
}

# Each tap's registers are cut in two along the wider side of their spread
# until each part has eight or fewer within 150 um (width plus height), so
# that one inverter's registers lie close together. The SRAM launch registers stand
# in columns along the macros' pin edges, and chunks of eight in x alone
# took registers of three macros, 400 um apart, onto one inverter.
set units [$block getDbUnitsPerMicron]
set group 0
dict for {first_tap members} $groups {
  set parts [list $members]
  set chunks {}
  while { [llength $parts] > 0 } {
    set parts [lassign $parts part]
    set xs [lmap member $part { lindex $member 1 }]
    set ys [lmap member $part { lindex $member 3 }]
    set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
    set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
    if { [llength $part] == 1 || ([llength $part] <= 8 && $width + $height <= 150 * $units) } {
      lappend chunks $part
      continue
    }
    # a wide part is cut at its largest gap, a crowded one in the middle
    set axis [expr { $width >= $height ? 1 : 3 }]
    set sorted [lsort -integer -index $axis $part]
    set half [expr { [llength $sorted] / 2 }]
    if { $width + $height > 150 * $units } {
      set gap -1
      for { set index 1 } { $index < [llength $sorted] } { incr index } {
        set step [expr { [lindex $sorted $index $axis] - [lindex $sorted [expr { $index - 1 }] $axis] }]
        if { $step > $gap } {
          set gap $step
          set half $index
        }
      }
    }
    lappend parts [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]
  }
  foreach chunk $chunks {
    set x 0
    set y 0
    foreach member $chunk {
      lassign [[lindex $member 0] getLocation] register_x register_y
      incr x $register_x
      incr y $register_y
    }
    set x [expr { $x / [llength $chunk] }]
    set y [expr { $y / [llength $chunk] }]
    set tap [choose_tap $x $y [mean [lmap member $chunk { lindex $member 2 }]] fall]
    set inverter [odb::dbInst_create $block $inverter_master clkinv_fall_$group]
    set net [odb::dbNet_create $block clknet_fall_$group]
    $net setSigType CLOCK
    [$inverter findITerm A] connect $tap
    [$inverter findITerm Y] connect $net
    foreach member $chunk {
      set pin [[lindex $member 0] findITerm CLK]
      $pin disconnect
      $pin connect $net
    }
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    incr group
  }
}
puts "cts_post: $group clock inverters in place of [llength $old_inverters] for the falling-edge registers"

# Unloaded inverters and tree buffers
set removed 0
set again 1
while { $again } {
  set again 0
  foreach inst [$block getInsts] {
    if { [lsearch -exact $old_inverters $inst] < 0 && ![string match clkbuf_* [$inst getName]] } {
      continue
    }
    set output NULL
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] } {
        set output $iterm
      }
    }
    if { $output eq "NULL" || [$output getNet] eq "NULL" || [llength [clock_net_sinks [$output getNet]]] > 0 } {
      continue
    }
    set net [$output getNet]
    set index [lsearch -exact $old_inverters $inst]
    if { $index >= 0 } {
      set old_inverters [lreplace $old_inverters $index $index]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    incr removed
    set again 1
  }
}
puts "cts_post: $removed unloaded clock cells removed"

# Two more rounds, since the added loads slow the tree nets that take them
for { set round 1 } { $round <= 2 } { incr round } {
  estimate_parasitics -placement
  set ::taps [lmap tap $::taps {
    lassign $tap net rise fall x y
    set driver [clock_net_driver $net]
    if { $driver eq "NULL" } {
      continue
    }
    list $net [pin_arrival "[$driver getName]/X" rise] [pin_arrival "[$driver getName]/X" fall] $x $y
  }]
  set latencies {}
  foreach net [clock_leaf_nets core_clk_in_regs] {
    foreach iterm [clock_net_sinks $net] {
      if { [is_register $iterm] } {
        lappend latencies [register_latency [$iterm getInst]]
      }
    }
  }
  set target [mean $latencies]
  set moved 0
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if { [string match *lgcp* $master] } {
      set input [$inst findITerm CLK]
      set output [$inst findITerm GCLK]
      set edge rise
    } elseif { [string match clkinv_fall_* [$inst getName]] } {
      set input [$inst findITerm A]
      set output [$inst findITerm Y]
      set edge fall
    } else {
      continue
    }
    set driver [clock_net_driver [$input getNet]]
    if { $driver eq "NULL" || ![string match clkbuf_*_core_clk_in* [$driver getName]] } {
      continue
    }
    set registers [clock_registers [$output getNet]]
    set shift [expr { $target - [mean [lmap register $registers { register_latency $register }]] }]
    if { abs($shift) < 0.04 } {
      continue
    }
    lassign [$inst getLocation] x y
    set current [$input getNet]
    $input disconnect
    set tap [choose_tap $x $y [expr { [pin_arrival "[$driver getName]/X" $edge] + $shift }] $edge]
    $input connect $tap
    if { $tap ne $current } {
      incr moved
    }
  }
  puts [format "cts_post: round %d, leaf mean %.3f ns, %d clock cells moved" $round $target $moved]
}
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
