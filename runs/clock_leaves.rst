========================================
Clock trunk width and early clock leaves
========================================

Both runs start from the balanced database of run F (variant ``base_balt``
in its folder, :doc:`routed_balance`), whose own checks failed on the
trunk's Metal2 width and on register skew at the slow corner.

Trunk pin access at full width
==============================

The detailed router draws a non-default-rule net at the default width where
it enters a pin: the balanced database had five Metal2 paths of 0.20 um on
the trunk, each 0.6 to 2.0 um long, at the clock pad's ``p2c`` pin and at
the pins of ``clkbuf_pad_core_clk`` and ``clkbuf_regs_0_core_clk``. In the
database they are paths with no layer rule. ``flow/scripts/trunk_widen.tcl``
decodes each trunk net's wire and writes it again with the net's own layer
rule on those paths, keeping every point, via and pin.

The first widened database (variant ``base_balw``) passed the own trunk
check and the sign-off run's ``drc`` and ``lvs``, but sign-off's ``routing``
failed::

    FAIL  routing      5 of 6 items passed, 1109 s
            fail rules/Short/Metal2: 2 in .../routing/violations.txt:
            core_clk_pad and inst:u_pad_core_clk at 1179.803 319.915 um,
            core_clk_pad and inst:u_pad_core_clk at 1180.148 319.915 um

The pad's ``p2c`` pin is 0.29 um wide on Metal2 and the pad's Metal2
obstruction covers the rest of the cell, so the widened stub, which reached
0.17 um into the pad along the pin, overlapped the obstruction. No Metal2
wire wider than the pin can reach it. The pin also has a Metal3 shape,
0.50 by 0.29 um on the pad's edge, above the end of the pad's Metal3
obstruction. ``trunk_reroute.tcl`` now places a Metal2 blockage just
outside the pad, over the pin's exit, for the time of its detailed route
(``Metal2 blocked outside u_pad_core_clk/p2c, 1179430 320000 1180520
320800``), and the router came in on the Metal3 shape, with a double-cut
Via2 down to the Metal2 trunk about 1.3 um from the pad's edge. The widened stub is now a
0.40 um Metal3 wire inside the pad's free Metal3.

The own trunk check could not see such a short at the time, since it read
widths, cuts and connection within the net; sign-off's ``routing`` check
did. The check was later extended to shorts against the cells on the trunk
and fails ``base_balw`` at this place (:doc:`kit_views`).

Early leaves delayed
====================

On the balanced database the clock figures (kit Liberty, sign-off's
extraction) read register latencies of 2.116 to 2.483 ns at the slow
corner, a skew of 0.367 ns against the specification's 0.30 ns. Of the 3,033
clock pins, 2,983 lie within 0.30 ns of each other; the rest are the
earliest, on a few dozen leaf nets of four to eight registers:

.. list-table::
   :header-rows: 1

   * - Leaf nets
     - Driver
     - Earliest latency, slow
   * - ``clknet_fall_7_split``, ``_6_split``, ``_9_split``, ``_22``
     - falling-edge inverters near the root
     - 2.116 to 2.126 ns
   * - ``clknet_fall_24``, ``_15_split``, ``_14``
     - falling-edge inverters
     - 2.162 to 2.179 ns
   * - leaves of ``u_irq_enable``, ``u_table_addr``, ``u_amp_floor``,
       ``u_pic_size``, ``u_row_offset`` (``u_spi_regs``)
     - buffers behind the register file's clock gates
     - 2.164 to 2.198 ns

The balance passes moved such drivers to other tree nets, which changes
those nets' loads and so every register below them; a third pass read
0.395 ns. ``flow/scripts/clock_leaf_delay.tcl`` leaves the tree above the
leaves alone. Each leaf whose earliest register is more than 0.285 ns before
the latest gets a buffer beside its driver: the driver keeps its input and
drives only the new buffer, which drives the leaf's registers. Each
candidate size is timed on the sign-off extraction with the leaf's
extracted wire load, and the one that lands nearest 0.03 ns inside the
window is kept, within the slew limit and the latest register less 0.03 ns.
The slow corner chooses and writes the plan; a fast-corner session reads it
back and reports hold; the slow corner makes the edit, places the buffers
with every other cell locked, and routes the 48 changed nets.

On the trunk-widened database the plan took 24 buffers (17
``sg13g2_buf_16``, 7 ``sg13g2_buf_8``) for 11 falling-edge leaves and 13
register-file leaves. Predicted and measured after routing (clock figures on
``signoff run --only parasitics`` of the result):

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - predicted
     - routed and extracted
   * - register skew, slow
     - 0.367 ns (2.116 to 2.483)
     - 0.285 ns (2.198 to 2.482)
     - 0.284 ns (2.199 to 2.482)
   * - register skew, fast
     - 0.190 ns
     - 0.158 ns
     - 0.158 ns
   * - insertion delay, slow
     - 2.483 ns
     - 2.482 ns
     - 2.482 ns
   * - worst setup, slow, kit Liberty
     - -0.062 ns
     - -0.062 ns
     -
   * - worst hold, fast, kit Liberty
     - -0.018 ns
     - -0.007 ns
     -

The prediction held because the untouched leaves keep their wires and
extraction exactly; only the delayed leaves, now well inside the window,
carry the error of the new nets.

Full sign-off of the result
===========================

After the leaf stage the trunk was routed again with the pad blockage and
widened (variant ``base_leaf``), the flow wrote the final report, GDS and
filled GDS, and ``make signoff-run signoff-checks`` ran on it. The sign-off
command (1.6d) ended with::

    SIGNOFF OPEN lbs_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record

``routing`` passed with 0 violations, 0 shorts and 0 of 35,427 nets open.
Every own check passed: scan shift, MBIST, the reset check, the floorplan
check, supply EM, the clock figures and the clock trunk.

.. list-table::
   :header-rows: 1

   * - Figure
     - balanced, trunk routed again (``base_balt``)
     - trunk widened (``base_balw``)
     - leaf stage (``base_leaf``)
   * - sign-off verdict
     - OPEN, ``electrical``
     - FAIL, ``routing`` (2 shorts at the clock pad)
     - OPEN, ``electrical``
   * - setup, ``func`` slow
     - +0.265 ns
     - +0.265 ns
     - +0.265 ns
   * - hold, fast
     - +0.016 ns
     - +0.016 ns
     - +0.028 ns
   * - clock slew, typical, worst
     - 141.0 ps
     - 141.0 ps
     - 141.0 ps
   * - register skew, slow / fast
     - 0.367 / 0.190 ns
     - 0.367 / 0.190 ns
     - 0.284 / 0.158 ns
   * - insertion delay, slow
     - 2.483 ns
     - 2.482 ns
     - 2.483 ns
   * - clock trunk (own check)
     - Metal2 at 0.20 um on both nets
     - passed
     - passed
   * - placed cells
     - 35,515
     - 35,515
     - 35,539
   * - power, typical
     - 54.40 mW
     - 54.40 mW
     - 54.56 mW
   * - IR drop, worst rail
     - 0.317%
     - 0.317%
     - 0.317%
   * - supply EM, worst
     - 42.8%
     - 42.8%
     - 42.7%

Hold at fast improved because the register-file leaves that launch the
worst hold paths (``u_spi_regs.u_amp_floor`` and ``u_lock`` into
``u_mirror_est``) now take the edge later. The new worst hold path runs from
``u_lock.q[12]`` to ``u_mirror_est.good_q[0]``.

Worst paths by mode and corner, from the sign-off run:

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup (ns)
     - Setup path
     - Hold (ns)
   * - ``func``, ``mbist``
     - slow
     - +0.265
     - ``u_interp.row1_q[6]`` to ``u_interp.light[11]``
     - +0.227
   * - ``func``, ``mbist``
     - typical
     - +2.002
     - ``u_mbist.u_lb_march.men_q`` to ``u_ram_e0.check_fall_q``
     - +0.098
   * - ``func``, ``mbist``
     - fast
     - +2.709
     - as typical
     - +0.028
   * - ``shift``
     - every corner
     - 0.000
     - ``u_drive_out.laser_fall_q`` to ``scan_lockup_0``, a lockup latch that
       borrows
     - +0.227 / +0.098 / +0.028

The worst hold path in every mode is the scan path from
``u_spi_regs.u_lock.q[12]`` to the scan input of ``u_mirror_est.good_q[0]``.

Library revisions
=================

Sign-off and the flow read the standard-cell Liberty of the flow's platform
(revision 0.1.3); the kit's own ``libs.ref`` holds revision 0.1.4, which the
clock figures and the leaf stage read. A probe of ``base_leaf`` with
sign-off's constraints and extraction in the ``func`` mode, one corner a
session, read:

.. list-table::
   :header-rows: 1

   * - Standard-cell Liberty
     - setup, slow
     - hold, fast
   * - platform, 0.1.3 (sign-off)
     - +0.265 ns
     - +0.028 ns
   * - kit, 0.1.4
     - -0.062 ns (``u_interp.row0_q[13]``, ``light[11]``)
     - -0.007 ns (``u_mirror_est.good_q[0]``)

With the newer views two setup endpoints and one hold endpoint miss by up
to 62 ps. The sign-off of record is the platform's; the chip has not been
timed to close on the kit's newer views.

Not run
=======

The fast-corner plan session reads hold with the kit's Liberty only. The
own trunk check was not extended to shorts in this run.
