==========================================
The kit's extra DRC rules on the final GDS
==========================================

The sign-off configuration runs the kit's main DRC deck with density and
leaves out the extra rule groups (``sg13g2_maximal``), as a release run
does for a design of over 10,000 cells. On earlier GDS files of this chip
five of the six groups had run to the end with no marker, and the group of
front-end rules had run over three hours single-threaded without a result
and was stopped. No GDS of the finished chip had been through them.

Run
===

``make drc-extra`` runs sign-off's ``drc`` check alone on a copy of the
configuration in which ``extra_rules`` is true (the copy is written into
``build/drc_extra`` at run time and differs in that one line). With 12
cores the command cuts the extra deck into six groups and runs them beside
the main deck's parts, four at a time. We ran it on the filled GDS of
``base_kit2`` that run K made in this workspace, whose shapes run M made
again from a clean clone (:doc:`clean_signoff`). The sign-off command
(1.6d) took 9291 s (2 hours 35 minutes)::

    PASS  drc          3 of 3 items passed, 9291 s
            note: not counted: 996 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck item read ``ran 863 KLayout rules, density``, against 591 in
the sign-off run without the extra groups, and ``drc_violations`` was 0.
The ``Pad.fR`` markers are the ones that sign-off notes and leaves out in
every run, where the kit's bond pad meets its I/O cell.

.. list-table:: The extra groups
   :header-rows: 1

   * - Group
     - Rules
     - Time (s)
     - Markers
   * - front end and the rest (well, active, gate, implant, contact, Metal1)
     - 194
     - 8898
     - 0
   * - ``LU.a``
     - 1
     - 736
     - 0
   * - ``LU.d``
     - 1
     - 626
     - 0
   * - ``LU.d1``
     - 1
     - 538
     - 0
   * - ``LU.c``, ``LU.c1``
     - 2
     - 8651
     - 0
   * - metal, via and slot rules
     - 93
     - 397
     - 0

The two long groups each ran on one core from start to end, so the run
takes about as long as the slower of them. It is not part of ``make
signoff``, which would take about two hours longer with it. It was run
once, on this GDS, and has to be run again on a new one.

Run on run P's GDS
==================

``make drc-extra`` ran again on the filled GDS of ``base_kit2`` that run P
made on the replaced machine (:doc:`new_machine_signoff`), in run P's clone
of commit fbbf907 with sign-off command 1.6d. Its first half shared the
machine with mutant draws and the function checks of runs R and S, so the
two long groups took about 40% longer than before. It took 13,539 s in all
(3 hours 46 minutes)::

    PASS  drc          3 of 3 items passed, 13539 s
            note: not counted: 996 markers inside black boxes, where a bond pad meets its I/O cell (Pad.fR_M2, Pad.fR_M3, Pad.fR_M4, Pad.fR_M5, Pad.fR_TM1, Pad.fR_TM2)

The deck item read ``ran 863 KLayout rules, density`` and
``drc_violations`` was 0, with no shape missing from the GDS.

.. list-table:: The extra groups on run P's GDS
   :header-rows: 1

   * - Group
     - Rules
     - Time (s)
     - Markers
   * - front end and the rest
     - 194
     - 13,132
     - 0
   * - ``LU.a``
     - 1
     - 1,080
     - 0
   * - ``LU.d``
     - 1
     - 886
     - 0
   * - ``LU.d1``
     - 1
     - 896
     - 0
   * - ``LU.c``, ``LU.c1``
     - 2
     - 12,092
     - 0
   * - metal, via and slot rules
     - 93
     - 642
     - 0

