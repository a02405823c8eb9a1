# guarana-lbs

guarana-lbs is a laser beam scanning display controller for automotive
head-up displays, in IHP SG13G2 at 118 MHz. It captures 640 x 360 RGB video,
locks a phase accumulator to a resonant scan mirror from its position sensor,
interpolates the picture at the predicted beam position, predistorts each of
the three laser currents for the emitter's light curve and temperature, and
sends the codes as 15-bit double data rate with a forwarded clock. The chip,
`lbs_chip`, is one flat level with 11 SRAM macros inside a 79-pad ring.

![Routed layout](runs/routed_layout.png)

The chip is routed, filled and sealed, and its full sign-off run in every
mode and corner ended with **SIGNOFF OPEN**: 28 checks passed in the
clean clone of run M (29 with `lock` in run N) and only `electrical` is
open, on the two tri-state pads, as signoff/pending lists.
All of the project's own checks pass, `antenna-strict` among them since the
flow's antenna repair gained a margin (run K). The chip is **not signed
off** while `electrical` stays open. The RTL is frozen, with the outline
derived in doc/spec.rst (Floorplan).

## Targets and results

Figures come from the database `base_kit2` of run M, sign-off command
version 1.6d (runs/clean_signoff.rst, runs/signoff.csv). Run M was one
`make signoff` of commit 32312e5 in a clean clone with an empty build
folder, from synthesis to the filled GDS, the full sign-off run and the own
checks, on 8 threads in 4 hours 31 minutes. It ended SIGNOFF OPEN on
`electrical` alone, with every own check passed, and made the same
databases as run K, which had built the two kit-Liberty passes with the
antenna margin of commit 63b6bb9 from the balanced database of run J: the
DEF of `base_kit` and of `base_kit2` is byte-identical, the final netlist
too, and the filled GDS differs only in its date stamps. Every figure of
its sign-off report is run K's, apart from the bench's run time, and
`lock`, which found nothing to compare with from the clone's folder. Run
K's margin added 13 antenna diodes and moved no other cell; setup, hold, skew and insertion
delay are within 1 ps of run J's, power within 1 uW, and the worst supply EM
0.1 percentage point higher. Since run M the bench has one step more (a
`TABLE_DATA` read after a reset) and the RTL is unchanged. Run N, a full
sign-off run of commit f96189d on the same database, ended SIGNOFF OPEN on
`electrical` alone, 29 checks passed with `lock`, and gave run M's figures
(runs/bench_step_signoff.rst). The own checks read no bench file and were
not run again.

The leaf stage took register skew at the slow corner from 0.366 to
0.277 ns (run M): it puts a buffer behind the 25 earliest leaf drivers
and leaves the tree above them alone, so only those leaves move. The trunk meets its
width everywhere: its pin-access paths are written at the non-default width
after the last detailed route, and at the clock pad, whose Metal2 pin is
only 0.29 um wide, the router is made to enter on the pin's Metal3 shape. A
first widened database failed sign-off's `routing` on that pad
(runs/clock_leaves.rst). The last stage, run twice, sizes five cells and
adds one hold buffer so that timing also holds on the kit's newer
standard-cell Liberty: +0.067 ns setup and +0.021 ns hold there, as read
on run F's routed database and as run I's repair sessions predicted.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one drive sample every 3 core cycles | 3 | bench `workload` through `signoff` |
| Phase latency | at most 28 cycles, always the same | 27 on every sample, spread 0 | bench `workload` and `track` |
| Core clock | 118 MHz (8.474 ns) at 1.08 V, 125 C | met in every mode and corner; worst +0.375 ns in `func` and `mbist` at slow; `shift` at 0.000 ns on a lockup latch that borrows | sign-off `slack` |
| Hold | every mode at the slow and fast corners | met everywhere; worst +0.055 ns at fast | sign-off `slack` |
| Drive port | 5.7 ns setup, 1 ns hold at the laser driver, 10 pF | met at every corner | sign-off `slack` |
| Video and ADC inputs | 2 to 8 ns from PCLK, 30 ns after `adc_clk` | met at every corner | sign-off `slack` |
| Size | about 31,000 placed instances | 35,554 placed cells (with antenna and clock cells), plus 11 macros and 79 pads; 28,721 cells synthesized without buffers and ties (`THERMAL_TAUS` = 1) | sign-off `size` |
| Outline | square die; core by the pad ring or 52% utilization | die 2364 um, core 1624 um set by the pad ring (1543 um at 52%); utilization 51.0% with macros, standard cells 30.2% of the core left by macros | doc/spec.rst, `make clock-figures` |
| Layers | signals on Metal1 to Metal5 | met, no router marker, no open or short | sign-off `routing` |
| Antennas | the kit's rules | met by check_antennas, which cannot judge the pad inputs, and counted layer by layer on the filled GDS, no marker | sign-off `antenna`, `make antenna-strict` |
| IR drop | 2% per rail at 1.25 x the workload's power | worst rail 0.32% (limit 1.6%) | sign-off `ir` |
| Power | reported | 54.56 mW at the typical corner on the `workload` run | sign-off `power` |
| EM | 60% of the LEF DC limits at 1.25 x the workload's current | worst 42.8% of that derated limit (VSS, Metal1); cut layers per via, as the process specification gives them | `make em-supply` |
| Clock tree | skew 0.30 ns, insertion delay 2.5 ns | skew 0.277 ns at slow and 0.158 ns at fast; insertion delay 2.482 ns | `make clock-figures` |
| Clock slew | 150 ps at the typical corner | met at every clock pin, worst 141.0 ps | sign-off `clocks` |
| Port skew | the larger of 3% of the period and 0.5 ns | met at every port register | sign-off `clocks` |
| Clock trunk | twice minimum width, double vias | every wire at 0.40 um on Metal2 to Metal4, every via two cuts, each net in one piece, no short to the cells on it | `make clock-trunk` |
| Scan | full scan, 12 chains from `vid_data` to `drv_data` | 12 chains of 276 to 278 flops, each shifting its pattern back at the traced delay on the final netlist | `make scan-shift-sim` |
| MBIST | working on the final netlist | a clean run and 11 faulted runs on the final netlist, each fault flagged on its own macro alone | `make mbist-netlist-sim` |
| DRC, LVS | clean, no waiver | clean: 591 KLayout rules with density, LVS of the whole chip; with the kit's extra rule groups, which the sign-off run leaves out as at a release of over 10,000 cells, 863 rules and no marker | sign-off `drc`, `lvs`; `make drc-extra` |

## Closed and open

Closed (passing in the sign-off run of `base_kit2` or in the project's own
checks on it):

- Function: design, bench (12 runs and 17 items on the RTL), gate-level
  simulation of every run on the synthesized and the final netlist, coverage
  (98.9% of lines, 98.8% of branches), mutants (28 of 30 in all, 18 of 20
  in the control logic; 28 and 19 in a second draw, 28 and 19 in a third,
  after seven new bench steps, doc/verification.rst).
- Logic: size, structure, equivalence of the final netlist with the
  synthesized one and with the RTL (`rtl`), clock-domain crossings.
- Layout: placement, macros, grid, routing, antennas (check_antennas), power and IR drop,
  DRC, LVS, extraction and corners.
- Constraints and clocks: sdc, constrained, exceptions; setup and hold in
  every mode and corner; the drive, video and ADC port budgets; clock slew
  and port skew (`clocks`).
- Own checks: floorplan and scan targets on the final database, scan shift
  through all 12 chains, MBIST with a fault in each macro, four-state reset,
  supply EM, the clock figures (skew, insertion delay, utilization), the
  clock trunk and strict antennas (`antenna-strict`, no marker on the
  filled GDS).

Open (a row in signoff/pending with its figure):

- Electrical: the tri-state pads `spi_miso` and `tdo` at 10.25 pF, their own
  0.25 pF on top of the 10 pF board load, beyond the 10 pF end of their delay
  tables. Every tri-state and bidirectional pad of the kit has tables that
  end at 10 pF and 0.17 to 0.37 pF of its own on the pin, so no choice of pad
  meets it, and a push-pull pad would break the bus release that IEEE 1149.1
  and a shared SPI bus need. Every slew, capacitance and fanout limit of the
  core is met.

Weakness found by a probe, mended: sign-off and the flow read the
standard-cell Liberty of the flow's platform, revision 0.1.3; the kit's
`libs.ref` holds revision 0.1.4, which the clock figures read. Timed with
the kit's views and sign-off's extraction, `base_leaf` missed setup at the
slow corner by up to 62 ps and hold at the fast corner by 7 ps. One pass of
`make eco-kit` left setup 4 ps short on `u_interp.row0_q[12]` (`base_kit`);
the second pass that `make signoff` now runs meets both on the kit's views,
+0.067 ns setup and +0.021 ns hold on `base_kit2` of run F
(runs/kit_views.rst). The
hand-off Liberty models are still made from the platform's 0.1.3 views, as
sign-off reads.

Weakness found by a probe, mended: the hand-off Liberty models counted the
constraints' board driver into every arc from a data input, so their input
hold constraints were 0.11 to 0.12 ns optimistic at the slow corner and
about 0.05 ns at the fast corner. `make handoff` now writes each model
without the driver, at the edge that it gives at the bond pad
(runs/handoff_liberty.rst). Sign-off reads the constraints unchanged.

Weakness found by a run, mended: the own clock-trunk check passed the first
widened database (`base_balw`), whose pad stub was shorted to the pad's
obstruction; sign-off's `routing` found the short. The check now also
fails trunk metal that overlaps another pin of a cell on the net, or an
obstruction of that cell outside the net's own pin shapes, and it fails
`base_balw` at the place that `routing` named (Metal2 at 1179.8 to
1180.2, 319.8 um). Its cases (`make clock-trunk-cases`) now land every
drawn via inside its pin and leave the pad on Metal3, and a `short` case
leaves it on Metal2 and fails. It still reads only the cells on the trunk,
not the wires of other nets, which sign-off's `routing` covers.

Weakness found by a run, mended earlier: the project's clock-trunk check
passed a database in which `core_clk_in` was open at one sink. It now also
counts each trunk net's connected pieces of metal and fails that case and a
`split` case with a 20 um gap. It does not check that every pin is reached,
which sign-off's `routing` and `lvs` do.

Weakness found by a run, mended: sign-off's `antenna` check runs check_antennas,
which notes that the pads' and bond pads' inputs have no gate area in their
LEF and are not judged, and the kit's KLayout antenna deck credits a whole
net with the diode of any diffusion on it, however high the metal that
joins them. The own check `antenna-strict` counts each layer only while the
net built up to it reaches no diffusion, on the filled GDS, and `make
signoff` runs it beside the sign-off run. It is a copy of the kit's deck
with three edits, made at run time outside the repository; its cases fail a
gate on a long Metal2 line and a gate whose diode only Metal3 joins, which
the kit's deck passes. On run J's GDS it found two gates over the ratio,
at 200.2 and 222.4 against 200, each on a net that the timing ECO had
buffered. check_antennas passed them at 199.27 and 178.41, since it counts
neither a cell's own Metal1 nor a macro input's wiring inside the macro,
which the macro's LEF gives as ANTENNAMAXAREACAR (43.62 on that pin). The
kit-Liberty passes and the trunk reroute now end with an antenna margin
(flow/scripts/antenna_margin.tcl): a diode beside every gate at 90% of the
ratio or more by check_antennas, with a macro pin's own value added. In run
K it placed 13 diodes, both gates among them, and `antenna-strict` found no
marker (runs/antenna_margin.rst). The margin leaves 20 of the ratio for
metal that check_antennas does not see. A cell's own Metal1 takes at most
7.5 of it: `make antenna-pin-metal1` reads each input's Metal1 against its
gate area from the platform's cell LEF, 0.95 for the flop's D input above
(as the GDS count found) and 7.47 at most, on `sg13g2_sighold`, which the
flow does not use. That holds only while the LEF's gate areas are the drawn
ones; a macro input is covered by its own LEF value instead, and
`antenna-strict` on the GDS stays the check.

Weakness found by a review of the bench: two further draws of the mutant
check (`--seed 2` and `--seed 3`) left 13 survivors. Six of them changed
the pins in ways that no run reached (a ring slot written by another
slot's pixels, the ramp at a short line period, a frame marker and a pixel
behind a waiting line marker, line-buffer words left uncleared by MBIST,
and `LINE_PERIOD` beyond 65535 cycles), and the bench now has a step for
each. Of the other seven, six change nothing at the pins. The last changes
what `TABLE_DATA` reads after a reset in test mode, which doc/interface.rst
left undefined. The specification now gives that value (0 until the first
prefetch after the reset, with the table words kept), and a step of
`resets` checks it and catches that mutant, so the third draw stands at
28 of 30 and 19 of 20 (doc/verification.rst). The bench's twelve runs took 37.5 s
together in run M and 42 s in run K, which shared the machine with other
work, and 41 s with the new step on a loaded machine, against the 40 s
that the command advises; the time depends on the load.

The sign-off run's DRC leaves out the kit's extra rule groups, as a release
run does for a design of over 10,000 cells. `make drc-extra` runs
sign-off's `drc` alone with them switched on. On the filled GDS of run K's
`base_kit2` (the shapes of run M's) it passed with no marker: 863 rules
against 591, in 2 hours 35 minutes on 12 cores (runs/drc_extra_rules.rst).
`make signoff` does not run it, so it has to be run again on a new GDS.

The EM check reads the technology LEF's DC value of a cut layer as
milliamperes per cut. The SG13G2 Process Specification (Rev. 1.2, section
2.15, Maximum Current Densities) gives the same numbers per via: 0.4 mA a
via for Via1 to Via4, 1.4 mA for TopVia1 and 10 mA for TopVia2, with 1 mA/um
on Metal1, 2 mA/um on Metal2 to Metal5, 15 and 16 mA/um on the top metals,
all for 11 years at 105 C (Attachment A, A.v). So the check's reading holds.
For lines narrower than 0.36 um (Metal1) or 0.3 um (Metal2 to Metal5) the
document allows a fixed 0.36 or 0.6 mA, more than width times density, so
the check is the stricter of the two there. The document gives no limit at
125 C, the slow corner's temperature; the check applies the LEF's values
unchanged.

## RTL freeze

The RTL is frozen with a square die of 2364 um and a square core of 1624 um
(doc/spec.rst, Floorplan). One change was made after the freeze, for a
failing sign-off check: `rtl` found 17 bits of `u_predist.code_linear_q`
that differed in next state, because synthesis had merged the third bit of
`word_select_q` into `emitter_captured_q[1]`. Commit 350fd32 makes
`word_select_q` two bits and takes blue from `emitter_captured_q[1]`; the
bench and coverage passed on it, and `rtl` passed in the run above.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file; `lbs_chip` is the top |
| tb/ | top-level testbench and its drivers |
| model/ | reference model, its self-check, and generators of the cases and the sine table |
| tests/ | the project's own checks: floorplan, netlist simulations (tests/sim/), supply EM, clock trunk, clock figures, strict antennas; tests/cases/ holds the model's cases and every check's bad inputs |
| constraints/ | SDC for every mode, and the flow's |
| flow/ | flow settings and scripts on OpenROAD-flow-scripts, the ECO and the GDS finishing |
| signoff/ | sign-off configuration, the specification's locked limits, open items |
| doc/ | specification, interface, design review, integration, verification, model |
| runs/ | run table, records of decisive runs, layout pictures |

## Tools

The project needs the `signoff` command, which is the sign-off of record,
OpenROAD-flow-scripts in `$FLOW_HOME`, the IHP SG13G2 kit in `$PDK_ROOT`,
Yosys with its built-in slang reader, Verilator, Icarus Verilog, OpenROAD,
KLayout and Python 3.

## Use

    make model-test     # the model's self-check, and the cases against a fresh copy
    make bench          # every bench run on the RTL, through signoff
    make finish         # synthesis to the routed database and merged GDS, in build/flow
    make eco            # timing ECO on the routed database, as the variant <variant>_eco
    make balance        # clock balance passes and leaf stage on the ECO's database, as <variant>_bal
    make eco-kit        # timing repair on the kit's Liberty, trunk routed again and widened, GDS, as <variant>_kit
    make layer-rc       # the flow's layer RC, fitted to the sign-off extraction of a routed variant
    make final-gds      # seal ring and fill on the merged GDS; make density checks it
    make signoff        # everything from the sources: flow, ECOs, balance, GDS, signoff run, own checks
    make antenna-strict # antennas layer by layer on the filled GDS of the final variant
    make drc-extra      # sign-off's drc with the kit's extra rule groups on the final GDS
    make antenna-margin-cases # the cases of the flow's antenna margin reader
    make antenna-pin-metal1   # each cell input's Metal1 against its gate area
    make image-routed   # runs/routed_layout.png from the final database
    make handoff        # hand-off views in build/handoff, after make signoff (doc/integration.rst)
    make ci             # the test command: what CI runs

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
With an empty HOME it passed on a clean clone of commit 76a7e38 in 10
minutes (621 s), with the cases of `antenna-strict` and of the antenna
margin's reader.

`make signoff` runs outside CI. Run M, of commit 32312e5 in a clean clone,
took 4 hours 31 minutes on 8 threads (runs/clean_signoff.rst gives each
stage), and run J 4 hours 18 minutes on a new machine
(runs/strict_antenna.rst). On 8 threads, from a
clean clone of 2862e7e (run I), it took 52 minutes to the merged GDS (21 of them in
detailed routing), 39 for the extraction and the timing ECO, 63 for the two
balance passes and the leaf stage, 40 and 39 for the two kit-Liberty passes
with their trunk reroute, GDS and fill, and 55 for the sign-off run with the
own checks beside and after it. `make handoff` then wrote all 13 hand-off
views in 80 seconds. runs/clean_rebuild.rst gives each stage. Run K's two
kit-Liberty passes with the antenna margin took 43 and 36 minutes, and its
sign-off run with the own checks 57; `make handoff` then wrote all 13 views
of its `base_kit2` again.