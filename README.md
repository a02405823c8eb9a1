# guarana-lbs

guarana-lbs is a laser beam scanning display controller for automotive
head-up displays, in IHP SG13G2 at 118 MHz. It captures 640 x 360 RGB video,
locks a phase accumulator to a resonant scan mirror from its position sensor,
interpolates the picture at the predicted beam position, predistorts each of
the three laser currents for the emitter's light curve and temperature, and
sends the codes as 15-bit double data rate with a forwarded clock. The chip,
`lbs_chip`, is one flat level with 11 SRAM macros inside a 79-pad ring.

![Routed layout](runs/routed_layout.png)

The chip is routed, filled and sealed, and `make signoff` has run in one
piece from a clean checkout, to a filled GDS and a full sign-off run in every
mode and corner. It is **not signed off**: the misses listed below remain,
each in signoff/pending with its figure. The RTL is frozen, with the outline
derived in doc/spec.rst (Floorplan).

## Targets and results

Figures come from the flow variant `base_eco` of a clean clone: `make finish`
at commit fa6d534, then `make signoff` from commit a6d2019, whose sign-off
step ran with the bench of a404691. The commits between changed the ECO
script, the sign-off targets of the Makefile, the bench and documents only,
so the flow's stages stayed valid. See runs/fitted_parasitics.rst. Each
figure names its run or record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one drive sample every 3 core cycles | 3 | bench `workload` through `signoff` |
| Phase latency | at most 28 cycles, always the same | 27 on every sample, spread 0 | bench `workload` and `track` |
| Core clock | 118 MHz (8.474 ns) at 1.08 V, 125 C | setup -0.053 ns on 1 of 7,715 endpoints (an SRAM read into `u_lut_b.dout[12]`); fast and typical corners and `shift` met | sign-off `slack` |
| Hold | every mode at the slow and fast corners | met everywhere; worst +0.034 ns at fast | sign-off `slack` |
| Drive port | 5.7 ns setup, 1 ns hold at the laser driver, 10 pF | met at every corner | sign-off `slack` |
| Video and ADC inputs | 2 to 8 ns from PCLK, 30 ns after `adc_clk` | met at every corner | sign-off `slack` |
| Size | about 31,000 placed instances | 34,683 core cells placed and routed, plus 11 macros and 79 pads; 28,560 logic cells synthesized (`THERMAL_TAUS` = 1) | flow report of `base_eco`, sign-off `size` |
| Outline | square die; core by the pad ring or 52% utilization | die 2364 um, core 1624 um set by the pad ring (1543 um at 52%) | doc/spec.rst |
| Layers | signals on Metal1 to Metal5 | met, no router marker, no open or short | sign-off `routing` |
| Antennas | the kit's rules | met | sign-off `antenna` |
| IR drop | 2% per rail at 1.25 x the workload's power | VDD 0.22%, VSS 0.22% at the workload's power (limit 1.6%) | sign-off `ir` |
| EM | 60% of the LEF DC limits at 1.25 x the workload's current | worst 38.2% of that derated limit (VSS, TopVia2), reading the LEF's cut-layer values as mA per cut | `make em-supply` |
| Clock trunk | twice minimum width, double vias | every via two cuts, Metal3 and Metal4 at 0.40 um; three Metal2 pin-access segments at 0.20 um (miss) | `make clock-trunk` |
| Scan | full scan, 12 chains from `vid_data` to `drv_data` | 12 chains of 276 to 278 flops, shifted on the final netlist | `make scan-shift-sim` |
| MBIST | working on the final netlist | clean run and 11 faulted runs on the final netlist, each fault flagged on its own macro | `make mbist-netlist-sim` |
| DRC, LVS | clean, no waiver | LVS clean; DRC found one TopMetal2 fill spacing error (TM2Fil.b) in the rule groups that had finished, since fixed in the finishing script; the latch-up rules found nothing, and one extra rule group (front end) was still running at this writing | sign-off `drc`, `lvs` |

## Closed and open

Closed (passing in the sign-off run of `base_eco` or in the project's own
checks):

- Function: design, bench (12 runs on the RTL), gate-level simulation of
  every run on the synthesized and the final netlist, coverage and mutants.
- Logic: size, structure, equivalence of the final netlist with the
  synthesized one.
- Layout: placement, macros, grid, routing, antennas, power and IR drop, LVS,
  extraction and corners.
- Constraints: sdc, constrained, exceptions; hold in every mode and corner;
  the drive, video and ADC port budgets.
- Own checks: floorplan and scan targets on the final database, scan shift
  through all 12 chains, MBIST with a fault in each macro, four-state reset,
  supply EM.

Open (each has a row in signoff/pending with its figure):

- Setup at the slow corner: -0.053 ns on one SRAM read path, whose
  `sg13g2_nand2_1` drives 251 fF across the macro. The ECO's new wire-length
  limit met setup in every mode and corner on the same routed database, and
  left one slew miss (`c1_eco` in runs/fitted_parasitics.rst).
- Electrical: slew over the limit at 14 pins at the slow corner (SRAM data
  inputs on nets to three or four macros, worst 1.08 ns against 0.60 ns),
  and the tri-state pads `spi_miso` and `tdo` at 10.25 pF, beyond the 10 pF
  tables of every tri-state pad in the kit.
- Clocks: port-register skew of the falling-edge drive registers (0.79 ns
  against 0.5 at slow), which comes from the clock input pad itself (its
  output falls in 0.66 ns and rises in 0.13 ns); clock slew at four lockup
  latches at the typical corner (227 ps against 150).
- The sign-off record: runs/signoff.csv is written when the recording run
  ends, and it had not ended at this writing.
- The final netlist against the RTL (`rtl`): 17 bits of
  `u_predist.code_linear_q` differ in next state. Synthesis merged
  `word_select_q[2]` into `emitter_captured_q[1]` and stores
  `word_select_q[0]` inverted; under that mapping the logic is equal, and
  differs only in states that no clock reaches. The RTL change that removes
  the duplicate register is not yet made.
- Clock trunk: three Metal2 pin-access segments at minimum width, at the
  clock pad and the buffer beside it. Clock figures: register skew 1.37 ns
  at slow and 0.64 ns at fast against 0.30, insertion delay 2.92 ns against
  2.5 (`make clock-figures`).
- DRC: one TopMetal2 fill pair 1.98 um apart (TM2Fil.b, 3.00 um) in the
  GDS of the run. The finishing script now removes such pairs, and on the
  GDS of `c1_eco` it removed two squares and the kit's density rules passed.
  The latch-up rules finished after three hours with no marker. One extra
  group of front-end rules, single-threaded, had run for more than three
  hours without a result when these figures were written.

Failed in the run and fixed since, so without a row: crossings. The run's
crossing list named the flops that ended each chain in the placement of
`b3`, and with the new placement two lockup latches took other flops. The
entry now names every falling-edge flop of the core, and
`signoff run --only crossings` on `base_eco` passed with it.

Weakness found by reasoning: the EM check reads the technology LEF's DC
value of a cut layer as milliamperes per cut. Read as milliamperes per square
micron of cut area, the limit of Via1 to Via4 would be 0.0144 mA a cut, and
the worst Via1 would exceed it; the kit's documents that would settle the
unit were not read.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog RTL, one module a file; `lbs_chip` is the top |
| tb/ | top-level testbench and its drivers |
| model/ | reference model, its self-check, and generators of the cases and the sine table |
| tests/ | the project's own checks: floorplan, netlist simulations (tests/sim/), supply EM, clock trunk, clock figures; tests/cases/ holds the model's cases and every check's bad inputs |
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
    make layer-rc       # the flow's layer RC, fitted to the sign-off extraction of a routed variant
    make final-gds      # seal ring and fill on the merged GDS; make density checks it
    make signoff        # everything from the sources: flow, ECO, GDS, signoff run, own checks
    make image-routed   # runs/routed_layout.png from the final database
    make ci             # the test command: what CI runs

`make ci` is the test command; `.ci/run` installs what it needs and calls it.
With an empty HOME it passed on a clean clone of commit e1cfab6 in 17
minutes; later commits changed documents only.

`make signoff` takes about four hours on 8 threads and runs outside CI: 50
minutes to the routed database, 40 for the ECO and its reroute, 15 for the
GDS finishing, and the rest for the sign-off command and the own checks. The
figures above come from one such run on a clean clone. The ECO script has
since gained a wire-length limit for the SRAM input nets, tried once on the
same routed database (runs/fitted_parasitics.rst), and `make signoff` has not
yet run with it.
