# Clock balance on the routed database
#
# The tree is built and balanced on placement parasitics. Once routed and
# extracted, the core_clk registers of the timing ECO's database took the edge
# over 0.38 ns apart at the slow corner, against the specification's 0.30 ns,
# and 48 falling-edge register pins had over 150 ps of clock slew at the
# typical corner. The late leaves hang on tree nets whose long branches reach
# them, and the falling-edge inverters hang on upper tree nets 300 to 800 um
# away and drive eight registers along an SRAM's pin edge.
#
# Here, on the sign-off extraction of the routed database:
# - the falling-edge inverters that are late or have slow clock pins get a
#   new buffer at their registers' centre, fed from the tree net whose
#   arrival there is predicted to bring them to the middle of the window
#   (or two buffers in a row from an earlier net, the first halfway), and
#   an inverter whose registers spread over 200 um is split in two;
# - each leaf buffer, falling-edge inverter or buffer and clock gate on the
#   register tree whose registers lie outside the window takes its input from
#   the tree net that brings them nearest its middle, predicted from the
#   extracted arrival there and its own extracted delay.
# The nets whose pins change are routed again, hold and setup are repaired on
# the extraction, and the chip is routed in detail. The flow runs it three
# times, each time on a fresh extraction: the second pass, with its window
# where most registers already are, corrects the first from measured delays.
# The third (BALANCE_WINDOW = late) moves no driver. It feeds each driver
# that is still late through buffers of its own from an earlier tree net,
# and splits leaf nets whose clock pins are slow.
#
# Inputs: BALANCE_INPUT_DB, BALANCE_INPUT_SDC, BALANCE_SPEF_SLOW,
# BALANCE_SPEF_FAST, BALANCE_WINDOW (median, densest or late); output
# BALANCE_OUTPUT_DB.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set macros {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist}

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

read_db $::env(BALANCE_INPUT_DB)
read_sdc $::env(BALANCE_INPUT_SDC)
source [file dirname [info script]]/../layer_rc.tcl
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
read_spef -corner slow $::env(BALANCE_SPEF_SLOW)
read_spef -corner fast $::env(BALANCE_SPEF_FAST)
puts "balance: sign-off extraction"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Window
#
# The skew budget left for what routing the changed nets again moves: the
# specification allows 0.30 ns.
set window_ns 0.24
# The extra delay of a clock branch for each um of its length, which the
# choice of tap counts against a long branch (about 0.02 ns for each 100 um
# on the routed tree's long branches, slow corner).
set branch_ns_per_um 0.0002
# Longest new branch, and the branch length above which a falling-edge
# inverter's input counts as long.
set branch_limit_um 250
set long_branch_um 150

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

proc iterm_xy { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc distance_um { a b } {
  lassign $a ax ay
  lassign $b bx by
  return [expr { (abs($ax - $bx) + abs($ay - $by)) / double($::units) }]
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
    error "balance: no timing pin for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return $::timing_pin([$iterm getId])
}

set clock [get_clocks core_clk]
set ::fall_edge [sta::time_sta_ui [lindex [$clock waveform] 1]]

# Arrival of an edge at a pin, counted from the source edge that causes it
proc edge_arrival { iterm edge } {
  set value [get_property [sta_pin $iterm] arrival_max_$edge]
  if { $edge eq "fall" } {
    set value [expr { $value - $::fall_edge }]
  }
  return $value
}

# Latency of a register or macro clock pin, as the clock figures count it
proc pin_latency { iterm } {
  set pin [sta_pin $iterm]
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if { $rise < $fall } {
    return $rise
  }
  return [expr { $rise - $::fall_edge }]
}

proc is_clock_sink { iterm } {
  set master [[$iterm getInst] getMaster]
  if { [$master getType] eq "BLOCK" } {
    return [expr { [$iterm isInputSignal] && [string match *_CLK [[$iterm getMTerm] getName]] }]
  }
  return [expr { [[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [$master getName]] }]
}

# Clock nets that end at registers or macros, with their pins' latencies
proc sink_nets {} {
  set result [dict create]
  foreach net [[ord::get_db_block] getNets] {
    if { [$net getSigType] ne "CLOCK" } {
      continue
    }
    set latencies {}
    foreach iterm [net_sinks $net] {
      if { [is_clock_sink $iterm] } {
        set pin [sta_pin $iterm]
        set clocks [lmap clock [get_property $pin clocks] { get_name $clock }]
        if { $clocks ne "core_clk" } {
          continue
        }
        lappend latencies [pin_latency $iterm]
      }
    }
    if { [llength $latencies] > 0 } {
      dict set result [$net getName] $latencies
    }
  }
  return $result
}

proc mean { values } {
  return [expr { [tcl::mathop::+ {*}$values] / double([llength $values]) }]
}

proc report_spread { title nets } {
  set all {}
  dict for {name latencies} $nets {
    lappend all {*}$latencies
  }
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  puts [format "balance: %s: %d clock pins, %.3f to %.3f ns, skew %.3f ns" $title [llength $all] $low $high [expr { $high - $low }]]
  return [list $low $high]
}

sta::find_timing
map_pins
set nets [sink_nets]
lassign [report_spread "core_clk latency before, slow corner" $nets] low high

# Taps: nets of the register tree above its leaves
set taps {}
foreach net [$block getNets] {
  set driver [net_driver $net]
  if { $driver eq "NULL" } {
    continue
  }
  set name [[$driver getInst] getName]
  if { [regexp {^clkbuf_[0-9]+_[0-9]+_.*core_clk_in_regs$} $name] || $name eq "clkbuf_0_core_clk_in_regs" } {
    lappend taps $net
  }
}
puts "balance: [llength $taps] register-tree nets above the leaves"

# Each tap's pins with their arrivals, read once before any edit: a net whose
# pins change loses its extracted parasitics, and everything below it would
# then read early.
set ::tap_pins [dict create]
foreach tap $taps {
  set pins {}
  foreach iterm [$tap getITerms] {
    lappend pins [list {*}[iterm_xy $iterm] [edge_arrival $iterm rise] [edge_arrival $iterm fall]]
  }
  dict set ::tap_pins [$tap getName] $pins
}

# The window: on the first pass centred on the registers' median latency;
# on the second (BALANCE_WINDOW = densest) placed where it holds the most
# register pins, so that the fewest drivers move.
set all_latencies [lsort -real [concat {*}[dict values $nets]]]
set window_rule median
if { [info exists ::env(BALANCE_WINDOW)] } {
  set window_rule $::env(BALANCE_WINDOW)
}
if { $window_rule eq "median" } {
  set median [lindex $all_latencies [expr { [llength $all_latencies] / 2 }]]
  set window_low [expr { $median - $window_ns / 2 }]
} elseif { $window_rule in {densest late} } {
  set best_count 0
  set last 0
  set count [llength $all_latencies]
  for { set first 0 } { $first < $count } { incr first } {
    set start [lindex $all_latencies $first]
    while { $last < $count && [lindex $all_latencies $last] <= $start + $window_ns } {
      incr last
    }
    if { $last - $first > $best_count } {
      set best_count [expr { $last - $first }]
      set window_low $start
    }
  }
  puts [format "balance: %d of %d register pins in the densest window" $best_count $count]
} else {
  error "balance: BALANCE_WINDOW is median, densest or late, not $window_rule"
}
if { $window_rule eq "median" } {
  set window_high [expr { $median + $window_ns / 2 }]
  set target $median
} else {
  set window_high [expr { $window_low + $window_ns }]
  set target [expr { ($window_low + $window_high) / 2 }]
}
puts [format "balance: window %.3f to %.3f ns (%s), aim %.3f ns" $window_low $window_high $window_rule $target]

# The edits are made inside an incremental global route, so that the router
# routes again only the nets whose wires are taken away: those whose pins
# changed, and those of every cell that was added, resized or moved. The
# other cells stay where they are.
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Nearest pin of a tap to a point, and the tap's arrival of an edge there
proc tap_reach { tap position edge } {
  set best {}
  foreach pin [dict get $::tap_pins [$tap getName]] {
    lassign $pin x y rise fall
    set distance [distance_um $position [list $x $y]]
    if { [llength $best] == 0 || $distance < [lindex $best 1] } {
      set best [list [set $edge] $distance $x $y]
    }
  }
  return $best
}

# The tap that brings a predicted latency nearest the aim: latency = arrival
# near the point + branch + the given delay after the branch. Each tap takes
# two new loads at most, and keeps to the fanout limit of 8.
proc best_tap { position edge after aim limit_um } {
  set best {}
  foreach tap $::taps {
    set name [$tap getName]
    set new_loads [expr { [dict exists $::added $name] ? [dict get $::added $name] : 0 }]
    if { [llength [dict get $::tap_pins $name]] - 1 + $new_loads >= 8 || $new_loads >= 2 } {
      continue
    }
    lassign [tap_reach $tap $position $edge] arrival distance tap_x tap_y
    if { $distance > $limit_um } {
      continue
    }
    set prediction [expr { $arrival + $::branch_ns_per_um * $distance + $after }]
    set cost [expr { abs($prediction - $aim) + $::branch_ns_per_um * $distance }]
    if { [llength $best] == 0 || $cost < [lindex $best 0] } {
      set best [list $cost $tap $prediction $distance $tap_x $tap_y]
    }
  }
  return $best
}

set ::added [dict create]
set plan {}
set changed_nets [dict create]

# Falling-edge groups
#
# A falling-edge inverter whose registers are late, or whose clock pins are
# slow, hangs on a long branch of a tree net. The inverters of one such net
# take a new buffer of their own at their registers' centre, fed from the tap
# whose arrival there brings them nearest the middle of the window. An
# inverter whose registers spread over more than 200 um is split in two, each
# half at its registers' centre, so that each clock net is short.
set inverter_stage_ns 0.10
set buffer_stage_ns 0.14
set slow_slew_ns 0.20
set split_um 200
set clusters [dict create]
set ::clustered {}
dict for {name latencies} $nets {
  set net [$block findNet $name]
  set driver [net_driver $net]
  if { $driver eq "NULL" || $window_rule eq "late" } {
    continue
  }
  set inst [$driver getInst]
  if { ![string match clkinv_fall_* [$inst getName]] } {
    continue
  }
  set slew 0
  foreach iterm [net_sinks $net] {
    set slew [expr { max($slew, [get_property [sta_pin $iterm] slew_max]) }]
  }
  set late [expr { [tcl::mathfunc::max {*}$latencies] > $window_high - 0.04 }]
  if { !$late && $slew <= $slow_slew_ns } {
    continue
  }
  set input [$inst findITerm A]
  set current [$input getNet]
  if { $current eq "NULL" || [lsearch -exact $taps $current] < 0 } {
    continue
  }
  puts [format "balance: %s (%.3f ns, clock slew %.3f ns at the slow corner) on %s" [$inst getName] [mean $latencies] $slew [$current getName]]
  dict lappend clusters [$current getName] $inst
  lappend ::clustered $inst
}

# Drivers outside the window
#
# Each leaf buffer, falling-edge inverter or buffer, and clock gate that
# hangs on the register tree and whose registers take the edge outside the
# window takes its input from the tap that brings them nearest the middle,
# where that is predicted to bring them closer. Its own delay to its
# registers is as extracted; only the branch to it changes.
proc registers_below { inst } {
  set latencies {}
  set inversions [expr { [string match sg13g2_inv_* [[$inst getMaster] getName]] ? 1 : 0 }]
  set edge_parity {}
  set queue [list [list $inst $inversions]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item cell parity
    foreach output [$cell getITerms] {
      if { ![$output isOutputSignal] || [$output getNet] eq "NULL" } {
        continue
      }
      foreach iterm [net_sinks [$output getNet]] {
        if { [is_clock_sink $iterm] } {
          lappend latencies [pin_latency $iterm]
          lappend edge_parity $parity
          continue
        }
        set load [$iterm getInst]
        set master [[$load getMaster] getName]
        if { [regexp {^sg13g2_(buf|s?lgcp)_} $master] } {
          lappend queue [list $load $parity]
        } elseif { [string match sg13g2_inv_* $master] } {
          lappend queue [list $load [expr { 1 - $parity }]]
        }
      }
    }
  }
  return [list $latencies [lsort -unique $edge_parity]]
}

# The last pass moves no driver: it feeds each late one through buffers of
# its own (see Late drivers below).
set late_margin_ns 0.08
set late {}
set retaps 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { [regexp {^sg13g2_(buf|inv)_} $master] } {
    set input [$inst findITerm A]
  } elseif { [regexp {^sg13g2_s?lgcp_} $master] } {
    set input [$inst findITerm CLK]
  } else {
    continue
  }
  set current [$input getNet]
  if { $current eq "NULL" || [lsearch -exact $taps $current] < 0 || [lsearch -exact $::clustered $inst] >= 0 } {
    continue
  }
  set output_net NULL
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set output_net [$iterm getNet]
    }
  }
  if { $output_net eq "NULL" || [lsearch -exact $taps $output_net] >= 0 } {
    continue
  }
  lassign [registers_below $inst] latencies parity
  if { [llength $latencies] == 0 || [llength $parity] != 1 } {
    continue
  }
  set low_latency [tcl::mathfunc::min {*}$latencies]
  set high_latency [tcl::mathfunc::max {*}$latencies]
  if { $low_latency >= $window_low && $high_latency <= $window_high } {
    continue
  }
  set edge [expr { $parity ? "fall" : "rise" }]
  set latency [mean $latencies]
  set stage [expr { $latency - [edge_arrival $input $edge] }]
  if { $window_rule eq "late" } {
    if { $high_latency > $window_high + $late_margin_ns } {
      set direct 0
      foreach iterm [net_sinks $output_net] {
        if { [is_clock_sink $iterm] } {
          set direct 1
        }
      }
      lappend late [list $inst $input $current $edge $stage $latency $high_latency $direct]
    }
    continue
  }
  # a buffer of falling-edge inverters may reach far: its own output is short
  set limit $branch_limit_um
  if { [string match clkbuf_fall_* [$inst getName]] } {
    set limit 1e9
  }
  set best [best_tap [iterm_xy $input] $edge $stage $target $limit]
  if { [llength $best] == 0 } {
    puts [format "balance: %s (%.3f to %.3f ns): no tap within reach" [$inst getName] $low_latency $high_latency]
    continue
  }
  lassign $best cost tap prediction distance
  # first pass: the mean comes nearer the middle; second pass: less of the
  # registers' spread lies outside the window
  set shift [expr { $prediction - $latency }]
  set outside_now [expr { max(0, $window_low - $low_latency) + max(0, $high_latency - $window_high) }]
  set outside_then [expr { max(0, $window_low - $low_latency - $shift) + max(0, $high_latency + $shift - $window_high) }]
  if { $window_rule eq "median" } {
    set better [expr { abs($prediction - $target) <= abs($latency - $target) - 0.03 }]
  } else {
    set better [expr { $outside_then < $outside_now - 0.01 }]
  }
  if { $tap eq $current || !$better } {
    puts [format "balance: %s (%.3f to %.3f ns) left: best tap %s predicts %.3f ns" [$inst getName] $low_latency $high_latency [$tap getName] $prediction]
    continue
  }
  puts [format "balance: %s (%.3f to %.3f ns) from %s to %s (predicted %.3f ns, branch %.0f um)" \
    [$inst getName] $low_latency $high_latency [$current getName] [$tap getName] $prediction $distance]
  dict incr ::added [$tap getName]
  lappend plan [list $input $current $tap]
  incr retaps
}
puts "balance: $retaps drivers take another tap"

set buffer_master [[ord::get_db] findMaster sg13g2_buf_16]
set inverter_master [[ord::get_db] findMaster sg13g2_inv_8]
set ::touched {}
set new_cells 0
proc place_at { inst x y } {
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::touched $inst
}
# A new cell or net name that no earlier pass has taken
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

proc centre { iterms } {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [iterm_xy $iterm] ix iy
    incr x $ix
    incr y $iy
  }
  return [list [expr { $x / [llength $iterms] }] [expr { $y / [llength $iterms] }]]
}

set cluster_index 0
dict for {tap_name inverters} $clusters {
  set old_tap [$block findNet $tap_name]
  # split wide inverters
  set groups {}
  foreach inverter $inverters {
    set output [[$inverter findITerm Y] getNet]
    set pins [net_sinks $output]
    set xs [lmap pin $pins { lindex [iterm_xy $pin] 0 }]
    set ys [lmap pin $pins { lindex [iterm_xy $pin] 1 }]
    set width [expr { ([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / double($units) }]
    set height [expr { ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($units) }]
    if { [llength $pins] < 2 || $width + $height <= $split_um } {
      lappend groups [list $inverter $pins]
      continue
    }
    set axis [expr { $width >= $height ? 0 : 1 }]
    set sorted [lsort -integer -command [list apply {{axis a b} {
      expr { [lindex [iterm_xy $a] $axis] - [lindex [iterm_xy $b] $axis] }
    }} $axis] $pins]
    set half [expr { [llength $sorted] / 2 }]
    set first [lrange $sorted 0 [expr { $half - 1 }]]
    set second [lrange $sorted $half end]
    set twin [odb::dbInst_create $block $inverter_master [free_name inst [$inverter getName]_split]]
    set twin_net [odb::dbNet_create $block [free_name net [$output getName]_split]]
    $twin_net setSigType CLOCK
    [$twin findITerm Y] connect $twin_net
    foreach pin $second {
      $pin disconnect
      $pin connect $twin_net
    }
    incr new_cells
    dict set changed_nets [$output getName] 1
    dict set changed_nets [$twin_net getName] 1
    lappend groups [list $inverter $first] [list $twin $second]
    puts [format "balance: %s split, %.0f by %.0f um of registers" [$inverter getName] $width $height]
  }
  # the inverters at their registers' centres
  set placed {}
  foreach group $groups {
    lassign $group inverter pins
    lassign [centre $pins] x y
    place_at $inverter $x $y
    lappend placed [list $inverter $pins $x $y]
  }
  # chunks of up to eight inverters for each buffer, halved along the wider
  # side of their spread
  set chunks [list $placed]
  set done {}
  while { [llength $chunks] > 0 } {
    set chunks [lassign $chunks chunk]
    if { [llength $chunk] <= 8 } {
      lappend done $chunk
      continue
    }
    set xs [lmap member $chunk { lindex $member 2 }]
    set ys [lmap member $chunk { lindex $member 3 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 2 : 3 }]
    set sorted [lsort -integer -index $axis $chunk]
    set half [expr { [llength $sorted] / 2 }]
    lappend chunks [lrange $sorted 0 [expr { $half - 1 }]] [lrange $sorted $half end]
  }
  dict set changed_nets $tap_name 1
  foreach chunk $done {
    set all_pins {}
    foreach member $chunk {
      lappend all_pins {*}[lindex $member 1]
    }
    lassign [centre $all_pins] x y
    # one buffer, or two in a row from an earlier tap, the first halfway
    set best {}
    foreach buffers {1 2} {
      set option [best_tap [list $x $y] fall [expr { $buffers * $buffer_stage_ns + $inverter_stage_ns }] $target 1e9]
      if { [llength $option] > 0 && ([llength $best] == 0 || [lindex $option 0] < [lindex $best 0]) } {
        set best [list {*}$option $buffers]
      }
    }
    if { [llength $best] == 0 } {
      error "balance: no tap with room for a buffer of the inverters on $tap_name"
    }
    lassign $best cost tap prediction distance tap_x tap_y buffers
    dict incr ::added [$tap getName]
    set source $tap
    if { $buffers == 2 } {
      set first [odb::dbInst_create $block $buffer_master [free_name inst clkbuf_fall_${cluster_index}_first]]
      set first_net [odb::dbNet_create $block [free_name net clknet_fall_buffer_${cluster_index}_first]]
      $first_net setSigType CLOCK
      [$first findITerm A] connect $tap
      [$first findITerm X] connect $first_net
      place_at $first [expr { ($tap_x + $x) / 2 }] [expr { ($tap_y + $y) / 2 }]
      incr new_cells
      dict set changed_nets [$first_net getName] 1
      set source $first_net
    }
    set buffer [odb::dbInst_create $block $buffer_master [free_name inst clkbuf_fall_$cluster_index]]
    set buffer_net [odb::dbNet_create $block [free_name net clknet_fall_buffer_$cluster_index]]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $buffer_net
    place_at $buffer $x $y
    incr new_cells
    foreach member $chunk {
      set input [[lindex $member 0] findITerm A]
      if { [$input getNet] ne "NULL" } {
        $input disconnect
      }
      $input connect $buffer_net
      dict set changed_nets [[[[lindex $member 0] findITerm Y] getNet] getName] 1
    }
    dict set changed_nets [$tap getName] 1
    dict set changed_nets [$buffer_net getName] 1
    puts [format "balance: %s (%d in a row) for %d inverters from %s, on %s (predicted %.3f ns, branch %.0f um)" \
      [$buffer getName] $buffers [llength $chunk] $tap_name [$tap getName] $prediction $distance]
    incr cluster_index
  }
}
puts "balance: $new_cells buffers and split inverters for $cluster_index falling-edge chunks"


# Late drivers
#
# A driver can stay late after the passes that move drivers: the nearest
# taps are far away, or its tap became slower with the loads that those
# passes added, which their prediction does not count. Its tap is then left
# as it is, and the driver is fed from an earlier tap through a row of one
# to three buffers, evenly spaced up to the driver's input, so that no new
# branch is longer than a segment and the driver's input edge is sharp.
set segment_um 300
set sharp_stage_ns 0.13
set feeds 0
foreach entry $late {
  lassign $entry inst input current edge stage latency high_latency direct
  set position [iterm_xy $input]
  # a leaf's own delay falls with a sharp input edge; a driver of further
  # drivers keeps the delay below it
  set after $stage
  if { $direct } {
    set after [expr { min($stage, $sharp_stage_ns) }]
  }
  set best {}
  foreach buffers {1 2 3} {
    set option [best_tap $position $edge [expr { $buffers * $buffer_stage_ns + $after }] $target [expr { $buffers * $segment_um }]]
    if { [llength $option] > 0 && ([llength $best] == 0 || [lindex $option 0] < [lindex $best 0]) } {
      set best [list {*}$option $buffers]
    }
  }
  if { [llength $best] == 0 } {
    puts [format "balance: late %s (%.3f to %.3f ns): no tap within reach" [$inst getName] [expr { $latency - ($high_latency - $latency) }] $high_latency]
    continue
  }
  lassign $best cost tap prediction distance tap_x tap_y buffers
  if { $prediction > $high_latency - 0.03 } {
    puts [format "balance: late %s (%.3f ns) left: best feed predicts %.3f ns" [$inst getName] $high_latency $prediction]
    continue
  }
  dict incr ::added [$tap getName]
  lassign $position x y
  set source $tap
  for { set index 1 } { $index <= $buffers } { incr index } {
    set buffer [odb::dbInst_create $block $buffer_master [free_name inst clkbuf_feed_${feeds}_$index]]
    set buffer_net [odb::dbNet_create $block [free_name net clknet_feed_${feeds}_$index]]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $source
    [$buffer findITerm X] connect $buffer_net
    place_at $buffer [expr { $tap_x + ($x - $tap_x) * $index / $buffers }] [expr { $tap_y + ($y - $tap_y) * $index / $buffers }]
    incr new_cells
    dict set changed_nets [$buffer_net getName] 1
    set source $buffer_net
  }
  $input disconnect
  $input connect $source
  dict set changed_nets [$current getName] 1
  dict set changed_nets [$tap getName] 1
  puts [format "balance: late %s (%.3f ns) fed by %d buffers from %s (predicted %.3f ns, branch %.0f um)" \
    [$inst getName] $high_latency $buffers [$tap getName] $prediction $distance]
  incr feeds
}
puts "balance: $feeds late drivers fed"

# Slow clock pins
#
# A leaf net whose clock pins are slower than the slew limit at the slow
# corner (which keeps the typical corner under the specification's 150 ps)
# is split in two along the wider side of its registers, each half driven
# from its centre by a copy of its driver on the same input.
set slew_limit_ns 0.18
set splits 0
if { $window_rule eq "late" } {
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    set driver [net_driver $net]
    if { $driver eq "NULL" || [dict exists $changed_nets $name] } {
      continue
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if { ![regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
      continue
    }
    set pins [net_sinks $net]
    set slew 0
    foreach iterm $pins {
      set slew [expr { max($slew, [get_property [sta_pin $iterm] slew_max]) }]
    }
    if { $slew <= $slew_limit_ns || [llength $pins] < 2 } {
      continue
    }
    set input_net [[$inst findITerm A] getNet]
    if { [llength [net_sinks $input_net]] >= 8 } {
      puts [format "balance: %s left, clock slew %.3f ns at the slow corner: its input net has no room" [$inst getName] $slew]
      continue
    }
    set xs [lmap pin $pins { lindex [iterm_xy $pin] 0 }]
    set ys [lmap pin $pins { lindex [iterm_xy $pin] 1 }]
    set axis [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                     >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1 }]
    set sorted [lsort -integer -command [list apply {{axis a b} {
      expr { [lindex [iterm_xy $a] $axis] - [lindex [iterm_xy $b] $axis] }
    }} $axis] $pins]
    set half [expr { [llength $sorted] / 2 }]
    set first [lrange $sorted 0 [expr { $half - 1 }]]
    set second [lrange $sorted $half end]
    set twin [odb::dbInst_create $block $master [free_name inst [$inst getName]_half]]
    set twin_net [odb::dbNet_create $block [free_name net ${name}_half]]
    $twin_net setSigType CLOCK
    [$twin findITerm A] connect $input_net
    [$twin findITerm [[$driver getMTerm] getName]] connect $twin_net
    foreach pin $second {
      $pin disconnect
      $pin connect $twin_net
    }
    place_at $inst {*}[centre $first]
    place_at $twin {*}[centre $second]
    incr new_cells
    dict set changed_nets $name 1
    dict set changed_nets [$twin_net getName] 1
    dict set changed_nets [$input_net getName] 1
    puts [format "balance: %s split, clock slew %.3f ns at the slow corner on %d pins" [$inst getName] $slew [llength $pins]]
    incr splits
  }
}
puts "balance: $splits slow leaf nets split"




# Leaf moves, then repair

foreach move $plan {
  lassign $move input old new
  $input disconnect
  $input connect $new
  dict set changed_nets [$old getName] 1
  dict set changed_nets [$new getName] 1
}


puts "balance: timing after the moves, their nets not yet routed"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3

# The moved registers take the edge earlier, which shortens hold on the paths
# that they launch; the margin is the timing ECO's.
repair_timing -setup -setup_margin 0.0 -skip_last_gasp -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0.05 -verbose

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

set cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]] } {
    continue
  }
  incr cells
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
puts "balance: $cells cells added, resized or moved; [dict size $changed_nets] nets to route again, $wires of them routed before"
puts "balance: nets routed again: [lsort [dict keys $changed_nets]]"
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
puts "balance: $rounds antenna repair rounds"

filler_placement $::env(FILL_CELLS)
global_connect

write_db $::env(BALANCE_OUTPUT_DB)
