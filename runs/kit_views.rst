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
the sized cells and the trunk were routed again afterwards. A second slow
session on this database was not run.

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
