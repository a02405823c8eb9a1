# First core_clk nets of a database redrawn as L-shaped routes, for the clock trunk check

read_db $::env(TRUNK_SOURCE_DB)

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# wide: twice minimum width and double-cut vias throughout. narrow and
# single_cut spoil one route of the pad's net, split leaves a 20 um gap in
# one, and unrouted removes the wires.
set style $::env(TRUNK_STYLE)
if { $style ni {wide narrow single_cut unrouted split} } {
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

proc center { iterm } {
  set box [$iterm getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# Metal1 at the driver, up to Metal2 and along to the sink's row, over on
# Metal3, and down to Metal1 at the sink
proc draw { encoder from to rule via1 via2 } {
  global tech
  lassign $from x0 y0
  lassign $to x1 y1
  if { $rule == "NULL" } {
    $encoder newPath [$tech findLayer Metal1] ROUTED
  } else {
    $encoder newPath [$tech findLayer Metal1] ROUTED [$rule getLayerRule [$tech findLayer Metal1]]
  }
  $encoder addPoint $x0 $y0
  $encoder addTechVia [$tech findVia $via1]
  $encoder addPoint $x0 $y1
  $encoder addTechVia [$tech findVia $via2]
  $encoder addPoint $x1 $y1
  $encoder addTechVia [$tech findVia $via2]
  $encoder addTechVia [$tech findVia $via1]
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
    set via1 Via1_DC1B
    set via2 Via2_DC1B
    if { !$spoiled && $style == "narrow" } {
      set rule "NULL"
      set spoiled 1
    } elseif { !$spoiled && $style == "single_cut" } {
      set via2 Via2_XX
      set spoiled 1
    }
    if { !$spoiled && $style == "split" } {
      # a 20 um gap halfway: the route is in two pieces
      lassign [center $driver] x0 y0
      lassign [center $sink] x1 y1
      set xm [expr { ($x0 + $x1) / 2 }]
      draw $encoder [center $driver] [list $xm $y1] $rule $via1 $via2
      draw $encoder [list [expr { $xm + 20 * [[ord::get_db_block] getDbUnitsPerMicron] }] $y1] [center $sink] $rule $via1 $via2
      set spoiled 1
      continue
    }
    draw $encoder [center $driver] [center $sink] $rule $via1 $via2
  }
  $encoder end
  puts "drew [llength $sinks] route(s) on [$net getName]"
}

write_db $::env(CASE_DB)
