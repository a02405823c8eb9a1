# Antenna repair with a margin, for the stages that route last
#
# check_antennas counts each gate by the gate area of its LEF and the wires
# of the database. It leaves out the metal inside a cell or macro: the
# cell's own Metal1, and for a macro input the wiring from its pin to its
# gates, which the macro's LEF gives as ANTENNAMAXAREACAR. On the GDS of the
# first finished chip two gates passed check_antennas at 199.27 and 178.41
# against 200 and broke the kit's ratio at 200.2 and 222.4 when counted layer
# by layer (make antenna-strict): a flop's D input, 0.95 short by its own
# Metal1, and a macro input whose own ANTENNAMAXAREACAR is 43.6.
#
# antenna_margin_repair puts an sg13g2_antennanp beside each gate whose
# ratio, with a macro pin's own ANTENNAMAXAREACAR added, reaches the given
# fraction of the required ratio on a layer where that ratio has no
# diffusion to protect it (the kit's 200 for metal, 20 for a via), then
# places the diodes with every other cell locked and routes their nets again.
# It returns the number of diodes added. A report line that it cannot read
# is an error.

# ANTENNAMAXAREACAR of each macro input: dict of master/pin -> largest value
proc antenna_margin_macro_car { lefs } {
  set car [dict create]
  foreach lef $lefs {
    set channel [open $lef]
    set macro ""
    set pin ""
    foreach line [split [read $channel] \n] {
      if { [regexp {^\s*MACRO\s+(\S+)} $line -> name] } {
        set macro $name
      } elseif { [regexp {^\s*PIN\s+(\S+)} $line -> name] } {
        set pin $name
      } elseif { [regexp {^\s*ANTENNAMAXAREACAR\s+([0-9.eE+-]+)\s+LAYER} $line -> value] } {
        if { $macro eq "" || $pin eq "" } {
          error "antenna_margin: ANTENNAMAXAREACAR outside a pin in $lef"
        }
        set key $macro/$pin
        if { ![dict exists $car $key] || [dict get $car $key] < $value } {
          dict set car $key $value
        }
      }
    }
    close $channel
    if { $macro eq "" } {
      error "antenna_margin: no MACRO in $lef"
    }
  }
  return $car
}

# Gates at or over the margin, from a check_antennas -verbose report:
# list of {net inst/pin master layer ratio required}
proc antenna_margin_gates { report margin macro_car } {
  set channel [open $report]
  set gates {}
  set net ""
  set pin ""
  set master ""
  set layer ""
  set value ""
  set nets 0
  foreach line [split [read $channel] \n] {
    set text [string trim $line]
    switch -glob -- $text {
      "Required ratio: *" {
        # a ratio over the rule carries a trailing (VIOLATED)
        set fields [scan $text "Required ratio: %f (%\[^)\])%s" required what rest]
        if { !($fields == 2 || ($fields == 3 && $rest eq "(VIOLATED)")) } {
          error "antenna_margin: unread line in $report: $line"
        }
        if { $value eq "" || $pin eq "" || $layer eq "" } {
          error "antenna_margin: ratio without its net, pin or layer: $line"
        }
        # side areas carry no rule in this kit (required 0); gate area is
        # the partial rule of a via, cumulative area the rule of a metal
        if { $required > 0 && ($what eq "Gate area" || $what eq "Cumulative area") } {
          set ratio $value
          set key $master/[lindex [split $pin /] end]
          if { $what eq "Cumulative area" && [dict exists $macro_car $key] } {
            set ratio [expr { $ratio + [dict get $macro_car $key] }]
          }
          if { $ratio >= $margin * $required } {
            lappend gates [list $net $pin $master $layer $ratio $required]
          }
        } elseif { $what ni {"Gate area" "Cumulative area" "Side area" "Cumulative side area"} } {
          error "antenna_margin: unread line in $report: $line"
        }
        set value ""
      }
      "Partial area ratio: *" - "Cumulative area ratio: *" {
        if { [scan [lindex $text end] %f%s value rest] != 1 } {
          error "antenna_margin: unread line in $report: $line"
        }
      }
      "Layer: *" {
        set layer [lindex $text 1]
        set value ""
      }
      "Pin: *" {
        if { ![regexp {^Pin:\s+(\S+) \((\S+)\)$} $text -> pin master] } {
          error "antenna_margin: unread line in $report: $line"
        }
        set layer ""
      }
      "Net: *" {
        set net [string trim [string range $text 4 end]]
        set pin ""
        incr nets
      }
      "" - "\\\[INFO ANT-*" {
      }
      default {
        error "antenna_margin: unread line in $report: $line"
      }
    }
  }
  close $channel
  if { $nets == 0 } {
    error "antenna_margin: no net in $report"
  }
  puts "antenna_margin: $nets nets read, [llength $gates] ratios at or over [expr {$margin * 100}]% of the rule"
  return $gates
}

# The iterm of a report's inst/pin on a net
proc antenna_margin_iterm { block net_name pin } {
  set net [$block findNet $net_name]
  if { $net eq "NULL" } {
    set net [$block findNet [string map {\\ {}} $net_name]]
  }
  if { $net eq "NULL" } {
    error "antenna_margin: no net $net_name"
  }
  set plain [string map {\\ {}} $pin]
  foreach iterm [$net getITerms] {
    set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    if { $name eq $pin || [string map {\\ {}} $name] eq $plain } {
      return $iterm
    }
  }
  error "antenna_margin: no pin $pin on net $net_name"
}

proc antenna_margin_repair { block report margin lefs } {
  set macro_car [antenna_margin_macro_car $lefs]
  check_antennas -verbose -report_file $report
  set gates [antenna_margin_gates $report $margin $macro_car]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  if { $master eq "NULL" } {
    error "antenna_margin: no sg13g2_antennanp"
  }
  set width [$master getWidth]

  # one diode for each gate pin, however many layers it breaks
  set done [dict create]
  set diodes {}
  set nets [dict create]
  foreach gate $gates {
    lassign $gate net_name pin gate_master layer ratio required
    if { [dict exists $done $pin] } {
      continue
    }
    dict set done $pin 1
    set iterm [antenna_margin_iterm $block $net_name $pin]
    set inst [$iterm getInst]
    set net [$iterm getNet]
    set name ANTENNA_MARGIN_[expr { [llength $diodes] + 1 }]
    while { [$block findInst $name] ne "NULL" } {
      append name _
    }
    set diode [odb::dbInst_create $block $master $name]
    [$diode findITerm A] connect $net
    # beside the cell, or below a macro's pin, outside its halo
    set box [$inst getBBox]
    if { [[$inst getMaster] isBlock] } {
      # the macros' pins lie on one edge, their halo is 10 um above and below
      set pin_box [$iterm getBBox]
      set x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2 }]
      set halo [expr { 10 * [$block getDbUnitsPerMicron] }]
      if { [$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax] } {
        set y [expr { [$box yMin] - $halo - 2 * [$master getHeight] }]
      } else {
        set y [expr { [$box yMax] + $halo + [$master getHeight] }]
      }
    } else {
      set x [expr { [$box xMin] - $width }]
      set y [$box yMin]
    }
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    lappend diodes $diode
    dict set nets [$net getName] 1
    puts [format "antenna_margin: %s on %s at %s, ratio %.2f of %.0f on %s" \
      $name $pin [$net getName] $ratio $required $layer]
  }
  if { [llength $diodes] == 0 } {
    return 0
  }

  # legal places for the diodes; every other cell stays
  set locked {}
  foreach inst [$block getInsts] {
    if { [$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $diodes $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # the diodes' nets routed again
  global_route -start_incremental
  foreach name [dict keys $nets] {
    set net [$block findNet $name]
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  trunk_release $block
  global_route -end_incremental
  set blockages [trunk_pad_blockages $block]
  detailed_route -verbose 1
  foreach blockage $blockages {
    odb::dbObstruction_destroy $blockage
  }
  return [llength $diodes]
}
