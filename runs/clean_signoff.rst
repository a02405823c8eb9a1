=====================================
One make signoff of 32312e5 (run M)
=====================================

Run K built the kit-Liberty passes with the antenna margin from run J's
balanced database, so its ``base_kit2`` came from two runs of the flow
(:doc:`antenna_margin`). To show that the committed files alone give that
database and its sign-off report, we cloned commit 32312e5 into an empty
folder and ran ``make signoff`` once, on 8 threads, with an empty build
folder. For its first minutes the machine also ran the twelve bench runs
once by hand, to time them; nothing else ran beside it.

It ran to the end with make's exit status 0 and ended with::

    SIGNOFF OPEN lbs_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift-sim mbist-netlist-sim reset-x-sim clock-trunk floorplan-check antenna-strict
    own checks passed: em-supply clock-figures

Run K counted 28 passed checks. The difference is ``lock``, which found
nothing to compare the project with from the clone's folder, and so had
nothing to judge. The limits that the run read are the committed ones, and
``signoff lock`` in the working checkout passes.

Stages
======

Times are the files' own, on the clock of the machine.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
     - Minutes
   * - synthesis
     - 04:28
     - 5
   * - floorplan, placement, scan stitching
     - 04:37
     - 9
   * - clock tree
     - 04:41
     - 4
   * - global route
     - 04:48
     - 7
   * - detailed route, final report, merged GDS
     - 05:09
     - 21
   * - extraction and timing ECO (``base_eco``)
     - 05:42
     - 33
   * - two balance passes and the leaf stage (``base_bal``)
     - 06:41
     - 59
   * - kit-Liberty repair with the antenna margin, trunk, GDS and fill
       (``base_kit``)
     - 07:26
     - 45
   * - the same once more (``base_kit2``)
     - 08:00
     - 34
   * - sign-off run
     - 08:48
     - 48
   * - own checks (beside the sign-off run, then EM and clock figures on
       its extraction)
     - 08:54
     - 54

Start to end took 4 hours 31 minutes.

The same databases as run K
===========================

We wrote a DEF of ``base_kit`` and of ``base_kit2`` from both runs with
OpenROAD's ``write_def`` and compared them: each pair is byte-identical.
The final netlists of ``base_eco`` and ``base_kit2`` are byte-identical to
run K's, and the synthesized netlist differs only in the source paths of
its attributes. The filled GDS files have the same size and the same
13,276,108 records; 319 records differ, all of them the date stamps that
open the library and each cell, and none of the shapes. The SPEF files
differ only in their date line.

Results
=======

The sign-off report has every figure of run K's, with one exception: the
twelve bench runs took 37.5 s together here, against 42.2 s in run K, which
shared the machine with other work. runs/signoff.csv, which the sign-off
run rewrote with ``--record``, came out the same as the committed file, so
it is left as it stands. Each PASS line of the own checks is run K's word
for word, apart from the path of the GDS in ``antenna-strict``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``base_kit2`` of run M
   * - setup, slow corner, ``func`` and ``mbist``
     - +0.375 ns
   * - setup, ``shift``
     - 0.000 ns, on a lockup latch that borrows
   * - hold, worst (fast corner)
     - +0.055 ns
   * - register skew, slow / fast
     - 0.277 / 0.158 ns
   * - insertion delay, slow
     - 2.482 ns
   * - placed cells
     - 35,554
   * - standard-cell area
     - 557,356 um2 (1,343,581 um2 with macros)
   * - wire length
     - 1,838,681 um
   * - utilization
     - 51.0% of the core with macros; standard cells 30.2% of the core
       left by macros
   * - power, typical
     - 54.56 mW
   * - IR drop, worst rail
     - 0.317%
   * - supply EM, worst
     - 42.8% of the derated limit (VSS, Metal1)
   * - strict antenna count on the filled GDS
     - no marker in 31 categories
   * - coverage, lines / branches
     - 98.9% / 98.8%
   * - mutants, all / control
     - 28 of 30 / 18 of 20
   * - DRC, LVS
     - clean

The verdict leaves ``electrical`` open, with the figure that
signoff/pending gives: the tri-state pads ``spi_miso`` and ``tdo`` at
10.25 pF at the slow corner against the 10 pF end of their delay tables.

``make handoff`` then wrote all 13 hand-off views of this ``base_kit2`` in
60 seconds, with exit status 0.

Not done in this run: the kit's extra DRC rule groups, which the sign-off
configuration leaves out.
