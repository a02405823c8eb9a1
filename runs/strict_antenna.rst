=====================================================
Rebuild on a new machine and strict antennas (run J)
=====================================================

The build folder of run I did not survive the move to a new machine, so we
ran ``make signoff`` once more into an empty cache folder, on 8 threads. The
flow ran from the sources of commit 96b1f07. While it ran, the bench gained
the steps for the second and third mutant draws (doc/verification.rst,
Surviving mutants)
and ``make signoff`` gained the own check ``antenna-strict``; neither touches
the RTL, the constraints or the flow, and the sign-off run and own checks at
the end read them from commit d896cd4.

The sign-off verdict was the same as run I's::

    SIGNOFF OPEN lbs_chip (not signed off): 28 passed; open: electrical;
    not applicable: frozen, rebuilt, levels, faults, record
    own checks failed: antenna-strict
    own checks passed: em-supply clock-figures

The layout is run I's to the micrometre: 35,541 placed cells, 1,838,577 um
of wire and 240,072 vias, setup +0.375 ns at slow and hold +0.055 ns at
fast, and ``--record`` rewrote runs/signoff.csv with no change. ``lock``
now passes, since the locked files were there to compare. ``gatesim``
passed all 24 items with the new bench steps on both netlists, and the
mutant check of the default draw caught 28 of 30 and 18 of 20 again.
The bench runs took 43.4 s together, above the 40 s that the command
advises, on a machine that also ran a CI job.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Minutes
   * - synthesis
     - 18:10
     - 5
   * - floorplan, placement, scan stitching
     - 18:18
     - 8
   * - clock tree
     - 18:23
     - 5
   * - global route
     - 18:29
     - 6
   * - detailed route, final report, merged GDS
     - 18:54
     - 25
   * - extraction and timing ECO (``base_eco``)
     - 19:23
     - 29
   * - two balance passes and the leaf stage (``base_bal``)
     - 20:14
     - 51
   * - kit-Liberty repair, trunk, GDS and fill (``base_kit``)
     - 20:48
     - 34
   * - the same once more (``base_kit2``)
     - 21:24
     - 36
   * - sign-off run and own checks
     - 22:23
     - 59

Start to end took 4 hours 18 minutes.

Strict antennas
===============

Sign-off's ``antenna`` check runs check_antennas, which notes that it
cannot judge the inputs of the pads and bond pads, whose LEF has no gate
area::

    PASS  antenna      1 of 1 items passed, 245 s
        note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of
        bondpad_70x70, sg13g2_IOPadOut16mA, sg13g2_IOPadOut30mA, sg13g2_IOPadTriOut16mA

The kit's KLayout antenna deck reads the GDS, but it decides once, on the
finished net, whether a gate has a diode, and holds a net with any diffusion
on it to the ratio with a diode (20,000). ``make antenna-strict`` runs a copy
of that deck in which each layer counts only while the net, as far as it is
built up to that layer, reaches no diffusion, against the ratios without a
diode (200 for metal, 20 for vias). Its cases fail a gate on a 400 um Metal2
line and one whose diode only Metal3 joins, which the kit's deck passes.

On the merged GDS of ``base`` (before the ECO stages) it found no marker in
22 minutes on 4 threads, over 57.9 million polygons. On the filled GDS of
``base_kit2`` it found two nets, each with two gate shapes::

    Ant.b_Metal3: 4 markers, first at polygon: (652.01,1478.7;652.01,1479.7;652.14,1479.7;652.14,1478.7)
    ...
    FAIL antenna_strict: 20 markers in 5 categories of .../base_kit2/6_final_filled.gds (lbs_chip)

.. list-table::
   :header-rows: 1

   * - Gate
     - Metal1 to Metal2
     - Metal3
     - Cumulative
   * - D of ``u_core.u_line_buffer.u_ram_e0.wen_fall_q`` (``net12702``), at 652.0, 1478.7 um
     - 3.5
     - 196.8
     - 200.2
   * - an input of macro ``u_core.u_line_buffer.u_ram_o1``, at 1110.4, 921.3 um, below its pins ``A_MEN`` and ``A_ADDR[0..1]``
     - 50.0
     - 172.4
     - 222.4

Each net first reaches a diffusion on Metal4, so its Metal3 is unprotected
while it is etched; the later layers add nothing. The nets were rerouted by
the ECO stages, whose repair counts by the LEF's gate areas and passed them.
For ``net12702``, check_antennas -verbose on ``base_kit2`` reads a
cumulative ratio of 199.27 on Metal3 against 200, since it leaves out the
cell's own Metal1 (0.95 in the deck), so the flow's repair rounds saw no
violation. Of the 129 input nets of macro ``u_ram_o1``, check_antennas
reads the highest cumulative ratio, 178.4, on ``A_BIST_ADDR[1]``
(``net10278``); which of them holds the marked gate was not settled. The
two nets stand in signoff/pending as ``antenna-strict``.

The fix cannot be a detailed route on ``base_kit2`` itself, because the
router takes the widened trunk paths for violations and routes the trunk
again (see the eco-kit stage in the Makefile). It belongs in the kit-Liberty
pass, ahead of the trunk reroute: an ``sg13g2_antennanp`` beside each gate
that the strict check names, or a repair that counts the cell's own Metal1
and leaves a margin under 200, then the two passes, the GDS and the
sign-off run again. None of this was run in run J.

Run K (:doc:`antenna_margin`) then added the repair to the kit-Liberty pass
and the trunk reroute, and ``antenna-strict`` passed.
