# Cases of the antenna margin's reader (flow/scripts/antenna_margin.tcl)
#
# Writes a small check_antennas -verbose report and a macro LEF into the
# folder given as the first argument, and asks which gates reach 90% of the
# rule: a flop input at 181 of 200 on Metal3, a via at 18.5 of 20 and a macro
# input at 160 with 30 of its own ANTENNAMAXAREACAR must be named; a gate at
# 179, a macro input at 140 with its 30, and a gate at 600 where a diffusion
# lifts the rule to 12,000 must not. Reports with a line that the reader does
# not know, a ratio without its pin, or no net at all must stop it with an
# error. Exits 1 on the first case that goes otherwise.
#
# tclsh tests/cases/antenna_margin_cases.tcl OUT_DIR

source [file dirname [info script]]/../../flow/scripts/antenna_margin.tcl

set out [lindex $argv 0]
file mkdir $out
set failures 0

proc write { path text } {
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}

proc expect { what condition } {
  if { [uplevel 1 [list expr $condition]] } {
    puts "antenna_margin case $what: as expected"
  } else {
    puts "antenna_margin case $what: NOT as expected"
    incr ::failures
  }
}

# one layer block of a report
proc layer { name partial partial_rule cumulative cumulative_rule } {
  return "    Layer: $name
      Partial area ratio:   $partial
      Required ratio:   $partial_rule (Gate area) 
      Cumulative area ratio:   $cumulative
      Required ratio:   $cumulative_rule (Cumulative area) 
      Partial area ratio:   1.00
      Required ratio:    0.00 (Side area) 
      Cumulative area ratio:   1.00
      Required ratio:    0.00 (Cumulative side area) 

"
}

write $out/macro.lef "VERSION 5.8 ;
MACRO M
  PIN A
    DIRECTION INPUT ;
    ANTENNAGATEAREA 0.2 LAYER Metal2 ;
    ANTENNAMAXAREACAR 30.0 LAYER Metal2 ;
  END A
  PIN B
    DIRECTION INPUT ;
    ANTENNAMAXAREACAR 30.0 LAYER Metal2 ;
  END B
END M
"
set car [antenna_margin_macro_car [list $out/macro.lef]]
expect "macro LEF read" { [dict get $car M/A] == 30.0 && [dict get $car M/B] == 30.0 }

write $out/good.rpt "Net: n1
  Pin:   u_a.q\\\[1\\\]\$_DFF_/D (sg13g2_sdfrbpq_1)
[layer Metal3 2.00 0.00 181.00 200.00]Net: n2
  Pin:   g2/A (sg13g2_buf_1)
[layer Metal3 2.00 0.00 179.00 200.00][layer Via3 18.50 20.00 0.50 0.00]Net: n3
  Pin:   u_m/A (M)
[layer Metal3 2.00 0.00 160.00 200.00]  Pin:   u_m/B (M)
[layer Metal3 2.00 0.00 140.00 200.00]Net: n4
  Pin:   g4/A (sg13g2_buf_1)
[layer Metal4 2.00 0.00 600.00 12000.00]"
set gates [antenna_margin_gates $out/good.rpt 0.9 $car]
set named {}
foreach gate $gates {
  lappend named "[lindex $gate 1] [lindex $gate 3]"
}
puts "named: $named"
expect "flop input at 181" { [lsearch -exact $named "u_a.q\\\[1\\\]\$_DFF_/D Metal3"] >= 0 }
expect "gate at 179" { [lsearch -glob $named "g2/A Metal3"] < 0 }
expect "via at 18.5 of 20" { [lsearch -exact $named "g2/A Via3"] >= 0 }
expect "macro input at 160 and 30" { [lsearch -exact $named "u_m/A Metal3"] >= 0 }
expect "macro input at 140 and 30" { [lsearch -glob $named "u_m/B *"] < 0 }
expect "gate under a diffusion's rule" { [lsearch -glob $named "g4/A *"] < 0 }
expect "nothing else named" { [llength $named] == 3 }

# a ratio over the rule is marked, and is named like any other
write $out/violated.rpt "Net: n5
  Pin:   g5/A (sg13g2_buf_1)
    Layer: Metal2
      Cumulative area ratio:   211.76
      Required ratio:  200.00 (Cumulative area) (VIOLATED)
"
set violated [antenna_margin_gates $out/violated.rpt 0.9 $car]
expect "ratio marked VIOLATED" { [llength $violated] == 1 && [lindex $violated 0 1] eq "g5/A" }

write $out/unknown_line.rpt "Net: n1
  Pin:   g1/A (sg13g2_buf_1)
    Layer: Metal2
      Partial area ratio:   1.00
      Diode area:   0.16
"
write $out/no_pin.rpt "Net: n1
    Layer: Metal2
      Cumulative area ratio:   190.00
      Required ratio:  200.00 (Cumulative area) 
"
write $out/empty.rpt "\n"
write $out/bad_mark.rpt "Net: n1
  Pin:   g1/A (sg13g2_buf_1)
    Layer: Metal2
      Cumulative area ratio:   190.00
      Required ratio:  200.00 (Cumulative area) (WAIVED)
"
write $out/bad_rule.rpt "Net: n1
  Pin:   g1/A (sg13g2_buf_1)
    Layer: Metal2
      Cumulative area ratio:   190.00
      Required ratio:  200.00 (Cumulative aera) 
"
foreach bad {unknown_line no_pin empty bad_rule bad_mark} {
  set failed [catch { antenna_margin_gates $out/$bad.rpt 0.9 $car } message]
  puts "$bad: $message"
  expect "report $bad stops the reader" { $failed }
}
write $out/no_macro.lef "VERSION 5.8 ;\n"
expect "LEF without a macro stops the reader" { [catch { antenna_margin_macro_car [list $out/no_macro.lef] }] }

if { $failures > 0 } {
  puts "FAIL antenna_margin cases: $failures not as expected"
  exit 1
}
puts "PASS antenna_margin cases"
