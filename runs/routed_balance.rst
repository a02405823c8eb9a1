==================================
Clock balance on the routed chip
==================================

Run F: the tree-step change of cec1b12, routed and signed
=========================================================

Commit cec1b12 moved the registers that the tree builder hangs one level
above the leaf clusters onto leaves (:doc:`clock_balance`). Run F took it
through ``make signoff`` in a clean clone at /var/cache, with the
synthesis, floorplan and placement stages copied from run D (13f5b2e), whose
inputs to those stages are the same files. The first session that ran it
ended during the GDS finishing; the next session resumed it from the
written ECO database with ``make final-gds``, ``make signoff-run`` and
``make signoff-checks`` on the variant ``base_eco``.

The sign-off command (1.6d) ended with SIGNOFF OPEN: 26 checks passed, and
``clocks`` and ``electrical`` failed only on the items in signoff/pending.

.. list-table::
   :header-rows: 1

   * - Figure
     - run D (13f5b2e)
     - run F (cec1b12)
   * - setup, ``func`` slow
     - +0.413 ns
     - +0.294 ns
   * - hold, fast
     - +0.046 ns
     - +0.054 ns
   * - clock slew over 150 ps, typical
     - 27 pins, worst 201.7 ps
     - 37 of 3,406 pins, worst 193.0 ps
   * - register skew, slow / fast
     - 0.535 / 0.255 ns
     - 0.380 / 0.235 ns
   * - insertion delay, slow
     - 2.465 ns
     - 2.492 ns
   * - supply EM, worst
     - 45.1%
     - 44.0%
   * - clock trunk
     - four narrow pin-access segments
     - narrow Metal2 segments on ``core_clk_pad`` and ``core_clk_in``

Scan shift, MBIST, the reset check and the floorplan check passed. The
register latencies (``tests/clock_figures.tcl``, slow) ran from 2.092 to
2.472 ns. Read with the same extraction, the late end was the leaves under
two overloaded tree nets (``clknet_7_64`` and ``clknet_7_73``, whose leaf
buffers hang at the end of 0.30 ns stages) and five falling-edge groups
(2.33 to 2.45 ns), whose inverters sit 300 to 800 um from the tree net that
drives them; 48 register clock pins read over 150 ps at typical in our
probe, all on falling-edge inverter nets.

The balance stage
=================

``flow/scripts/clock_balance.tcl`` works on the routed database with the
sign-off command's extraction of it (``signoff run --only parasitics``). It
reads every ``core_clk`` register pin's latency at the slow corner and the
arrivals at every pin of the register tree's nets above the leaves, all
before any edit: a net whose pins change loses its extracted parasitics, and
everything below it would read early.

* A falling-edge inverter that is late, or whose registers' clock pins read
  over 0.20 ns of slew at slow, gets a new ``sg13g2_buf_16`` at its
  registers' centre, shared by the inverters of its old tree net in chunks
  of up to eight, and fed from the tree net whose arrival there is predicted
  to bring them to the middle of the window (one buffer, or two in a row
  from an earlier net with the first halfway). An inverter whose registers
  spread over 200 um is split in two, each half at its registers' centre.
  The prediction counts 0.14 ns for each buffer, 0.10 ns for the inverter and
  0.02 ns for each 100 um of branch.
* Each leaf buffer, falling-edge buffer or inverter and clock gate on the
  register tree whose registers lie outside the window takes its input from
  the tree net that brings them nearest the middle, predicted from that
  net's extracted arrival nearest to it, the branch, and its own extracted
  delay to its registers.
* A tree net takes at most two new loads in a pass and keeps to the fanout
  limit of 8.

The changed nets, and those of every cell that the repair adds, resizes or
the legalizer moves, are routed again inside an incremental global route;
the other cells are locked during legalization. Hold (margin 0.05 ns) and
setup are repaired on the extraction, then the chip is routed in detail,
antennas repaired and filled. ``make balance`` runs it twice on fresh
extractions: the first pass centres its 0.24 ns window on the median
latency, the second puts it where most register pins already are and moves
a driver only where less of its registers' spread would lie outside.

Attempts
========

The first version ran once, set its window from the earliest register, and
read tap arrivals after its edits. Its result read 1.887 to 2.351 ns at
slow (skew 0.464 ns) and 0.210 ns at fast: the inverters fed from the
tree's first levels landed 0.1 to 0.2 ns early, and its single buffers fed
from third-level nets 0.2 ns late. On the same database, the detailed router
also rerouted the trunk net ``core_clk_in`` (62 Metal2 segments before, 11
after, with Metal3 and Metal4), whose extracted capacitance fell from 0.143
to 0.054 pF and stage delay from 0.27 to 0.10 ns, so every register took the
edge about 0.12 ns earlier; setup read -0.064 ns at slow and hold -0.040 ns
at fast in our one-corner timing probe. It was not kept.

A second version, with two passes but still reading tap arrivals after the
falling-edge edits and allowing one new load per tap, gave 1.647 to 2.616 ns
after its first pass: three falling-edge buffers had no tap with room near
the aim and were predicted 0.2 to 0.4 ns off it. It was stopped.

The kept version reads all arrivals before any edit, allows two new loads a
tap and two buffers in a row. Its first pass, on run F's ``base_eco``:

.. list-table::
   :header-rows: 1

   * - Figure
     - run F ``base_eco``
     - first pass
   * - register latency, slow
     - 2.092 to 2.472 ns
     - 1.946 to 2.364 ns
   * - register skew, slow / fast
     - 0.380 / 0.235 ns
     - 0.417 / 0.219 ns
   * - register clock pins over 150 ps, typical (probe)
     - 48
     - none

The first pass moved 15 drivers and built 8 falling-edge chunks with 27 new
buffers and split inverters. Two leaf buffers moved onto fifth-level nets
came out 0.25 ns earlier than predicted (1.927 ns), and three falling-edge
chunks read 2.30 to 2.35 ns; the second pass, from measured delays, aims at
those.

The second pass (window 2.011 to 2.251 ns, where 2,848 of the 3,033 pins
already were) moved 9 drivers: the two early leaves, three late leaves, a
clock gate and three falling-edge buffers, and built two more chunks; the
repair then inserted 44 hold buffers. Every pass ran its
detailed route to no marker and one antenna round.

.. list-table::
   :header-rows: 1

   * - Figure
     - run F ``base_eco``
     - after the first pass
     - after the second pass (``base_bal``)
   * - register latency, slow
     - 2.092 to 2.472 ns
     - 1.946 to 2.364 ns
     - 2.022 to 2.388 ns
   * - register skew, slow
     - 0.380 ns
     - 0.417 ns
     - 0.366 ns
   * - register skew, fast
     - 0.235 ns
     - 0.219 ns
     - 0.189 ns
   * - insertion delay, slow
     - 2.492 ns
     - 2.364 ns
     - 2.388 ns

After the second pass the late end is the gated ``u_mirror_est.state_clk``
tree (127 registers, 2.31 to 2.36 ns in our latency probe), whose gate sits
on a second-level tree net that took new loads in the second pass, and the
early end three split inverters behind one falling-edge buffer (2.005 to
2.019 ns), whose chunk spreads 0.16 ns inside. Each pass adds branches to
first- and second-level tree nets, and everything below those nets moves
with them, which the prediction does not count. A third pass, run by hand
as a trial on ``base_bal``, moved three drivers and one chunk and read 0.395
ns at slow (1.993 to 2.388 ns) and 0.204 ns at fast: the passes do not
converge on this target.

Sign-off of ``base_bal``
------------------------

``make balance`` ran in run F's folder on its ``base_eco``: the first pass
with the script before four edits that leave its first pass unchanged (the
window rule for the second pass, names that a later pass cannot reuse, the
reach of a falling-edge buffer that only exists after the first pass's
plan, and an exact median window), the second pass with the script of
c855e5c. Then ``do-6_report``, ``do-gds`` and ``final-gds``, and the
sign-off command beside the own checks that read none of its output.

* ``clocks`` passed every slew and port-skew item; it failed only because
  the pending row for clock slew no longer had anything to hold.
* ``slack`` passed in every mode and corner.
* ``routing`` failed: ``core_clk_in`` is open between
  ``clkbuf_0_core_clk_in/A`` and ``clkbuf_pad_core_clk/X``, and
  ``core_clk_pad`` shorts twice on Metal2 to the clock pad's own shapes.
  ``parasitics`` and ``lvs`` (``core_clk_in`` in two pieces) failed on the
  same net; ``drc`` passed. The same check on the first pass's
  database found the same open and shorts, so the first pass's detailed
  route made them. Neither trunk net was among the nets that the stage
  routed again; the detailed router rerouted them itself, as it did on the
  first version's database (62 Metal2 segments of ``core_clk_in`` before,
  11 after).
* The project's clock-trunk check passed this database: it read the width
  and cuts of the wires that exist, not whether they join. It now also
  counts each trunk net's connected pieces of metal, and fails this
  database with ``core_clk_in`` in 2 pieces (run F's trunk and the balanced
  database with the trunk routed again read one piece each).

Its other figures: setup +0.265 ns in ``func`` at slow, hold +0.015 ns at
fast, worst clock-pin slew 141.0 ps at typical, 35,515 placed cells,
54.39 mW, worst rail drop 0.32%, coverage 98.9% of lines and 98.8% of
branches, 28 of 30 mutants (18 of 20 in control logic). Scan shift, MBIST,
the reset check, the floorplan check and the clock-trunk check passed on
it.

The trunk routed again
----------------------

``flow/scripts/trunk_reroute.tcl`` takes the wires off ``core_clk_pad`` and
``core_clk_in`` on the balanced database and routes the two nets again inside
an incremental global route, then in detail (4 threads; about 5 minutes of
detailed routing). Sign-off's ``routing`` check passed on the result, with
no open and no short, and ``make balance`` now runs it after the second
pass. The run that followed in the same folder (the flow's final report,
GDS and filled GDS of the result, then the sign-off command beside the own
checks, 51 minutes) ended with SIGNOFF OPEN: 27 checks passed and only
``electrical`` is open, on the two tri-state pads.

.. list-table::
   :header-rows: 1

   * - Figure
     - run F ``base_eco``
     - balanced, trunk routed again
   * - verdict
     - OPEN (``clocks``, ``electrical``)
     - OPEN (``electrical``)
   * - setup, ``func`` slow
     - +0.294 ns
     - +0.265 ns
   * - hold, fast
     - +0.054 ns
     - +0.016 ns
   * - worst clock-pin slew, typical
     - 193.0 ps (37 pins over 150)
     - 141.0 ps
   * - register skew, slow / fast
     - 0.380 / 0.235 ns
     - 0.367 / 0.190 ns
   * - insertion delay, slow
     - 2.492 ns
     - 2.483 ns
   * - placed cells
     - 35,426
     - 35,515
   * - power, typical
     - 53.94 mW
     - 54.40 mW
   * - supply EM, worst
     - 44.0%
     - 42.8%
   * - clock trunk (own check)
     - Metal2 at 0.20 um on both nets
     - Metal2 at 0.20 um on both nets, each in one piece

The trunk's new route is slower than the balance stage's: every register
took the edge 0.095 ns later than on the first balanced database, which
leaves the insertion delay 17 ps inside its limit. Scan shift, MBIST, the
reset check, the floorplan check and EM passed; the clock figures and the
clock trunk failed, as listed in signoff/pending. This database is now the
one of record, and ``make signoff`` runs the balance stage.

Next
====

* Register skew: the passes add branches to first- and second-level tree
  nets, which shifts every register below them. A pass should predict that
  shift, or take new loads only from nets low in the tree with a buffer chain
  of the right length, and the chunks behind one falling-edge buffer need
  balancing against each other.
* The trunk's detailed routing: hold the trunk out of the balance stage's
  router rather than route it again afterwards, so that its delay does not
  move the whole tree.

Both points were taken up later: :doc:`clock_leaves` delays only the early
leaves, below the tree, and keeps the trunk at its width at the clock pad.
