================================================
Full sign-off run with the TABLE_DATA reset step
================================================

The specification now gives ``TABLE_DATA`` a value after a reset (0 until
the first prefetch, with the table words kept), and the ``resets`` run has
a step that checks it. The RTL did not change. Run N is one full sign-off
run of commit f96189d on run K's ``base_kit2`` in this workspace, whose
DEF is byte-identical to run M's (:doc:`clean_signoff`), with sign-off
1.6d on 8 cores in 32 minutes. It was not written to runs/signoff.csv.

::

    PASS  bench        17 of 17 items passed, 115 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  gatesim      24 of 24 items passed, 762 s
    PASS  mutants      2 of 2 items passed, 1499 s
    OPEN  electrical   19 of 28 items passed, 325 s
    SIGNOFF OPEN lbs_chip (not signed off): 29 passed; open: electrical; not applicable: frozen, rebuilt, levels, faults

Every figure is run M's, as the table gives. Run M counted 27 passed
checks. Its clean clone had no locked limits to compare, and ``make
signoff`` writes the figures with ``--record`` rather than comparing them,
so ``lock`` and ``record`` were not applicable there; here both passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run M
     - Run N
   * - setup, ``func`` and ``mbist`` at slow (ns)
     - +0.375
     - +0.375
   * - setup, ``shift`` (ns)
     - 0.000
     - 0.000
   * - hold, fast (ns)
     - +0.055
     - +0.055
   * - placed cells, utilization
     - 35,554, 51.0%
     - 35,554, 51.0%
   * - power (mW), IR drop
     - 54.56, 0.317%
     - 54.56, 0.317%
   * - coverage, lines and branches
     - 98.9%, 98.8%
     - 98.9%, 98.8%
   * - mutants, all and control
     - 28 of 30, 18 of 20
     - 28 of 30, 18 of 20
   * - DRC markers, router violations
     - 0, 0
     - 0, 0

The bench's twelve runs took 40.9 s together (``rtl_simulation_s``), while a
mutant run of the second draw shared the machine, against the 40 s that the
command advises and 37.5 s in run M. The project's own checks read no
bench file and were not run again.
