# Core ring straps to the supply pads

# pdngen joins the ring to the pad ring's supply bus at every west and east
# pad except the VDD pads, and not at all on the north and south sides. We
# add a strap from each of those supply pads to its own ring, passing the
# other net's ring on the other top layer. The VDD ring is the outer one.
#   VDD pads: the pad's TopMetal2 pin straight to the VDD ring, over the
#     pad's VSS bus on TopMetal1
#   VSS pads: the pad's TopMetal1 VSS bus, the one nearest the core, under
#     the VDD ring to the VSS ring
# A pad carries about 26 mA at 1.25 times peak power, so 20 um of strap and
# the TopVia2 array stay far under 60% of the LEF limits.
set strap_width 20.0
set via_pitch 2.5

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set top_via [$tech findVia TopVia2EWNS]

# Pin shape of a pad in die coordinates, as {across_low across_high along_low
# along_high}: across runs from the die edge toward the core, along runs
# with the pad row. The shapes used are symmetric along the row.
proc pad_shape { inst side pin layer full_width } {
  set master [$inst getMaster]
  set box [$inst getBBox]
  foreach mpin [[$master findMTerm $pin] getMPins] {
    foreach shape [$mpin getGeometry] {
      if { [[$shape getTechLayer] getName] != $layer || [$shape yMin] == 0 } {
        continue
      }
      if { $full_width != ([$shape getDX] == [$master getWidth]) } {
        continue
      }
      switch $side {
        west { set across [list [expr { [$box xMin] + [$shape yMin] }] [expr { [$box xMin] + [$shape yMax] }]] }
        east { set across [list [expr { [$box xMax] - [$shape yMax] }] [expr { [$box xMax] - [$shape yMin] }]] }
        south { set across [list [expr { [$box yMin] + [$shape yMin] }] [expr { [$box yMin] + [$shape yMax] }]] }
        north { set across [list [expr { [$box yMax] - [$shape yMax] }] [expr { [$box yMax] - [$shape yMin] }]] }
      }
      if { $side == "west" || $side == "east" } {
        set start [$box yMin]
      } else {
        set start [$box xMin]
      }
      return [concat $across [expr { $start + [$shape xMin] }] [expr { $start + [$shape xMax] }]]
    }
  }
  utl::error FLW 911 "No $layer shape of $pin on [$inst getName]."
}

# Ring segment of a net on one side, as {layer across_low across_high}
proc ring_segment { net side core } {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [$wire getWireShapeType] != "RING" } {
        continue
      }
      set layer [[$wire getTechLayer] getName]
      switch $side {
        west { set found [expr { [$wire xMax] < [$core xMin] && [$wire getDY] > [$wire getDX] }] }
        east { set found [expr { [$wire xMin] > [$core xMax] && [$wire getDY] > [$wire getDX] }] }
        south { set found [expr { [$wire yMax] < [$core yMin] && [$wire getDX] > [$wire getDY] }] }
        north { set found [expr { [$wire yMin] > [$core yMax] && [$wire getDX] > [$wire getDY] }] }
      }
      if { $found && ($side == "west" || $side == "east") } {
        return [list $layer [$wire xMin] [$wire xMax]]
      } elseif { $found } {
        return [list $layer [$wire yMin] [$wire yMax]]
      }
    }
  }
  utl::error FLW 912 "No $side ring segment of [$net getName]."
}

# Rectangle from across and along ranges
proc side_box { side across_low across_high along_low along_high } {
  if { $side == "west" || $side == "east" } {
    return [list $across_low $along_low $across_high $along_high]
  }
  return [list $along_low $across_low $along_high $across_high]
}

set count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if { $master != "sg13g2_IOPadVdd" && $master != "sg13g2_IOPadVss" } {
    continue
  }
  set box [$inst getBBox]
  if { [$box xMax] < [$core xMin] } {
    set side west
  } elseif { [$box xMin] > [$core xMax] } {
    set side east
  } elseif { [$box yMax] < [$core yMin] } {
    set side south
  } else {
    set side north
  }
  if { $master == "sg13g2_IOPadVss" && ($side == "west" || $side == "east") } {
    continue
  }
  set net [$block findNet [expr { $master == "sg13g2_IOPadVdd" ? "VDD" : "VSS" }]]
  lassign [ring_segment $net $side $core] ring_layer ring_low ring_high
  if { $master == "sg13g2_IOPadVdd" } {
    set layer TopMetal2
    lassign [pad_shape $inst $side vdd TopMetal2 0] pin_low pin_high along_low along_high
  } else {
    set layer TopMetal1
    lassign [pad_shape $inst $side vss TopMetal1 1] pin_low pin_high along_low along_high
  }
  set across_low [expr { min($pin_low, $ring_low) }]
  set across_high [expr { max($pin_high, $ring_high) }]

  # Nearest spot to the pin's centre that keeps 5 um from the other net's
  # shapes on the strap's layer, such as mesh straps that end at the ring
  # and the straps that pdngen draws to the next pad. The kit's recommended
  # rule TM2.bR asks 5 um beside a TopMetal2 line wider than 5 um over a
  # parallel run of more than 50 um, and a strap is 20 um wide and runs
  # 70 um from pad to ring; TopMetal1 keeps the same clearance.
  set half [expr { round($strap_width * $dbu / 2) }]
  set clearance [expr { 5 * $dbu }]
  set other [$block findNet [expr { [$net getName] == "VDD" ? "VSS" : "VDD" }]]
  set blocked {}
  foreach swire [$other getSWires] {
    foreach wire [$swire getWires] {
      if { [$wire isVia] || [[$wire getTechLayer] getName] != $layer } {
        continue
      }
      if { $side == "west" || $side == "east" } {
        set wire_across [list [$wire xMin] [$wire xMax]]
        set wire_along [list [$wire yMin] [$wire yMax]]
      } else {
        set wire_across [list [$wire yMin] [$wire yMax]]
        set wire_along [list [$wire xMin] [$wire xMax]]
      }
      if { [lindex $wire_across 0] < $across_high + $clearance && [lindex $wire_across 1] > $across_low - $clearance } {
        lappend blocked [list [expr { [lindex $wire_along 0] - $clearance }] [expr { [lindex $wire_along 1] + $clearance }]]
      }
    }
  }
  set middle [expr { ($along_low + $along_high) / 2 }]
  set center ""
  for { set shift 0 } { $shift <= ($along_high - $along_low) / 2 - $half && $center == "" } { incr shift [expr { $dbu / 2 }] } {
    foreach candidate [list [expr { $middle - $shift }] [expr { $middle + $shift }]] {
      set free 1
      foreach span $blocked {
        if { $candidate - $half < [lindex $span 1] && $candidate + $half > [lindex $span 0] } {
          set free 0
        }
      }
      if { $free } {
        set center $candidate
        break
      }
    }
  }
  if { $center == "" } {
    utl::error FLW 913 "No room for a strap to [$inst getName]."
  }

  set swire [odb::dbSWire_create $net ROUTED]
  odb::dbSBox_create $swire [$tech findLayer $layer] \
    {*}[side_box $side $across_low $across_high [expr { $center - $half }] [expr { $center + $half }]] STRIPE

  # TopVia2 array where the strap crosses its ring on the other layer
  if { $layer != $ring_layer } {
    set pitch [expr { round($via_pitch * $dbu) }]
    for { set along [expr { $center - $half + $pitch }] } { $along < $center + $half - $pitch / 2 } { incr along $pitch } {
      for { set across [expr { $ring_low + $pitch / 2 }] } { $across < $ring_high - $pitch / 4 } { incr across $pitch } {
        lassign [side_box $side $across $across $along $along] x y
        odb::dbSBox_create $swire $top_via $x $y STRIPE
      }
    }
  }
  incr count
}
puts "Joined $count supply pads to the core ring"
