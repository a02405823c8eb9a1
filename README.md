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

The chip is **not signed off**: the sign-off run of the final layout ends
with **SIGNOFF OPEN**, every check passed but `electrical`, which is open on
the two tri-state pads alone (see Closed and open). Every own check passes
on it, the clock figures among them.

Commit 5854752 moves the VDD pad straps of the west and east sides 3 um
along their pads, to 5 um from the VSS strap that the grid draws to the next
pad. At 2 um, over 50.08 um and both 20 um wide, they broke the kit's
recommended rule TM2.bR twice, at (325.04, 1896.00) and (2038.96,
1921.00). Sign-off's `drc` cannot show such a marker: the kit's deck
checks a wide TopMetal2 line against narrow ones only. The own check
`wide-space` (commit 23ef6ba) checks the rule on the filled GDS in `make
signoff`, and fails at those two places when the straps are moved back
(runs/tm2_wide_space.rst).

The figures below come from run Z, one whole `make signoff` from an empty
build folder on 8 threads, with the sources of commit 5854752 for every
stage and the own checks of 23ef6ba, and sign-off command 1.6d
(runs/signoff.csv). Its sign-off record came out byte for byte the same as
run Y's, the last layout before the strap move, and so did every figure
read from its reports. Every ECO stage in the tree (timing ECO, clock
balance, kit-Liberty repair and the electrical stage) is a step of `make
signoff` and ran in run Z; none is left outside the build. runs/runs.rst
lists every run.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one drive sample every 3 core cycles | 3 | bench `workload` through `signoff` |
| Phase latency | at most 28 cycles, always the same | 27 on every sample, spread 0 | bench `workload` and `track` |
| Core clock | 118 MHz (8.474 ns) at 1.08 V, 125 C | met in every mode and corner; 0 ns at the lockup latch `scan_lockup_1`, which borrows, and +0.174 ns at the worst register (a falling-edge table address register, from the core reset synchronizer) in `func` at slow | sign-off `slack`, run Z |
| Hold | every mode at the slow and fast corners | met everywhere; worst +0.060 ns at fast in `shift`, +0.065 ns in `func` | sign-off `slack`, run Z |
| Drive port | 5.7 ns setup, 1 ns hold at the laser driver, 10 pF | met at every corner | sign-off `slack`, run Z |
| Video and ADC inputs | 2 to 8 ns from PCLK, 30 ns after `adc_clk` | met at every corner | sign-off `slack`, run Z |
| Size | about 31,000 placed instances | 36,341 placed cells (with antenna and clock cells), plus 11 macros and 79 pads; 28,708 cells synthesized without buffers and ties (`THERMAL_TAUS` = 1) | sign-off `size`, run Z |
| Outline | square die; core by the pad ring or 52% utilization | die 2364 um, core 1624 um set by the pad ring (1543 um at 52%); utilization 51.5% with macros, standard cells 30.9% of the core left by macros | doc/spec.rst, `make clock-figures`, run Z |
| Layers | signals on Metal1 to Metal5 | met, no router marker, no open or short | sign-off `routing`, run Z |
| Antennas | the kit's rules | met by check_antennas, which cannot judge the pad inputs, and counted layer by layer on the filled GDS, no marker | sign-off `antenna`, `make antenna-strict`, run Z |
| IR drop | 2% per rail at 1.25 x the workload's power | worst rail 0.38% (limit 1.6%) | sign-off `ir`, run Z |
| Power | reported | 56.54 mW at the typical corner on the `workload` run | sign-off `power`, run Z |
| EM | 60% of the LEF DC limits at 1.25 x the workload's current | worst 48.2% of that derated limit (VDD, Metal1); cut layers per via, as the process specification gives them | `make em-supply`, run Z |
| Clock tree | skew 0.30 ns, insertion delay 2.5 ns | met: skew 0.286 ns at slow and 0.191 ns at fast; insertion delay 2.498 ns at slow, 2 ps inside the limit | `make clock-figures`, run Z |
| Clock slew | 150 ps at the typical corner | met, worst 82.6 ps of 3432 clock pins | sign-off `clocks`, run Z |
| Port skew | the larger of 3% of the period and 0.5 ns | met at every port register | sign-off `clocks`, run Z |
| Electrical | Liberty's slew, capacitance and fanout limits | met in the core (the electrical stage buffered one SRAM output, e3 `A_DOUT[18]`); the tri-state pads open as below | sign-off `electrical`, run Z |
| Clock trunk | twice minimum width, double vias | every wire at 0.40 um on Metal2 to Metal4, every via two cuts, each net in one piece, no short to the cells on it | `make clock-trunk`, run Z |
| Scan | full scan, 12 chains from `vid_data` to `drv_data` | 12 chains of 278 to 279 cells, each shifting its pattern back at the traced delay on the final netlist | `make scan-shift-sim`, run Z |
| MBIST | working on the final netlist | a clean run and 11 faulted runs, each fault flagged on its own macro alone; the bench's `mbist` run passes on the final netlist from four starting states; the start sweep passes at every timing | `make mbist-netlist-sim`, sign-off `gatesim`, `make mbist-start-timing`, run Z |
| DRC, LVS | clean, no waiver | clean: KLayout rules with density, LVS of the whole chip; TopMetal2 space beside wide lines (the kit's recommended TM2.bR, which its deck checks against narrow lines only), no marker; the kit's extra rule groups, which the sign-off run leaves out as at a release of over 10,000 cells, passed with 863 rules on run P's GDS and have not run on run Y's or run Z's | sign-off `drc`, `lvs`, `make wide-space`, run Z; `make drc-extra`, run P |

## Closed and open

Closed, passing in the sign-off run of run Z or in the project's own checks
on it:

- Function: design, bench (12 runs and 17 items on the RTL), gate-level
  simulation of every run on the synthesized and the final netlist,
  coverage (98.9% of lines, 98.8% of branches), mutants (29 of 30 and 18 of
  20 in control logic in the default draw; on the RTL of 0d16767 eleven of
  twelve draws were above the bars, the twelfth at 25 of 30 against 26 with
  five registers without reset that change no pin, and the twelfth gives
  the same on 637a5c0; doc/verification.rst argues the default draw's
  survivors, and says which survivors of the other draws are not argued).
- Logic: size, structure, equivalence of the final netlist with the
  synthesized one and with the RTL, clock-domain crossings.
- Layout: placement, macros, grid, routing, antennas, power and IR drop,
  DRC, LVS, extraction and corners.
- Clocks: the tree's skew and insertion delay, clock slew and port skew.
- Constraints: sdc, constrained and exceptions, setup and hold in every
  mode and corner, the port budgets and port skew.
- Own checks: floorplan and scan targets, scan shift through all 12 chains,
  MBIST with a fault in each macro, the MBIST start moved over 0 to 7 `tck`
  periods, four-state reset, SRAM macro inputs against asynchronous clears,
  supply EM, clock figures, clock trunk, strict antennas and TopMetal2
  space beside wide lines (TM2.bR).

Open, with a row in signoff/pending:

- `electrical`: the tri-state pads `spi_miso` and `tdo` drive 10.25 pF,
  their own 0.25 pF on top of the 10 pF board load that the limits give
  every port, beyond the 10 pF end of their delay tables. Every tri-state
  and bidirectional pad of the kit has tables that end at 10 pF and 0.17 to
  0.37 pF of its own on the pin, so no choice of pad meets it, and a
  push-pull pad would break the bus release that IEEE 1149.1 and a shared
  SPI bus need. The specification gives the 10 pF load only for the drive
  port. Every slew, capacitance and fanout limit of the core is met.

Thin margins: the insertion delay is 2 ps inside its limit, and the clock
tree is balanced after routing by passes whose predictions have missed by
up to 0.2 ns (runs/video_reset_signoff.rst), so another layout can land on
either side of 2.5 ns.

Not run by `make signoff`: `make drc-extra` (sign-off's DRC with the kit's
extra rule groups, which a release run leaves out above 10,000 cells). It
has not run on the GDS of the repaired RTL. It passed with 863 rules and no
marker on run P's GDS in 3 hours 46 minutes (runs/drc_extra_rules.rst), as
it had on run M's shapes.

Known gap: the kit's Metal1 rules M1.e and M1.f (space beside lines wider
than 0.3 um and 10 um) are written as TM2.bR is, so sign-off's `drc`
checks a wide Metal1 line against narrow ones only, and no check of the
project measures two wide Metal1 lines against each other. A run of
tests/wide_space.py with those rules on the flattened Metal1 of run Z's
unfilled GDS was stopped by its 50-minute limit before it ended. Mn.e and
Mn.f share the construct; the same script run by hand with their values on
Metal2 to Metal5 of run Z's filled GDS found no marker
(runs/tm2_wide_space.rst), but no check of the build repeats it.

## Weaknesses found and mended

Each was found by a probe or a later run while the check that covered it
passed. Each record gives the cause, the fix and the figures.

| Weakness | Fix | Record |
|---|---|---|
| The flow and sign-off read the platform's standard-cell Liberty (0.1.3); on the kit's 0.1.4 views setup missed by 62 ps and hold by 7 ps | two timing repair passes on the kit's views in `make signoff` (+0.067 ns setup, +0.021 ns hold there) | runs/kit_views.rst |
| The hand-off Liberty models counted the board driver into every input arc | `make handoff` writes each model without it | runs/handoff_liberty.rst |
| The own clock-trunk check passed a pad stub shorted to the pad's obstruction, and earlier a trunk net open at one sink | the check also reads the cells' pins and obstructions and counts each net's pieces | runs/clock_leaves.rst, runs/routed_balance.rst |
| check_antennas and the kit's antenna deck passed two gates at 200.2 and 222.4 against a ratio of 200 | the own check `antenna-strict` and a diode margin in the flow | runs/strict_antenna.rst, runs/antenna_margin.rst |
| The VDD pad straps of the west and east sides lay 2 um beside the next pad's VSS strap over 50.08 um, both 20 um wide, against the kit's recommended TM2.bR (5 um); the kit's deck checks a wide line against narrow lines only, so sign-off's `drc` passed them | the straps keep 5 um from the other supply (5854752), and the own check `wide-space` checks TM2.bR on the filled GDS, failing at the two places when the straps are moved back | runs/tm2_wide_space.rst |
| Five RTL defects passed the bench and every check: a stale red code at an MBIST start, a dark picture with ordinary vertical timing, a dark first frame after a reset with nothing flagged, a reset inside a table macro's write window, and fail flags hidden in `BIST_STATUS` until done | one RTL change (0d16767), a new layout (run U), and for each a bench step or the own check `macro-inputs` that fails before the change and passes after it | runs/rtl_repairs_signoff.rst |
| A video reset in mid-picture could leave the next whole frame dark with nothing flagged, while the bench and every check passed | the ramp is held while the video read side is in reset (637a5c0); a `vreset` step with the new frame at every drive phase fails before and passes after | runs/video_reset_signoff.rst |
| Clock balance passes predicted a tap's arrival without the load they added to it, and the clock tree chunked falling-edge registers in x alone, 400 um apart; skew, insertion delay and clock slew were missed in run U | falling-edge registers grouped by location, a third balance pass for late drivers and a second leaf stage (run Y: 0.286 ns, 2.498 ns, 82.6 ps) | runs/video_reset_signoff.rst |
| Mutant draws with other seeds left survivors that a bench step could catch; the fifth draw caught 24 of 30, the eighth 23, the ninth 24 and the twelfth 24, below the bar of 85% | twenty-nine bench steps, several for rules that the specification now states (among them `TABLE_DATA` after a reset, `rst_n` during a video reset, a start of MBIST clearing `done`, a pixel dropped at a `vid_vsync` rise, a video reset request held across test mode, thermal states of 0 after a reset in test mode, lit samples in flight at the MBIST start, `TABLE_DATA` after a reset with a queued access, a line past a lowered height); the fifth draw now catches 28 of 30, the eighth 28, the ninth 27 and the twelfth 25 | doc/verification.rst |

## RTL freeze

The RTL is frozen with a square die of 2364 um and a square core of 1624 um,
set by the pad ring (doc/spec.rst, Floorplan). Three changes were made after
the freeze. The latest, commit 637a5c0, holds the vertical ramp while the
video read side is in reset and is laid out in runs Y and Z. Commit 0d16767 mends
five defects, each found at the pins or against the specification, laid
out in run U. The earliest was for a failing sign-off check: `rtl` found 17 bits of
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
| tests/ | the project's own checks: floorplan, netlist simulations (tests/sim/), supply EM, clock trunk, clock figures, strict antennas, SRAM macro inputs against asynchronous clears, space beside wide lines; tests/cases/ holds the model's cases and every check's bad inputs |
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
    make balance        # three clock balance passes and two leaf stages on the ECO's database, as <variant>_leaf2
    make eco-kit        # timing repair on the kit's Liberty, trunk routed again and widened, GDS, as <variant>_kit
    make layer-rc       # the flow's layer RC, fitted to the sign-off extraction of a routed variant
    make final-gds      # seal ring and fill on the merged GDS; make density checks it
    make signoff        # everything from the sources: flow, ECOs, balance, GDS, signoff run, own checks
    make antenna-strict # antennas layer by layer on the filled GDS of the final variant
    make wide-space     # TopMetal2 space beside wide lines (TM2.bR) on the filled GDS of the final variant
    make drc-extra      # sign-off's drc with the kit's extra rule groups on the final GDS
    make antenna-margin-cases # the cases of the flow's antenna margin reader
    make antenna-pin-metal1   # each cell input's Metal1 against its gate area
    make macro-inputs   # no SRAM macro input behind an asynchronous clear, on NETLIST (the final one by default)
    make mbist-start-timing   # the bench's mbist run with the MBIST start moved by 0 to 7 tck periods
    make image-routed   # runs/routed_layout.png from the final database
    make handoff        # hand-off views, pinout, IR and EM reports in build/handoff, after make signoff
    make ci             # the test command: what CI runs

`make ci` is the test command, and `.ci/run` installs what it needs and
calls it. With an empty HOME it passed on a clean clone of commit 29817a8
in 379 s, beside a one-core probe. `make signoff` runs outside CI. On 8 threads run Z took
about 2 hours 40 minutes from synthesis to the last own check, with a
one-core probe beside it (runs/tm2_wide_space.rst gives each stage). `make handoff` then
writes the hand-off views and reports (doc/integration.rst) in under two minutes.
