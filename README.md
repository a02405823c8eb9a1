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
piece from a clean clone of commit 13f5b2e, to a filled GDS, a full sign-off
run in every mode and corner, and the project's own checks. It is **not
signed off**: the sign-off command ended with SIGNOFF FAIL, since its
`clocks` check failed on clock slew at 27 pins and its `electrical` check is
open on two pads, and the project's clock-trunk and clock-figures checks
fail. Each miss stands in signoff/pending with its figure. The RTL is frozen, with the outline derived
in doc/spec.rst (Floorplan).

## Targets and results

Figures come from the flow variant `base_eco` of that run: `make signoff`
from a clean clone of commit 13f5b2e, sign-off command version 1.6d, with
its record in runs/signoff.csv and the run's account in
runs/clock_balance.rst. The commits after 13f5b2e change documents and the
open items, and commit cec1b12 changes the clock tree step: registers that
the tree builder hung one level above the leaf clusters now go onto leaves,
which took the register skew at the tree step from 0.353 to 0.228 ns. A
routed run of it, read before its ECO with sign-off's extraction, had
register skew 0.371 ns at slow (0.568 ns for 13f5b2e at the same point) and
0.222 ns at fast (runs/clock_balance.rst). Its ECO and sign-off run had not
finished at this writing. A further routed trial, not committed, gave each
compact group of falling-edge registers its own inverter behind a shared
buffer: it cured the clock slew (worst 147 ps at typical) but left 0.513 ns
of skew before its ECO, and is described in the same record.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one drive sample every 3 core cycles | 3 | bench `workload` through `signoff` |
| Phase latency | at most 28 cycles, always the same | 27 on every sample, spread 0 | bench `workload` and `track` |
| Core clock | 118 MHz (8.474 ns) at 1.08 V, 125 C | met in every mode and corner; worst +0.413 ns in `func` at slow (an SRAM read into `u_ram_o3.dout[21]`); `shift` at 0.000 ns on a lockup latch that borrows | sign-off `slack` |
| Hold | every mode at the slow and fast corners | met everywhere; worst +0.046 ns at fast | sign-off `slack` |
| Drive port | 5.7 ns setup, 1 ns hold at the laser driver, 10 pF | met at every corner | sign-off `slack` |
| Video and ADC inputs | 2 to 8 ns from PCLK, 30 ns after `adc_clk` | met at every corner | sign-off `slack` |
| Size | about 31,000 placed instances | 35,376 standard cells placed and routed (with tap, antenna and clock cells), plus 11 macros and 79 pads; 28,721 cells synthesized without buffers and ties (`THERMAL_TAUS` = 1) | flow report of `base_eco`, sign-off `size` |
| Outline | square die; core by the pad ring or 52% utilization | die 2364 um, core 1624 um set by the pad ring (1543 um at 52%); utilization 50.9% with macros | doc/spec.rst, `make clock-figures` |
| Layers | signals on Metal1 to Metal5 | met, no router marker, no open or short | sign-off `routing` |
| Antennas | the kit's rules | met | sign-off `antenna` |
| IR drop | 2% per rail at 1.25 x the workload's power | VDD 0.31%, VSS 0.24% (limit 1.6%) | sign-off `ir` |
| Power | reported | 53.89 mW at the typical corner on the `workload` run | sign-off `power` |
| EM | 60% of the LEF DC limits at 1.25 x the workload's current | worst 45.1% of that derated limit (VSS, Metal1), reading the LEF's cut-layer values as mA per cut | `make em-supply` |
| Clock tree | skew 0.30 ns, insertion delay 2.5 ns | skew 0.535 ns at slow (miss) and 0.255 ns at fast; insertion delay 2.465 ns | `make clock-figures` |
| Clock slew | 150 ps at the typical corner | 27 falling-edge register pins over, worst 201.7 ps (miss) | sign-off `clocks` |
| Port skew | the larger of 3% of the period and 0.5 ns | met at every port register | sign-off `clocks` |
| Clock trunk | twice minimum width, double vias | every via two cuts and every segment at 0.40 um but four Metal2 pin-access segments at 0.20 um (miss) | `make clock-trunk` |
| Scan | full scan, 12 chains from `vid_data` to `drv_data` | 12 chains of 276 to 278 flops, each shifting its pattern back at the traced delay on the final netlist | `make scan-shift-sim` |
| MBIST | working on the final netlist | a clean run and 11 faulted runs on the final netlist, each fault flagged on its own macro alone | `make mbist-netlist-sim` |
| DRC, LVS | clean, no waiver | clean: 591 KLayout rules with density, LVS of the whole chip; the kit's extra rule groups left out, as at a release of over 10,000 cells | sign-off `drc`, `lvs` |

## Closed and open

Closed (passing in the sign-off run of `base_eco` or in the project's own
checks):

- Function: design, bench (12 runs and 17 items on the RTL), gate-level
  simulation of every run on the synthesized and the final netlist, coverage
  (98.9% of lines, 98.8% of branches), mutants (28 of 30 in all, 18 of 20
  in the control logic).
- Logic: size, structure, equivalence of the final netlist with the
  synthesized one and with the RTL (`rtl`), clock-domain crossings.
- Layout: placement, macros, grid, routing, antennas, power and IR drop,
  DRC, LVS, extraction and corners.
- Constraints: sdc, constrained, exceptions; setup and hold in every mode and
  corner; the drive, video and ADC port budgets; port skew.
- Own checks: floorplan and scan targets on the final database, scan shift
  through all 12 chains, MBIST with a fault in each macro, four-state reset
  (23 outputs known in 5,803 samples), supply EM.

Open (each has a row in signoff/pending with its figure):

- Clock slew (`clocks`): 27 falling-edge register pins over 150 ps at the
  typical corner, worst 201.7 ps. Their clock inverters each take up to
  eight SRAM input registers, which stand in a column along a macro's pin
  edge, so the nets run 330 to 620 um. Compact groups cured the slew at the
  tree step but, with two to three times as many inverters on the tree,
  worsened the skew, and were not kept (runs/clock_balance.rst).
- Clock figures: register skew 0.535 ns at slow against 0.30 ns. The gated
  and falling-edge registers now sit inside the leaves' range. Of the rest,
  34 registers hung one level above the leaf clusters and took the edge
  0.14 ns early, which the tree step now corrects (cec1b12); the remainder
  is the spread of the tree builder's own leaves once routed.
- Electrical: the tri-state pads `spi_miso` and `tdo` at 10.25 pF, their own
  0.25 pF on top of the 10 pF board load, beyond the 10 pF tables of every
  tri-state and bidirectional pad in the kit. Every slew, capacitance and
  fanout limit of the core is met.
- Clock trunk: four Metal2 segments of 1.9 to 3.1 um at minimum width, where
  the trunk meets the clock pad's output and the pins of its two buffers.
  The detailed router narrows a non-default-rule wire at a pin, and the
  installed version has no setting to keep it wide.

DRC runs without the kit's extra rule groups, which the sign-off
configuration leaves out as a release run does for a design of over 10,000
cells. On earlier GDS files of this chip five of the six groups ran to the
end with no marker (four on the first clean `base_eco`, one on `c1_eco`,
runs/fitted_parasitics.rst); the front-end group ran over three hours
single-threaded without a result and was stopped.

Weakness found by reasoning: the EM check reads the technology LEF's DC
value of a cut layer as milliamperes per cut. Read as milliamperes per square
micron of cut area, the limit of Via1 to Via4 would be 0.0144 mA a cut, and
the worst Via1 would exceed it; the kit's documents that would settle the
unit were not read.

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
With an empty HOME it passed on a clean clone of commit 13f5b2e in 27
minutes, beside other runs on the machine.

`make signoff` runs outside CI. On 8 threads the run above took 75 minutes
to the routed database, 6 more for the merged GDS, 6 for sign-off's
extraction that the ECO reads, 30 for the ECO and its reroute, 9 for the GDS
finishing, 55 for the sign-off command and 34 for the own checks.
