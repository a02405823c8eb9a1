=====================================================
Fitted wire parasitics and the clean ``make signoff``
=====================================================

Cause
=====

After its ECO, ``b3_eco`` still missed setup by 0.376 ns at the slow corner
(:doc:`first_full_pass`), and the ECO itself had called those paths
repaired. Two things were behind it.

The flow's estimates came from the platform's layer RC, which is correlated on
other designs. On ``b3_eco`` the worst path read +0.14 ns with placement
parasitics and -0.38 ns with sign-off's SPEF. The long nets on it had two to
three times the estimated capacitance. One of them, ``net9090``, runs 235 um
between its pins and was routed 625 um long, 389 um of that on Metal5, where
the platform gives 0.086 fF/um. Sign-off's extraction also scales
capacitance by 1.12 at the slow corner (its SPEF's ``C_UNIT``), a factor the
flow never applies.

The ECO read the SPEF and then resized cells and inserted buffers. The
resizer has no parasitics of its own for a net that it changes, and with a
SPEF loaded it fell back to wire loads (``EST-0027``). So each net it touched
became nearly ideal, and the path looked repaired after one change.

Fit
===

``flow/scripts/fit_layer_rc.py`` fits the flow's layer RC to sign-off's
typical SPEF of ``b3_eco`` by least squares over 30,144 routed nets. It uses
the routed length per layer from ``flow/scripts/wire_lengths.tcl``, and
``make layer-rc`` runs both. The output, ``flow/layer_rc.tcl``, replaces the
platform's values as ``LAYER_PARASITICS_FILE`` and is scaled for each corner.

.. list-table::
   :header-rows: 1

   * - Layer
     - Platform (fF/um)
     - Fitted, typical (fF/um)
   * - Metal2
     - 0.169
     - 0.135
   * - Metal3
     - 0.183
     - 0.153
   * - Metal4
     - 0.166
     - 0.178
   * - Metal5
     - 0.086
     - 0.166

The fit gives 0.44 ohm/um on every routing layer and 20.0 ohm per via cut.
The platform has 0.63 to 2.5 ohm/um on Metal2 to Metal5 and 2 ohm per cut. The median error on a
net's capacitance is 14%. Summed over the chip, the platform's capacitance
was within 2% of sign-off's, so the error lay in how it was spread over the
layers and in the corner factor, not in the total.

ECO
===

``eco.tcl`` now works as follows:

1. Remove every signal wire.
2. Route the chip globally with the flow's capacities.
3. Repair on global-route parasitics with the fitted RC, in the order of the
   flow's global-route stage.
4. Route the chip again in detail, then repair antennas.

Two shorter versions failed on ``b3_eco``. With repair inside an
incremental global route, the resizer stopped on a net that it had just
buffered::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_35611_/Y' and net '_03137_' at grid (1580400, 579600): found route to 6 pins, expected 7

With a fresh global route of the routed database and repair outside the
incremental mode, it stopped the same way on another net. The global route
had evidently left the routed nets without routes of their own::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'place8880/X' and net 'net8879' at grid (1508400, 601200): found route to 1 pins, expected 4

With every wire removed, global routing took 82 s. On the worst path of
``b3_eco`` it read -0.94 ns, against sign-off's -0.38 ns, so it is
pessimistic for setup. Its hold figure was 0.058 ns, against sign-off's
0.054 ns.

The ECO also adds a ``sg13g2_buf_16`` beside the clock input pad. Until now
the pad drove the 1,370 um trunk to the die's centre (0.19 pF) by itself. At
the slow corner its output rose in 0.28 ns and fell in 0.82 ns, so the
falling-edge drive registers saw their edge 0.54 ns late. The buffer is
built in the database because ``insert_buffer`` stopped in the legalizer
with signal 8.

Clean run
=========

A clean clone of the repository ran ``make finish`` at commit ``fa6d534``
in 50 minutes on 8 threads. It was then brought to ``a6d2019`` and ran
``make signoff``, and it was brought to ``a404691`` during the ECO, so the
sign-off step used that commit's bench. These commits changed the ECO
script, the sign-off targets of the Makefile, the bench, the open items and
documents, so the flow's stages stayed valid.

.. list-table::
   :header-rows: 1

   * - Stage
     - ``b3`` (platform RC)
     - ``base`` (fitted RC)
   * - Global route, flow's view
     - -0.009 ns
     - -0.196 ns, hold +0.046 ns, no overflow
   * - Detailed route
     - 0 violations
     - 0 violations, 1,800,110 um
   * - Sign-off extraction, before the ECO
     - -1.19 ns, hold -0.03 ns
     - -0.185 ns, hold +0.034 ns
   * - Standard cells
     - 34,526
     - 34,482

With the fitted RC the flow met its own view at global route only after
repair. Before repair it read -3.18 ns on ``u_interp.light[11]``, the path
that the platform RC had hidden.

The ECO read -0.185 ns with sign-off's extraction of ``base`` and -0.259 ns
with its own global route. After repair its global-route view read -0.014
ns, with hold at +0.052 ns. The full detailed route ended with no violation
after six iterations. Antenna repair then took three rounds with 48, 3 and 1
nets, and inserted 133 diodes. The ECO took 39 minutes on 8 threads.

Sign-off run
============

``signoff run -D variant=base_eco --record`` ran every check in the
``func``, ``mbist`` and ``shift`` modes at the slow, typical and fast
corners, with the command's own extraction. The chip is one flat level, so
this is the flat timing.

.. list-table::
   :header-rows: 1

   * - Check
     - ``b3_eco``
     - ``base_eco``
   * - slack
     - setup -0.376 ns on 3 endpoints, hold +0.054 ns
     - setup -0.053 ns on 1 endpoint, hold +0.034 ns
   * - electrical
     - slew over the limit on 217 pins at slow, 37 at typical, 3 at fast
     - slew over the limit on 14 pins at slow, 7 at typical, 3 at fast
   * - clocks
     - port skew 0.758 ns at slow
     - port skew 0.790 ns at slow, 0.536 ns at typical
   * - antenna
     - one net at a ratio of 259.7
     - passes
   * - gatesim
     - ``mbist`` and ``testmode`` failed on the final netlist
     - every run passes on both netlists
   * - crossings
     - passes
     - fails on two lockup latches (see below)
   * - rtl
     - 17 registers differ
     - the same 17
   * - drc
     - 14 fill spacing errors, two thin Metal5 windows
     - one TopMetal2 fill spacing error (TM2Fil.b); latch-up rules clean
       after three hours; one extra group of front-end rules unfinished at
       this writing

The one setup miss is an SRAM read::

     1    5.0108    0.0684    5.4226    7.6048 ^ u_core.u_predist.u_lut_b.g_lut.u_macro/A_DOUT[12] (RM_IHPSG13_1P_256x32_c2_bm_bist)
     1  250.6945    2.3845    1.7821    9.3869 v _61600_/Y (sg13g2_nand2_1)
     1    3.4256    0.3167    0.4160    9.8029 ^ _61601_/Y (sg13g2_o21ai_1)
                                       -0.0530   slack (VIOLATED)

The ``sg13g2_nand2_1`` sits below the macro and its load 290 um above it,
so the wire crosses the macro. Most slew misses are data inputs of the
line-buffer SRAMs, on nets that reach three or four macros and were routed
500 to 1,300 um long. Some of them also carry four antenna diodes from the
ECO's antenna repair::

    u_core.u_line_buffer.u_ram_o1.g_lb.u_macro/A_DIN[17]    0.595200    1.081918   -0.486718 (VIOLATED)

The port skew did not move. The new buffer took the clock pad's load, but
the pad's own output still falls in 0.66 ns and rises in 0.13 ns. The
falling-edge drive registers therefore see their edge 0.79 ns after the
mean of the port registers.

Crossings failed because the crossing list named the flops that ended each
chain in the placement of ``b3``. With the new placement, lockup latches 3
and 9 take ``u_lut_b.check_fall_q`` and ``u_ram_e1.addr_fall_q[7]``. The
entry now names every falling-edge flop in the core, since the placement
decides which one ends a chain. ``signoff run --only crossings`` on
``base_eco`` then passed (15 of 15).

Second ECO setting (``c1_eco``)
===============================

``repair_design`` now splits wires longer than 400 um, with a slew and
capacitance margin of 20% in place of 10%. The reason is the SRAM input
nets described above. This ECO ran on a copy of the same routed ``base``
database (variant ``c1``), with the SPEFs of the same clean run. It
inserted 1,075 buffers in 709 nets, against 60 in 59, and needed two rounds
of antenna repair::

    [INFO RSZ-0038] Inserted 1075 buffers in 709 nets.
    [INFO RSZ-0032] Inserted 3 hold buffers.
    eco: 2 antenna repair rounds

The finishing script for this GDS also removes TopMetal fill pairs closer
than 3.00 um (TM2Fil.b). ``make density`` passed on the new GDS.

``signoff run --only parasitics,slack,electrical,clocks,antenna,routing``
gave the following:

.. list-table::
   :header-rows: 1

   * - Check
     - ``base_eco``
     - ``c1_eco``
   * - Setup
     - -0.053 ns on 1 endpoint
     - met in every mode and corner
   * - Hold
     - +0.034 ns
     - +0.029 ns
   * - Slew misses (slow, typical, fast)
     - 14, 7, 3
     - 1, 0, 0 (``u_lut_b`` ``A_DIN[1]``, 0.70 ns against 0.60)
   * - Port skew at slow
     - 0.790 ns
     - 0.800 ns
   * - Clock slew at typical
     - 227 ps, 4 pins
     - 233 ps, 7 pins
   * - Standard cells
     - 34,683
     - 35,616
   * - Cell area with macros (um2)
     - 1,323,790
     - 1,343,420

A full sign-off run of ``c1_eco`` was started after this. Apart from
``slack``, which now failed only because its open row had nothing left under
it, every check that had finished when this was written agreed with the
table above, and IR drop was 0.24% on VDD and 0.22% on VSS. Its own checks
matched those of ``base_eco``: scan shift, MBIST, four-state reset, supply
EM (38.5% of the derated limit) and the floorplan check passed, and the
clock trunk and clock figures missed as before.
``make signoff`` has not yet run from a clean checkout with this setting.

Next
====

* Run ``make signoff`` from a clean checkout with the ECO's wire-length
  limit, and let the extra DRC rule groups finish.
* Port skew: at slow the falling edge leaves the pad buffer at 0.93 ns,
  and then goes through ten tree buffers and a cloned ``sg13g2_inv_1`` to
  each falling-edge drive register, at 2.51 ns. One clock inverter for all
  of those registers, fed from a buffer of the fourth level (0.48 ns before
  the leaves) and placed beside them, should bring them within 0.5 ns of the
  mean. This needs to be checked by sign-off's ``clocks`` check.
* Clock slew at the lockup latches, which the resizer leaves alone because
  their gate pins are clock pins.
* The RTL change that removes ``word_select_q[2]``, for the ``rtl`` check.
