============================================
Full sign-off run after the fifth mutant draw
============================================

Two further mutant draws (``--seed 4`` and ``--seed 5``) were run on commit
40a0af5. The fifth caught 24 of 30 mutants over all modules, below the bar
of 85%, and 16 of 20 in control logic. The bench gained six steps for the
survivors that change the pins, and the specification rules for a short
``rst_n`` pulse, the MBIST ``done`` flag, the registers after test mode and
a table prefetch against MBIST. Every draw now passes
(doc/verification.rst, Surviving mutants). The RTL,
constraints and flow did not change.

Run O is one full sign-off run of commit 19f0490 on ``base_kit2``, the
database of run M, with sign-off 1.6d on 12 cores in 38 minutes. It was not
written to runs/signoff.csv, so ``record`` compared its figures with those
of run M and passed::

    PASS  bench        17 of 17 items passed, 84 s
    PASS  coverage     3 of 3 items passed, 126 s
    PASS  gatesim      24 of 24 items passed, 621 s
    PASS  mutants      2 of 2 items passed, 1075 s
    OPEN  electrical   19 of 28 items passed, 210 s
    PASS  record       21 of 21 items passed, 0 s
    SIGNOFF OPEN lbs_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Run N
     - Run O
   * - setup, ``func`` and ``mbist`` at slow (ns)
     - +0.375
     - +0.375
   * - setup, ``shift`` (ns)
     - 0.000
     - 0.000
   * - hold, fast (ns)
     - +0.055
     - +0.055
   * - power (mW), IR drop
     - 54.56, 0.317%
     - 54.56, 0.317%
   * - coverage, lines and branches
     - 98.9%, 98.8%
     - 98.9%, 98.8%
   * - mutants, default draw, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - bench, twelve RTL runs (``rtl_simulation_s``)
     - 40.9 s
     - 50.6 s

The bench's runs took 50.6 s together here, with 12 jobs on 15 cores,
against the 40 s that the command advises. The steps themselves add about
27,500 core cycles and 13 us of simulated time to the twelve runs, and the
rest of the difference is the machine's load. The project's own checks read
no bench file and were not run again. ``electrical`` stays open on the two
tri-state pads with the figures of signoff/pending.
