# Clock trunk at its non-default width up to the pins
#
# The detailed router draws a non-default-rule net at the default width where
# it enters a pin (a path with no layer rule, the TAPER of DEF), and the
# installed version has no setting to stop it. The trunk must be twice the
# minimum width on every wire, so each such path of a trunk net is written
# again with the net's own layer rule. Points, vias and pins stay as they are.
#
# Inputs: WIDEN_INPUT_DB; output WIDEN_OUTPUT_DB.

read_db $::env(WIDEN_INPUT_DB)
set block [ord::get_db_block]

# Wire, decoded into a list of operations
proc decode_wire { wire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set operations {}
  while { 1 } {
    set opcode [$decoder next]
    switch -- $opcode \
      $odb::dbWireDecoder_END_DECODE {
        break
      } \
      $odb::dbWireDecoder_PATH {
        lappend operations [list path [$decoder getLayer] [$decoder getWireType]]
      } \
      $odb::dbWireDecoder_JUNCTION {
        lappend operations [list junction [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_SHORT {
        lappend operations [list short [$decoder getLayer] [$decoder getWireType] [$decoder getJunctionValue]]
      } \
      $odb::dbWireDecoder_RULE {
        lappend operations [list rule [$decoder getRule]]
      } \
      $odb::dbWireDecoder_POINT {
        lappend operations [list point [$decoder getJunctionId] {*}[$decoder getPoint]]
      } \
      $odb::dbWireDecoder_POINT_EXT {
        lappend operations [list point_ext [$decoder getJunctionId] {*}[$decoder getPoint_ext]]
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend operations [list tech_via [$decoder getJunctionId] [$decoder getTechVia]]
      } \
      $odb::dbWireDecoder_VIA {
        lappend operations [list via [$decoder getJunctionId] [$decoder getVia]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend operations [list rect {*}[$decoder getRect]]
      } \
      $odb::dbWireDecoder_ITERM {
        lappend operations [list iterm [$decoder getITerm]]
      } \
      $odb::dbWireDecoder_BTERM {
        lappend operations [list bterm [$decoder getBTerm]]
      } \
      default {
        error "trunk_widen: opcode $opcode is not handled"
      }
  }
  return $operations
}

# A path keeps its own rule; a path with none takes the net's rule for its layer
proc path_rule { operations index ndr layer } {
  global widened
  set next [lindex $operations [expr { $index + 1 }]]
  if { [lindex $next 0] eq "rule" } {
    return [lindex $next 1]
  }
  set rule [$ndr getLayerRule $layer]
  if { $rule eq "NULL" } {
    return ""
  }
  if { [path_points $operations $index] > 1 } {
    incr widened([$layer getName])
  }
  return $rule
}

# Points of the path that starts at index; one point and a via draw no wire
proc path_points { operations index } {
  set points 0
  foreach operation [lrange $operations [expr { $index + 1 }] end] {
    switch -- [lindex $operation 0] {
      path - junction - short {
        break
      }
      point - point_ext {
        incr points
      }
    }
  }
  return $points
}

proc encode_wire { wire operations ndr } {
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set count [llength $operations]
  for { set index 0 } { $index < $count } { incr index } {
    set operation [lindex $operations $index]
    set kind [lindex $operation 0]
    switch -- $kind {
      path {
        lassign $operation - layer type
        set rule [path_rule $operations $index $ndr $layer]
        if { $rule eq "" } {
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
        }
      }
      junction - short {
        lassign $operation - layer type old_id
        set rule [path_rule $operations $index $ndr $layer]
        set command [expr { $kind eq "junction" ? "newPath" : "newPathShort" }]
        if { $rule eq "" } {
          $encoder $command $new_id($old_id) $layer $type
        } else {
          $encoder $command $new_id($old_id) $layer $type $rule
        }
      }
      rule {
      }
      point {
        lassign $operation - old_id x y
        set new_id($old_id) [$encoder addPoint $x $y]
      }
      point_ext {
        lassign $operation - old_id x y extension
        set new_id($old_id) [$encoder addPoint $x $y $extension]
      }
      tech_via {
        lassign $operation - old_id via
        set new_id($old_id) [$encoder addTechVia $via]
      }
      via {
        lassign $operation - old_id via
        set new_id($old_id) [$encoder addVia $via]
      }
      rect {
        $encoder addRect {*}[lrange $operation 1 end]
      }
      iterm {
        $encoder addITerm [lindex $operation 1]
      }
      bterm {
        $encoder addBTerm [lindex $operation 1]
      }
    }
  }
  $encoder end
}

foreach name {core_clk_pad core_clk_in} {
  set net [$block findNet $name]
  if { $net eq "NULL" || [$net getWire] eq "NULL" } {
    error "trunk_widen: no routed net $name"
  }
  set ndr [$net getNonDefaultRule]
  if { $ndr eq "NULL" } {
    error "trunk_widen: $name has no non-default rule"
  }
  array unset widened
  set wire [$net getWire]
  set operations [decode_wire $wire]
  encode_wire $wire $operations $ndr
  set report {}
  foreach layer_name [lsort [array names widened]] {
    lappend report "$layer_name $widened($layer_name)"
  }
  puts "trunk: $name, [llength $operations] operations, paths widened to [$ndr getName]: [join $report {, }]"
}

write_db $::env(WIDEN_OUTPUT_DB)
