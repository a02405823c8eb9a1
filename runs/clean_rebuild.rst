=======================
Clean rebuild (run I)
=======================

The database of record until now, ``base_kit2`` of run F, was built in
steps in one folder, with a trunk reroute between the balance passes and
the leaf stage that ``make signoff`` leaves out. To show that the committed
files alone give the signed result, we cloned commit 2862e7e into an empty
folder, pointed ``build/`` at an empty cache folder and ran ``make signoff``
once, on 8 threads, with nothing else on the machine but one CI run in its
first 15 minutes.

It ran to the end with no make error and ended with::

    SIGNOFF OPEN lbs_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift-sim mbist-netlist-sim reset-x-sim clock-trunk floorplan-check
    own checks passed: em-supply clock-figures

The open item is the one already listed, the tri-state pads ``spi_miso``
and ``tdo`` at 10.25 pF at the slow corner against the 10 pF end of their
tables.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Minutes
   * - synthesis
     - 11:49
     - 4
   * - floorplan, placement, scan stitching
     - 11:58
     - 9
   * - clock tree
     - 12:02
     - 4
   * - global route
     - 12:10
     - 8
   * - detailed route, final report, merged GDS
     - 12:37
     - 27
   * - extraction and timing ECO (``base_eco``)
     - 13:16
     - 39
   * - two balance passes and the leaf stage (``base_bal``)
     - 14:19
     - 63
   * - kit-Liberty repair, trunk, GDS and fill (``base_kit``)
     - 14:59
     - 40
   * - the same once more (``base_kit2``)
     - 15:38
     - 39
   * - sign-off run and own checks
     - 16:33
     - 55

Start to end took 4 hours 48 minutes. ``make handoff`` then wrote the 13
hand-off views in 80 seconds.

Up to the ECO the run repeats run F exactly: the routed database has
1,813,308 um of wire and 232,503 vias, and ``base_eco`` 239,477 vias, as
before. The leaf stage here started from the balance passes' own trunk and
delayed 25 leaf nets, one more than in run F, for a predicted skew of
0.277 ns from 0.366 ns::

    leaf: core_clk latency before, slow corner: 3011 register clock pins, 2.022 to 2.388 ns, skew 0.366 ns
    leaf: 25 buffers added
    leaf: core_clk latency predicted, slow corner: 3011 register clock pins, 2.111 to 2.388 ns, skew 0.277 ns

The two kit-Liberty passes made the same choices as in run F: four cells
sized and one hold buffer in the first pass (slow -0.061 to +0.051 ns
predicted, fast hold -0.007 to +0.021 ns), and ``wire12408`` to
``sg13g2_buf_8`` in the second (-0.004 to +0.067 ns predicted). The routed
result of this run was not probed on the kit's views, so those two figures
are the repair sessions' predictions.

Results
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_kit2`` of run F
     - ``base_kit2`` of run I
   * - setup, ``func`` slow
     - +0.375 ns
     - +0.375 ns (``u_interp.wv_q[4]`` to ``light[11]``)
   * - setup, ``func`` typical / fast
     - +1.539 / +1.755 ns
     - +1.539 / +1.755 ns
   * - hold, slow / typical / fast
     - +0.244 / +0.124 / +0.055 ns
     - +0.244 / +0.124 / +0.055 ns
   * - ``shift`` setup
     - 0.000 ns, lockup latch that borrows
     - 0.000 ns, the same
   * - clock slew, typical, worst
     - 141.0 ps
     - 141.0 ps
   * - register skew, slow / fast
     - 0.284 / 0.158 ns
     - 0.278 / 0.158 ns
   * - insertion delay, slow
     - 2.483 ns
     - 2.482 ns
   * - routing
     - 0 violations, 0 shorts, 0 of 35,428 nets open
     - 0 violations, 0 shorts, 0 of 35,429 nets open
   * - wire length, vias
     - 1,838,530 um
     - 1,838,577 um, 240,072 vias
   * - placed cells
     - 35,540
     - 35,541
   * - standard-cell area
     - 557,240 um2
     - 557,286 um2
   * - power, typical
     - 54.56 mW
     - 54.56 mW
   * - IR drop, worst rail
     - 0.317%
     - 0.317%
   * - supply EM, worst
     - 42.7% (VSS Metal1)
     - 42.7% (VSS Metal1)
   * - coverage, lines / branches
     - 98.9% / 98.8%
     - 98.9% / 98.8%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
     - 28 of 30 / 18 of 20
   * - DRC, LVS
     - clean
     - clean

The only differences come from the one extra leaf buffer. The clock trunk
check passed on both trunk nets, scan shift passed on all 12 chains (277 to
279 cells each, counting the lockup latch), and MBIST on the final netlist
flagged each of the 11 faulted macros alone. Run I's ``base_kit2`` is now
the database of record, and runs/signoff.csv and the layout picture come
from it.

Not done in this run: the kit's extra DRC rule groups, which the sign-off
configuration leaves out, and a probe of the routed result on the kit's
standard-cell Liberty.
