# Hand-off views of the final database
#
# With HANDOFF_CORNER set, the Liberty timing model of that corner, from the
# sign-off extraction of the same corner in the func mode. Each corner runs
# in its own session: with several corners loaded, the model of one corner
# can take the delays of another. With HANDOFF_MODE set, the SDC of that
# mode as the timer holds it. With neither, the netlists and the abstract
# LEF.
#
# Inputs: HANDOFF_DB, HANDOFF_LIBS, HANDOFF_SDC, HANDOFF_DIR, and for a
# corner HANDOFF_CORNER, HANDOFF_SPEF and HANDOFF_EDGES (written first with
# HANDOFF_EDGES_WRITE set).

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
set dir $::env(HANDOFF_DIR)

proc read_mode { mode } {
  set ::env(SIGNOFF_MODE) $mode
  read_sdc $::env(HANDOFF_SDC)
}

# Timing model of one corner
if { [info exists ::env(HANDOFF_CORNER)] } {
  set corner $::env(HANDOFF_CORNER)
  set spef $::env(HANDOFF_SPEF)
  set edges $::env(HANDOFF_EDGES)

  # The extraction names its divider in the header
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /

  # Input edges
  # write_timing_model counts the delay of the SDC's board driver into every
  # arc from an input, and a driving cell cannot be unset. So a first session
  # records the edge that the driver gives at each bond pad, and the model
  # session reads the SDC without the driver and with those edges.
  if { [info exists ::env(HANDOFF_EDGES_WRITE)] } {
    read_mode func
    set out [open $edges w]
    foreach port [lsort [lmap p [all_inputs] { get_full_name $p }]] {
      foreach minmax {min max} {
        foreach edge {rise fall} {
          set slew [get_property [get_ports $port] slew_${minmax}_$edge]
          puts $out "set_input_transition -$minmax -$edge $slew \[get_ports {$port}\]"
        }
      }
    }
    close $out
    puts "handoff: input edges of $corner"
    exit
  }

  set in [open $::env(HANDOFF_SDC)]
  set text [read $in]
  close $in
  if { [regsub -all -line {^set_driving_cell .*$} $text {} text] != 1 } {
    puts "handoff: expected one set_driving_cell in $::env(HANDOFF_SDC)"
    exit 1
  }
  set undriven [file tempfile undriven_sdc .sdc]
  puts $undriven $text
  close $undriven
  set ::env(SIGNOFF_MODE) func
  read_sdc $undriven_sdc
  file delete $undriven_sdc
  read_sdc $edges

  write_timing_model -library_name lbs_chip_$corner -cell_name lbs_chip $dir/lbs_chip_$corner.lib
  puts "handoff: lbs_chip_$corner.lib"
  exit
}

# SDC of one mode
if { [info exists ::env(HANDOFF_MODE)] } {
  set mode $::env(HANDOFF_MODE)
  read_mode $mode
  write_sdc -no_timestamp $dir/lbs_chip_$mode.sdc
  puts "handoff: lbs_chip_$mode.sdc"
  exit
}

# Netlists: logic only, and with supplies and every physical cell for LVS
set block [ord::get_db_block]
set physical {}
foreach master [lsort -unique [lmap inst [$block getInsts] { [$inst getMaster] getName }]] {
  if { [regexp {^sg13g2_(fill|decap|antennanp)} $master] } {
    lappend physical $master
  }
}
write_verilog -remove_cells $physical $dir/lbs_chip.v
write_verilog -include_pwr_gnd $dir/lbs_chip_pg.v
puts "handoff: lbs_chip.v without [join $physical {, }]; lbs_chip_pg.v"

write_abstract_lef -bloat_occupied_layers $dir/lbs_chip.lef
puts "handoff: lbs_chip.lef"

# Pinout
# Bond pads are numbered counterclockwise from the west end of the south
# side, as a package drawing counts them. The signal is the bond pad's net.
set die [$block getDieArea]
set die_width [$die xMax]
set die_height [$die yMax]
set bond_pads {}
foreach inst [$block getInsts] {
  if { ![string match "bondpad_*" [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set distances [list [expr { $y }] [expr { $die_width - $x }] [expr { $die_height - $y }] [expr { $x }]]
  set side [lindex {south east north west} [lsearch -exact $distances [tcl::mathfunc::min {*}$distances]]]
  switch $side {
    south { set along $x }
    east { set along $y }
    north { set along [expr { -$x }] }
    west { set along [expr { -$y }] }
  }
  set order [lsearch -exact {south east north west} $side]
  lappend bond_pads [list $order $along $side $inst $x $y]
}
if { [llength $bond_pads] != 79 } {
  puts "handoff: [llength $bond_pads] bond pads, expected 79"
  exit 1
}

set micron [$block getDbUnitsPerMicron]
set out [open $dir/lbs_chip_pinout.csv w]
puts $out "number,side,signal,direction,pad,pad_cell,bond_x_um,bond_y_um"
set number 0
foreach entry [lsort -index 0 -integer [lsort -index 1 -real $bond_pads]] {
  lassign $entry order along side inst x y
  set net [[$inst findITerm pad] getNet]
  if { $net eq "NULL" } {
    puts "handoff: bond pad [$inst getName] is not connected"
    exit 1
  }
  set bterms [$net getBTerms]
  if { [$net getSigType] in {POWER GROUND} } {
    set direction supply
  } elseif { [llength $bterms] == 1 } {
    set direction [string tolower [[lindex $bterms 0] getIoType]]
  } else {
    puts "handoff: net [$net getName] of [$inst getName] has [llength $bterms] ports"
    exit 1
  }
  set pad [string range [$inst getName] [string length IO_BOND_] end]
  set pad_inst [$block findInst $pad]
  if { $pad_inst eq "NULL" } {
    puts "handoff: no pad cell $pad for bond pad [$inst getName]"
    exit 1
  }
  set pad_cell [[$pad_inst getMaster] getName]
  if { [string match "*TriOut*" $pad_cell] } {
    set direction tristate
  }
  incr number
  puts $out [format "%d,%s,%s,%s,%s,%s,%.3f,%.3f" $number $side [$net getName] $direction \
    $pad $pad_cell [expr { $x / $micron }] [expr { $y / $micron }]]
}
close $out
puts "handoff: lbs_chip_pinout.csv, $number bond pads"

