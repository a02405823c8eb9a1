=================
Integration notes
=================

``lbs_chip`` is a complete chip: the pad ring is part of the RTL and the
hand-off GDS carries the seal ring and fill. These notes are for the board and
package designers and for whoever brings the chip up.

Board
=====

* Every output pad is specified into a 10 pF load. The drive pads
  (``drv_data``, ``drv_clk``, ``drv_laser_en``) are 30 mA pads because they
  switch 10 pF at 78.7 Mbit/s per pin. Route ``drv_clk`` with the same length
  as the data lines, since the laser driver's 5.7 ns setup and 1 ns hold are
  met at the chip's pins.
* The delay tables of the tri-state pads of ``spi_miso`` and ``tdo`` end
  at 10 pF, and sign-off counts the pads' own 0.25 pF on top of the board
  load, so 9.75 pF of board load stays inside the tables. At the specified
  10 pF sign-off reads 10.25 pF, beyond the tables' end, and lists its
  ``electrical`` check as open; no tri-state pad of the kit has a longer
  table.
* The kit has no pull-up pads. Fit pull-ups on ``tms`` and ``tdi`` so that an
  undriven JTAG port keeps the TAP in Test-Logic-Reset, and on ``spi_miso`` if
  other SPI slaves are absent, since the pad is released while ``spi_cs_n`` is
  high.
* ``test_mode`` and ``scan_en`` must be tied low on the board.
* ``rst_n`` must be held low until ``core_clk`` runs. The TAP has no TRST
  pin, so ``rst_n`` also resets it.

Bring-up sequence
=================

#. Release ``rst_n`` with ``core_clk`` running. ``drv_clk`` starts, the laser
   stays blanked.
#. Optionally run MBIST through the TAP (``BIST_CTRL.run``) and read
   ``BIST_STATUS``; it clears ``tables_loaded``.
#. Write ``PIC_SIZE``, the estimator settings (``FREQ_NOM``, ``LOOP``,
   ``LOCK``, ``AMP_FLOOR``), the mapping (``COL_MAP``, ``ROW_OFFSET``,
   ``LEAD_OFFSET``) and the ``THERMAL`` registers.
#. Load the three tables through ``TABLE_ADDR`` and bursts of ``TABLE_DATA``.
#. Start the video source, then set ``CTRL.track_en``. ``adc_clk`` starts at
   the next ``t0``.
#. Once ``STATUS.locked`` and ``STATUS.lag_valid`` are set, set
   ``CTRL.tables_loaded`` and ``CTRL.display_en``.

Each blanking cause has a status bit and an interrupt. A safety monitor
should enable at least the lock-lost, amplitude-low and lag-lost interrupts.

Timing at the pins
==================

The port budgets are in :doc:`interface`. The chip is one flat sign-off level,
so the timing that ``signoff`` reports is the chip's flat timing; there are no
block budgets to reconcile.

Production test
===============

Scan runs with ``test_mode`` and ``scan_en`` high and ``core_clk`` at
25 MHz. Chain i enters on ``vid_data[i]`` and leaves on ``drv_data[i]``; the
12 chains hold 276 to 278 flops each, and the first bit shifted into a chain
of N flops (plus its lockup latch) appears on ``drv_data[i]`` after N - 1
rising edges. The tester changes its inputs 5 to 10 ns after each rising
edge and samples 10 ns before the next one. Capture cycles lower ``scan_en``
with ``test_mode`` held high. MBIST runs through the TAP (``BIST_CTRL`` and
``BIST_STATUS``, see the interface) and takes about 0.35 ms at 118 MHz.

Hand-off views
==============

``make handoff`` writes the views of the final database into
``build/handoff``, after ``make signoff`` has run, since the SPEF files are
the sign-off run's own extraction.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``lbs_chip.gds``
     - the layout with pads, seal ring and metal fill
   * - ``lbs_chip.v``
     - gate-level netlist without filler and antenna diode cells, for
       simulation and timing
   * - ``lbs_chip_pg.v``
     - gate-level netlist with supply connections and every cell, for LVS
   * - ``lbs_chip.lef``
     - abstract of the die with its bond pad pins and blockages
   * - ``lbs_chip_<corner>.spef``
     - extracted parasitics at the slow, typical and fast corners
   * - ``lbs_chip_<corner>.lib``
     - Liberty timing model of the chip in the ``func`` mode, one per
       corner, each written in a session with only that corner loaded
   * - ``lbs_chip_<mode>.sdc``
     - constraints of the ``func``, ``mbist`` and ``shift`` modes as the
       timer holds them
   * - ``lbs_chip_pinout.csv``
     - every bond pad with its number, side, signal, direction, pad cell
       and centre in um from the die's lower left corner
   * - ``lbs_chip_ir.txt``
     - worst static drop of each rail from the sign-off run's analysis, at
       the workload's power and at 1.25 times it
   * - ``lbs_chip_em.txt``
     - supply EM of every layer of each rail at 1.25 times the workload's
       current, against 60% of the technology LEF's DC limits

The Liberty models describe the chip from its pad pins. The output arcs
keep the pads' load tables (2 to 30 pF on the drive pads), so the board's
own load picks the delay. The input arcs start at the bond pad with the edge
that the constraints' board driver (``sg13g2_buf_8``) gives there, 0.21 ns
rising and 0.16 ns falling at the slow corner, but without that driver's
delay, so that board timing adds its own driver once. The netlist and SPEF
give the full timing.

The pinout numbers the 79 bond pads counterclockwise from the west end of
the south side (1 to 19 south, 20 to 40 east, 41 to 59 north, 60 to 79
west), as a package drawing counts them. ``spi_miso`` and ``tdo`` are
marked ``tristate``. The IR report scales the drop that sign-off measured
at the workload's power by 1.25, which is exact for a static analysis of a
resistive grid fed from ideal pad sources. The EM report is the output of
``make em-supply`` in the same ``make signoff`` run.
