# core_clk trunk on the routed database: twice minimum width, double vias,
# each net's metal in one piece, and no short to the cells on it

set database build/flow/results/ihp-sg13g2/lbs_chip/base/6_final.odb
if { [info exists ::env(CLOCK_TRUNK_DB)] } {
  set database $::env(CLOCK_TRUNK_DB)
}
if { ![file exists $database] } {
  puts "FAIL clock trunk: no database $database"
  exit 1
}
read_db $database

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail { message } {
  global failures
  incr failures
  puts "FAIL $message"
}

proc um { value } {
  global dbu
  return [format %.3f [expr { $value / double($dbu) }]]
}

# Trunk nets
#
# The walk starts on the pad's core side and passes through a cell only when
# that cell is the net's single sink and the clock enters it on a clock-path
# pin (a mux select or a gate enable ends the trunk). The net that reaches
# more than one sink is the last trunk net.
set through_cells {
  {^sg13g2_(buf|inv|dlygate|dlyb)} {^A$}
  {^sg13g2_mux} {^A[0-3]$}
  {^sg13g2_s?lgcp} {^CLK$}
}

set pad [$block findInst u_pad_core_clk]
if { $pad == "NULL" || [$pad findITerm p2c] == "NULL" || [[$pad findITerm p2c] getNet] == "NULL" } {
  puts "FAIL clock trunk: no net on u_pad_core_clk/p2c"
  exit 1
}

set trunk {}
set net [[$pad findITerm p2c] getNet]
while { $net != "NULL" } {
  if { [lsearch -exact $trunk $net] >= 0 || [llength $trunk] > 50 } {
    fail "clock trunk: the walk from the pad loops at [$net getName]"
    break
  }
  lappend trunk $net

  set sinks {}
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    if { [$mterm getIoType] == "INPUT" && [$mterm getSigType] in {SIGNAL CLOCK} } {
      lappend sinks $iterm
    }
  }
  set sink_count($net) [llength $sinks]
  if { [llength $sinks] != 1 } {
    break
  }

  set sink [lindex $sinks 0]
  set inst [$sink getInst]
  set master_name [[$inst getMaster] getName]
  set next "NULL"
  foreach { master_pattern pin_pattern } $through_cells {
    if { [regexp $master_pattern $master_name] && [regexp $pin_pattern [[$sink getMTerm] getName]] } {
      foreach iterm [$inst getITerms] {
        if { [[$iterm getMTerm] getIoType] == "OUTPUT" && [$iterm getNet] != "NULL" } {
          set next [$iterm getNet]
        }
      }
    }
  }
  set net $next
}

set last [lindex $trunk end]
if { $sink_count($last) == 0 } {
  fail "clock trunk: [$last getName] has no sink"
}

# Wires and vias of each net
proc cut_count { boxes } {
  set cuts 0
  foreach box $boxes {
    if { [[$box getTechLayer] getType] == "CUT" } {
      incr cuts
    }
  }
  return $cuts
}

proc record_segment { layer width } {
  global narrowest segments
  set name [$layer getName]
  if { ![info exists narrowest($name)] || $width < $narrowest($name) } {
    set narrowest($name) $width
  }
  incr segments($name)
}

proc record_via { via } {
  global fewest_cuts vias
  set name [$via getName]
  set cuts [cut_count [$via getBoxes]]
  if { ![info exists fewest_cuts($name)] || $cuts < $fewest_cuts($name) } {
    set fewest_cuts($name) $cuts
  }
  incr vias($name)
}

# Pieces of metal, for connectivity: a via counts on both its layers, and
# its two pieces are joined
proc record_piece { layer box } {
  global pieces
  lappend pieces [list [$layer getName] {*}$box]
}

proc record_via_pieces { via box } {
  global pieces links
  record_piece [$via getBottomLayer] $box
  record_piece [$via getTopLayer] $box
  set last [expr { [llength $pieces] - 1 }]
  lappend links [list [expr { $last - 1 }] $last]
}

# Each layer's shape of a via placed at a point
proc record_via_metal { via x y } {
  global metal
  foreach box [$via getBoxes] {
    lappend metal [list [[$box getTechLayer] getName] \
      [expr { [$box xMin] + $x }] [expr { [$box yMin] + $y }] [expr { [$box xMax] + $x }] [expr { [$box yMax] + $y }]]
  }
}

# A box of a cell's master, where the placed cell has it
proc placed_box { inst x0 y0 x1 y1 } {
  set master [$inst getMaster]
  set corners {}
  foreach { x y } [list $x0 $y0 $x1 $y1 0 0 [$master getWidth] [$master getHeight]] {
    switch [$inst getOrient] {
      R0 { lappend corners $x $y }
      R90 { lappend corners [expr { -$y }] $x }
      R180 { lappend corners [expr { -$x }] [expr { -$y }] }
      R270 { lappend corners $y [expr { -$x }] }
      MX { lappend corners $x [expr { -$y }] }
      MY { lappend corners [expr { -$x }] $y }
      MXR90 { lappend corners $y $x }
      MYR90 { lappend corners [expr { -$y }] [expr { -$x }] }
    }
  }
  lassign $corners ax ay bx by cx cy dx dy
  lassign [$inst getLocation] location_x location_y
  set offset_x [expr { $location_x - min($cx, $dx) }]
  set offset_y [expr { $location_y - min($cy, $dy) }]
  return [list [expr { min($ax, $bx) + $offset_x }] [expr { min($ay, $by) + $offset_y }] \
    [expr { max($ax, $bx) + $offset_x }] [expr { max($ay, $by) + $offset_y }]]
}

# Shorts to the cells on the net: the net's metal may overlap an obstruction
# only inside one of the net's own pin shapes, and never another pin. A pad
# draws its obstruction over its own pins, so metal wider than the pin
# overlaps it.
proc check_shorts { net } {
  global metal
  set shorts 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set own {}
    set foreign {}
    foreach other [$inst getITerms] {
      foreach mpin [[$other getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
          if { [$box getTechLayer] == "NULL" } {
            continue
          }
          set shape [list [[$box getTechLayer] getName] {*}[placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
          if { [$other getNet] == $net } {
            lappend own $shape
          } else {
            lappend foreign [list {*}$shape "pin [$other getName]"]
          }
        }
      }
    }
    set blocked {}
    foreach box [[$inst getMaster] getObstructions] {
      if { [$box getTechLayer] != "NULL" } {
        lappend blocked [list [[$box getTechLayer] getName] {*}[placed_box $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
      }
    }
    foreach piece $metal {
      lassign $piece layer x0 y0 x1 y1
      foreach shape $foreign {
        lassign $shape other_layer bx0 by0 bx1 by1 what
        if { $layer eq $other_layer && $x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1 } {
          fail "clock trunk: [$net getName] $layer metal at ([um $x0] [um $y0]) ([um $x1] [um $y1]) shorts to $what of [$inst getName]"
          incr shorts
        }
      }
      foreach shape $blocked {
        lassign $shape other_layer bx0 by0 bx1 by1
        if { $layer ne $other_layer || !($x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1) } {
          continue
        }
        set ox0 [expr { max($x0, $bx0) }]
        set oy0 [expr { max($y0, $by0) }]
        set ox1 [expr { min($x1, $bx1) }]
        set oy1 [expr { min($y1, $by1) }]
        set inside 0
        foreach pin $own {
          lassign $pin pin_layer px0 py0 px1 py1
          if { $pin_layer eq $layer && $px0 <= $ox0 && $py0 <= $oy0 && $ox1 <= $px1 && $oy1 <= $py1 } {
            set inside 1
          }
        }
        if { !$inside } {
          fail "clock trunk: [$net getName] $layer metal at ([um $x0] [um $y0]) ([um $x1] [um $y1]) overlaps the obstruction of [$inst getName] outside its pin"
          incr shorts
        }
      }
    }
  }
  return $shorts
}

# Number of connected groups among the pieces: two pieces join where they
# touch or overlap on one layer
proc piece_groups {} {
  global pieces links
  set count [llength $pieces]
  for { set i 0 } { $i < $count } { incr i } {
    set parent($i) $i
  }
  proc find { parent_name i } {
    upvar 1 $parent_name parent
    while { $parent($i) != $i } {
      set i $parent($i)
    }
    return $i
  }
  foreach link $links {
    lassign $link i j
    set root_a [find parent $i]
    set root_b [find parent $j]
    if { $root_a != $root_b } {
      set parent($root_a) $root_b
    }
  }
  for { set i 0 } { $i < $count } { incr i } {
    lassign [lindex $pieces $i] layer_a ax0 ay0 ax1 ay1
    for { set j [expr { $i + 1 }] } { $j < $count } { incr j } {
      lassign [lindex $pieces $j] layer_b bx0 by0 bx1 by1
      if { $layer_a eq $layer_b && $ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1 } {
        set root_a [find parent $i]
        set root_b [find parent $j]
        if { $root_a != $root_b } {
          set parent($root_a) $root_b
        }
      }
    }
  }
  set roots {}
  for { set i 0 } { $i < $count } { incr i } {
    lappend roots [find parent $i]
  }
  return [llength [lsort -unique $roots]]
}

foreach net $trunk {
  set pieces {}
  set links {}
  set metal {}
  array unset narrowest
  array unset segments
  array unset fewest_cuts
  array unset vias
  set name [$net getName]
  puts "net $name: $sink_count($net) sink(s)"

  # Routed wires, without the router's patches, which are not segments
  set wire [$net getWire]
  if { $wire != "NULL" } {
    set paths [odb::dbWirePathItr]
    set path [odb::dbWirePath]
    set path_shape [odb::dbWirePathShape]
    $paths begin $wire
    while { [$paths getNextPath $path] } {
      while { [$paths getNextShape $path_shape] } {
        set shape [$path_shape cget -shape]
        set type [$shape getType]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if { $type == $odb::dbShape_VIA } {
          record_via [$shape getVia]
          record_via_pieces [$shape getVia] $box
          record_via_metal [$shape getVia] [[$path_shape cget -point] getX] [[$path_shape cget -point] getY]
        } elseif { $type == $odb::dbShape_TECH_VIA } {
          record_via [$shape getTechVia]
          record_via_pieces [$shape getTechVia] $box
          record_via_metal [$shape getTechVia] [[$path_shape cget -point] getX] [[$path_shape cget -point] getY]
        } else {
          record_segment [$path_shape cget -layer] [expr { min([$shape getDX], [$shape getDY]) }]
          record_piece [$path_shape cget -layer] $box
          lappend metal [list [[$path_shape cget -layer] getName] {*}$box]
        }
      }
    }
  }

  # Special wires, in case the trunk is drawn by a script
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if { [$box isVia] } {
        if { [$box getTechVia] != "NULL" } {
          set via [$box getTechVia]
        } else {
          set via [$box getBlockVia]
        }
        record_via $via
        record_via_pieces $via $rect
        record_via_metal $via {*}[$box getViaXY]
      } else {
        record_segment [$box getTechLayer] [expr { min([$box getDX], [$box getDY]) }]
        record_piece [$box getTechLayer] $rect
        lappend metal [list [[$box getTechLayer] getName] {*}$rect]
      }
    }
  }

  if { [array size segments] == 0 } {
    fail "clock trunk: $name has no wires"
    continue
  }

  set net_failures $failures
  foreach layer_name [lsort [array names segments]] {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set min_width [$layer getMinWidth]
    if { $min_width == 0 } {
      set min_width [$layer getWidth]
    }
    set required [expr { 2 * $min_width }]
    puts [format "  %-10s %4d segments  narrowest %s um  layer minimum %s um  required %s um" \
      $layer_name $segments($layer_name) [um $narrowest($layer_name)] [um $min_width] [um $required]]
    if { $narrowest($layer_name) < $required } {
      fail "clock trunk: $name has a $layer_name segment of [um $narrowest($layer_name)] um, under [um $required] um"
    }
  }
  foreach via_name [lsort [array names vias]] {
    puts [format "  %-10s %4d vias      fewest cuts %d" $via_name $vias($via_name) $fewest_cuts($via_name)]
    if { $fewest_cuts($via_name) < 2 } {
      fail "clock trunk: $name has $vias($via_name) single-cut via(s) $via_name"
    }
  }
  set groups [piece_groups]
  puts "  metal in $groups connected piece(s)"
  if { $groups > 1 } {
    fail "clock trunk: $name is in $groups pieces of metal that do not touch"
  }
  set shorts [check_shorts $net]
  puts "  $shorts short(s) to the pins and obstructions of its [llength [$net getITerms]] cell(s)"
  if { $failures == $net_failures } {
    puts "PASS clock trunk: $name"
  }
}

if { $failures > 0 } {
  puts "FAIL clock trunk: $failures fault(s) on [llength $trunk] trunk net(s)"
  exit 1
}
puts "PASS clock trunk: [llength $trunk] net(s) from u_pad_core_clk/p2c to the first branch at [$last getName]"
