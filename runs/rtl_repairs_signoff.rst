====================================
RTL repairs and a new layout (run U)
====================================

Five defects of the RTL were found at the pins or by reading the RTL against
the specification after run P. All five were mended in one RTL change
(commit 0d16767), and the chip was laid out again from the sources in run U.

Repairs
=======

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - Defect
     - Cause
     - Repair and test
   * - The last lit sample before an MBIST start showed a stale red code
       at some start timings
     - ``mbist`` waited two lead cycles. The last sample that passed its lag
       check reads table r up to seven edges after the controller goes
       active, and table r's ``A_BIST_EN`` reached its macro at the sixth
     - five lead cycles, so the enable reaches the macro at the ninth.
       ``make mbist-start-timing`` (moves 0 to 7, now from Run-Test/Idle so
       that all three drive phases are met) fails at 3, 4 and 6 before and
       passes after; the ``mbist`` run of ``gatesim`` on the final netlist
       failed in run S and passes in run U
   * - With several lines of vertical sync and back porch the laser never
       lit (``STATUS`` 0x9B, lag lost at the top of every frame)
     - the ramp started at -2.5 rows at the ``vid_vsync`` rise, so it stood
       at ``N - 2.5`` when line 0 started after ``N`` line periods
     - the frame marker holds the ramp at -2.5 rows and the frame's first
       line marker sets -1.5 rows. The ``video`` step with 3 lines of sync
       and 4, 8 and 12 of back porch lit 0 samples in every row before and
       passes after
   * - The first frame after a reset could stay dark with ``lag_valid`` clear
       and nothing flagged
     - the ramp left reset at 0 rows, inside the picture, so a sample judged
       in the cycle of the first frame marker failed the lag and beat the
       marker's set, while lag lost needs a set ``lag_valid``
     - the ramp leaves reset held at -2.5 rows. The ``resets`` step with the
       first frame marker at three consecutive core phases read ``STATUS``
       0x9B with no flag and 0 of 39 samples lit at one phase before, and
       passes after
   * - A reset inside the write window of a table macro could corrupt a word
     - every macro input was launched from a falling-edge flop with an
       asynchronous clear from the core reset
     - the launch flops reset synchronously at the falling edge. The own
       check ``make macro-inputs`` failed 909 of 909 macro input pins (181
       launch flops with ``RESET_B`` on ``rst_core_n``) on the synthesized
       netlist before, and passes the synthesized and final netlists after
   * - ``BIST_STATUS`` hid every fail flag until done, and for good after a
       stop
     - the capture gated the flags with the synchronized ``done``
     - each flag crosses to ``tck`` on its own two-flop synchronizer, and the
       crossing entry says so. The ``mbist`` steps that fault e0 read
       ``BIST_STATUS`` 0001 while running and 0000 after each stop before,
       and 0405 and 0404 after

Run U
=====

Run U is one ``make signoff`` in a clean clone with an empty build folder,
on 8 threads, beside mutant draws and a CI run for part of the time. It
started at commit 0d16767 and stopped twice on flow errors, each mended by
a flow change and resumed from the stage that stopped:

* The second clock balance pass stopped with DRT-0206 on ``core_clk_in``.
  The incremental detailed route had taken up part of the clock trunk of its
  own accord and left the root buffer's input unvisited. The kit-Liberty
  stage already releases both trunk nets and routes them from scratch with
  Metal2 blocked outside the clock pad. Commit 859cd95 does the same in the
  balance passes and the leaf stage, and the run went on from the first
  balance pass.
* The kit-Liberty stage stopped in the antenna margin reader on ``Required
  ratio: 200.00 (Cumulative area) (VIOLATED)``, a net left over its ratio
  after the repair, in a form the reader did not know. Commit 18894f5 reads
  the mark, with a case for it and for an unknown mark, and the run went on
  from the kit-Liberty stage. In its first pass the margin then put
  diodes beside two gates of the estimator, at 190.8 and 201.5 of 200 on
  Metal2, and a second one beside the first at 194.9.

The sources of synthesis to the timing ECO are the same at 0d16767 and at
18894f5, so the result is what ``make signoff`` at 18894f5 gives. The
sign-off run and the own checks ran at 18894f5, with the bench of the
repairs.

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - synthesis
     - 20:50
   * - placement and scan stitching
     - 20:54
   * - clock tree
     - 20:58
   * - global route
     - 21:02
   * - detailed route, merged GDS (``base``)
     - 21:15
   * - timing ECO (``base_eco``)
     - 21:35
   * - balance passes and leaf stage (``base_bal``), after the restart
     - 22:58
   * - kit-Liberty repair, trunk, GDS and fill (``base_kit``), after the
       restart
     - 00:20
   * - the same once more (``base_kit2``)
     - 01:07
   * - sign-off run
     - 01:38
   * - own checks
     - 01:38

The sign-off run of ``base_kit2`` ended with::

    SIGNOFF FAIL lbs_chip (not signed off): 25 passed; failed: gatesim, clocks; open: electrical

``gatesim`` passed all 24 items, the ``mbist`` run on the final netlist from
all four starting states included, and failed only because its pending row
had nothing left to fail (the row is now closed). ``make mbist-start-timing``
passed at every start timing, and the own checks beside the run passed,
``macro-inputs`` on the final netlist among them (909 pins, 181 launch
registers). Three limits are missed:

.. list-table::
   :header-rows: 1

   * - Check
     - Run P
     - Run U
   * - ``clocks``: clock slew at typical, at most 150 ps
     - 141.0 ps
     - 154.5 ps at ``u_lut_b.addr_fall_q[0]``, 2 of 3432 pins over
   * - ``make clock-figures``: register skew at slow, at most 0.30 ns
     - 0.277 ns
     - 0.400 ns (0.287 ns at fast)
   * - ``make clock-figures``: insertion delay at slow, at most 2.5 ns
     - 2.482 ns
     - 2.629 ns
   * - ``electrical``: fanout at most 8, capacitance within Liberty
     - only the tri-state pads open
     - also ``clkbuf_0_tck_in`` driving 16 fan buffers, and two SRAM
       outputs over 64 fF (o3 ``A_DOUT[19]`` 74.5 fF, table b
       ``A_DOUT[13]`` 67.2 fF at slow)

Everything else passed: setup in every mode and corner (+0.353 ns at the
slow corner in ``func``), hold (+0.056 ns at fast), DRC, LVS, IR drop
(0.28%), supply EM (45.9% of the derated limit, VDD Metal1), 57.88 mW on
the workload, 36,512 placed cells and 51.6% utilization, and scan chains of
277 to 279 cells.

The clock tree of the new netlist came out wider at the slow corner than
run P's, and the balance passes did not bring it back under 0.30 ns. Its
cause has not been traced yet, and the clock misses need clock work and a
new layout run. One finding: the worst slew pin, the clock pin of
``u_lut_b.addr_fall_q[0]``, is on ``clknet_fall_2_split``, whose driver
``clkinv_fall_2_split`` (an ``sg13g2_inv_8`` that the balance passes split
off) stands at y = 1527 um while its four sinks spread from y = 1228 to
1599 um, so about 300 um of wire hangs on one inverter.

For the electrical misses, the stage ``make eco-electrical`` (commit 0b4fbcf, now part of ``make signoff``)
clones every buffer over the fanout limit and puts a buffer at each SRAM
output over its limit, into the variant ``base_elec``. On run U's database
it cloned ``clkbuf_0_tck_in`` (8 of 16 loads) and buffered both outputs,
with no antenna repair needed.

Sign-off of ``base_elec``
=========================

The sign-off run and own checks of ``base_elec`` (``make signoff-run
signoff-checks-beside signoff-checks-after FLOW_VARIANT=base_elec`` at
commit 976b702) were started a minute before the stage had written its
filled GDS, so ``drc`` and ``lvs`` stopped on the missing file, and were run
again alone on the finished GDS (``signoff run --only drc,lvs -D
variant=base_elec``), where both passed. The two runs gave::

    SIGNOFF FAIL lbs_chip (not signed off): 24 passed; failed: drc, lvs, clocks; open: electrical
    PASS  drc          3 of 3 items passed, 900 s
    PASS  lvs          25 of 25 items passed, 1085 s

``electrical`` is open only on the tri-state pads: the fanout of 16 and the
two SRAM outputs are gone. Setup stays at +0.353 ns at slow in ``func`` with
the two output buffers, hold at +0.056 ns, 36,515 placed cells, 57.88 mW,
IR drop 0.28% and supply EM 45.9%. ``gatesim`` passes all 24 items, and
every own check but ``clock-figures`` passes (``macro-inputs``: 909 pins,
181 launch registers). The clock misses are those of ``base_kit2``: clock
slew 154.5 ps on two pins at typical, and at slow a register skew of 0.400 ns
and an insertion delay of 2.630 ns.
