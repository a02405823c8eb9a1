# Early clock leaves delayed on the routed database
#
# After the balance passes the core_clk registers still spread 0.367 ns at
# the slow corner, against the specification's 0.30 ns, but 2983 of the 3033
# clock pins lie within 0.30 ns of each other; the rest are the earliest, on
# a few dozen leaf nets of 4 to 8 registers each (falling-edge inverters near
# the tree's root and the register file's gated clocks). Moving a driver to
# another tree net, as the balance passes do, changes that net's load and so
# every register below it. Here the tree above the leaves is left alone: each
# early leaf driver keeps its input and drives one new buffer beside it, which
# drives the leaf's registers. The tree nets see the same pins and the same
# load, so only the delayed leaves move.
#
# Each buffer's size is the one that brings its registers nearest the aim,
# timed on the sign-off extraction with the leaf's extracted wire load. The
# leaf nets are routed again, hold and setup are checked, and the chip is
# routed in detail.
#
# Inputs: LEAF_CORNER, LEAF_INPUT_DB, LEAF_SDC, LEAF_SPEF, LEAF_PLAN,
# MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, DONT_USE_CELLS, FILL_CELLS; output
# LEAF_OUTPUT_DB. With LEAF_PLAN_ONLY set it stops before placement and
# writes no database.

# One corner for each session: the slow corner chooses the sizes and writes
# them to LEAF_PLAN, the fast corner reads them back to report hold, and the
# slow corner reads them back again for the edit itself. The Liberty and the
# constraints are those of the clock figures: the kit's views, and sign-off's
# constraints in the func mode.
set corner $::env(LEAF_CORNER)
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
  error "leaf: LEAF_CORNER is slow or fast, not $corner"
}
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_$cells.lib
read_liberty $kit/sg13g2_io/lib/sg13g2_io_$pads.lib
foreach macro $macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_$memories.lib
}

read_db $::env(LEAF_INPUT_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(LEAF_SDC)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
set spef $::env(LEAF_SPEF)
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
puts "leaf: sign-off extraction, $corner corner"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Aim
#
# A leaf that starts earlier than the latest register less the window is
# delayed, and aimed a little inside the window. The leaves left alone keep
# their wires and their extracted delay, so the window can come close to the
# specification's 0.30 ns; the delayed ones land well inside it, where an
# error in the prediction does not matter. Each buffer also delays the
# paths that its registers launch, so the least delay that reaches the aim
# is best. No leaf may end later than the latest register less the margin,
# nor have a clock pin slower than the slew limit at the slow corner, which
# keeps the typical corner under its 150 ps.
set window_ns 0.285
set aim_margin_ns 0.03
set late_margin_ns 0.03
set slew_limit_ns 0.20
set candidates {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

set clock [get_clocks core_clk]
set ::fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

proc net_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc net_sinks { net } {
  set sinks {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend sinks $iterm
    }
  }
  return $sinks
}

# Timing pins of the database's pins, since instance names hold brackets
proc map_pins {} {
  array unset ::timing_pin
  foreach pin [get_pins -hierarchical *] {
    set iterm [lindex [sta::sta_to_db_pin $pin] 0]
    if { $iterm ne "NULL" && $iterm ne "" } {
      set ::timing_pin([$iterm getId]) $pin
    }
  }
}

proc sta_pin { iterm } {
  if { ![info exists ::timing_pin([$iterm getId])] } {
    error "leaf: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $::timing_pin([$iterm getId])
}

# Latency of a register clock pin, as the clock figures count it: a
# falling-edge register counts from the falling source edge
proc pin_latency { pin } {
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { $rise < $fall } {
    return $rise
  }
  return [expr { $rise - $::fall_edge }]
}

proc is_register_clock { iterm } {
  set master [[$iterm getInst] getMaster]
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [$master getName]] }]
}

# Leaf nets: clock nets that reach core_clk registers, with their pins
proc leaf_nets {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set pins {}
    foreach iterm [net_sinks $net] {
      if { [is_register_clock $iterm] } {
        set pin [sta_pin $iterm]
        if { [lmap clock [get_property $pin clocks] { get_name $clock }] eq "core_clk" } {
          lappend pins $pin
        }
      }
    }
    if { [llength $pins] > 0 } {
      dict set result [$net getName] $pins
    }
  }
  return $result
}

proc spread { pins } {
  set latencies [lmap pin $pins { pin_latency $pin }]
  return [list [tcl::mathfunc::min {*}$latencies] [tcl::mathfunc::max {*}$latencies]]
}

proc slowest_slew { pins } {
  set slew 0
  foreach pin $pins {
    set slew [expr { max($slew, [get_property $pin slew_max]) }]
  }
  return $slew
}

proc report_leaves { title leaves } {
  set all {}
  dict for {name pins} $leaves {
    lappend all {*}$pins
  }
  lassign [spread $all] low high
  puts [format "leaf: %s: %d register clock pins, %.3f to %.3f ns, skew %.3f ns" $title [llength $all] $low $high [expr { $high - $low }]]
  return [list $low $high]
}

sta::find_timing
map_pins
set leaves [leaf_nets]
lassign [report_leaves "core_clk latency before, $corner corner" $leaves] low high

# The plan: leaf nets and buffer sizes, chosen at the slow corner or read back
set plan_file $::env(LEAF_PLAN)
set plan {}
if { [file exists $plan_file] } {
  set channel [open $plan_file]
  foreach line [split [read $channel] \n] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    lappend plan $line
  }
  close $channel
  puts "leaf: [llength $plan] leaf nets to delay, read from $plan_file"
  set choose 0
} elseif { $corner eq "slow" } {
  set aim_low [expr { $high - $window_ns }]
  set late_limit [expr { $high - $late_margin_ns }]
  puts [format "leaf: leaves that start before %.3f ns are delayed, to end by %.3f ns" $aim_low $late_limit]
  foreach name [lsort [dict keys $leaves]] {
    lassign [spread [dict get $leaves $name]] leaf_low leaf_high
    if { $leaf_low < $aim_low && [net_driver [$block findNet $name]] ne "NULL" } {
      lappend plan [list $name {}]
    }
  }
  puts "leaf: [llength $plan] leaf nets start early"
  set choose 1
} else {
  error "leaf: no plan $plan_file for the $corner corner"
}

# Wire load of each leaf, read from the extraction before any edit, since a
# net whose pins change loses its extracted parasitics
foreach item $plan {
  set name [lindex $item 0]
  if { [$block findNet $name] eq "NULL" } {
    error "leaf: no net $name"
  }
  set driver [net_driver [$block findNet $name]]
  set timing_net($name) [get_nets -of_objects [sta_pin $driver]]
  # the body runs in the procedure's own scope, so it gets the name itself
  with_output_to_variable report [list report_net -digits 6 [get_full_name $timing_net($name)]]
  # a range, low to high, where the rise and fall values differ
  if { ![regexp {Wire capacitance:\s*([0-9.]+)(-([0-9.]+))?\s} $report -> low_cap - high_cap] } {
    error "leaf: no wire capacitance in the report of $name:\n$report"
  }
  set wire_cap($name) [expr { $high_cap eq "" ? $low_cap : $high_cap }]
}

# The edits are made inside an incremental global route, so that the router
# routes again only the nets whose wires are taken away.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# A new cell or net name that no earlier stage has taken
proc free_name { kind base } {
  set block [ord::get_db_block]
  set name $base
  set index 1
  while { ($kind eq "inst" && [$block findInst $name] ne "NULL") || ($kind eq "net" && [$block findNet $name] ne "NULL") } {
    set name ${base}_$index
    incr index
  }
  return $name
}

set changed_nets [dict create]
set chosen {}
foreach item $plan {
  lassign $item name planned
  set net [$block findNet $name]
  set driver [net_driver $net]
  set driver_inst [$driver getInst]
  lassign [spread [dict get $leaves $name]] leaf_low leaf_high

  # the leaf driver drives a new net to a buffer beside it
  set first [expr { $choose ? [lindex $candidates 0] : $planned }]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $first] [free_name inst clkbuf_delay_[$driver_inst getName]]]
  set feed [odb::dbNet_create $block [free_name net clknet_delay_[$driver_inst getName]]]
  $feed setSigType CLOCK
  $driver disconnect
  $driver connect $feed
  [$buffer findITerm A] connect $feed
  [$buffer findITerm X] connect $net
  lassign [$driver_inst getLocation] x y
  $buffer setLocation [expr { $x + [[$driver_inst getMaster] getWidth] }] $y
  $buffer setPlacementStatus PLACED
  set_load $wire_cap($name) $timing_net($name)
  map_pins
  set pins [dict get $leaves $name]

  # the size that brings the leaf nearest the aim without passing the limits
  set best {}
  foreach master [expr { $choose ? $candidates : [list $planned] }] {
    replace_cell [get_cells [$buffer getName]] $master
    sta::find_timing
    lassign [spread $pins] new_low new_high
    set slew [slowest_slew $pins]
    if { !$choose } {
      set best [list 0 $master $new_low $new_high $slew 1]
      break
    }
    set fits [expr { $new_high <= $late_limit && $slew <= $slew_limit_ns }]
    set cost [expr { abs($new_low - $aim_low - $aim_margin_ns) + ($new_low < $aim_low ? 1.0 : 0.0) + ($fits ? 0 : 2.0) }]
    if { [llength $best] == 0 || $cost < [lindex $best 0] - 1e-4 } {
      set best [list $cost $master $new_low $new_high $slew $fits]
    }
  }
  lassign $best cost master new_low new_high slew fits
  if { !$fits } {
    puts [format "leaf: %s (%.3f to %.3f ns) left: no size fits" $name $leaf_low $leaf_high]
    $driver disconnect
    [$buffer findITerm X] disconnect
    [$buffer findITerm A] disconnect
    $driver connect $net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $feed
    map_pins
    continue
  }
  replace_cell [get_cells [$buffer getName]] $master
  puts [format "leaf: %s (%.3f to %.3f ns) behind %s %s: %.3f to %.3f ns, clock slew %.3f ns" \
    $name $leaf_low $leaf_high $master [$buffer getName] $new_low $new_high $slew]
  lappend chosen [list $name $master]
  dict set changed_nets $name 1
  dict set changed_nets [$feed getName] 1
}
puts "leaf: [llength $chosen] buffers added"
if { $choose } {
  set channel [open $plan_file w]
  puts $channel "# leaf net and delay buffer, chosen at the slow corner"
  foreach item $chosen {
    puts $channel $item
  }
  close $channel
}

sta::find_timing
map_pins
set leaves [leaf_nets]
report_leaves "core_clk latency predicted, $corner corner" $leaves
puts "leaf: timing after the edits, the leaf nets not yet routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay min -group_path_count 5 -format end
report_checks -path_delay max -group_path_count 5 -format end
if { [info exists ::env(LEAF_PLAN_ONLY)] } {
  exit
}

# Legal places for the new buffers; every other cell stays
set locked {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && [dict exists $before [$inst getName]] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set wires 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if { $net ne "NULL" && [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
    incr wires
  }
}
puts "leaf: [dict size $changed_nets] nets to route again, $wires of them routed before"
# The detailed router can reroute the trunk nets of its own accord and leave
# them open (DRT-0206 on core_clk_in in the second balance pass of one run),
# so they are routed again from scratch, entering the clock pad on Metal3.
# eco-kit routes and widens them once more after the last edit.
source [file dirname [info script]]/trunk_nets.tcl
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
puts "leaf: $rounds antenna repair rounds"

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(LEAF_OUTPUT_DB)
