# The clock trunk routed again, after the clock balance
#
# The balance stage's detailed route reroutes the trunk nets of its own
# accord, although they are not among the nets that it routes again, and on
# the database of cec1b12 it left core_clk_in open at one buffer input and
# core_clk_pad shorted twice to the clock pad (sign-off routing and lvs).
# Here both trunk nets lose their wires and are routed again, globally and in
# detail, with their non-default rule; nothing else is asked to change.
#
# Inputs: TRUNK_INPUT_DB, MIN_ROUTING_LAYER, MAX_ROUTING_LAYER, FILL_CELLS;
# output TRUNK_OUTPUT_DB.

read_db $::env(TRUNK_INPUT_DB)
set block [ord::get_db_block]
remove_fillers
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
source [file dirname [info script]]/global_route.tcl
global_route -start_incremental
foreach name {core_clk_pad core_clk_in} {
  set net [$block findNet $name]
  if { $net eq "NULL" } {
    error "trunk_reroute: no net $name"
  }
  puts "trunk: $name rule [[$net getNonDefaultRule] getName]"
  if { [$net getWire] ne "NULL" } {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental

# The clock pad's core-side pin is narrower on Metal2 than the trunk, and
# the pad's obstruction covers the rest of its Metal2, so a Metal2 wire can
# reach it only at the pin's width. For the time of the detailed route a
# blockage just outside the pad keeps Metal2 off the pin, and the router
# comes in on the pin's Metal3 shape, where the trunk fits at full width.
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
        set blockage [list [expr { [$box xMin] - $width }] [$box yMax] [expr { [$box xMax] + $width }] [expr { [$box yMax] + 2 * $width }]]
      } elseif { [$box yMin] == [$outline yMin] && [$box dx] < $width } {
        set blockage [list [expr { [$box xMin] - $width }] [expr { [$box yMin] - 2 * $width }] [expr { [$box xMax] + $width }] [$box yMin]]
      } elseif { [$box xMax] == [$outline xMax] && [$box dy] < $width } {
        set blockage [list [$box xMax] [expr { [$box yMin] - $width }] [expr { [$box xMax] + 2 * $width }] [expr { [$box yMax] + $width }]]
      } elseif { [$box xMin] == [$outline xMin] && [$box dy] < $width } {
        set blockage [list [expr { [$box xMin] - 2 * $width }] [expr { [$box yMin] - $width }] [$box xMin] [expr { [$box yMax] + $width }]]
      } else {
        continue
      }
      lassign $blockage x0 y0 x1 y1
      lappend blockages [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
      puts "trunk: [$layer getName] blocked outside [$inst getName]/[[$iterm getMTerm] getName], $x0 $y0 $x1 $y1"
    }
  }
}

detailed_route -verbose 1
foreach blockage $blockages {
  odb::dbObstruction_destroy $blockage
}
filler_placement $::env(FILL_CELLS)
global_connect
write_db $::env(TRUNK_OUTPUT_DB)
