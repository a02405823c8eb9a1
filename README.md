# guarana-lbs

guarana-lbs is a laser beam scanning display controller for automotive
head-up displays, in IHP SG13G2 at 118 MHz. It captures 640 x 360 RGB video,
locks a phase accumulator to a resonant scan mirror from its position sensor,
interpolates the picture at the predicted beam position, predistorts each of
the three laser currents for the emitter's light curve and temperature, and
sends the codes as 15-bit double data rate with a forwarded clock. The chip,
`lbs_chip`, is one flat level with 11 SRAM macros inside a 79-pad ring.

![Routed layout](runs/routed_layout.png)

## Status

The chip is routed, filled and sealed, but it is **not signed off**. Its
last full sign-off run (run P) ends with **SIGNOFF OPEN**, with `electrical`
open on the two tri-state pads. Bench steps added since then found a design
miss at the start of MBIST: the last lit sample before the start can show a
stale red code. It fails sign-off's `gatesim` on the final netlist (run S)
and the own check `mbist-start-timing` on the RTL, and its fix is an RTL
change with a new layout (see Open below). Every other own check passes.
The RTL is frozen, with the outline derived in doc/spec.rst (Floorplan).

The figures below come from the database `base_kit2` of run P, with
sign-off command version 1.6d (runs/new_machine_signoff.rst,
runs/signoff.csv). Run P was one `make signoff` of commit fbbf907 in a
clean clone with an empty build folder, on a replaced machine, on 8 threads
in 5 hours 3 minutes beside other work. It ended with 27 checks passed and
`electrical` open, every own check passed, and every figure equal to that
of run M, the same command on commit 32312e5 on the machine before
(runs/clean_signoff.rst). Since fbbf907 only the bench, the own check
`mbist-start-timing`, the specification's rules and the documents changed:
sixteen more steps from seven more mutant draws (doc/verification.rst).
Eleven of the twelve draws pass, and the twelfth catches 25 of 30, one
below the bar, with five survivors argued to change no pin. Runs Q, R and S ran the function checks of commits
1341e2a, 75debbf and 99d372a (bench, coverage, gate-level simulation on
both netlists and mutants) on run P's database. Q and R passed. S failed
`gatesim` on the final netlist's `mbist` run with the miss above, and passed
the rest. Run T ran `gatesim` of commit ec38901, with the steps of the
eleventh and twelfth draws, and only that `mbist` run failed.
runs/runs.rst lists every run.

## Targets and results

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
| MBIST | working on the final netlist | a clean run and 11 faulted runs on the final netlist, each fault flagged on its own macro alone; open: the last lit sample at the start can show a stale red code (see Open) | `make mbist-netlist-sim`, `make mbist-start-timing`, sign-off `gatesim` |
| DRC, LVS | clean, no waiver | clean: 591 KLayout rules with density, LVS of the whole chip; with the kit's extra rule groups, which the sign-off run leaves out as at a release of over 10,000 cells, 863 rules and no marker | sign-off `drc`, `lvs`; `make drc-extra` |

## Closed and open

Closed, passing in the sign-off run of `base_kit2` or in the project's own
checks on it:

- Function: design, bench (12 runs and 17 items on the RTL), gate-level
  simulation of every run on the synthesized netlist and of every run but
  `mbist` on the final netlist,
  coverage (98.9% of lines, 98.8% of branches), mutants (28 of 30 in all
  and 18 of 20 in control logic in the default draw, and eleven of twelve
  draws above the bars, the twelfth at 25 of 30 against 26 with five
  survivors that change no pin; doc/verification.rst argues each survivor that no
  step catches).
- Logic: size, structure, equivalence of the final netlist with the
  synthesized one and with the RTL, clock-domain crossings.
- Layout: placement, macros, grid, routing, antennas, power and IR drop,
  DRC, LVS, extraction and corners.
- Constraints and clocks: sdc, constrained and exceptions, setup and hold
  in every mode and corner, the port budgets, clock slew and port skew.
- Own checks: floorplan and scan targets, scan shift through all 12 chains,
  MBIST with a fault in each macro, four-state reset, supply EM, clock
  figures, clock trunk and strict antennas.

Open, with a row in signoff/pending:

- `electrical`: the tri-state pads `spi_miso` and `tdo` drive 10.25 pF,
  their own 0.25 pF on top of the 10 pF board load that the limits give
  every port, beyond the 10 pF end of their delay tables. Every tri-state
  and bidirectional pad of the kit has tables that end at 10 pF and 0.17 to
  0.37 pF of its own on the pin, so no choice of pad meets it, and a
  push-pull pad would break the bus release that IEEE 1149.1 and a shared
  SPI bus need. The specification gives the 10 pF load only for the drive
  port. Every slew, capacitance and fanout limit of the core is met.
- `gatesim` and `mbist_start_timing` (own check `make mbist-start-timing`,
  run by `make signoff` after the sign-off run): a lit sample in flight at
  the start of MBIST must carry the codes of its own table words
  (doc/spec.rst, MBIST), and the design misses that at some start timings.
  Table r's BIST enable can come on the edge of the last lit sample's red
  read, so the read is lost and the sample shows the red word of the sample
  before. On the final netlist the bench's own `mbist` run meets it (sample
  2877, red 125 for 113, from all four starting states, run S). On the RTL
  it passes at the bench's timing, and the sweep of the start over 0 to 7
  `tck` periods fails at 3, 4 and 6 (394 for 382 at 3 periods). The MBIST
  controller waits two lead cycles, three too few: the last sample that
  passed its lag check reads table r up to seven edges after the controller
  goes active, and table r's BIST enable comes at the sixth. The fix, five
  lead cycles in `rtl/mbist.sv`, is on branch `mbist-lead` (commit 34809a2):
  there the bench passes and the sweep passes at 0 to 7 `tck` periods (0 to
  23 in a longer trial, where the current RTL fails 12 of 24). It has not
  been synthesized or laid out, and needs a new layout and sign-off run.

Not run by `make signoff`: `make drc-extra` (sign-off's DRC with the kit's
extra rule groups, which a release run leaves out above 10,000 cells). It
passed with 863 rules and no marker on run P's GDS in 3 hours 46 minutes
(runs/drc_extra_rules.rst), as it had on run M's shapes.

## Weaknesses found and mended

Each was found by a probe or a later run while the check that covered it
passed. Each record gives the cause, the fix and the figures.

| Weakness | Fix | Record |
|---|---|---|
| The flow and sign-off read the platform's standard-cell Liberty (0.1.3); on the kit's 0.1.4 views setup missed by 62 ps and hold by 7 ps | two timing repair passes on the kit's views in `make signoff` (+0.067 ns setup, +0.021 ns hold there) | runs/kit_views.rst |
| The hand-off Liberty models counted the board driver into every input arc | `make handoff` writes each model without it | runs/handoff_liberty.rst |
| The own clock-trunk check passed a pad stub shorted to the pad's obstruction, and earlier a trunk net open at one sink | the check also reads the cells' pins and obstructions and counts each net's pieces | runs/clock_leaves.rst, runs/routed_balance.rst |
| check_antennas and the kit's antenna deck passed two gates at 200.2 and 222.4 against a ratio of 200 | the own check `antenna-strict` and a diode margin in the flow | runs/strict_antenna.rst, runs/antenna_margin.rst |
| Mutant draws with other seeds left survivors that a bench step could catch; the fifth draw caught 24 of 30, the eighth 23, the ninth 24 and the twelfth 24, below the bar of 85% | twenty-nine bench steps, several for rules that the specification now states (among them `TABLE_DATA` after a reset, `rst_n` during a video reset, a start of MBIST clearing `done`, a pixel dropped at a `vid_vsync` rise, a video reset request held across test mode, thermal states of 0 after a reset in test mode, lit samples in flight at the MBIST start, `TABLE_DATA` after a reset with a queued access, a line past a lowered height); the fifth draw now catches 28 of 30, the eighth 28, the ninth 27 and the twelfth 25 | doc/verification.rst |

## RTL freeze

The RTL is frozen with a square die of 2364 um and a square core of 1624 um,
set by the pad ring (doc/spec.rst, Floorplan). One change was made after the
freeze, for a failing sign-off check: `rtl` found 17 bits of
`u_predist.code_linear_q` that differed in next state, because synthesis had
merged the third bit of `word_select_q` into `emitter_captured_q[1]`. Commit
350fd32 makes `word_select_q` two bits and takes blue from
`emitter_captured_q[1]`.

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
    make handoff        # hand-off views, pinout, IR and EM reports in build/handoff, after make signoff
    make ci             # the test command: what CI runs

`make ci` is the test command, and `.ci/run` installs what it needs and
calls it. With an empty HOME it passed on a clean clone of commit ec38901
in 1146 s (mutants alone 1065 s, with four jobs), beside two mutant draws
and a gate-level run. `make signoff` runs outside CI and takes about 4.5 hours on 8
threads (runs/clean_signoff.rst gives each stage). `make handoff` then
writes the hand-off views and reports (doc/integration.rst) in under two minutes.
