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

