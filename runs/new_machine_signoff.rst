==========================================
make signoff on a replaced machine (run P)
==========================================

The build machine was replaced, and the build folder started empty. Run P
is one ``make signoff`` of commit fbbf907 in a clean clone, on 8 threads,
with sign-off 1.6d. The machine ran mutant draws and bench work beside it
for most of the time, up to a load of 23 on 15 cores, so its stage times
are longer than run M's and say little about the flow itself.

It ended with make's exit status 0::

    SIGNOFF OPEN lbs_chip (not signed off): 27 passed; open: electrical;
    not applicable: lock, frozen, rebuilt, levels, faults, record
    own checks passed: scan-shift-sim mbist-netlist-sim reset-x-sim clock-trunk floorplan-check antenna-strict
    own checks passed: em-supply clock-figures

As in run M, ``lock`` had nothing to compare from the clone's folder.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Finished
   * - synthesis
     - 19:38
   * - placement and scan stitching
     - 19:47
   * - clock tree
     - 19:51
   * - global route
     - 19:58
   * - detailed route, merged GDS (``base``)
     - 20:22
   * - timing ECO (``base_eco``)
     - 20:59
   * - balance passes and leaf stage (``base_bal``)
     - 21:53
   * - kit-Liberty repair, trunk, GDS and fill (``base_kit``)
     - 22:48
   * - the same once more (``base_kit2``)
     - 23:29
   * - sign-off run
     - 00:25
   * - own checks
     - 00:36

Start to end took 5 hours 3 minutes, against 4 hours 31 minutes for run M
on a machine with nothing else running.

Results
=======

The sign-off run rewrote runs/signoff.csv with ``--record``, and the file
came out byte for byte the same as the committed one, which holds run M's
figures. Every figure below is therefore run M's, now seen on a second
machine:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Run P
   * - setup, ``func`` and ``mbist`` at slow
     - +0.375 ns
     - +0.375 ns
   * - setup, ``shift``
     - 0.000 ns
     - 0.000 ns
   * - hold, fast
     - +0.055 ns
     - +0.055 ns
   * - register skew, slow / fast
     - 0.277 / 0.158 ns
     - 0.277 / 0.158 ns
   * - insertion delay, slow
     - 2.482 ns
     - 2.482 ns
   * - placed cells
     - 35,554
     - 35,554
   * - wire length
     - 1,838,681 um
     - 1,838,681 um
   * - power, typical
     - 54.56 mW
     - 54.56 mW
   * - IR drop, worst rail
     - 0.317%
     - 0.317%
   * - supply EM, worst
     - 42.8% (VSS, Metal1)
     - 42.8% (VSS, Metal1)
   * - DRC, LVS
     - clean
     - clean

``electrical`` stays open with the same figure: ``spi_miso`` and ``tdo``
at 10.25 pF at the slow corner against the 10 pF end of the tri-state
pads' delay tables. ``make handoff`` then wrote every hand-off view in
1 minute 39 seconds with exit status 0.

Bench of commit 1341e2a on this database
========================================

The bench gained steps from three more mutant draws after fbbf907
(doc/verification.rst). Run Q ran the function checks of commit 1341e2a
on run P's ``base_kit2`` (``signoff run --only
lock,design,bench,coverage,gatesim,mutants -D variant=base_kit2 -j 8``)::

    PASS  design       14 of 14 items passed, 5 s
    PASS  bench        17 of 17 items passed, 96 s
    PASS  coverage     3 of 3 items passed, 143 s
    PASS  gatesim      24 of 24 items passed, 424 s
    PASS  mutants      2 of 2 items passed, 745 s
    SIGNOFF PARTIAL lbs_chip (not signed off): 5 passed; not applicable: lock

Coverage stayed at 98.9% of lines and 98.8% of branches, and the default
draw at 28 of 30 and 18 of 20 with the four survivors argued before. The
new steps pass on the synthesized and the final netlist from all four
starting states, among them the second MBIST run with faults, whose scan
windows shift the real chains there. The twelve RTL runs took 58 s
together, beside run P's own checks.

Bench of commit 75debbf on this database
========================================

Commit 75debbf added the step for the thermal states after a reset in test
mode to ``thermal``. Run R ran the same function checks of that commit on
run P's ``base_kit2``, at ``-j 6`` beside two mutant draws and a DRC run::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 140 s
    PASS  coverage     3 of 3 items passed, 149 s
    PASS  gatesim      24 of 24 items passed, 655 s
    PASS  mutants      2 of 2 items passed, 1037 s
    SIGNOFF PARTIAL lbs_chip (not signed off): 5 passed; not applicable: lock

Coverage stayed at 1304 of 1319 lines (98.9%) and 590 of 597 branches
(98.8%), and the default draw at 28 of 30 and 18 of 20 with survivors 4,
30, and control mutants 90 and 98, as before. The new step passes on the
synthesized and the final netlist. The twelve RTL runs took 56 s together.

Bench of commit 99d372a on this database
========================================

Commit 99d372a added the steps of the ninth and tenth mutant draws, among
them one in ``mbist`` that compares every lit sample in flight at the start
of the clean MBIST run with the model (doc/verification.rst, Ninth and tenth
draws). Run S ran the function checks of that commit on run P's
``base_kit2`` at ``-j 4``, beside two mutant draws::

    PASS  design       14 of 14 items passed, 3 s
    PASS  bench        17 of 17 items passed, 262 s
    PASS  coverage     3 of 3 items passed, 276 s
    FAIL  gatesim      23 of 24 items passed, 911 s
            fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist: 1 errors,
            after: ERROR 1968.096 us MBIST: sample 2877 lit at the MBIST start: got 47d481d0, expected 471481d0
    PASS  mutants      2 of 2 items passed, 1490 s
    SIGNOFF FAIL lbs_chip (not signed off): 4 passed; failed: gatesim

The new step fails on the final netlist from every starting state, and
passes on the RTL and on the synthesized netlist. The sample is the last
lit one before the start, and its red code is 125 in place of 113: table
r's BIST enable came on the edge of its red read, and the sample kept the
red word of the sample before. This is a design miss. The MBIST controller
waits two lead cycles before the engines take the macros, three too few
for every drive phase at the start, and the RTL shows it too when the start is
moved by 3, 4 or 6 ``tck`` periods (``make mbist-start-timing``). It stays
open as ``lbs_chip:gatesim`` and ``mbist_start_timing`` in signoff/pending
until the controller is changed and the chip is built again. Coverage stayed
at 98.9% of lines and 98.8% of branches, and the default draw at 28 of 30
and 18 of 20.

The sweep of ``make mbist-start-timing`` was also run on the two gate-level
benches of run S (``MBIST_START_BENCH`` set to each, without the random
initial values of ``gatesim``):

.. list-table::
   :header-rows: 1

   * - Bench
     - Start moved by (``tck`` periods)
     - Failing
   * - RTL (sign-off bench of 99d372a)
     - 0 to 7
     - 3, 4, 6
   * - synthesized netlist
     - 0 to 7
     - 3, 4, 6
   * - final netlist
     - 0 to 7
     - 0, 1, 2

Every failure is one lit sample with a red code 12 to 24 too high,
and green and blue exact. The final netlist fails at other start timings
than the RTL, so a bench that passes at one start timing shows nothing
about the others.

Run T ran ``gatesim`` alone for commit ec38901, which adds the steps of the
eleventh and twelfth mutant draws in ``resets``, ``video`` and ``testmode``
(``signoff run --only design,gatesim -D variant=base_kit2 -j 4``). With the
pending row in place the check reads open, and only the known item fails::

    OPEN  gatesim      23 of 24 items passed, 838 s
            fail final/test=mbist: fails from seed1, seed2, seed3, ones: BENCH FAIL mbist: 1 errors,
            after: ERROR 1968.096 us MBIST: sample 2877 lit at the MBIST start: got 47d481d0, expected 471481d0

The new steps pass on the synthesized and the final netlist from all four
starting states.

``make drc-extra`` then passed on run P's GDS with 863 rules and no marker
(:doc:`drc_extra_rules`).

Not done: a full sign-off run of any commit after fbbf907 (only the bench,
the tests and the documents changed, so the layout checks have the same
inputs).
