=============
Clock balance
=============

The sign-off runs of ``base_eco`` and ``c1_eco`` failed the ``clocks``
check on two counts, and the project's clock-figures check on register skew
and insertion delay. This round changed only ``cts_post.tcl``, which runs on
the built tree, and the RTL of ``predist`` for the ``rtl`` check.

Causes
======

We read the late latency of every ``core_clk`` register at the slow corner
from the routed ``c1_eco`` database with sign-off's extraction, and sorted
the registers by what drives their clock pin:

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Latency (ns)
   * - on leaves of the register tree
     - 2,257
     - 1.887 to 2.189
   * - behind a clock gate
     - 519
     - 1.509 to 1.967
   * - falling-edge, behind an inverter on a leaf
     - 209
     - 2.612 to 2.912
   * - on upper nets of the register tree
     - 26
     - 1.771 to 1.990

The tree builder hangs the clock gates on the short tree that it keeps for
macros, so gated registers take the edge about 0.4 ns before the leaf
registers. The clock input pad falls in 0.66 ns and rises in 0.13 ns at the
slow corner, so every falling-edge register takes its edge about 0.7 ns
after the leaf registers. The 17 falling-edge drive registers are port
registers, which made the port skew (0.80 ns against 0.5). A few registers
and most lockup latches sat on upper tree nets, whose far ends had up to
233 ps of clock slew at the typical corner (limit 150).

Changes
=======

* Registers on upper tree nets go onto the nearest leaf of their tree with
  room under the fanout limit of 8. Each lockup latch goes beside the flop
  that takes its output, on that flop's leaf.
* Each clock gate's clock pin moves to the register-tree net whose arrival
  brings the mean latency of its registers nearest the leaf registers' mean.
* The falling-edge registers get new ``sg13g2_inv_8`` clock inverters, one for
  each group of up to eight, each fed from the register-tree net whose
  falling arrival brings the group nearest that mean. The old inverters, and
  tree buffers left without a load, are removed.
* Two further rounds repeat the choice with fresh parasitics, since the moved
  pins slow the nets that take them.

The nets are chosen with placement parasitics at the slow corner, and 0.04 ns
is counted for every 100 um between a pin and the net's driver.

Results at the tree
===================

Latency at the slow corner with placement parasitics after ``cts_post.tcl``.
The first two columns use the placement of the earlier clean run (old RTL);
"before" there already has the registers moved onto leaves and the
falling-edge drive registers fed from a level-3 net, the first version of
this change. The last column is the tree step of the ``make signoff`` run
below, on the new RTL.

.. list-table::
   :header-rows: 1

   * - Registers
     - Before (ns)
     - After (ns)
     - New RTL (ns)
   * - leaves
     - 2.033 to 2.195
     - 2.197 to 2.454
     - 2.084 to 2.360
   * - gated
     - 1.668 to 2.070
     - 2.022 to 2.501
     - 2.213 to 2.385
   * - falling-edge
     - 2.252 to 2.853
     - 2.108 to 2.484
     - 2.196 to 2.437
   * - skew over all
     - 1.185
     - 0.479
     - 0.353

With ``sg13g2_inv_4`` in place of ``sg13g2_inv_8`` the falling-edge
registers' clock slew reached 184 ps at the typical corner with placement
parasitics. With ``sg13g2_inv_8`` no clock pin was over 120 ps there, and
the lockup latches, at 200 to 208 ps before, were at 32 to 41 ps.

The moves leave one buffer of the gates' own tree without a load once the
last gate on it moves in a later round (``clkbuf_leaf_1_core_clk_in`` in
the first trial); it costs only its power.

Sign-off run
============

``make signoff`` ran from a clean clone of commit 13f5b2e, which holds this
change: synthesis to the routed ``base``, the ECO to ``base_eco``, the
filled GDS and the full sign-off run. The ECO left setup and hold met in
every mode and corner, and the port skew check, failed before, passed.

.. list-table::
   :header-rows: 1

   * - Figure (slow corner unless noted)
     - ``c1_eco``
     - ``base_eco`` of 13f5b2e
     - Limit
   * - register skew, slow
     - 1.403 ns
     - 0.535 ns
     - 0.30 ns
   * - register skew, fast
     - 0.660 ns
     - 0.255 ns
     - 0.30 ns
   * - insertion delay
     - 2.932 ns
     - 2.465 ns
     - 2.5 ns
   * - port registers over the port skew bar
     - 16 of 46
     - none
     - 0.5 ns
   * - clock pins over 150 ps slew, typical
     - 7
     - 27 (worst 201.7 ps)
     - 150 ps

Skew and insertion delay are from ``make clock-figures`` on the final
database with sign-off's SPEF, the rest from sign-off's ``clocks`` check.

With sign-off's extraction the groups read as follows at the slow corner.
These ranges come from a probe that times the flow's constraints, so they
differ from the check's figures by up to 0.03 ns.

.. list-table::
   :header-rows: 1

   * - Registers
     - Count
     - Latency (ns)
   * - on leaves of the register tree
     - 2,283
     - 1.900 to 2.385
   * - behind a clock gate
     - 519
     - 2.040 to 2.266
   * - falling-edge, behind the new inverters
     - 209
     - 2.054 to 2.431

The gated and falling-edge groups now sit inside the leaves' range. What is
left is the spread of the leaves themselves, 0.49 ns once routed against
0.28 ns with placement parasitics: the tree builder balances its leaves on
its own estimate, and the routed wires and the ECO's buffers move them
apart. The earliest registers are in the scan mapper's CORDIC (1.90 ns), the
latest leaves near the line-buffer macros (2.39 ns).

Worst paths
===========

The sign-off run's worst path of each kind, by mode and corner. The ``mbist``
mode gives the same paths as ``func``.

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - Setup (ns)
     - Setup path
     - Hold (ns)
     - Hold path
   * - func, slow
     - +0.413
     - ``u_ram_o3`` macro ``A_DOUT[21]`` to ``u_ram_o3.dout[21]``
     - +0.254
     - ``u_mirror_est.evt_amp_low`` to ``amp_ok`` (scan input)
   * - func, typical
     - +1.987
     - ``u_scan_mapper.rd_en`` to ``u_ram_o3.addr_fall_q[4]``
     - +0.128
     - ``u_lb_writer.period_count_q[9]`` to ``u_mirror_est.integ_q[29]`` (scan input)
   * - func, fast
     - +2.716
     - as typical
     - +0.046
     - ``u_spi_regs.u_amp_floor.q[5]`` to ``u_mirror_est.amp[1]`` (scan input)
   * - shift, every corner
     - 0.000
     - ``u_drive_out.laser_fall_q`` to ``scan_lockup_0``, a lockup latch that borrows 1.67 ns
     - +0.254, +0.128, +0.046
     - as ``func``

Sign-off's record of the run is in runs/signoff.csv: 53.89 mW at the typical
corner on the ``workload`` run, 1.829 m of signal wire, 28,721 cells
synthesized (buffers and ties aside), IR drop 0.31% on VDD and 0.24% on VSS
against 1.6%.

Clock slew
==========

Every one of the 27 clock pins over 150 ps is a falling-edge register of an
SRAM's inputs behind one of the new inverters. The registers of one tree
net were sorted by x and taken eight at a time, and along a macro's pin edge
they stand in a column, so most inverter nets ran 330 to 620 um in y
(``clknet_fall_7``, with the worst pin, has eight registers over 329 um, and
``clknet_fall_12`` eight registers over 620 um, with five antenna diodes that
the router added for its length).

The inverters' inputs add to it. Each inverter stands at its group's centre
and takes its input from a level-2 or level-3 tree net whose driver stands
65 to 925 um away (median 375 um), so those upper nets carry long
branches. At the typical corner the inverters' input slew reached 274 ps
(``clkinv_fall_18``, 799 um from its driver), and their outputs 177 ps at
the pin. The same long branches load the upper nets that feed the leaves.

We tried splitting each tree net's group across its longer side until every
chunk had at most eight registers within a box of given width plus height,
and judged it at the tree step on the same placement (slow corner, placement
parasitics):

.. list-table::
   :header-rows: 1

   * - Grouping
     - Inverters
     - Worst register clock slew
     - Register skew
   * - by x, eight at a time (the run above)
     - 28
     - 181 ps
     - 0.353 ns
   * - compact, 200 um
     - 67
     - 90 ps
     - 0.592 ns
   * - compact, 60 um
     - 94
     - 90 ps
     - 0.562 ns

The slew was cured, but each inverter's input is one more load on an upper
tree net, and with two to three times as many inverters those nets slowed
and the leaf spread grew (leaves 2.056 to 2.476 ns at 200 um). The change
was not kept. The next try will put the inverters of one tree net behind a
buffer of their own near them, so that the tree sees a single load and no
long branch.

Registers above the leaf clusters
=================================

Of the early registers, 34 hang on the register tree's last level above the
leaf clusters (nets ``clknet_7_*__leaf_core_clk_in_regs``), one buffer short
of the leaves. Routed, they took their edge at 1.900 to 2.117 ns against the
leaves' 2.017 to 2.385 ns, a mean 0.14 ns earlier. The pass that moves
registers from upper nets onto leaves matched only nets whose driver is
named ``clkbuf_N_M_0_*`` and missed these drivers (``clkbuf_N_M__f_*``). It
now takes both in the register tree. The gated trees are left as they are,
since there the ``__f`` nets are the leaves.

At the tree step on the same placement (slow corner, placement parasitics):

.. list-table::
   :header-rows: 1

   * - Tree step
     - Registers moved
     - Leaves (ns)
     - Register skew
     - Worst register clock slew
   * - as in the run above
     - 6
     - 2.084 to 2.360
     - 0.353 ns
     - 181 ps
   * - with the ``__f`` nets
     - 40
     - 2.211 to 2.336
     - 0.228 ns
     - 189 ps
   * - as well, falling-edge groups sorted along their longer side
     - 40
     - 2.198 to 2.375
     - 0.287 ns
     - 176 ps

The second row is the flow of commit cec1b12. Sorting along the longer
side left an 805 um group, since many groups are spread in both directions,
and was not kept.

Routed with the new pass
========================

Commit cec1b12 was taken from the tree step through detailed routing, with
synthesis, floorplan and placement copied from the ``make signoff`` run
above (their inputs did not change). Read with sign-off's extraction of the
routed ``base``, before the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - 13f5b2e
     - cec1b12
   * - register latency, slow
     - 2.064 to 2.632 ns
     - 2.231 to 2.602 ns
   * - register skew, slow
     - 0.568 ns
     - 0.371 ns
   * - register skew, fast
     - 0.283 ns
     - 0.222 ns
   * - register clock pins over 150 ps, typical (probe)
     - not taken
     - 52, worst 217 ps

A second routed run tried the falling-edge groups again on top of
cec1b12, from a working copy that was not committed: each tree net's
registers were halved across their longer side into chunks of at most eight
within 200 um, each with an ``sg13g2_inv_8`` at its centre, and up to six
chunks of a tree net shared one ``sg13g2_buf_8`` at their centre, which the
retune rounds moved like a clock gate. At the tree step it gave 67
inverters behind 12 buffers, register skew 0.313 ns and worst register clock
slew 71 ps (slow, placement parasitics). Routed, before the ECO:

.. list-table::
   :header-rows: 1

   * - Figure
     - cec1b12
     - shared buffers
   * - register skew, slow
     - 0.371 ns
     - 0.513 ns
   * - register skew, fast
     - 0.222 ns
     - 0.284 ns
   * - register clock pins over 150 ps, typical (probe)
     - 52, worst 217 ps
     - none, worst 147 ps (a macro clock pin)

The shared buffers cure the clock slew but cost 0.14 ns of skew, so neither
closes both. At the tree step the falling-edge registers already spread
from 2.104 to 2.417 ns, since the retune moves all chunks behind one buffer
together. The next step is to keep the shared buffers and balance the chunks
behind each buffer against each other.

The skew figures come from ``tests/clock_figures.tcl`` on the routed
database and the ECO's extraction, so they are pre-ECO figures. The slew
counts come from a probe that reads every register clock pin's slew at the
typical corner with the same extraction. The ECO of
13f5b2e took its skew from 0.568 to 0.535 ns.

Open
====

* Register skew at the slow corner, 0.535 ns against 0.30 ns. The leaves
  need balancing on the routed chip's own parasitics, which the tree
  builder does not do.
* Clock slew at 27 falling-edge register pins at the typical corner, worst
  201.7 ps against 150 ps, from the long inverter nets above.
