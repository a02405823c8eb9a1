====
Runs
====

Every run that decided something, in order. Timing is at the slow corner
(1.08 V, 125 C) in the ``func`` mode unless a column says otherwise. Up to
the clock tree trial it is with placement parasitics and ideal clocks, and
the drive outputs, timed against a forwarded clock whose pad delay an ideal
clock leaves out, are given apart. From the scan tree on, clocks are
propagated and each corner is timed in a session of its own; the routed runs
use sign-off's extraction. Hold is the worse of the slow and fast corners.
Area is the standard-cell area that the flow reports, with macros where
stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - Core cells
     - WNS core_clk (ns)
     - TNS (ns)
     - Hold (ns)
     - GR overflow
     - DRC
     - Area (um2)
     - Record
   * - trial synthesis
     - synthesis
     - 41,339 (31,991 without buffers and ties)
     - not timed
     -
     -
     -
     -
     -
     - :doc:`trial_synthesis`
   * - first placement
     - detailed placement
     - 41,708
     - -1.69
     - -60.2 (all groups)
     - not judged
     - 0
     - not routed
     - 1,310,321 with macros
     - :doc:`first_placement`
   * - scan placement
     - detailed placement
     - 32,297
     - -0.45
     - -51.7 (all groups)
     - not judged
     - not run
     - not routed
     - 1,257,381 with macros
     - :doc:`scan_placement`
   * - path fixes
     - detailed placement
     - 32,045
     - -0.07
     - -0.25 (core_clk, 7 endpoints)
     - not judged
     - not run
     - not routed
     - 1,258,887 with macros
     - :doc:`path_fixes`
   * - clock tree
     - clock tree, stock repair
     - 33,981
     - +0.01 (propagated)
     - 0.00
     - +0.05 (fast, propagated)
     - not run
     - not routed
     - 1,317,708 with macros
     - :doc:`clock_tree_trial`
   * - scan tree ``base``
     - clock tree
     - not counted
     - 0.00 (propagated)
     - 0.00
     - +0.03
     - not run
     - not routed
     - not taken
     - :doc:`clock_tree`
   * - ``b2``
     - global route (detailed route stopped)
     - not counted
     - 0.00 after the tree, -0.009 at global route
     - 0.00
     - +0.05
     - 0
     - 3 trunk shorts
     - not taken
     - :doc:`clock_tree`
   * - ``b3``
     - routed, filled GDS, full sign-off run (stopped in DRC)
     - 34,526
     - -1.19 (sign-off)
     - -2.92 (8 endpoints)
     - -0.01 (fast)
     - 0
     - 0 (router)
     - 1,321,480 with macros
     - :doc:`first_full_pass`
   * - ``b3_eco``
     - ECO, filled GDS, full sign-off run
     - 34,550
     - -0.376 (sign-off)
     - -0.67 (3 endpoints)
     - passes
     - 0
     - 14 (fill spacing)
     - 1,321,783 with macros
     - :doc:`first_full_pass`
   * - ``base``, fitted RC
     - clean ``make finish``, then the sign-off extraction
     - 34,482
     - -0.185 (sign-off extraction, read in the ECO)
     - not taken
     - +0.034 (fast)
     - 0
     - 0 (router)
     - 1,321,810 with macros
     - :doc:`fitted_parasitics`
   * - ``base_eco``
     - ECO, filled GDS, full sign-off run of ``make signoff``
     - 34,683
     - -0.053 (sign-off)
     - -0.053 (1 endpoint)
     - +0.034 (fast)
     - 0
     - 1 (TopMetal2 fill spacing), one extra rule group unfinished
     - 1,323,790 with macros
     - :doc:`fitted_parasitics`
   * - ``base_eco`` of 13f5b2e, balanced clock tree
     - ECO, filled GDS, full sign-off run and own checks of ``make signoff``
     - 35,376 (the flow report's standard cells)
     - +0.413 (sign-off)
     - 0.00
     - +0.046 (fast)
     - 0
     - 0 (sign-off ``drc``, extra rule groups left out)
     - 1,339,902 with macros
     - :doc:`clock_balance`
   * - ``base_eco`` of cec1b12 (run F), registers onto leaves at the tree step
     - ECO, filled GDS, full sign-off run and own checks of ``make signoff``
     - 35,426 (sign-off's placed cells)
     - +0.294 (sign-off)
     - 0.00
     - +0.054 (fast)
     - 0
     - 0 (sign-off ``drc``, extra rule groups left out)
     - 1,340,499 with macros (554,274 standard cells)
     - :doc:`routed_balance`
   * - ``base_bal`` of c855e5c, clock balance on run F's ``base_eco``
     - two balance passes, filled GDS, full sign-off run and own checks
     - 35,515 (sign-off's placed cells)
     - +0.265 (sign-off)
     - 0.00
     - +0.015 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` fail on an open trunk net
     - 1,342,487 with macros (556,262 standard cells)
     - :doc:`routed_balance`
   * - balanced ``base_eco`` of run F with the trunk routed again (c855e5c, 619d3a0)
     - balance, trunk reroute, filled GDS, full sign-off run (OPEN on ``electrical`` only) and own checks
     - 35,515 (sign-off's placed cells)
     - +0.265 (sign-off)
     - 0.00
     - +0.016 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass
     - 1,342,487 with macros (556,262 standard cells)
     - :doc:`routed_balance`
   * - ``base_balw``: the balanced database with the trunk's pin-access paths widened (30f2d25)
     - report, filled GDS, full sign-off run (FAIL on ``routing``) and own checks
     - 35,515 (sign-off's placed cells)
     - +0.265 (sign-off)
     - 0.00
     - +0.016 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing``: 2 Metal2 shorts to the clock pad's obstruction
     - 1,342,487 with macros (556,262 standard cells)
     - :doc:`clock_leaves`
   * - ``base_leaf``: leaf stage, trunk routed again into the pad's Metal3 and widened (573c1a2)
     - leaf stage, trunk, filled GDS, full sign-off run (OPEN on ``electrical`` only) and own checks, all passed
     - 35,539 (sign-off's placed cells)
     - +0.265 (sign-off)
     - 0.00
     - +0.028 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass
     - 1,343,423 with macros (557,199 standard cells)
     - :doc:`clock_leaves`
   * - ``base_kit``: timing repair on the kit's Liberty, trunk routed again and widened (bd15f32)
     - eco-kit, filled GDS, full sign-off run (OPEN on ``electrical`` only) and own checks, all passed
     - 35,540 (sign-off's placed cells)
     - +0.318 (sign-off); -0.004 on the kit's views
     - 0.00
     - +0.055 (fast); +0.021 on the kit's views
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass
     - 1,343,456 with macros (557,231 standard cells)
     - :doc:`kit_views`
   * - ``base_kit2``: the kit-Liberty repair once more on ``base_kit``, trunk routed again and widened (``make eco-kit`` of 3be8319 with ``KIT_INPUT_VARIANT=base_kit``)
     - eco-kit, filled GDS, full sign-off run (OPEN on ``electrical`` only) and own checks, all passed
     - 35,540 (sign-off's placed cells)
     - +0.375 (sign-off); +0.067 on the kit's views
     - 0.00
     - +0.055 (fast); +0.021 on the kit's views
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass
     - 1,343,465 with macros (557,240 standard cells)
     - :doc:`kit_views`
   * - run I: one ``make signoff`` of 2862e7e from a clean clone, ``base_kit2``
     - synthesis to filled GDS, ECO, balance, both kit-Liberty passes, full sign-off run (OPEN on ``electrical`` only) and own checks, all passed
     - 35,541 (sign-off's placed cells)
     - +0.375 (sign-off)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass
     - 1,343,511 with macros (557,286 standard cells)
     - :doc:`clean_rebuild`
   * - run J: one ``make signoff`` on a new machine (flow of 96b1f07, bench and own checks of d896cd4), ``base_kit2``
     - synthesis to filled GDS, ECO, balance, both kit-Liberty passes, full sign-off run (OPEN on ``electrical`` only) and own checks; ``antenna-strict`` failed on two nets
     - 35,541 (sign-off's placed cells)
     - +0.375 (sign-off)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass; 20 strict antenna markers on 2 nets
     - 1,343,511 with macros (557,286 standard cells)
     - :doc:`strict_antenna`
   * - run K: ``make eco-kit`` twice from run J's ``base_bal`` with the antenna margin (flow of 63b6bb9), ``base_kit2``
     - both kit-Liberty passes with 13 margin diodes, filled GDS, full sign-off run (OPEN on ``electrical`` only) and own checks, all passed
     - 35,554 (sign-off's placed cells)
     - +0.375 (sign-off)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass; no strict antenna marker
     - 1,343,581 with macros (557,356 standard cells)
     - :doc:`antenna_margin`
   * - run M: one ``make signoff`` of 32312e5 from a clean clone, ``base_kit2``
     - synthesis to filled GDS, ECO, balance, both kit-Liberty passes with the antenna margin, full sign-off run (OPEN on ``electrical`` only) and own checks, all passed; the same DEF, netlist and GDS shapes as run K
     - 35,554 (sign-off's placed cells)
     - +0.375 (sign-off)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass; no strict antenna marker
     - 1,343,581 with macros (557,356 standard cells)
     - :doc:`clean_signoff`
   * - hand-off views of run K's ``base_kit2`` (the same DEF as run M's)
     - ``make handoff``: Liberty models written without the board driver's delay in the input arcs
     - 35,554 (unchanged)
     - not timed (views only)
     -
     -
     -
     -
     -
     - :doc:`handoff_liberty`
   * - the kit's extra DRC rule groups on run K's filled GDS of ``base_kit2`` (the shapes of run M's)
     - ``make drc-extra``: sign-off's ``drc`` alone with ``extra_rules`` on
     - 35,554 (unchanged)
     - not timed (DRC only)
     -
     -
     -
     - 0 with the extra groups (863 rules), 2 hours 35 minutes
     -
     - :doc:`drc_extra_rules`
   * - run N: full sign-off run of f96189d on run K's ``base_kit2`` (the same DEF as run M's), bench with the ``TABLE_DATA`` reset step
     - sign-off run only (OPEN on ``electrical`` only, 29 passed with ``lock``)
     - 35,554 (sign-off's placed cells)
     - +0.375 (sign-off)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass
     - 1,343,581 with macros (557,356 standard cells)
     - :doc:`bench_step_signoff`
   * - run O: full sign-off run of 19f0490 on ``base_kit2``, bench with the steps of the fourth and fifth mutant draws
     - sign-off run only (OPEN on ``electrical`` only, 29 passed)
     - 35,554 (sign-off's placed cells)
     - +0.375 (sign-off)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass
     - 1,343,581 with macros (557,356 standard cells)
     - :doc:`mutant_draws_signoff`
   * - run P: ``make signoff`` of fbbf907 in a clean clone on a replaced machine, 8 threads
     - signed-off GDS (OPEN on ``electrical`` only, 27 passed), every own check passed
     - 35,554 (sign-off's placed cells)
     - +0.375 (sign-off)
     - 0.00
     - +0.055 (fast)
     - 0
     - 0 (sign-off ``drc``); ``routing`` and ``lvs`` pass
     - 1,343,581 with macros (557,356 standard cells)
     - :doc:`new_machine_signoff`
   * - run Q: function checks of 1341e2a on run P's ``base_kit2``, bench with the steps of the sixth to eighth mutant draws
     - sign-off's function checks only
     - 35,554 (unchanged)
     - not timed (function only)
     -
     -
     -
     -
     -
     - :doc:`new_machine_signoff`
   * - run R: function checks of 75debbf on run P's ``base_kit2``, bench with the step for the thermal states after a reset in test mode
     - sign-off's function checks only
     - 35,554 (unchanged)
     - not timed (function only)
     -
     -
     -
     -
     -
     - :doc:`new_machine_signoff`
   * - the kit's extra DRC rule groups on run P's filled GDS of ``base_kit2``
     - ``make drc-extra``: sign-off's ``drc`` alone with ``extra_rules`` on
     - 35,554 (unchanged)
     - not timed (DRC only)
     -
     -
     -
     - 0 with the extra groups (863 rules), 3 hours 46 minutes beside other runs
     -
     - :doc:`drc_extra_rules`
   * - run S: function checks of 99d372a on run P's ``base_kit2``, bench with the steps of the ninth and tenth mutant draws
     - sign-off's function checks only; ``gatesim`` fails the final netlist's ``mbist`` run (a stale red code at the MBIST start)
     - 35,554 (unchanged)
     - not timed (function only)
     -
     -
     -
     -
     -
     - :doc:`new_machine_signoff`
   * - run T: ``gatesim`` of ec38901 on run P's ``base_kit2``, bench with the steps of the eleventh and twelfth mutant draws
     - ``gatesim`` only; open on the final netlist's ``mbist`` run alone, 23 of 24 items
     - 35,554 (unchanged)
     - not timed (function only)
     -
     -
     -
     -
     -
     - :doc:`new_machine_signoff`
   * - run U: ``make signoff`` of the repaired RTL (0d16767, flow from 18894f5 after two flow errors)
     - ``base_kit2`` signed: FAIL on ``clocks`` (slew 154.5 ps), open ``electrical`` (tck fanout 16, two SRAM outputs over 64 fF, the tri-state pads); clock figures 0.400 ns skew and 2.629 ns insertion at slow
     - 36,512
     - +0.353
     - 0
     - +0.056
     -
     - 0
     - 573,096
     - :doc:`rtl_repairs_signoff`
   * - run U, ``base_elec``: ``make eco-electrical`` (0b4fbcf) on run U's ``base_kit2``, then its sign-off run
     - FAIL on ``clocks`` alone (slew 154.5 ps), with ``drc`` and ``lvs`` passed in a second run on the finished GDS; ``electrical`` open on the tri-state pads only; clock figures 0.400 ns skew and 2.630 ns insertion at slow
     - 36,515
     - +0.353
     - 0
     - +0.056
     -
     - 0
     - 573,160
     - :doc:`rtl_repairs_signoff`
   * - run W: ``make signoff`` of 637a5c0 with the third balance pass, stopped in the leaf stage, then from the clock tree at b63d637 with falling-edge groups by location
     - ``base_elec`` signed: FAIL on ``clocks`` only for the closed slew row (87.0 ps), open ``electrical`` (tri-state pads); clock figures 0.358 ns skew (fail) and 2.499 ns insertion at slow
     - 36,337
     - +0.174
     - 0
     - +0.060
     -
     - 0
     - 570,540
     - :doc:`video_reset_signoff`
   * - run X: run W's second balance database, third pass of f3e5fca and 7bba95d
     - stopped after the third pass: 2.119 to 2.616 ns, 902 registers over 2.45 ns
     -
     -
     -
     -
     -
     -
     -
     - :doc:`video_reset_signoff`
   * - run Y: run W's database to its first leaf stage, then ``make signoff``'s remaining steps at a7660a1 (second leaf stage), signed again at 07d5e7c
     - ``base_elec`` signed: OPEN on ``electrical`` alone (tri-state pads), every other check passed; clock figures 0.286 ns skew and 2.498 ns insertion at slow, 0.191 ns at fast; every own check passed
     - 36,341
     - +0.174
     - 0
     - +0.060
     -
     - 0
     - 570,589
     - :doc:`video_reset_signoff`
   * - run Z: one ``make signoff`` from an empty build folder at 5854752 (pad straps 5 um from the other supply), with the own check ``wide-space`` of 23ef6ba
     - ``base_elec`` signed: OPEN on ``electrical`` alone (tri-state pads), every other check passed; runs/signoff.csv and the figures of this table as in run Y; every own check passed, ``wide-space`` with no TM2.bR marker
     - 36,341
     - +0.174
     - 0
     - +0.060
     -
     - 0
     - 570,589
     - :doc:`tm2_wide_space`
