# First core_clk nets of a database redrawn as L-shaped routes, for the clock trunk check

read_db $::env(TRUNK_SOURCE_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# wide: twice minimum width and double-cut vias throughout, each via landing
# inside its pin and the pad's route leaving the pad on Metal3. narrow and
# single_cut spoil one route of the pad's net, split leaves a 20 um gap in
# one, short leaves the pad on Metal2 through the pad's obstruction, and
# unrouted removes the wires.
set style $::env(TRUNK_STYLE)
if { $style ni {wide narrow single_cut unrouted split short} } {
  error "unknown style $style"
}

# Twice the minimum width on every signal layer
set wide_rule [odb::dbTechNonDefaultRule_create $block trunk_wide]
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
  set layer [$tech findLayer $name]
  set layer_rule [odb::dbTechLayerRule_create $wide_rule $layer]
  $layer_rule setWidth [expr { 2 * [$layer getMinWidth] }]
  $layer_rule setSpacing [expr { 2 * [$layer getSpacing] }]
}

# Nets up to two buffers below the pad, branches included, so that every
# reading of where the trunk ends is covered
set nets [list [[[$block findInst u_pad_core_clk] findITerm p2c] getNet]]
set level $nets
for { set depth 0 } { $depth < 2 } { incr depth } {
  set next_level {}
  foreach net $level {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [[$iterm getMTerm] getIoType] == "INPUT" && [regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]] } {
        foreach output [$inst getITerms] {
          if { [[$output getMTerm] getIoType] == "OUTPUT" && [$output getNet] != "NULL" } {
            lappend next_level [$output getNet]
          }
        }
      }
    }
  }
  lappend nets {*}$next_level
  set level $next_level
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

proc pin_shapes { iterm layer_name } {
  set shapes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      if { [$box getTechLayer] != "NULL" && [[$box getTechLayer] getName] eq $layer_name } {
        lappend shapes [placed_box [$iterm getInst] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $shapes
}

proc layer_box { via_name layer_name } {
  global tech
  foreach box [[$tech findVia $via_name] getBoxes] {
    if { [[$box getTechLayer] getName] eq $layer_name } {
      return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  error "$via_name has no $layer_name shape"
}

# Where a route meets a pin: a double-cut Via1 whose Metal1 lies inside one
# of the pin's Metal1 shapes, on the manufacturing grid. A pad pin has no
# Metal1; its route starts at the pin's Metal3 shape and leaves the pad by
# 1 um along a stub, on Metal3, or on Metal2 for the short style.
proc landing { iterm } {
  global tech style
  set grid [$tech getManufacturingGrid]
  foreach shape [pin_shapes $iterm Metal1] {
    lassign $shape rx0 ry0 rx1 ry1
    foreach via_name {Via1_DC1L Via1_DC1R Via1_DC1B Via1_DC1T} {
      lassign [layer_box $via_name Metal1] bx0 by0 bx1 by1
      set low_x [expr { $rx0 - $bx0 }]
      set high_x [expr { $rx1 - $bx1 }]
      set low_y [expr { $ry0 - $by0 }]
      set high_y [expr { $ry1 - $by1 }]
      if { $low_x <= $high_x && $low_y <= $high_y } {
        set x [expr { $low_x + ($high_x - $low_x) / 2 / $grid * $grid }]
        set y [expr { $low_y + ($high_y - $low_y) / 2 / $grid * $grid }]
        return [list $x $y via $via_name]
      }
    }
  }
  set stub_layer [expr { $style eq "short" ? "Metal2" : "Metal3" }]
  set shapes [pin_shapes $iterm $stub_layer]
  if { [llength $shapes] == 0 } {
    error "no Metal1 or $stub_layer shape on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  lassign [lindex $shapes 0] rx0 ry0 rx1 ry1
  set box [[$iterm getInst] getBBox]
  set out [[ord::get_db_block] getDbUnitsPerMicron]
  set xp [expr { ($rx0 + $rx1) / 2 / $grid * $grid }]
  set yp [expr { ($ry0 + $ry1) / 2 / $grid * $grid }]
  if { $ry1 >= [$box yMax] } {
    return [list $xp [expr { [$box yMax] + $out }] stub $stub_layer $xp $yp]
  } elseif { $ry0 <= [$box yMin] } {
    return [list $xp [expr { [$box yMin] - $out }] stub $stub_layer $xp $yp]
  } elseif { $rx1 >= [$box xMax] } {
    return [list [expr { [$box xMax] + $out }] $yp stub $stub_layer $xp $yp]
  }
  return [list [expr { [$box xMin] - $out }] $yp stub $stub_layer $xp $yp]
}

# From the driver up to Metal2 and along to the sink's row, over on Metal3,
# and down to Metal1 at the sink
proc draw { encoder from to rule via2 } {
  global tech
  lassign $from x0 y0 kind name xp yp
  lassign $to x1 y1 sink_kind sink_via
  if { $kind eq "stub" } {
    set first [$tech findLayer $name]
  } else {
    set first [$tech findLayer Metal1]
  }
  if { $rule == "NULL" } {
    $encoder newPath $first ROUTED
  } else {
    $encoder newPath $first ROUTED [$rule getLayerRule $first]
  }
  if { $kind eq "stub" } {
    $encoder addPoint $xp $yp
    $encoder addPoint $x0 $y0
    if { $name eq "Metal3" } {
      $encoder addTechVia [$tech findVia $via2]
    }
  } else {
    $encoder addPoint $x0 $y0
    $encoder addTechVia [$tech findVia $name]
  }
  $encoder addPoint $x0 $y1
  $encoder addTechVia [$tech findVia $via2]
  $encoder addPoint $x1 $y1
  $encoder addTechVia [$tech findVia $via2]
  $encoder addTechVia [$tech findVia $sink_via]
}

set spoiled 0
foreach net $nets {
  if { [$net getWire] != "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
  foreach swire [$net getSWires] {
    odb::dbSWire_destroy $swire
  }
  if { $style == "unrouted" } {
    continue
  }

  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    set io [[$iterm getMTerm] getIoType]
    if { $io == "OUTPUT" } {
      set driver $iterm
    } elseif { $io == "INPUT" } {
      lappend sinks $iterm
    }
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach sink $sinks {
    set rule $wide_rule
    set via2 Via2_DC1B
    if { !$spoiled && $style == "narrow" } {
      set rule "NULL"
      set spoiled 1
    } elseif { !$spoiled && $style == "single_cut" } {
      set via2 Via2_XX
      set spoiled 1
    }
    set from [landing $driver]
    set to [landing $sink]
    if { !$spoiled && $style == "split" } {
      # a 20 um gap halfway: the route is in two pieces
      set xm [expr { ([lindex $from 0] + [lindex $to 0]) / 2 }]
      set y1 [lindex $to 1]
      draw $encoder $from [list $xm $y1 via Via1_DC1B] $rule $via2
      set gap [expr { 20 * [[ord::get_db_block] getDbUnitsPerMicron] }]
      draw $encoder [list [expr { $xm + $gap }] $y1 via Via1_DC1B] $to $rule $via2
      set spoiled 1
      continue
    }
    draw $encoder $from $to $rule $via2
  }
  $encoder end
  puts "drew [llength $sinks] route(s) on [$net getName]"
}

write_db $::env(CASE_DB)
