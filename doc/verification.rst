============
Verification
============

The chip is verified at its pins. The self-checking testbench ``tb/lbs_tb.sv``
drives ``lbs_chip`` with its pads, and was written from :doc:`spec` and
:doc:`interface` without reference to the RTL. Four of its runs compare every
drive sample, bit for bit and at the exact cycle, with the reference model
(:doc:`model`); the others check the ports, registers, resets and test
features against the specification directly.

Testbench
=========

The bench has its own drivers and checkers, one module each: an SPI master
(mode 0 at 10 MHz), a JTAG driver, a video source (DDR halves, syncs, line
length, blanking and a clock that can stop), an ADC source that plays a case's
samples against ``adc_clk`` and drives a wrong value for the first 30 ns after
each rising edge, and a drive receiver that captures the two halves on the
``drv_clk`` edges as the laser driver does. The tri-state pins ``tdo`` and
``spi_miso`` are observed through a weak pull that the bench flips at each
probe, so a pad that drives when it should not fails. Every run ends with
``BENCH PASS`` only if all its checks passed and the expected number ran.

.. list-table::
   :header-rows: 1
   :widths: 12 60 28

   * - Run
     - What it checks
     - Covers
   * - ``workload``
     - full-white video, tables at maximum drive, tracking on; every sample
       exact against the model; ``FIGURE drive_cycles_per_sample`` and
       ``FIGURE phase_latency_cycles`` measured from the pins; the power
       window
     - throughput, DR5
   * - ``track``
     - lock and tracking of a mirror 0.3% off ``FREQ_NOM``, with a gradient
       picture; every sample exact, latency measured; the first estimator
       update from the start state at the amplitude floor
     - estimator, mapper, DR5
   * - ``stall``
     - the mirror stops after lock; the laser goes dark where the model says,
       lock-lost and amplitude-low flags and ``irq``
     - DR4
   * - ``thermal``
     - slow lock and backward sweeps blanked; exact codes show the thermal
       state took the codes sent; then the instant at which a ``THERMAL``
       write takes effect for each emitter; then ``rst_n`` in test mode with
       lit samples in flight, and after a new lock lit codes that show
       thermal states of 0
     - SR3
   * - ``video``
     - short and long lines, wrong frame height, video that stops for more
       than 65535 core cycles (``LINE_PERIOD`` saturated), frame
       markers shortly after the last line, the lag window driven to both
       edges, and eight frames at a 250 MHz pixel clock that fill the FIFO
       (pixels dropped and flagged, no marker lost, recovery at 25 MHz);
       then a frame of gray lines that brighten line by line, whose lit codes
       must follow the rows given by the ramp, and a picture 64 pixels wide,
       whose lines are an eighth as long, also at an 18.4 MHz pixel clock
       and with lines of about 37,300 core cycles; last, graded frames with
       3 lines of ``vid_vsync`` and 4, 8 and 12 lines of back porch
     - lag rules, FIFO, ring slots
   * - ``vreset``
     - ``video_reset`` in mid-line at 25 MHz, the next frame exact, the first
       pixel after release accepted; the reset set and cleared with
       ``vid_pclk`` stopped; a short ``rst_n`` pulse during a video reset,
       with a frame marker in the first period after it; a pixel in the
       period of a ``vid_vsync`` rise, and a waiting frame marker against a
       pulse of ``rst_n`` in test mode; eight video resets in mid-picture,
       after the source has left the frame at a line end, each followed at
       once by a new frame whose first period starts 0 to 3 core edges
       after a sample edge, in both halves of the ``core_clk`` period: that
       frame must be shown with ``lag_valid`` set by its marker and
       ``IRQ_STATUS`` at 0, and a frame blanked by the cut source must
       carry its frame error
     - DR1, SR2
   * - ``resets``
     - ``rst_n`` in mid-traffic, SPI during reset, an access in the first cycle
       after each reset; Test-Logic-Reset alone with the drive output exact;
       ``TABLE_DATA`` read as 0 first after ``rst_n``, and after a pulse of
       ``rst_n`` in test mode 1 to 16 edges after a ``TABLE_DATA`` write,
       with the table words kept; a pulse of ``rst_n`` in test mode against
       a lock-acquired event; the first frame after ``rst_n`` with its frame
       marker at three consecutive core phases, which must keep
       ``lag_valid`` or clear it with lag lost
     - resets
   * - ``spi``
     - reset values, read-write fields, read-only and unlisted addresses,
       RW1C, bursts, table write and prefetched read-back, ``spi_miso``
       enable with ``spi_cs_n`` high and low, traffic with ``spi_cs_n`` high
       ignored, also by the bits of the next read
     - DR3
   * - ``tap``
     - IDCODE, BYPASS, Capture-IR, ``tdo`` driven in exactly Shift-IR and
       Shift-DR in all 16 states, reset by TMS
     - DR3
   * - ``mbist``
     - a table word kept across a table write during a scan shift, MBIST
       started through the TAP, run length, two runs with a fault in e0
       that show its flags in ``BIST_STATUS`` while running and keep them
       after a stop by ``BIST_CTRL`` and by Test-Logic-Reset, a run with
       faults from scan windows that flags exactly the macros hit, a second
       one that hits the other five, so that every flag is set once,
       then a clean run with no fail flags, not restarted by a second write
       of ``run``, laser blanked and
       ``tables_loaded`` cleared, table words read back as zero after the run
       (48 words a table), and line-buffer columns that no line has written
       since the run shown black
     - DR8, DR4
   * - ``testmode``
     - ``test_mode`` high with ``vid_pclk`` stopped: video clocked from
       ``core_clk`` is received, and no frame marker is lost when it comes
       one to four periods after the last pixel into a full FIFO, and a
       pixel that comes behind a waiting line marker is flagged; resets
       follow ``rst_n``, the TAP answers at once; a ``video_reset`` request
       held across the end of test mode; back in functional mode, frames
       from ``vid_pclk``
     - test clock mux
   * - ``blanking``
     - no laser before ``tables_loaded``, each blanking cause with its
       status bit, and a reset in test mode with lit samples in flight
     - DR4, resets

The ADC capture phase, which the constraints treat as a multicycle path, is
asserted by the wrong-value window of the ADC source: a capture at any other
count than six cycles after the rising ``adc_clk`` edge fails the exact
compare. The drive outputs' multicycle relations rest on the receiver, which
captures at the ``drv_clk`` edges and checks that the pins change only at the
two launch edges of each drive period.

Every run also checks that every drive sample from the first ``drv_clk`` edge
after a reset is dark until the host sets ``tables_loaded``.

Results
=======

On the RTL of commit 637a5c0, with the bench of commit 4c041e1, all twelve
runs pass, ``make mbist-start-timing`` passes at every start timing, and
coverage is 98.9% of lines and 98.8% of branches. On the final netlist of
its layout (run Y, ``base_elec``) every run passes from all four starting
states (``gatesim``, 24 items), the ``mbist`` run included, and the default
mutant draw catches 29 of 30 and 18 of 20 in control logic. The draws on the
RTL of commit 0d16767 are in `Draws on the repaired RTL`_; of them only the
twelfth was drawn again on 637a5c0, with the same result (25 of 30, the same
five registers without reset, and 18 of 20). The results below, up to that section,
were obtained on the RTL before the repairs.

In the full sign-off run of the routed chip (``make signoff`` from a clean
clone of commit 13f5b2e) the bench passes all twelve runs and its 17 items on
the RTL. It measures 3 core cycles per drive sample and a latency of 27
cycles on every sample of the exact runs, the same as ``LEAD_CYCLES``. Every
run also passes on the synthesized and on the final netlist from four
starting states (``gatesim``, 24 items). Coverage is 98.9% of lines and 98.8%
of branches against bars of 90%. The mutant check catches 28 of 30 mutants
over all modules and 18 of 20 in control logic, against bars of 26 and 14,
and its four survivors are the ones below that no input can reveal. The
sign-off run of commit cec1b12's flow (run F, same RTL and bench) passed the
bench, ``gatesim``, coverage and mutant checks again; its report, with their
figures, was emptied by the next run into the same folder. The sign-off run
of the balanced database (same RTL and bench) passed them all again, with
coverage at 98.9% of lines and 98.8% of branches and 28 of 30 mutants caught
(18 of 20 in control logic).

With the steps added for the second and third draws below, the sign-off run
of run J (the same RTL, with the bench of commit d896cd4) passed the bench
and all 24 ``gatesim`` items on the synthesized and the final netlist, with
coverage at 98.9% of lines and 98.8% of branches and the default draw again
at 28 of 30 and 18 of 20. The second draw then catches 28 of 30 and 19 of
20, and the third 28 of 30 and 18 of 20. The twelve runs took 43.4 s
together in that run, on a machine that also ran a CI job, against the
40 s that the command advises; with the second draw's steps alone, on a
lighter load, they took 31 s. The sign-off run of run K (the same RTL and
bench, on the database with the antenna margin's 13 diodes) passed them all
again with the same figures; the twelve runs took 42 s there. The sign-off
run of run M, one ``make signoff`` of commit 32312e5 in a clean clone (the
same RTL and bench), passed them all with the same figures, and the twelve
runs took 37.5 s there.

Surviving mutants
-----------------

Before the steps below, the mutant check of the default draw left seven
survivors. Three of them change what the pins show, and we added a step for
each, from a rule of :doc:`spec` that no run had reached before. The mutant
check now catches all three:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``spi``
     - A read takes the next register's word when its own word completes,
       and the falling edge that ends the word shifts out that word's top
       bit. With the top bit of ``LEAD_OFFSET`` set, a read of ``AMP_FLOOR``
       leaves a one behind. The same read is made again after frames to
       another slave, and must shift out the same bits, command byte
       included.
     - the synchronized ``spi_cs_n`` stuck low in the select decode of
       ``spi_regs`` (control mutant 102), which leaves the ``spi_miso``
       register uncleared while ``spi_cs_n`` is high
   * - ``blanking``
     - The window ends in a run of lit samples. With samples still in
       flight the clock goes to 25 MHz, and ``rst_n`` is pulsed low for 4 ns
       in test mode, between two ``core_clk`` edges. Every reset follows
       ``rst_n`` at once in test mode, so every drive sample after the pulse
       must be dark with all codes 0.
     - the interpolator's blank flag without reset (control mutant 97),
       which sent red's code for table word 0 (100 in this case) with the
       laser off
   * - ``thermal``
     - After the exact window the sensor plays the case's last mirror turn
       again, so the lock holds. The thermal registers are set to shift 0,
       and ``THERMAL[e][0]`` is toggled between coefficients 0 and 0x8000 by
       writes whose last SPI bit is sampled 0, 1 and 2 core cycles after a
       sample edge. The picture is uniform white, so each lit code follows
       from the emitter's code before it, and the bench finds the first
       sample that used the new value. A write takes effect at one instant
       and the emitters are processed one a cycle, so each cycle of delay
       must move exactly one emitter by one sample, in the order red, green,
       blue.
     - the clock gate of ``THERMAL[1][0]`` on the inverted clock (mutant 17),
       which makes that register take a write one cycle before the others

The other four change nothing at the pins under any input that the
specification allows, so no bench can catch them. We applied each of them
by hand to a copy of the RTL and ran the runs that come nearest, and all
passed:

* The TAP's Capture-DR decode also matching Run-Test/Idle (mutant 4). The
  shift stage then also loads in Run-Test/Idle, but every path from there to
  Shift-DR or Update-DR passes Capture-DR, which loads it again, and ``tdo``
  is driven only in the shift states.
* The read capture of line-buffer macro o2 also loading at MBIST writes
  (mutant 30). The macro's output keeps the last word read during a write,
  so the capture register takes that word again, and every compare and
  every sample uses the word of a read made after it.
* The data of the table request queue's head loading in every cycle in
  which no request enters the head, and holding when one does (control
  mutant 90). The data comes from the SPI shift register, which keeps a
  written word for a whole ``spi_sclk`` period after its last bit (at least
  11.8 core cycles at 10 MHz), and the write leaves the queue within three
  cycles, so the macro gets the same word.
* The blank flag of the predistortion stage after the table read without
  reset (control mutant 98). In functional mode it takes its reset value
  from the stage before at the two edges for which the reset synchronizer
  holds the core in reset. After a reset in test mode without an edge it
  keeps a stale value for one edge, but that value always travels with red,
  whose table word and fraction registers are reset to 0, so the code is 0
  either way, and ``drv_laser_en`` follows green.

A second draw of mutants (``--seed 2``) left six survivors, four over all
modules and two in control logic (26 of 30 and 18 of 20, at and above the
bars). Three of them change the pins, and we added a step for each, from a
rule of :doc:`spec` that no run had reached before:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``video``
     - A frame whose lines are uniform grays, brighter from line to line,
       with the thermal coefficients at 0. The code of a lit sample then
       depends only on its rows, which follow from the ramp and the row
       offsets. Each lit code must lie between the codes of the rows that
       the sample's edge allows, with the ramp held from 40 edges before to
       60 edges after the frame marker at the pins and started by the end of
       line 0 within the same margin, and each row must be lit on at least a
       tenth of a line's samples. Every earlier picture was the same on every
       line, so a row read from the wrong line looked right.
     - the slot compare of the even macro of ring slot 2 stuck at 1 in the
       write decode of ``line_buffer`` (mutant 11), which writes every even
       pixel into that macro too; 4513 failed checks
   * - ``video``
     - The picture is made 64 pixels wide, with the sweep scaled to it, so
       a line is 80 pixel clocks (377.6 core cycles). After a two-line frame,
       in which the period is measured, a frame of 24 lines must keep the lag
       with no lag-lost flag, be lit in both halves, and go dark 1.5 lines
       after its last line. Every other displayed line was 3096 or 3097
       cycles long, with bit 5 clear.
     - bit 5 of the divisor stuck at 0 in the subtraction of the ramp
       divider (mutant 19), whose step is then 9% too large, so the rows
       enter the picture early and the lag is lost after about six lines
   * - ``testmode``
     - Frames of 40-pixel lines in test mode, which fill the FIFO, with
       VSYNC rising one to four periods after the last pixel, three frames
       each. A VSYNC pulse of seven periods makes each frame one period
       longer than a multiple of three, so each gap meets all three drive
       phases. ``FRAMES`` must count all 13 frames.
     - the frame holding register kept from loading while a line marker
       waits (control mutant 104), which loses the frame marker that comes
       in the cycle in which the waiting line marker is taken

The other three change nothing at the pins under any input that the
specification allows. We applied each of them by hand to a copy of the RTL
and ran the runs that come nearest, and all passed:

* The read capture of line-buffer macro o1 stuck at 1 (mutant 1), so that
  its output register loads at every edge. The macro's output changes only
  at a read, and every read also loads the register, so at any other edge
  the register takes the word that it already holds. The one exception is
  the time from a reset to the macro's first read, in which the register
  takes the word of the last read before the reset instead of keeping 0.
  The line select takes a macro's word only two edges after a read of that
  macro, and the BIST compare only after a BIST read, so that word is never
  used. ``blanking``, ``resets`` and ``mbist``, which reset the chip after
  the macro was read, passed with the change.
* Bit 0 of the video FIFO's read pointer stuck at 0 after its synchronizer
  into the pixel clock domain (mutant 14). The write side uses it only for
  the full flag, which then rises one entry early or one entry late,
  depending on the read pointer. In functional mode at up to 25 MHz the
  writer empties the FIFO within two to four core cycles of each entry, and
  a probe in a separate analysis bench saw at most two entries from the
  write side, so the flag never rises. In test mode the video runs on
  ``core_clk`` and the FIFO overflows, but the reader never skips two edges
  in a row, so the late flag never overwrites an unread entry (the true
  fill was 6 at each of the 274 places). The early flag only moves which
  pixels of an overflowing line are dropped, which the specification leaves
  open. ``testmode`` and ``video`` passed with the change. A trial at
  250 MHz with 2-pixel lines did catch it, but it rests on a pixel clock ten
  times the limit and on line markers faster than the one-entry holding
  register is specified for, so it is not part of the bench.
* The red bit of the predistortion sample slot stuck at 1 (control mutant
  102). Red's macro is then also read at the green and blue sample edges,
  and green's table port keeps one free edge of the drive period instead of
  two. An extra read reaches the capture register one edge after the word
  before it was used, both for samples and for table reads, which is the
  same timing that a sample read right after a table read has in the
  unchanged design. A delayed green table write never passes a green sample
  read, and the prefetch that follows it is used at least 8 SPI bits later.
  All twelve runs passed with the change. In a trial that read back the
  loaded red table words during the lit window of the ``track`` case, every
  word came back right and the window stayed exact.

A third draw (``--seed 3``), made after those steps, left seven survivors,
four over all modules and three in control logic (26 of 30 and 17 of 20).
Three of them change the pins, and we added a step for each:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``mbist``
     - A complete run leaves every line-buffer word at zero, and a line
       writes only the columns below the picture width. After the window
       that follows the run, the thermal coefficients are set to 0, half the
       sweep is moved between columns 640 and 1022, and ``PIC_SIZE.width``
       is raised to 1024 for most of two lines. It is set back before each
       line marker, so no line error clears the lag. The samples of the two
       lines read four rows, so every ring slot, and each lit sample must
       carry the codes of table word 0 (100, 80 and 120), with at least 90%
       of the samples lit.
     - the scan-enable cut of line-buffer macro o0's BIST enable inverted
       (mutant 6), which keeps the engine away from o0 unless ``scan_en`` is
       high, so o0 keeps the words of the simulator's start; 1054 failed
       checks
   * - ``video``
     - The video clock of frame 8 stays stopped after line 3 for 65536 core
       cycles, so line 4 ends more than 65535 cycles after line 3, and
       ``LINE_PERIOD`` must then read 65535. The stop was two lines long
       before, and no line had come near the limit.
     - the saturation of the line-period counter in ``lb_writer`` removed
       (control mutant 96), which wraps the count, so that the register
       read 3069
   * - ``testmode``
     - One-line frames in test mode, each let go at a rising ``drv_clk``
       edge and one pixel longer than the last, find the shortest line that
       loses a pixel (14 pixels in the RTL). A line one pixel shorter then
       ends in the period in which the FIFO is full, so its marker must
       wait, and a one-pixel line one period later comes while it waits.
       That pixel is dropped, so ``IRQ_STATUS.pixels_dropped`` must be set.
       Every earlier step that filled the FIFO also dropped pixels of the
       line before, which set the flag anyway.
     - the waiting line marker left out of the pixel-accept decode of
       ``vid_capture`` (mutant 28), which counts the pixel as written
       when the marker takes the FIFO's free entry in its place

The other four changed nothing that the specification then defined at the
pins. We applied each of them by hand to a copy of the RTL and ran all twelve
runs (for mutant 14 the four nearest), and all passed:

* The macro slot of the table port without reset (mutant 0). A reset in
  functional mode holds the core for at least two edges, and the first of
  them reloads the slot from the empty queue. Only a pulse of ``rst_n`` in
  test mode, with no edge in it, can leave a slot set. The macro is then
  read once at word 0, by a request that returns nothing to the register
  block. Every sample after a reset is blanked until the host sets
  ``tables_loaded``, and lit samples and table reads each use the word of
  their own read, so that word is never used.
* The reset of the TAP's busy synchronizer taken from ``rst_n`` instead of
  the TAP's synchronized reset (mutant 14). The two differ only while
  ``rst_n`` is high and the TAP's reset synchronizer has not yet seen two
  ``tck`` edges. The synchronizer's two flops then take ``mbist_busy`` up to
  two edges early, and from the second edge after the TAP leaves reset they
  hold the same values as in the design. Their only reader is Capture-DR of
  ``BIST_STATUS``, which the TAP reaches no sooner than that, and in
  functional mode ``mbist_busy`` is 0 in that time anyway, since
  ``BIST_CTRL.run`` is held in reset with the TAP. ``resets``, ``tap``,
  ``mbist`` and ``testmode`` passed with the change.
* The flag that advances ``TABLE_ADDR`` after a ``TABLE_DATA`` write,
  without reset (control mutant 93). Here too only a reset in test mode
  with no edge in it leaves the flag set. The advance lasts one edge,
  because the clock gates are transparent in test mode and the register
  takes its input again at the next edge. The prefetch that the advance
  starts puts table word 0 into the holding register, so a ``TABLE_DATA``
  read before the next prefetch returns that word instead of 0. In a trial
  that pulsed ``rst_n`` in test mode one to sixteen edges after the last bit
  of a ``TABLE_DATA`` write, only the read after the pulse at four edges
  differed (all ones, the unwritten word 0, instead of 0). :doc:`interface`
  gave ``TABLE_DATA`` no value after a reset, so no check could be written
  for it then. The specification now says that a reset clears the holding
  register, starts no prefetch and keeps the table words, and ``resets``
  has a step for it (below), which catches this mutant.
* The reload of the sample slots at drive phase 0 stuck off (control
  mutant 111). The slots and the drive phase share one reset, and from its
  values (blue's slot, phase 0) they step together, so the ring reaches red
  exactly when the phase becomes 1 and the reload only repeats what the
  rotation gives. Only a start without a reset, as in the all-zero start
  of the sign-off proof, tells them apart.

The step for mutant 93 loads red table words 0 to 3, and then checks that
the first ``TABLE_DATA`` read after ``rst_n`` returns 0 while ``TABLE_ADDR``
points at a loaded word. In test mode at 25 MHz it then pulses ``rst_n``
for 4 ns between two edges, 1 to 16 edges after the last bit of a
``TABLE_DATA`` write, and each read after a pulse must return 0. At the end
the four words must read back unchanged. With an expected value of 1 in
place of 0 the run failed with 17 errors, one per read. With the step, the
third draw catches 28 of 30 mutants and 19 of 20 in control logic, and the
default draw stays at 28 of 30 and 18 of 20 and the second at 28 of 30
and 19 of 20, each with the same survivors as before (``signoff run --only
design,bench,mutants``, without a seed and with ``--seed 2`` and
``--seed 3``, on commit 904c65b with this change and on f96189d). The twelve runs took
41 s together in both, on a machine that also ran a KLayout DRC job and
each other, against the 40 s that the command advises. In two bench runs
on that machine, before and after the step, ``resets`` took 1.8 and 2.6 s.
With the step, the bench and coverage passed again at 98.9% of lines and
98.8% of branches, and all 24 ``gatesim`` items passed on the synthesized
and the final netlist of ``base_kit2`` (``signoff run --only
lock,design,bench,coverage,gatesim``).

Two further draws, ``--seed 4`` (27 of 30, and 18 of 20 in control logic)
and ``--seed 5`` (24 of 30 and 16 of 20), left fifteen survivors. The fifth
draw is below the bar of 85% over all modules. Six of the survivors change
the pins, and we added a step for each:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``track``
     - In the estimator limits step the flags are cleared once the lock at
       ``LOCK.thresh`` 4095 is acquired. The lock holds, so after 200 more
       cycles neither the lock-acquired nor the lock-lost flag may be set.
     - the lock-acquired event decoded with ``locked_q`` in place of its
       inverse (seed 5, mutant 27), which sets the flag at every sample while
       the lock holds
   * - ``track``
     - The first update from the start state, worked out by hand. A
       ``FREQ_NOM`` of 0x60000000 puts every sample at a quarter turn, where
       the cosine is 0, so ``Q`` and the frequency stay put, and
       ``dc_shift`` 15 holds ``dc``. Sample 0 is one or two steps above
       mid-scale and every later one at mid-scale. With ``lpf_shift`` 1,
       ``I`` is 1023 or 2047 after sample 0, so with ``AMP_FLOOR`` at 1 only
       the second may set the amplitude-low flag.
     - the value that holds ``I`` while ``track_en`` is clear with bit 1 set
       (seed 5, mutant 24), so that ``I`` starts at 2 and reaches 1024 after
       a sample one step above mid-scale
   * - ``resets``
     - With ``AMP_FLOOR`` 0, ``LOCK.count`` 0 and ``LOCK.thresh`` 4095 the
       estimator locks at sample 0, and the event takes effect at edge
       t0 + 11. ``rst_n`` is pulsed in test mode at 25 MHz just after that
       edge and one and two edges later. Every reset follows ``rst_n`` at
       once in test mode, so the estimator bits of ``IRQ_STATUS`` must read 0
       after each pulse. A trial without the pulse shows the flag set.
     - the lock-acquired event register without reset (seed 5, mutant 0),
       which sets the flag at the first edge after the pulse
   * - ``video``
     - The 64-pixel picture again from a pixel clock of 18.4 MHz, whose lines
       are 513 core cycles (2^9 + 1). The division of 2^32 by such a period
       has a partial remainder of ``P`` - 1. A frame of six lines must keep
       the lag, be lit and go dark after its rows leave, and ``LINE_PERIOD``
       must read 513. The flags are cleared after the two-line frame before
       it, whose rows still follow the step of the shorter lines.
     - bit 0 of the shifted remainder stuck at 1 in the compare of the ramp
       divider (seed 5, mutant 9), which gives a step of 16744575 in place of
       8372255, so no sample of the frame was lit
   * - ``mbist``
     - A start clears ``done`` and every fail flag. The clean run follows
       the runs with faults, which left ``done`` and fail flags set, so
       ``BIST_STATUS`` read 2000 cycles into it must show ``busy`` alone.
       Every earlier read during a run came after a stopped run, in which
       ``done`` was never set.
     - the idle-state match inverted in the logic of ``done`` in ``mbist``
       (control mutant 93), which keeps ``done`` set through the next run;
       ``BIST_STATUS`` read 0003
   * - ``vreset``
     - ``CTRL.video_reset`` holds the write side with ``vid_pclk`` stopped,
       and ``rst_n`` is pulsed for 2 ns between two ``core_clk`` edges. The
       clock returns 2 ns after the pulse, and the frame that follows has
       ``vid_vsync`` high in exactly the period that starts at the second
       ``vid_pclk`` edge, where the video domain leaves reset. ``FRAMES``
       must then count one frame received.
     - the video request flop of ``clk_rst`` without reset (control mutant
       102), which holds the write side in reset until the next
       ``core_clk`` edge, so that the domain leaves reset one ``vid_pclk``
       edge late and loses the marker

The divider mutant changes the step for 104 of the 65535 periods, all odd.
The periods of the other runs (377, 378, 3096, 3097 and 65535) are not
among them.

Two of the steps check rules that :doc:`spec` did not state before and
now does: a pulse of ``rst_n`` shorter than a core period resets every
domain, and the video domain leaves reset at the second rising ``vid_pclk``
edge after ``rst_n`` rises, also during a video reset (Resets), and a start
of MBIST clears ``done`` and every fail flag (MBIST). The specification
also now says that the open clock gates of test mode leave the
configuration registers and the estimator without a specified value
(Test), and :doc:`interface` gives the outcome of a table prefetch that
meets the start or end of MBIST.

The other nine change nothing at the pins under any input that the
specification allows. We applied each of them by hand to a copy of the RTL
and ran all twelve runs (for the CORDIC compares the four nearest), and
all passed:

* The sign test of the residual angle in the second CORDIC stage with bit 13
  stuck at 0 (seed 5, mutant 5) or bit 21 stuck at 1 (seed 4, mutant 25).
  The angle is a signed 26-bit value, and ``z_in < 0`` depends on its top
  bit alone, so no other bit can change the direction. ``workload``,
  ``track``, ``stall`` and ``thermal`` stayed exact with either change.
* The y register of the first CORDIC stage without reset (seed 4,
  mutant 28). It loads at every edge, so it differs only after a reset,
  where it carries an old value instead of 0 for the first edges. That
  value leaves the CORDIC within about ten edges. Every sample in that time
  is blanked, because ``CTRL.tables_loaded`` is clear after any reset, and
  a blanked sample reads no macro and feeds a code of 0 into the thermal
  state. The lag check does not depend on it either. The amplitude is 0
  until tracking starts again, so the column is ``COL_MAP.center``
  whatever the sine is. The cosine only picks one of the two row offsets,
  which are both 0 after a reset, so the row is the same either way. Setting ``tables_loaded`` or ``track_en``
  takes a whole SPI write of 40 bits, long after the value has gone. All
  twelve runs passed with the change.
* The write address of ``lb_writer`` loading at the edges without a pixel
  and holding at a pixel (control mutant 101). The address is then stale
  only when two entries are popped at consecutive edges. At up to 25 MHz
  an entry reaches the reader at least four core cycles after the one
  before, and waits at most one, so this never happens in functional mode.
  Only in test mode, where the video domain runs from ``core_clk``, or at a
  pixel clock above the limit does it write even columns to the wrong word.
  A probe in a separate analysis copy counted 21 wrong writes of 2577 in
  ``testmode``, 617 in ``video`` (all in its 250 MHz frames) and none in
  ``vreset``. Those words are shown only by a display in test mode, where
  the open clock gates leave the configuration and the estimator without a
  specified value, or within the same frame after it, which needs that
  configuration too.
* The pattern bit of the line-buffer March engine cleared in every step
  but the march itself (control mutant 104). It differs from the design
  only after a run was stopped in the middle of an element, and only until
  the settle step of the next start clears it in both. In that time it sets
  the BIST data and expected value alone, which no macro takes without an
  access and no compare uses without a check. A probe in a separate copy
  found it different in 1114 cycles of ``mbist``, none of them in the march
  step or with an access.
* The table prefetch sent one cycle sooner (seed 4, mutant 7). The holding
  register is then loaded at most 13 cycles after the access that started
  the prefetch. A ``TABLE_DATA`` read takes that register at least eight
  SPI bits after such an access, which is 94 core cycles at 10 MHz and was
  98 or more in the runs. The cycle shows only when a prefetch meets the
  start or end of MBIST, which comes from ``tck`` through a synchronizer, and
  :doc:`interface` now gives either the word or 0 as the outcome there.
* The second flop of the ``spi_sclk`` synchronizer without reset (seed 4,
  control mutant 99). It still takes the first flop, which is 0 in reset, at
  every edge, so only a pulse of ``rst_n`` in test mode with no edge in it
  leaves a stale 1. The edge detector then sees a rise and a fall in the two
  cycles after the pulse, but the ``spi_cs_n`` synchronizer holds its reset
  value of 1 for those two edges, so the slave is not selected and ignores
  both. From the second edge both flops hold the design's values. In
  ``resets`` the flop held a 1 at 5 of the 19 releases.
* The read capture of line-buffer macro o0 stuck at 1 (seed 4, control
  mutant 110), the case of o1 in the second draw. Its output register
  differed from the design's only between a reset and the macro's next read,
  and no load of the line select took it in that time.
* ``row0_q`` of the interpolator without reset (seed 5, mutant 4). In
  functional mode it takes 0 from the reset pipeline at the first edge in
  reset. After the pulse of ``rst_n`` in test mode in ``blanking``, with lit
  samples in flight, it kept a lit row for one edge, but that level travels
  with the blank flag's reset value, so no table is read and every code is 0.


With the six steps, every draw passes, each with the survivors named above
or in the earlier draws:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Before the steps
   * - default
     - 28 of 30
     - 18 of 20
     - 28, 18
   * - ``--seed 2``
     - 28 of 30
     - 19 of 20
     - 28, 19
   * - ``--seed 3``
     - 28 of 30
     - 19 of 20
     - 28, 19
   * - ``--seed 4``
     - 27 of 30
     - 18 of 20
     - 27, 18
   * - ``--seed 5``
     - 28 of 30
     - 18 of 20
     - 24, 16

These come from ``signoff run --only design,bench,mutants`` on the five
draws side by side, on 15 cores. The twelve runs took 45 to 55 s together
in them, against the 40 s that the command advises. The steps lengthen
``track`` from 118,374 to 128,334 core cycles, ``resets`` from 127,830 to
137,746 and ``video`` from 581,645 to 589,321, and ``vreset`` by 13 us of
simulated time. On a lightly loaded machine, the twelve runs with the
estimator steps alone took 33.8 s, against 33.0 s before them.
With all six steps, the bench and coverage passed again at 98.9% of lines
and 98.8% of branches, and all 24 ``gatesim`` items passed on the
synthesized and the final netlist of ``base_kit2`` (``signoff run --only
lock,design,bench,coverage,gatesim``, in which the twelve RTL runs took
37.9 s).

A sixth draw (``--seed 6``) caught 28 of 30 mutants and 18 of 20 in control
logic, with four survivors. One of them changes the pins, and we added a
step for it:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``mbist``
     - A second full run with faults, from scan windows in the four
       line-buffer macros that the first run leaves alone (e1, e3, o0 and
       o2), and so also in table g, which is tested alongside e1. Its start
       clears the six flags of the first run, and exactly the other five
       must be set at its end (``BIST_STATUS`` 096A). Before this no run
       set the flag of e1, e3, o0, o2 or g, so a compare that never fails
       on one of those macros passed.
     - the BIST check of line-buffer macro o0 stuck at 0 (seed 6,
       mutant 26), so that o0 never flags a fault; ``BIST_STATUS`` read
       092A

The other three change nothing at the pins under any input that the
specification allows. We applied each of them by hand to a copy of the RTL
and ran all twelve runs, and all passed:

* The y register of the first CORDIC stage without reset (seed 6,
  mutant 27), the same change as mutant 28 of the fourth draw above.
* The read capture of line-buffer macro o3 stuck at 1 (seed 6, control
  mutant 90), the case of o0 and o1 above. We applied it to o3 alone.
* The match of slot r + 1 stuck at 1 in the line buffer's read requests
  (seed 6, control mutant 93), which we applied to all eight macros. Every
  read then enables all eight macros in place of the four of rows r and
  r + 1. The line select takes only the words of those two slots, each from
  the read at the same edge, and writes use the edges between reads, so no
  write meets a read. The change shows only in the capture registers of the
  macros that are not selected, and in the power of the extra reads.

With the step, every draw passes again with the survivors named above:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
   * - default
     - 28 of 30
     - 18 of 20
   * - ``--seed 2``
     - 28 of 30
     - 19 of 20
   * - ``--seed 3``
     - 28 of 30
     - 19 of 20
   * - ``--seed 4``
     - 27 of 30
     - 18 of 20
   * - ``--seed 5``
     - 28 of 30
     - 18 of 20
   * - ``--seed 6``
     - 29 of 30
     - 18 of 20

These come from ``signoff run --only design,bench,mutants`` (with
``coverage`` in the default draw) on commit fbbf907 with the step, the
draws two or three at a time beside a ``make signoff`` run on 15 cores.
Coverage stayed at 98.9% of lines (1304 of 1319) and 98.8% of branches
(590 of 597). The step lengthens ``mbist`` from 354,175 to 396,382 core
cycles, and the twelve runs took 46 to 57 s together in these runs. Run
one after the other beside the ``make signoff`` run alone, they took 43.2 s
with the step (``mbist`` 7.5 s), against 42 s before it (``mbist`` 6.9 s)
beside that run and one mutant draw.

Seventh and eighth draws
~~~~~~~~~~~~~~~~~~~~~~~~

Two more draws, made after the MBIST step above, left fifteen survivors:
``--seed 7`` caught 28 of 30 and 14 of 20 in control logic, at the bar, and
``--seed 8`` caught 23 of 30, below the bar of 26. Six of the survivors
change the pins, and we added five steps that catch them:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``video``
     - The narrow picture at 25 MHz with lines of 7902 pixel clocks (about
       37,300 core cycles), where bit 7 of the step ``floor(2^32 / P)`` is
       set for every ``P`` near it. A two-line frame of such lines must be
       lit between the rows' entry and exit, go dark 60 edges after its rows
       leave, keep the lag and read ``LINE_PERIOD`` within 2 of the line
       period. A step short by ``e`` leaves the rows ``e * t / step`` edges
       late after ``t`` edges, which grows with ``P`` squared, so the earlier
       frames, whose lines are 3097 core cycles or shorter, stayed within a
       few edges.
     - bit 7 of the ramp divider's quotient stuck at 0 on its hold path
       (seed 7, mutant 16), which makes the step 128 short and leaves the
       rows about 104 edges late; the laser stayed on for 46 edges into the
       dark interval
   * - ``mbist``
     - Blue table word 64 is loaded, and during the shift in test mode that
       finds the chains a ``TABLE_DATA`` write of another value is sent at
       2.5 MHz, with ``spi_miso`` not checked. After the reset that follows
       the word must read back unchanged. On the RTL, which has no chains,
       the open clock gate of ``TABLE_ADDR`` takes the SPI shift register at
       each edge, so the word sent carries word 64's address in its low
       bits.
     - the scan-enable cut of table b's functional enable stuck open (seed
       8, mutant 26), so that the write lands; the word read A5C33A40
   * - ``mbist``
     - During the clean full run, after the ``BIST_STATUS`` read, ``run`` is
       written with 1 again. ``run`` changes only in Update-DR, so neither
       the instruction change nor the write may stop or restart the run, and
       the run length check then holds.
     - ``run`` loading the shift stage in every state but Update-DR (seed 7,
       control mutant 110); the run restarted and took 43,547 cycles
   * - ``testmode``
     - With ``vid_pclk`` stopped at the end of a line, ``CTRL.video_reset``
       is set and cleared in test mode, where ``STATUS.video_in_reset`` must
       read 0. The request is then still held, so when ``test_mode`` falls
       the video domain must go into reset (``STATUS.video_in_reset`` 1)
       and the lost-frame count of ``FRAMES`` must rise by exactly one.
     - ``~test_mode`` stuck at 1 in the request's reset (seed 8, mutant 15)
       and the acknowledge ignored in the request's next state (seed 7,
       control mutant 105), which both end the handshake in test mode; the
       run read ``video_in_reset`` 0 and no lost frame
   * - ``vreset``
     - The testbench drives five ``vid_pclk`` periods itself and stops the
       clock. In the first, ``vid_vsync`` rises with a pixel, which gives
       its entry to the frame marker and must be reported dropped
       (``IRQ_STATUS.pixels_dropped``). In the third, ``vid_vsync`` rises as
       ``vid_de`` falls, so at the stop a frame marker waits behind the line
       marker. ``rst_n`` is then pulsed in test mode between two
       ``core_clk`` edges, so that the video domain sees no edge in reset,
       and no frame may be counted after it.
     - ``send_pixel`` set in the frame-start case of the capture (seed 8,
       mutant 29), which reported the line whole; ``frame_hold_valid_q``
       without reset (seed 8, mutant 30), which wrote the waiting marker
       after the pulse and counted a frame

Three of the steps check rules that :doc:`spec` did not state before and
now does: a rise of ``vid_vsync`` with ``vid_de`` high drops that period's
pixel (Capture), a ``video_reset`` request made in test mode is held and
resets the video domain when test mode ends (Resets), and ``BIST_CTRL.run``
changes only in Update-DR (MBIST). The Test section now also says that a
shift keeps every table and line-buffer word.

Seven of the other survivors change nothing at the pins under any input
that the specification allows. We applied each of them by hand to a copy of
the RTL and ran all twelve runs, and all passed:

* Bit 9 of line-buffer macro e1's output register stuck at 1 on its hold
  path (seed 8, mutant 1). A read loads the whole word, and the bit is
  forced only at the edges after it. Every user takes the register at the
  edge after the load: the line select one edge after the read data
  arrives, and the BIST compare through ``check_late_q``. A probe with a
  shadow register found them different in 361,040 edges of ``video`` but at
  none of the 46,257 line-select loads or 7,368 compares that took e1.
* The load enable of the line select's row slot inverted (seed 7, control
  mutant 90). The mapper holds ``rd_slot`` for three edges and raises
  ``rd_en`` in at most the first, so the slot is loaded one edge later and
  still holds the same value at the pixel load, two edges after the read.
* The read capture of line-buffer macro o1 without reset (seed 7, control
  mutant 92). It takes the read decode at every edge, which the launch
  flops hold at 0 in reset, so it differs only after a pulse of ``rst_n`` in
  test mode just after a read, and then loads a word that no user takes.
* The settle-step match inverted in the logic of ``second_q`` of the table
  March engine (seed 8, mutant 5). Every path into the settle step passes a
  step that clears it, so it differs only after a stopped run, the case of
  control mutant 104 of the fifth draw.
* ``step_q[1]`` stuck at 0 in the settle match of the table engine's
  ``drain_q`` (seed 7, mutant 30). Every drain after the first takes four
  cycles in place of two, with no access. The table engine ends each macro
  about 2,560 cycles before the line-buffer engine, which the controller
  waits for, so a complete run is unchanged. A stopped run ends two cycles
  later, behind the ``tck`` synchronizer, whose cycle is not fixed at the
  pins.
* The march-step match stuck at 1 in the line-buffer engine's BIST enable
  (seed 7, control mutant 95). The selected macro is then also read in the
  idle and drain cycles. A read changes no word, the compare is made from
  the march read, and with ``A_BIST_EN`` low the macro takes its functional
  port. The idle cycle that :doc:`spec` gives at the macro pins is broken,
  but no chip pin shows it.
* ``de_q`` of the capture without reset (seed 7, control mutant 107). In
  functional mode the video domain is held for two ``vid_pclk`` edges. After
  a pulse of ``rst_n`` in test mode it can write a pixel and a one-pixel line
  marker, which the writer drops while it waits for a frame marker.

One survivor changes the pins and was left without a step at first:

* ``difference_low_q`` of the thermal update without reset (seed 8,
  mutant 28). After a pulse of ``rst_n`` in test mode it adds the low part of
  the last update before the pulse to the thermal states. In ``blanking``
  that value was 0x19F4E5, and the states were 0 again eight edges later,
  because every sample is blanked and every shift is 0 after a reset. An SPI
  write in test mode after the pulse changes the shift through the open
  clock gates, and the stale state then stays. In a trial, with the
  ``THERMAL`` registers written with shift 20 after test mode, the states
  were 1C317F5A, 13C7D933 and 13C7D9B7 in place of 0, a correction of about
  56 codes once lit. A step needs a new lock and lit video after the pulse;
  it was written later (`Thermal states after a reset in test mode`_).

With the five steps every draw passes, the eighth with mutants 1, 5 and 28
left:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Before the steps
   * - default
     - 28 of 30
     - 18 of 20
     - 28, 18
   * - ``--seed 2``
     - 28 of 30
     - 19 of 20
     - 28, 19
   * - ``--seed 3``
     - 28 of 30
     - 19 of 20
     - 28, 19
   * - ``--seed 4``
     - 27 of 30
     - 18 of 20
     - 27, 18
   * - ``--seed 5``
     - 28 of 30
     - 18 of 20
     - 28, 18
   * - ``--seed 6``
     - 29 of 30
     - 18 of 20
     - 29, 18
   * - ``--seed 7``
     - 29 of 30
     - 16 of 20
     - 28, 14
   * - ``--seed 8``
     - 27 of 30
     - 20 of 20
     - 23, 20

These come from ``signoff run --only design,bench,mutants`` (with
``coverage`` in the default draw) on the bench with all five steps, four
draws at a time beside a ``make signoff`` run on 15 cores. Coverage stayed
at 98.9% of lines and 98.8% of branches. The steps lengthen ``video`` from
589,321 to 762,308 core cycles, ``mbist`` from 396,382 to 398,342,
``testmode`` from 78,071 to 80,602 and ``vreset`` from 151,789 to 153,368.
The twelve runs took 45 to 54 s together in these draws, against the 40 s
that the command advises. With all five steps, the bench, coverage and the
default draw passed again on run P's database, and all 24 ``gatesim`` items
passed on its synthesized and final netlists (run Q,
runs/new_machine_signoff.rst).

Thermal states after a reset in test mode
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

:doc:`spec` (Thermal model) now states what the design already did: a
reset in test mode clears the thermal states, and with the laser off they
stay 0 until test mode ends, whatever SPI traffic in test mode leaves in
the ``THERMAL`` registers. The ``thermal`` run checks it after the write
timing step:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``thermal``
     - ``THERMAL[e][0]`` is set to shift 20 and coefficient 0xFFFF, so the
       states pick up low bits, and once a run of lit samples is at the pins
       the clock goes to 25 MHz and ``rst_n`` is pulsed in test mode between
       two ``core_clk`` edges. An SPI write of ``THERMAL`` follows in test
       mode, with every drive sample checked dark. After test mode the
       ``THERMAL`` registers are written first, with the same value, then
       the case's other registers and the tables; a two-line frame and a
       new window follow, and tracking locks again. From states of 0 an
       update adds at most 4092, so over the first 32 lit samples the
       state's top half is at most 1 and the correction is 0: each of them
       must carry the uncorrected code of table word 255 for every emitter.
     - ``difference_low_q`` without reset (seed 8, mutant 28); the first lit
       sample read 1023, 1023 and 531 where 399, 401 and 400 were expected

With the mutant applied to the bench's design (the seed 8 draw's mutated
netlist, ``+signoff_mutant=28``), ``thermal`` failed with those codes; with
no mutant selected it passed. ``signoff run --only design,bench,mutants``
on the bench with the step then gave:

.. list-table::
   :header-rows: 1

   * - Draw
     - All modules
     - Control logic
     - Survivors
   * - default
     - 28 of 30
     - 18 of 20
     - 4, 30, control 90 and 98, as before
   * - ``--seed 8``
     - 28 of 30
     - 20 of 20
     - 1 and 5, argued above

The two draws ran side by side at ``-j 3``, beside a ``make drc-extra`` run
at 12 threads on 15 cores. The step lengthens ``thermal`` from 87,654 to
161,412 core cycles, and the twelve runs took 59 and 61 s together in these
two draws.

Ninth and tenth draws
~~~~~~~~~~~~~~~~~~~~~

``--seed 9`` caught 24 of 30 and 18 of 20 in control logic, and
``--seed 10`` 25 of 30 and 19 of 20, both below the bar of 26 over all
modules. Of their fourteen survivors, six change the pins, and each now has
a step:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``mbist``
     - The samples at phase edges from 30 before to 60 after the clean run's
       start were ignored before. Which of them the start blanks is set by
       the ``tck`` synchronizer, but a sample that stays lit carries the
       codes of its own table words (:doc:`spec`, MBIST), so 2000 cycles
       after the start every lit sample there must equal the model's, and
       at least one must be lit (nine are).
     - the idle match inverted in the logic of ``lead_q`` (seed 9, control
       mutant 110), which never clears it, so every run after the first
       takes the macros a cycle sooner; ``sample 2877 lit at the MBIST
       start: got 47d481d0, expected 471481d0``
   * - ``video``
     - The 64-pixel picture again from a 13.7 MHz pixel clock, so each line
       is 688 core cycles. For every period from 683 to 693 the division of
       2^32 meets a partial remainder less than 32 below the divisor, so
       bit 5 of the divisor decides a quotient bit. After a two-line frame a
       six-line frame must keep the lag, be lit and go dark after its rows
       leave, and ``LINE_PERIOD`` must read 687 to 689. At the earlier
       periods the mutant's step was off by 1.3% at most.
     - bit 5 of the divisor inverted in the ramp divider's compare (seed 9,
       mutant 18), a step 34% too large; ``0 of 1058 samples lit`` and lag
       lost
   * - ``vreset``
     - The testbench drives nine ``vid_pclk`` periods itself with
       ``vid_hsync`` still high when the second frame starts. Pulses are
       counted by their rising edges, so ``VIDEO_LINES`` must read 1 and
       ``FRAMES`` must count three frames.
     - ``hsync_fall_q`` inverted in the capture (seed 9, control mutant 90),
       which counts falling edges and read 2
   * - ``track``
     - In the estimator limits step, once the lock at ``LOCK.thresh`` 4095
       holds, ``LOCK.count`` is raised from 2 to 200. ``good`` counts on
       toward it and the lock holds (:doc:`spec`, Lock detect), so 200
       cycles later ``STATUS.locked`` must read 1 with neither lock flag set.
     - ``locked_q`` stuck at 0 in the hold branch of ``locked_next`` (seed 9,
       mutant 32), which drops the lock; ``STATUS`` read 00000086 and
       ``IRQ_STATUS`` 00000001
   * - ``track``
     - Columns at exact phases. With ``FREQ_NOM`` at three eighths of a turn
       a cycle every sensor sample sits at a quarter turn, so ``Q`` stays 0
       and sample ``s`` takes the phase ``((s + 1) mod 8) * 2^29 +
       LEAD_OFFSET`` exactly, with the amplitude held at 2047 from the first
       sample. ``LEAD_OFFSET`` 494964934 puts every even phase where the
       residual angle of the last CORDIC iterations comes within two units
       of 0. With the thermal coefficients at 0, every lit sample of a
       400-sample window must carry the codes that the testbench computes
       from the CORDIC, column and predistortion formulas, and at least a
       quarter must be lit (198 are).
     - bit 1 of ``z_in`` of CORDIC stage 2 stuck at 1 (seed 10, mutant 30),
       which moves the sine and cosine by up to 4 steps at about one phase
       in 86,000; 198 errors, such as ``codes 0a4678a2, expected 0aa65ca2``
   * - ``testmode``
     - After test mode ends in the video reset step, the pixels that the
       FIFO dropped in test mode must still show in
       ``IRQ_STATUS.pixels_dropped``. ``IRQ_ENABLE`` is then written with that
       bit alone, and ``irq`` must be high 4 cycles after the write.
     - bit 5 left out of the ``irq`` reduction (seed 9, mutant 25); ``irq low
       with IRQ_STATUS.pixels_dropped set and enabled``

The own check ``make mbist-start-timing`` runs the ``mbist`` run on the
sign-off run's bench with the start moved by 0 to 7 ``tck`` periods
(``+mbist_start_moves=K``). The moves begin in Run-Test/Idle, so the
controller goes active at all three drive phases. The last sample that
passed its lag check reads table r up to seven edges after the controller
goes active, and after the five lead cycles table r's ``A_BIST_EN`` reaches
the macro at the ninth, so that read is always made on the functional port.

The other eight survivors change nothing that :doc:`spec` fixes at the
pins. Each was applied by hand to a copy of the RTL, and all twelve runs
passed:

* The ``drain_q`` clear of the line-buffer March engine decoded in the step
  before the raise instead of the settle step (seed 9, mutant 9). Every path
  into the settle step passes that step two edges earlier and the raise
  leaves ``drain_q`` alone, so the first drain cycle finds 0 as in the
  design. ``drain_q`` is read only in the drain step.
* The idle match stuck at 1 in the clear of the fail flags (seed 9,
  mutant 17), which clears them at every rise of the synchronized ``run``.
  A rise needs ``run`` low at the edge before, which stops a run, and the
  controller is idle within seven cycles of that. ``run`` changes only in
  Update-DR, and two Update-DRs are at least five ``tck`` periods apart, so
  the synchronized bit stays low for at least 59 core cycles (12 at
  25 MHz). In a trial with 82 shortest stop-and-restart pairs around the
  end of macro e0, all 169 rises came in the idle state.
* The read capture of line-buffer macro o1 stuck at 1 (seed 10, mutant 28),
  the change of mutant 1 of the second draw, argued above.
* ``read_run_q`` of the video reset loading the acknowledge alone (seed 10,
  mutant 20). The read side then enters reset two edges later after a
  ``video_reset`` write, which is the design's trace for the same write sent
  17 ns later. Whether an entry crossing the FIFO in those cycles is taken
  is not fixed at the pins (:doc:`interface`, Shared resources and
  ordering). A probe counted 8 such edges in ``vreset`` and 1 in
  ``testmode``, with no entry popped in any of them. In test mode a held
  request gives the mutant's read side one more edge after ``test_mode``
  falls; a marker taken exactly there would be counted by the mutant alone.
  That case comes from reading the RTL and was not simulated.
* Bit 0 of the FIFO's read-pointer synchronizer stuck at 1 (seed 10,
  mutant 21), the stuck-at-1 form of mutant 14 of the second draw. The full
  flag never rises at up to 25 MHz. A shadow probe found no write past the
  design's full flag and no overwrite in ``testmode`` and ``vreset``; the
  566 late writes and 117 overwrites in ``video`` all fell in its 250 MHz
  frames, ten times the pixel clock limit, where only the markers are
  checked.
* ``is_pixel`` of the line-buffer writer stuck at 1 (seed 10, control
  mutant 98). A marker can then be taken a cycle later, which the
  asynchronous pixel clock leaves open anyway, and a marker taken inside
  the picture writes its payload to the line buffer. That happens only with
  a line or frame error, which clears the lag at the edge at which the row
  becomes readable, and the next frame rewrites the word first. A probe saw
  23 such writes in ``video`` and 1 in ``spi``, and no read took any of
  them.
* The test enable of green's thermal state gate tied to 0 (seed 9,
  mutant 20). It matters only in test mode, where the design's open gates
  load all three states at every edge with whichever emitter's update is in
  the stage, so the states mix. They differ only when the states are not all
  equal in test mode, which needs the laser lit before it and no reset in
  it, and the states then hold no specified value (:doc:`spec`, Test). A
  monitor counted no edge in the twelve runs at which the open gate changed
  green's state away from green's own edge.
* The table prefetch's delay count never loaded (seed 10, mutant 26), so the
  prefetch goes out 7 cycles sooner. It still reads the index that
  ``TABLE_ADDR`` holds after the access, stays in order behind its write in
  the table queue, and fills the holding register long before it is read,
  at least eight SPI bits (94 core cycles at 10 MHz) after the access.
  Against the start or end of MBIST the interface already allows the word
  or 0.

With the steps, ``--seed 9`` catches 27 of 30 and 20 of 20, and
``--seed 10`` 26 of 30 and 19 of 20, both at or above the
bars. The steps lengthen ``video`` from 762,308 to 775,994 core cycles,
``track`` from 128,334 to 136,365, ``vreset`` from 153,368 to 154,908 and
``testmode`` from 80,602 to 81,441.

Eleventh and twelfth draws
~~~~~~~~~~~~~~~~~~~~~~~~~~

With the bench of the ninth and tenth draws, ``--seed 11`` caught 30 of 30
and 18 of 20 in control logic, and ``--seed 12`` 24 of 30 and 17 of 20,
below the bar of 26. Three of the survivors change the pins, and each now
has a step:

.. list-table::
   :header-rows: 1
   :widths: 12 58 30

   * - Run
     - Step
     - Mutant caught
   * - ``resets``
     - A ``TABLE_DATA`` write stores red word 1's own value, and ``rst_n``
       falls 1 to 16 edges after its last SPI bit, in functional mode, for
       three core periods. The reset empties the table queue, so the first
       ``TABLE_DATA`` read after each reset must return 0 (:doc:`spec`,
       Table access).
     - ``head_valid_q`` of the table queue without reset (seed 12,
       mutant 29). The queue's slot is held at 0 in reset, so the head is
       never sent and the flag survives any reset; its read of red word 0
       then loads the holding register. ``TABLE_DATA reads 3c5a0f00 after
       rst_n 5 edges after a write, expected 0``
   * - ``video``
     - A second graded frame. When line 3 ends, ``PIC_SIZE.height`` is
       written with 4, and 1000 core cycles before line 4 ends it is written
       back with 6. Line 4 is past the height while its pixels are taken, so
       it is not written (:doc:`spec`, Line-buffer writer) and its ring slot
       keeps line 0. At least 20 lit samples must show line 0's level there
       (970 do).
     - the height compare stuck at 1 in the writer's ``pixel_in_picture``
       (seed 12, control mutant 93), which writes the line; ``0 lit samples
       show line 0 where line 4 was not written``
   * - ``testmode``
     - Eight frames in test mode, each a two-pixel line followed one period
       after its marker by a six-pixel line, with R[7] set in every pixel.
       A frame makes 11 FIFO entries, so over the eight frames the first
       line marker takes every entry once while the pixels behind it are
       written. No pixel is lost, so ``IRQ_STATUS.pixels_dropped`` must read
       0 after each frame.
     - bit 23 of FIFO entry 0 loaded at every write (seed 11, control
       mutant 97), which gives a waiting line marker in entry 0 the R[7] of
       a later pixel; ``pixels reported dropped in frame 0``. At up to
       25 MHz entry 0 is always read before the next write, so only test
       mode shows it.

The steps lengthen ``resets`` from 137,746 to 161,949 core cycles,
``video`` from 775,994 to 825,595 and ``testmode`` from 81,441 to 88,425.

The other eight survivors change nothing at the pins. Each was applied by
hand to a copy of the RTL (a register without reset made a plain flop that
also loads in reset), and all twelve runs passed:

* ``table_slot_q`` of the table port without reset (mutant 23) and ``de_q``
  of the capture without reset (mutant 6), the changes of mutant 0 of the
  third draw and control mutant 107 of the seventh, argued above.
* ``pair_q`` of the third CORDIC stage without reset (mutant 25). It
  reloads at the edge where the drive phase becomes 1 and rotates
  otherwise, so from the second edge after any reset it holds the design's
  value, as the first stage's y register of mutant 28 of the fourth draw.
  The samples of those edges are blanked.
* ``dc_shift_q`` of the estimator without reset (mutant 10). It loads
  ``LOOP.dc_shift`` at each capture edge while tracking runs, and reaches
  the state only at a commit, which needs a sample of the current tracking
  run. Every commit therefore uses a shift loaded since tracking last
  started. In test mode the open gate could pass a stale shift, but the
  estimator holds no specified value after test mode.
* ``entry_q`` of the video FIFO without reset (mutant 13). An entry is read
  only when the read pointer differs from the synchronized write pointer.
  The read side is in reset whenever the write side is, and leaves it only
  after the write side has, so after any reset both pointers start at 0 and
  an entry is read only after it has been written again.

* The settle match inverted in the logic of ``drain_q`` of the line-buffer
  March engine (seed 12, control mutant 92). ``drain_q`` is then cleared in
  every step but settle and drain and held in settle. A drain is entered
  from the march, which clears it, or from the settle step after a stop,
  which holds the 0 that the raise left, so every drain starts from 0, as
  for mutant 9 of the ninth draw.
* The march-step match stuck at 1 in the table engine's BIST enable (seed
  12, control mutant 109), the table-engine form of control mutant 95 of
  the seventh draw, argued above. It could show only where a lit sample's
  red read meets table r's BIST enable, and with five lead cycles no read
  does.
* The read capture of line-buffer macro o1 stuck at 1 while its BIST
  enable is high (seed 11, control mutant 94), the case of mutant 1 of the
  second draw during o1's part of the run, argued above.

With the three steps, ``--seed 11`` catches 30 of 30 and 19 of 20, and
``--seed 12`` 25 of 30 and 18 of 20. The twelfth draw stays one below the
bar of 26 over all modules. Its five survivors there are the registers
without reset argued above (mutants 6, 10, 13, 23 and 25), and no step can
catch them, so the draw's score is what the design and the bench give.

Draws on the repaired RTL
~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL repairs of commit 0d16767 change the netlist that mutants are drawn
from, so each seed now draws partly other mutants, and mutant numbers
moved. With the RTL and bench of commit 203a476 (the steps for the repairs
included), ``signoff run --only design,bench,mutants`` gave, three jobs a
draw, beside a layout run:

.. list-table::
   :header-rows: 1

   * - Seed
     - All modules (bar 26 of 30)
     - Control (bar 14 of 20)
     - Survivors
   * - default
     - 29
     - 18
     - 4; control 91, 99
   * - 2
     - 28
     - 19
     - 1, 14; control 103
   * - 3
     - 29
     - 19
     - 0; control 109
   * - 4
     - 27
     - 17
     - 7, 25, 28; control 90, 98, 112
   * - 5
     - 28
     - 18
     - 3, 4; control 102, 105
   * - 6
     - 29
     - 18
     - 27; control 90, 92
   * - 7
     - 28
     - 15
     - 5, 32; control 91, 93, 96, 98, 108
   * - 8
     - 28
     - 20
     - 1, 6
   * - 9
     - 27
     - 19
     - 10, 17, 20; control 93
   * - 10
     - 27
     - 19
     - 21, 26, 28; control 101
   * - 11
     - 30
     - 19
     - control 95
   * - 12
     - 25
     - 18
     - 7, 10, 13, 23, 25; control 92, 111

Eleven of the twelve draws meet both bars. The twelfth stays one below the
bar over all modules with the same five registers without reset as before
(now mutants 7, 10, 13, 23 and 25). The default draw's survivors are the
ones argued above under their new numbers (4, and control 91 and 99 for 90
and 98). The other survivors of these draws have not each been applied by
hand and argued. Several are of kinds argued above (registers without
reset, the MBIST settle and march-step matches, read captures stuck at 1),
but that is a reading of the mutants' descriptions, not a run. The twelve
runs took 41 to 53 s together in these draws, against the 40 s that the
command advises.

Netlist simulations
-------------------

Three benches of their own run on the final netlist (``6_final.v``) in
Icarus Verilog, with the kit's cell, pad and SRAM models. Every register
output is given a delay of 0.1 ns in a copy of the netlist, since the kit's
flop models have no delay of their own and a flop behind a deeper clock
branch would otherwise take the value launched at the same edge.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Bench
     - What it checks
     - Bad inputs (tests/cases/)
   * - ``make scan-shift-sim``
     - traces the 12 chains through scan data inputs, buffers, delay cells
       and the lockup latches, then shifts a pseudo-random pattern through
       all of them at 25 MHz and compares each ``drv_data[i]`` with the
       pattern delayed by the traced length
     - a cut chain, a branch, a swapped output pin
   * - ``make reset-x-sim``
     - no control or drive output is X or Z from 200 ns after reset is
       applied until the end, with every clock running
     - drive registers without reset
   * - ``make mbist-netlist-sim``
     - MBIST through the TAP: a clean run with no fail flag, then one run for
       each macro with a stuck bit in its array, which must set that macro's
       flag alone
     - two macros' names swapped

On the final netlist of the ``make signoff`` run of commit 13f5b2e the 12
chains hold 276 to 278 flops each (18 or 19 falling-edge flops, a lockup
latch and 258 or 259 rising-edge flops; the ``tck`` registers are left out),
and every chain shifts its pattern back at the traced delay. No output is
unknown in 5,803 samples after reset. MBIST finishes 349.8 us after its
start with no fail flag, and each of the 11 runs with a stuck bit (stuck-at
0 and 1, at a different word and bit in each macro) flags its own macro
alone; the 12 runs took 22 minutes, all at once. On run F's final netlist
the scan shift, the reset check (5,803 samples) and MBIST (a clean run and
11 faulted runs, each flagging its own macro alone, in 13 minutes) passed
again.

Coverage
========

``signoff run --only coverage`` counts the RTL lines and branches (both arms
of every ``if`` and ``?:``, every case item) that the twelve runs reach
together, with each module counted once however many instances it has. The
bar is 90% of each.

.. list-table::
   :header-rows: 1

   * - Points counted
     - Lines
     - Branches
   * - every point
     - 98.86% (1304 of 1319)
     - 98.83% (590 of 597)

Most points are reached by the runs in the table above. A few limits and
test paths need steps of their own, each checked against the specification:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Run
     - Step
   * - ``mbist``
     - A run stopped by clearing ``BIST_CTRL.run``. Then, before the
       tables are loaded, a full run with a pair of scan windows (a shift with
       a capture edge on each side, in test mode at 25 MHz) 900 cycles into
       line-buffer macros e0, e2, o1 and o3, and so also into tables r and b,
       which are tested alongside e0 and e2. The macros are disabled while
       ``scan_en`` is high. On the RTL and the synthesized netlist, which have
       no chains, the engine runs on and loses the accesses of both windows.
       On the final netlist the second window shifts back the state saved at
       the start of the first, so the engine repeats accesses and reads back
       what it wrote. Either way exactly those six fail flags must be set,
       and must hold after ``BIST_CTRL.run`` is cleared and after a
       Test-Logic-Reset. A second full run with windows in the other four
       line-buffer macros, and so in table g alongside e1, must clear them
       and set exactly the other five flags. The full run in the locked
       window that follows must clear those and find no fault, so a flag
       that is set or lost wrongly shows in one of the three runs. Before this, the bench finds the chains
       by shifting a marker from ``vid_data[i]`` to ``drv_data[i]``, and
       fails when it comes through some chains and not all 12.
   * - ``track``
     - With ``FREQ_NOM`` at half a turn per sample, ``dc_shift`` and
       ``lpf_shift`` at 0, and a sensor that swings from 0 to 4095 on every
       sample, ``I`` and ``Q`` reach about 5.9 million, past 2^22. So
       ``AMPLITUDE`` must read 4095, ``amp_ok`` must hold against a floor of
       4095, and the lock must follow ``LOCK.thresh`` (none at 4094, lock
       acquired at 4095).
   * - ``testmode``
     - ``scan_en`` high in test mode, where each drive pin shows its
       rising-edge flop, so no drive pin may change at a falling
       ``core_clk`` edge. After a shift of zeros longer than any chain every
       code is 0 and the laser is off, and a reset follows, because the shift
       overwrote every scanned register. Back in functional mode, a frame of 2051 short lines
       must give ``VIDEO_LINES`` 2047 and a frame error.
   * - ``spi``
     - A line of 2056 pixels, 2048 more than ``PIC_SIZE.width``, must still
       raise a line error, because the pixel count saturates at 2047.

Every point not reached is listed in the coverage report of the sign-off
run. Three of them no input can reach: an MBIST abort in the five lead
cycles of a start (``BIST_CTRL.run`` would have to fall within five core
cycles of rising, while a Test-Logic-Reset takes three TCK periods), the second entry
of the table request queue (the register block never sends two requests
close enough together), and a table read return for emitter 3 (the register
block answers that read itself). The bars are met without excluding them.
Two branches of ``mbist_march`` stay uncovered: an abort decided in the
cycle before a macro's ``A_BIST_EN`` rises or in the settle cycle after it,
which a TAP scan reaches only with timing taken from the RTL.

Not covered
===========

* A table write while the laser is lit (the model has no such case).
* Out-of-range ``PIC_SIZE`` values.
* What Capture-DR loads into ``BIST_CTRL``. The specification says ``run``,
  and no step checks the captured bit.
* SPI and the registers in test mode, beyond the counters the ``testmode``
  run reads, the ``CTRL`` writes and ``STATUS`` reads of its video reset
  step, the ``TABLE_DATA`` write during the shift in ``mbist`` and the
  ``TABLE_DATA`` reads after a reset in ``resets``.
* An SPI write whose last bit is still on its way when ``rst_n`` falls,
  which :doc:`interface` says is applied in whole or dropped. The
  ``resets`` step writes the word's own value there, so either outcome
  passes, and a configuration register is reset anyway. For a table write
  the netlist side is checked instead: ``make macro-inputs`` finds no macro
  input behind a register with a live asynchronous clear.
* An SPI frame that began before ``rst_n`` ended, which :doc:`interface`
  says is not served as sent.
* The MBIST fault step relies on the engine running on through capture
  edges in test mode and on the clock changing to 25 MHz in the middle of a
  run, neither of which the specification states.
* The chains measure 275 to 277 cycles from ``vid_data[i]`` to
  ``drv_data[i]``, one less than their flop count. This fits the N - 1
  rising edges of the integration notes, and means that the last
  falling-edge flop of a chain cannot be loaded on its own. The
  specification's statement that a chain of N flops holds N bits has not
  been checked chain by chain against this.
