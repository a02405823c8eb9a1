# Clock trunk nets for the stages that route them again

# Removes the wires of both trunk nets; inside an incremental global route,
# so that they are routed again from scratch
proc trunk_release { block } {
  foreach name {core_clk_pad core_clk_in} {
    set net [$block findNet $name]
    if { $net eq "NULL" } {
      error "trunk: no net $name"
    }
    puts "trunk: $name rule [[$net getNonDefaultRule] getName]"
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# The clock pad's core-side pin is narrower on Metal2 than the trunk, and
# the pad's obstruction covers the rest of its Metal2, so a Metal2 wire can
# reach it only at the pin's width. For the time of a detailed route a
# blockage just outside the pad keeps Metal2 off the pin, and the router
# comes in on the pin's Metal3 shape, where the trunk fits at full width.
# Returns the blockages, for odb::dbObstruction_destroy after the route.
proc trunk_pad_blockages { block } {
  set blockages {}
  foreach name {core_clk_pad core_clk_in} {
    set net [$block findNet $name]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { ![[$inst getMaster] isPad] } {
        continue
      }
      set outline [$inst getBBox]
      foreach geometry [$iterm getGeometries] {
        lassign $geometry layer box
        set rule [[$net getNonDefaultRule] getLayerRule $layer]
        if { $rule eq "NULL" } {
          continue
        }
        # a wire enters across the edge of the pad that the pin touches
        set width [$rule getWidth]
        if { [$box yMax] == [$outline yMax] && [$box dx] < $width } {
          set area [list [expr { [$box xMin] - $width }] [$box yMax] [expr { [$box xMax] + $width }] [expr { [$box yMax] + 2 * $width }]]
        } elseif { [$box yMin] == [$outline yMin] && [$box dx] < $width } {
          set area [list [expr { [$box xMin] - $width }] [expr { [$box yMin] - 2 * $width }] [expr { [$box xMax] + $width }] [$box yMin]]
        } elseif { [$box xMax] == [$outline xMax] && [$box dy] < $width } {
          set area [list [$box xMax] [expr { [$box yMin] - $width }] [expr { [$box xMax] + 2 * $width }] [expr { [$box yMax] + $width }]]
        } elseif { [$box xMin] == [$outline xMin] && [$box dy] < $width } {
          set area [list [expr { [$box xMin] - 2 * $width }] [expr { [$box yMin] - $width }] [$box xMin] [expr { [$box yMax] + $width }]]
        } else {
          continue
        }
        lassign $area x0 y0 x1 y1
        lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
        puts "trunk: [$layer getName] blocked outside [$inst getName]/[[$iterm getMTerm] getName], $x0 $y0 $x1 $y1"
      }
    }
  }
  return $blockages
}
