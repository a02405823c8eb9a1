=====================================
Antenna repair with a margin (run K)
=====================================

Run J left the own check ``antenna-strict`` failing on two gates of
``base_kit2`` (:doc:`strict_antenna`). This run adds the repair and builds
the last stages again.

Where the two nets came from
============================

We compared the wiring of both nets (wire length and shape count of the
net on each saved database) along run J's stages. Both changed between
``base`` and ``base_eco``, in the timing ECO, which buffered them, and kept
that wiring through the balance and both kit-Liberty passes. So the flow's
own antenna check saw them at every later stage, and passed them:

* ``net12702``, the D input of ``u_core.u_line_buffer.u_ram_e0.wen_fall_q``:
  check_antennas reads 199.27 on Metal3 against 200. The cell's own Metal1
  is not in its count; the GDS count is 200.2.
* ``net10278``, ``A_BIST_ADDR[1]`` of macro ``u_ram_o1``: check_antennas reads
  178.41 on Metal3. The macro's LEF gives this pin an ANTENNAMAXAREACAR of
  43.62 on Metal2, the wiring inside the macro from the pin to its gate,
  which check_antennas does not add. 178.41 + 43.62 = 222.03, against the
  GDS count of 222.4, and the pin lies at 208.6 um in the macro, above the
  marked gate at 203.7 um.

``repair_antennas -ratio_margin`` found nothing to repair on run J's routed
``base_kit2``: with a margin of 15 percent on the database as read, and
with 30 percent after an incremental global route. So the repair is our
own.

The repair
==========

``flow/scripts/antenna_margin.tcl`` reads a ``check_antennas -verbose``
report of the whole chip and names every gate whose ratio reaches 90% of
the kit's rule on a layer where no diffusion lifts that rule (200 for a
metal's cumulative ratio, 20 for a via), with a macro pin's own
ANTENNAMAXAREACAR added to its cumulative ratios. It puts an
``sg13g2_antennanp`` beside each such gate, or just outside the macro's
halo below its pin, places the diodes with every other cell locked, and
routes their nets again. It runs at the end of each kit-Liberty repair
session and after the trunk reroute, up to three rounds each. A report
line that it cannot read stops the stage; ``make antenna-margin-cases``
runs its reader on cases that it must and must not name and on four
reports that must stop it, and CI runs them.

The 10% left under the rule covers a cell's own Metal1: ``make
antenna-pin-metal1`` reads, for the 199 inputs of the platform's cell LEF
that have a gate area, the Metal1 of the pin against that area::

    199 input pins with a gate area
      7.47  sg13g2_sighold/SH  gate 0.0975 um2, Metal1 0.729 um2
      5.26  sg13g2_sdfbbp_1/SET_B  gate 0.4069 um2, Metal1 2.139 um2
      4.31  sg13g2_a22oi_1/A1  gate 0.2418 um2, Metal1 1.041 um2

The flop input of ``net12702`` (``sg13g2_sdfrbpq_1/D``) reads 0.95, as the
GDS count found for its Metal1.

Run
===

``make eco-kit`` twice from run J's ``base_bal``, then the sign-off run and
own checks of ``make signoff`` on ``base_kit2``, with the flow of commit
63b6bb9 on 8 threads. The stages before ``base_bal`` were not run again:
between run J's flow (96b1f07) and 63b6bb9 only the antenna margin, the
kit-Liberty and trunk scripts that call it, and Makefile comments and
check lists changed. A ``make signoff`` of a clean clone of commit f4630ba
(the flow of 63b6bb9), started after this run, wrote ``base``,
``base_eco`` and ``base_bal`` identical to run J's: the DEF written from
each database matches line for line apart from its header and the build
path, and the ECO's netlist byte for byte. It had not reached the kit-Liberty passes when this
record was written.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Minutes
   * - kit-Liberty repair with the margin, trunk, GDS and fill (``base_kit``)
     - 23:47
     - 43
   * - the same once more (``base_kit2``)
     - 00:23
     - 36
   * - sign-off run and own checks
     - 01:20
     - 57

The first session, at the slow corner, named 13 gates, among them both of
run J's::

    antenna_margin: 35367 nets read, 15 ratios at or over 90.0% of the rule
    antenna_margin: ANTENNA_MARGIN_4 on u_core.u_line_buffer.u_ram_e0.wen_fall_q$_DFF_NN0_/D at net12702, ratio 199.27 of 200 on Metal3
    antenna_margin: ANTENNA_MARGIN_8 on u_core.u_line_buffer.u_ram_o1.g_lb.u_macro/A_BIST_ADDR[1] at net10278, ratio 222.03 of 200 on Metal3
    ...
    antenna_margin: 35367 nets read, 0 ratios at or over 90.0% of the rule
    eco: 1 antenna margin rounds

The other 11 were macro ``u_ram_o0``'s ``A_ADDR[5]`` (185.65 with its own
value), the clock input of ``u_ram_e1.din_fall_q[12]`` (186.30), and nine
cell inputs from 182.02 to 196.28. The 13 diodes moved 11.3 um at most when
placed. Every later session and both trunk reroutes found no gate over the
margin. The timing repair did the same as in run J: setup at the slow
corner on the kit's views from -0.061 to +0.051 ns in the first pass and
from -0.004 to +0.067 ns in the second, hold +0.021 ns at fast.

Verdict::

    SIGNOFF OPEN lbs_chip (not signed off): 28 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift-sim mbist-netlist-sim reset-x-sim clock-trunk floorplan-check antenna-strict
    own checks passed: em-supply clock-figures

    PASS antenna_strict: no marker in 31 categories of .../base_kit2/6_final_filled.gds (lbs_chip)

.. list-table::
   :header-rows: 1

   * - Figure
     - Run J
     - Run K
   * - placed cells (sign-off ``placement``)
     - 35,541
     - 35,554
   * - standard-cell area (um2)
     - 557,286
     - 557,356
   * - wire (um), vias
     - 1,838,577, 240,072
     - 1,838,681, 240,140
   * - setup, slow (ns)
     - +0.375
     - +0.375
   * - hold, fast (ns)
     - +0.055
     - +0.055
   * - register skew slow / fast (ns), insertion delay (ns)
     - 0.278 / 0.158, 2.482
     - 0.277 / 0.158, 2.482
   * - IR drop, worst rail
     - 0.317%
     - 0.317%
   * - power (mW)
     - 54.56
     - 54.56
   * - supply EM, worst
     - 42.7%
     - 42.8%
   * - strict antenna markers
     - 20 on 2 nets
     - 0

Worst paths by mode and corner, from sign-off's ``slack`` report (the
``shift`` setup path ends on a lockup latch that borrows)::

    func   slow_1p08V_125C   setup +0.375 ns  u_core.u_interp.wv_q[4]$_DFF_PN0_/Q to u_core.u_interp.light[11]$_DFF_PN0_/D
    func   slow_1p08V_125C   hold  +0.244 ns  u_core.u_mirror_est.in_phase_next_q[0]$_DFF_PN0_/Q to u_core.u_mirror_est.in_phase_q[4]$_DFF_PN0_/SCD
    func   typ_1p20V_25C     setup +2.001 ns  u_core.u_mbist.u_lb_march.men_q$_DFF_PN0_/Q to u_core.u_line_buffer.u_ram_e0.check_fall_q$_DFF_NN0_/D
    func   typ_1p20V_25C     hold  +0.124 ns  u_core.u_mirror_est.evt_amp_low$_DFF_PN0_/Q to u_core.u_mirror_est.amp_ok$_DFF_PN0_/SCD
    func   fast_1p32V_m40C   setup +2.708 ns  u_core.u_mbist.u_lb_march.men_q$_DFF_PN0_/Q to u_core.u_line_buffer.u_ram_e0.check_fall_q$_DFF_NN0_/D
    func   fast_1p32V_m40C   hold  +0.055 ns  u_core.u_spi_regs.u_lock.q[3]$_DFF_PN0_/Q to u_core.u_mirror_est.amp[11]$_DFF_PN0_/SCD
    mbist  slow_1p08V_125C   setup +0.375 ns  u_core.u_interp.wv_q[4]$_DFF_PN0_/Q to u_core.u_interp.light[11]$_DFF_PN0_/D
    mbist  slow_1p08V_125C   hold  +0.244 ns  u_core.u_mirror_est.in_phase_next_q[0]$_DFF_PN0_/Q to u_core.u_mirror_est.in_phase_q[4]$_DFF_PN0_/SCD
    mbist  typ_1p20V_25C     setup +2.001 ns  u_core.u_mbist.u_lb_march.men_q$_DFF_PN0_/Q to u_core.u_line_buffer.u_ram_e0.check_fall_q$_DFF_NN0_/D
    mbist  typ_1p20V_25C     hold  +0.124 ns  u_core.u_mirror_est.evt_amp_low$_DFF_PN0_/Q to u_core.u_mirror_est.amp_ok$_DFF_PN0_/SCD
    mbist  fast_1p32V_m40C   setup +2.708 ns  u_core.u_mbist.u_lb_march.men_q$_DFF_PN0_/Q to u_core.u_line_buffer.u_ram_e0.check_fall_q$_DFF_NN0_/D
    mbist  fast_1p32V_m40C   hold  +0.055 ns  u_core.u_spi_regs.u_lock.q[3]$_DFF_PN0_/Q to u_core.u_mirror_est.amp[11]$_DFF_PN0_/SCD
    shift  slow_1p08V_125C   setup +0.000 ns  u_core.u_drive_out.laser_fall_q$_DFFE_NN0P_/Q to scan_lockup_0/D
    shift  slow_1p08V_125C   hold  +0.244 ns  u_core.u_mirror_est.in_phase_next_q[0]$_DFF_PN0_/Q to u_core.u_mirror_est.in_phase_q[4]$_DFF_PN0_/SCD
    shift  typ_1p20V_25C     setup +0.000 ns  u_core.u_drive_out.laser_fall_q$_DFFE_NN0P_/Q to scan_lockup_0/D
    shift  typ_1p20V_25C     hold  +0.124 ns  u_core.u_mirror_est.evt_amp_low$_DFF_PN0_/Q to u_core.u_mirror_est.amp_ok$_DFF_PN0_/SCD
    shift  fast_1p32V_m40C   setup +0.000 ns  u_core.u_drive_out.laser_fall_q$_DFFE_NN0P_/Q to scan_lockup_0/D
    shift  fast_1p32V_m40C   hold  +0.055 ns  u_core.u_spi_regs.u_lock.q[3]$_DFF_PN0_/Q to u_core.u_mirror_est.amp[11]$_DFF_PN0_/SCD

``electrical`` stays open on the two tri-state pads, as before. Mutants:
28 of 30 and 18 of 20 caught; gatesim passed all 24 items; the bench runs
took 42 s together, again above the 40 s that the command advises.
