===============================
Timing on the kit's own Liberty
===============================

Sign-off and the flow read the standard-cell Liberty of the flow's platform,
revision 0.1.3. The kit's ``libs.ref`` holds revision 0.1.4. A probe of
``base_leaf`` (:doc:`clock_leaves`) with sign-off's constraints and
extraction, one corner a session, found that the newer views miss setup at
the slow corner on two ``u_interp`` endpoints by up to 62 ps and hold at the
fast corner on the scan input of ``u_mirror_est.good_q[0]`` by 7 ps, where
sign-off reads +0.265 and +0.028 ns.

The stage
=========

``flow/scripts/eco_kit_views.tcl`` loads one corner's kit views and the
sign-off extraction of that corner. At the slow corner it sizes cells only
(``repair_timing -setup`` with a 30 ps margin, no buffering, cloning or pin
swaps), so that every net keeps its pins and its extracted parasitics; at
the fast corner it adds hold buffers with a 20 ps margin. Each session
places its changes with every other cell locked and routes the changed
nets.

The first runs of the stage stopped in detailed routing::

    Error: core_clk_in 1 pin not visited #guides = 49
    Error: checkConnectivity break, net core_clk_in
    [ERROR DRT-0206] checkConnectivity error.

The router takes up the trunk nets of its own accord, as it did in the
balance stage, and here failed to connect them. The stage now releases the
trunk's wires inside its incremental global route and routes them with the
clock pad's Metal2 blockage (``flow/scripts/trunk_nets.tcl``, shared with
``trunk_reroute.tcl``). ``make eco-kit`` then routes the trunk once more and
widens its pin-access paths, so that the trunk is the last thing routed.

Run
===

The stage ran on the leaf stage's output of ``base_leaf`` with that
database's sign-off extraction, since the two differ only in the trunk,
which the stage routes again (variant ``base_kit``).

.. list-table::
   :header-rows: 1

   * - Session
     - Change
     - Kit views before
     - Kit views predicted
   * - slow
     - 4 cells sized up: ``u_interp.row1_q[6]`` to ``sg13g2_sdfrbpq_2``,
       ``_34857_`` to ``sg13g2_inv_2``, ``_35170_`` to ``sg13g2_nor2b_2``,
       ``wire12404`` to ``sg13g2_buf_8``
     - setup -0.062 ns
     - setup +0.051 ns
   * - fast
     - 1 hold buffer (``sg13g2_dlygate4sd3_1``)
     - hold -0.007 ns
     - hold +0.021 ns

After the trunk's reroute and widening, probes of the result with the
sign-off command's extraction of it (``--only parasitics``), one corner a
session:

.. list-table::
   :header-rows: 1

   * - Standard-cell Liberty
     - ``base_leaf`` setup, slow
     - ``base_kit`` setup, slow
     - ``base_leaf`` hold, fast
     - ``base_kit`` hold, fast
   * - platform, 0.1.3 (sign-off)
     - +0.265 ns
     - +0.318 ns
     - +0.028 ns
     - +0.055 ns
   * - kit, 0.1.4
     - -0.062 ns
     - -0.004 ns (``u_interp.row0_q[12]``)
     - -0.007 ns
     - +0.021 ns

Hold now meets on both revisions. Setup on the kit's views still misses by
4 ps on ``u_interp.row0_q[12]``, which read +0.01 ns before the stage and
which the slow session's prediction put above its 30 ps margin: the nets of
the sized cells and the trunk were routed again afterwards. The second pass
below repairs it.

Sign-off of ``base_kit``
========================

The flow's final report, GDS and filled GDS, then ``make signoff-run
signoff-checks`` on ``base_kit``. The sign-off command (1.6d) ended with::

    SIGNOFF OPEN lbs_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

Every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_leaf``
     - ``base_kit``
   * - setup, ``func`` slow
     - +0.265 ns
     - +0.318 ns (``u_interp.select_q[1]`` to ``row0_q[12]``)
   * - hold, fast
     - +0.028 ns
     - +0.055 ns (``u_spi_regs.u_lock.q[3]`` to the scan input of ``u_mirror_est.amp[11]``)
   * - ``shift`` setup
     - 0.000 ns, lockup latch that borrows
     - 0.000 ns, the same
   * - clock slew, typical, worst
     - 141.0 ps
     - 141.0 ps
   * - register skew, slow / fast
     - 0.284 / 0.158 ns
     - 0.284 / 0.158 ns
   * - insertion delay, slow
     - 2.483 ns
     - 2.483 ns
   * - routing
     - 0 violations, 0 shorts, 0 of 35,427 nets open
     - 0 violations, 0 shorts, 0 of 35,428 nets open
   * - placed cells
     - 35,539
     - 35,540
   * - power, typical
     - 54.56 mW
     - 54.56 mW
   * - IR drop, worst rail
     - 0.317%
     - 0.317%
   * - supply EM, worst
     - 42.7%
     - 42.7%

Second pass (``base_kit2``)
===========================

``make eco-kit KIT_INPUT_VARIANT=base_kit KIT_VARIANT=base_kit2`` ran the
whole stage again on ``base_kit``, with the sign-off command's extraction of
``base_kit`` (``--only parasitics``, 5.5 minutes), on 8 threads with the
trunk's reroute on 4, as ``make signoff`` now does after the first pass.

.. list-table::
   :header-rows: 1

   * - Session
     - Change
     - Kit views before
     - Kit views predicted
   * - slow
     - 1 cell sized up: ``wire12408`` to ``sg13g2_buf_8``; 2 nets routed
       again
     - setup -0.004 ns
     - setup +0.067 ns (``u_interp.row0_q[13]``)
   * - fast
     - none (hold above the 20 ps margin)
     - hold +0.021 ns
     - hold +0.021 ns

The trunk was then routed again and widened (3 pin-access paths of
``core_clk_pad`` and 3 of ``core_clk_in`` written at 0.40 um). Probes of the result
with the sign-off command's extraction of ``base_kit2``, one corner a
session:

.. list-table::
   :header-rows: 1

   * - Standard-cell Liberty
     - setup, slow
     - hold, fast
   * - platform, 0.1.3 (sign-off)
     - +0.375 ns
     - +0.055 ns
   * - kit, 0.1.4
     - +0.067 ns
     - +0.021 ns

This time the routed result read what the slow session predicted,
+0.067 ns on the kit's views. The stage took 39 minutes: 5 for the
extraction, 7 for each session with its detailed route, 12 for the trunk's
reroute and widening, and 9 for the final report, GDS and fill.

The full sign-off run (``make signoff-run signoff-checks-beside`` then
``signoff-checks-after`` on ``base_kit2``, 58 minutes while a clean
rebuild ran on the same machine) ended with::

    SIGNOFF OPEN lbs_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

and every own check passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_kit``
     - ``base_kit2``
   * - setup, ``func`` slow
     - +0.318 ns
     - +0.375 ns (``u_interp.wv_q[4]`` to ``light[11]``)
   * - hold, ``func`` fast
     - +0.055 ns
     - +0.055 ns (``u_spi_regs.u_lock.q[3]`` to the scan input of
       ``u_mirror_est.amp[11]``)
   * - ``shift`` setup
     - 0.000 ns, lockup latch that borrows
     - 0.000 ns (``u_drive_out.laser_fall_q`` to ``scan_lockup_0``), the same
   * - clock slew, typical, worst
     - 141.0 ps
     - 141.0 ps
   * - register skew, slow / fast
     - 0.284 / 0.158 ns
     - 0.284 / 0.158 ns
   * - insertion delay, slow
     - 2.483 ns
     - 2.483 ns
   * - routing
     - 0 violations, 0 shorts, 0 of 35,428 nets open
     - 0 violations, 0 shorts, 0 of 35,428 nets open
   * - wire length
     - 1,838,670 um (6 digits in its figures)
     - 1,838,530 um
   * - standard-cell area
     - 557,231 um2
     - 557,240 um2
   * - placed cells
     - 35,540
     - 35,540
   * - power, typical
     - 54.56 mW
     - 54.56 mW
   * - IR drop, worst rail
     - 0.317%
     - 0.317% (VDD)
   * - supply EM, worst
     - 42.7%
     - 42.7% (VSS Metal1)
   * - coverage, lines / branches
     - 98.9% / 98.8%
     - 98.9% / 98.8%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20


Worst paths of ``base_kit2`` by mode and corner, from its sign-off run (the
``slack`` items of its report):

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Setup path
     - Hold (ns)
     - Hold path
   * - ``func``, ``mbist``
     - slow
     - +0.375
     - ``u_interp.wv_q[4]`` to ``u_interp.light[11]``
     - +0.244
     - ``u_mirror_est.in_phase_next_q[0]`` to the scan input of
       ``in_phase_q[4]``
   * - ``func``, ``mbist``
     - typical
     - +2.002
     - ``u_mbist.u_lb_march.men_q`` to ``u_ram_e0.check_fall_q``
     - +0.124
     - ``u_mirror_est.evt_amp_low`` to the scan input of ``amp_ok``
   * - ``func``, ``mbist``
     - fast
     - +2.709
     - as typical
     - +0.055
     - ``u_spi_regs.u_lock.q[3]`` to the scan input of
       ``u_mirror_est.amp[11]``
   * - ``shift``
     - every corner
     - 0.000
     - ``u_drive_out.laser_fall_q`` to ``scan_lockup_0``, a lockup latch that
       borrows
     - +0.244 / +0.124 / +0.055
     - as ``func``

At the typical and fast corners the run's figures
``setup_slack_func_*_ns`` (+1.539, +1.755 ns) are lower than the register
items above: they take the output paths too, whose worst is the drive port,
``u_drive_out.data_fall_q[8]`` to ``drv_data[8]`` (``output_setup``). At
the slow corner the register path is the worse, and the figure is +0.375.

Clock-trunk check extended to shorts
====================================

The own trunk check (``tests/clock_trunk.tcl``) now also compares each
trunk net's wires and via shapes with the cells on the net: metal that
overlaps another pin of such a cell, or an obstruction of it outside the
net's own pin shapes, fails. A pad draws its obstruction over its own pins,
so only the part of a wire outside the pin counts. Runs of the extended
check:

.. list-table::
   :header-rows: 1

   * - Database
     - Result
   * - ``base_balw`` (the widened trunk that sign-off's ``routing`` failed
       with 2 Metal2 shorts at 1179.803 and 1180.148, 319.915 um)
     - FAIL: ``core_clk_pad Metal2 metal at (1179.775 319.830) (1180.175
       321.920) overlaps the obstruction of u_pad_core_clk outside its pin``
   * - ``base_leaf``, ``base_kit2``
     - PASS, 0 shorts on both trunk nets

The case generator drew its ``wide`` routes with a via at each pin's centre
and the pad's route through the pad on Metal1 and Metal2, so the extended
check failed it with 7 shorts. It now lands each double-cut Via1 inside one
of the pin's Metal1 shapes and leaves the pad on the pin's Metal3 shape, 1 um
out, before going down to Metal2. A new ``short`` case leaves the pad on
Metal2 as ``base_balw`` did. ``make clock-trunk-cases`` on ``base_kit2`` and
on the clock tree database of run F gave the expected result for all six
cases. The ``split`` case fails on its gap and also on a short, since the
via at the free end of one half lands on the buffer's output pin.
