=========================================
Hand-off Liberty without the board driver
=========================================

The constraints give every input a board driver (``set_driving_cell
-lib_cell sg13g2_buf_8``), and the hand-off Liberty models were written from
them as they stand. OpenSTA's ``write_timing_model`` then counts that
driver's delay into every arc that starts at a data input. A board-level
timer adds its own driver on top, so the setup constraints of the inputs
were pessimistic and their hold constraints optimistic by the driver's
delay. The clock-to-output arcs of the registers did not contain it.

The driving cell cannot be unset in OpenSTA, and ``set_input_transition``
or ``set_drive 0`` left the delay in place (the ``spi_cs_n`` to
``spi_miso`` path stayed at 5.907 ns with either). So each corner now takes
two sessions in ``make handoff``. The first reads the constraints as they
stand and writes the edge that the driver gives at each of the 38 input
pins (``build/handoff_logs/edges_<corner>.sdc``). The second reads the
constraints without the ``set_driving_cell`` line, then those edges, and
writes the model. It stops if it does not find exactly one such line, and
it did stop on a copy of the constraints without it.

Run
===

``make handoff`` on run K's ``base_kit2`` (whose DEF is byte-identical to
run M's) took 104 s for the 13 views on 4 threads. In run M's own clean
clone, brought up to commit bc46f97, ``make handoff`` on 8 threads took
107 s and wrote the same three models, byte for byte. The edges are 0.206 ns rising and 0.165 ns
falling at the slow corner, and 0.085 and 0.069 ns at the fast corner.
Every arc of the three models was compared with the models that the same
database gave before the change. The three SDC files are byte-identical to
the earlier ones, and the SPEF files are copies of sign-off's extraction.

.. list-table:: Change of the first table entry, by arc type
   :header-rows: 1

   * - Arcs
     - Slow corner (ns)
     - Fast corner (ns)
   * - setup of 47 input arcs (rise, fall constraint)
     - -0.145, -0.127
     - -0.059, -0.053
   * - hold of 41 input arcs (rise, fall constraint)
     - +0.118, +0.111
     - +0.050, +0.046
   * - ``spi_cs_n`` to ``spi_miso``, combinational
     - -0.127
     - -0.053
   * - clock-to-output of ``drv_data``, ``drv_laser_en``, ``irq``, ``spi_miso``, ``tdo``
     - 0.000
     - 0.000
   * - clock-tree arcs of ``core_clk``, ``vid_pclk``, ``tck``
     - -0.145 to -0.110
     - -0.059 to -0.046
   * - forwarded clocks ``adc_clk`` and ``drv_clk``, one edge of each arc
     - -0.145 or -0.127
     - -0.059 or -0.053

For example, ``vid_data[0]`` against ``vid_pclk`` went from 1.171 to 1.027
ns of setup and from -1.065 to -0.947 ns of hold (rising data, slow
corner). Sign-off is not affected, since it reads the constraints with the
driver.
