==========================
guarana-lbs specification
==========================

guarana-lbs is a laser beam scanning display controller for automotive
head-up displays. It takes 640 x 360 RGB video at 60 Hz, tracks a resonant
scan mirror from a position sensor, and sends three 10-bit laser current
codes every three core cycles to an external laser driver. The chip is one
flat level, ``lbs_chip``, in IHP SG13G2, rated for 125 C junction over a
15-year life.

Video arrives on the west side and is written into a four-line ring of SRAM
line buffers. A mirror estimator locks a phase accumulator to the sensor
samples that arrive on the north side. For each drive sample a scan-path
mapper turns the predicted mirror phase into a fractional picture position,
the interpolator reads the 2 x 2 neighborhood around it, and predistortion
turns the light level of each emitter into a current code. The codes leave on
the east side as 15-bit double data rate with a forwarded clock. Clock, reset,
SPI, JTAG and test pins sit on the south side.

This document is exact wherever the RTL, the reference model in ``model/``
and the testbench must agree. Port timing and registers are in
:doc:`interface`.

Clocks
======

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Use
   * - ``core_clk``
     - pad ``core_clk``
     - 8.474 ns (118 MHz), 40 ns in scan shift
     - every register outside the video and TAP domains
   * - ``vid_pclk``
     - pad ``vid_pclk``
     - 40 ns or longer, asynchronous
     - DDR capture and the write side of the video FIFO
   * - ``tck``
     - pad ``tck``
     - 100 ns or longer, asynchronous
     - TAP controller and its test data registers
   * - ``drv_clk``
     - generated, pad ``drv_clk``
     - 3 x ``core_clk`` (25.42 ns)
     - forwarded clock of the drive bus
   * - ``adc_clk``
     - generated, pad ``adc_clk``
     - 8 x ``core_clk`` (67.79 ns)
     - sensor ADC clock

In test mode (``test_mode`` = 1) the video domain is clocked from
``core_clk`` through a clock mux, so every scanned register runs on one clock.
The TAP domain stays on ``tck`` and is not scanned.

SPI is not a clock. ``spi_sclk``, ``spi_cs_n`` and ``spi_mosi`` pass through
two-stage synchronizers into ``core_clk``, which gives 11.8 core cycles per
bit at 10 MHz.

Drive phase
-----------

A free-running counter, the drive phase, counts 0, 1, 2 in ``core_clk``
cycles from the release of the core reset. Every resource that is shared in
time is split by it:

* the line-buffer macros are read at the macro clock edges where the drive
  phase becomes 0, and written only at the other two;
* the red, green and blue table macros are read at the edges where the drive
  phase becomes 2, 0 and 1 respectively; an SPI table write or read uses one
  of the other two edges of that macro;
* a drive sample takes its phase at the edge where the drive phase becomes 1.

Clock tree
----------

``core_clk`` enters at the south pad ``u_pad_core_clk`` and is buffered to
every register and to both clock pins of each macro. The trunk runs from the
pad's core-side pin ``p2c`` through buffers, inverters and clock muxes that
have a single sink, up to and including the first net that reaches more than
one sink. For the 15-year life at 125 C every trunk wire is at least twice the
minimum width of its layer in the technology LEF, and every trunk via has at
least two cuts.

The finished tree must meet these limits, measured on the routed chip with
extracted parasitics in the ``func`` mode:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - Corners
   * - skew across the ``core_clk`` registers
     - 0.30 ns
     - slow and fast
   * - insertion delay, pad to any register or macro clock pin
     - 2.5 ns
     - slow
   * - standard-cell area over the core area left by the macros
     - 70%
     - any

Latency is the late arrival at a clock pin, with the 5% derate, less the
time of the source edge that caused it. A falling-edge register is a
rising-edge flop behind an inverter, so its latency counts from the falling
edge at the pad.

The skew limit keeps every register within 0.15 ns of the middle of the
spread, inside the sign-off rule that registers on port paths stay within
300 ps of the mean arrival. The insertion delay includes the pad cell and is
about 30% of the period, which keeps the cost of the 5% derates small: on a
2.5 ns tree the unshared parts of a launch and a capture path lose at most
0.25 ns.

The utilization limit covers the growth from synthesis to the final chip.
The pad ring sets the core, at about 46% of cells and macros (see
Floorplan), so clock buffers, hold repair and ECOs have room. Above 70% the
channels between the macros, which also carry the west-east routes, would
fill up.

Modes
=====

.. list-table::
   :header-rows: 1

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - ``core_clk``
     - Description
   * - ``func``
     - 0
     - 0
     - 118 MHz
     - normal operation
   * - ``mbist``
     - 0
     - 0
     - 118 MHz
     - the BIST engine owns the macros through their BIST ports; the TAP runs
   * - ``shift``
     - 1
     - 0 or 1
     - 25 MHz
     - scan shift and capture; the video domain runs from ``core_clk``

Scan capture (``test_mode`` = 1, ``scan_en`` = 0) is part of the ``shift``
mode. In it, paths between the video and core registers are synchronous and
are timed, so the constraints of that mode leave ``scan_en`` free.

Resets
======

``rst_n`` is asserted asynchronously and released through a two-stage
synchronizer in each domain. In test mode every synchronized reset follows
``rst_n`` directly.

A pulse of ``rst_n`` shorter than a ``core_clk`` period resets every domain
as a long one does. In functional mode the video domain leaves reset at the
second rising ``vid_pclk`` edge after ``rst_n`` rises, also when ``rst_n``
comes during a video reset, and the period that starts at that edge is
captured. For example, a ``vid_vsync`` pulse of one period launched at that
edge starts a frame.

.. list-table::
   :header-rows: 1

   * - Reset
     - Resets
     - Port behaviour while asserted
   * - ``rst_n``
     - every domain, TAP included
     - SPI returns zeros and ignores writes; video is not accepted; the laser
       is blanked and ``drv_clk`` stops low; ``tdo`` is not driven
   * - TAP Test-Logic-Reset
     - the TAP domain only: instruction IDCODE, every test data register to
       its reset value, which stops a running MBIST
     - functional ports are not affected
   * - ``CTRL.video_reset``
     - the video domain, the whole video FIFO (both pointers and both pointer
       synchronizers) and the line-buffer writer; the vertical ramp is held
       at -2.5 rows
     - video pixels are dropped and counted as a lost frame; the laser is
       blanked through the lag status. ``LINE_PERIOD`` is cleared, and the
       ramp keeps its step until a new ``P`` is measured

``video_reset`` uses a four-phase handshake. Setting the bit asserts a request
that resets the video domain asynchronously and holds the FIFO read side and
the line-buffer writer in reset. The write side returns its own reset state
as an acknowledge through a synchronizer. The request is held, whatever the
bit does, until the acknowledge shows the write side in reset. It is then
dropped once the bit is clear, and the read side leaves reset only when the
acknowledge shows that the write side has left it. With ``vid_pclk`` stopped
the write side cannot leave reset, so the read side stays in reset until the
clock returns. ``STATUS.video_in_reset`` shows the read side's reset.

In test mode a set ``video_reset`` raises the request but resets nothing,
since every reset follows ``rst_n`` there. The write side then cannot
acknowledge, so the request is held, also after the bit is cleared. When
``test_mode`` falls, a held request resets the video domain as in functional
mode and counts one lost frame.

After ``rst_n``, too, the read side leaves reset only when the acknowledge
shows the write side out of reset, so ``STATUS.video_in_reset`` reads 1 until
``vid_pclk`` has run.

After any video reset, and after ``rst_n``, the line-buffer writer drops FIFO
entries until it pops a frame marker, so the first line that it writes is the
first line of a whole frame. Its marker sets ``STATUS.lag_valid``. After a
video reset that frame is shown; after ``rst_n`` its ramp runs a line late
(see Vertical ramp and lag).

Video path
==========

Capture
-------

Each ``vid_pclk`` period carries one 24-bit pixel as two 12-bit halves. The
rising edge launches {R[7:0], G[7:4]} together with ``vid_hsync``,
``vid_vsync`` and ``vid_de``; the falling edge launches {G[3:0], B[7:0]}.
Rising-edge data is captured on the falling edge and falling-edge data on the
next rising edge, so a pixel is complete at the rising edge that ends its
period. Sync and enable inputs are active high.

* A frame starts at the rising edge of ``vid_vsync``. The capture unit then
  writes a frame marker whose payload is the number of ``vid_hsync`` pulses
  (rising edges) in the frame before, saturating at 2047. A pulse belongs to
  the frame in which it rises, also when ``vid_hsync`` is still high at the
  rise of ``vid_vsync``. The FIFO takes one
  entry a ``vid_pclk`` period, so when ``vid_vsync`` rises in a period with
  ``vid_de`` high, the frame marker takes that period's entry and the pixel
  is dropped. When ``vid_de`` falls in the period in which ``vid_vsync``
  rises, the line marker takes that period's entry and the frame marker the
  next. A ``vid_hsync`` pulse that rises in the same period as ``vid_vsync``
  belongs to the new frame.
* A line is the run of pixels with ``vid_de`` high. Each such pixel is written
  to the FIFO. When ``vid_de`` falls, a line marker is written whose payload
  is the pixel count of the line, saturating at 2047, and whose bit 23 is set
  if any pixel of the line was dropped.
* When the FIFO is full, pixels are dropped and counted in the line marker.
  At 25 MHz the writer drains it three times faster than it fills, and it
  keeps draining during MBIST, so this happens only with a pixel clock above
  the specified range.
  Markers are never dropped; a marker that meets a full FIFO waits in a
  one-entry holding register, and pixels arriving meanwhile are dropped.

FIFO entries are 26 bits: a 2-bit kind (0 pixel {R, G, B}, 1 line marker,
2 frame marker) and a 24-bit payload. The FIFO has eight entries and Gray
pointers.

Line-buffer writer
------------------

The writer pops the FIFO and writes line ``w`` of a frame into ring slot
``w mod 4``. Pixel column ``c`` goes to the even macro of the slot when
``c`` is even and to the odd one when it is odd, at word address ``c / 2``
(integer division), as {8'h00, R, G, B}. At most one write is made per
cycle, and only at edges where the drive phase does not become 0. The writer
keeps these counts and flags:

* ``w``, the index of the line being written, is 0 after a frame marker and
  counts line markers up to the picture height.
* Pixels past the picture width, and lines past the picture height, are not
  written. The height is compared when each pixel is taken, so a line taken
  while ``PIC_SIZE.height`` is at or below its index leaves its ring slot as
  it was, even when the height is raised again before its line marker.
* A line marker whose pixel count differs from ``PIC_SIZE.width``, or whose
  bit 23 is set, raises a line error.
* A frame marker raises a frame error when the frame before it had a line
  count other than ``PIC_SIZE.height``. The first marker after a reset
  raises none.
* The line period ``P`` is the number of core cycles between two line markers
  of the same frame, saturating at 65535. It is measured at each such pair,
  and the ramp adds the new step from the 35th core edge after the writer
  takes the line marker that completes it.

With ``vid_pclk`` at 6 core periods, the writer takes an entry at the ninth
core edge after the rising ``vid_pclk`` edge that completes it (1.5
``vid_pclk`` periods), or at the tenth for a pixel whose write would
otherwise fall on a read edge.

Vertical ramp and lag
---------------------

The displayed row follows a ramp held in a signed fixed-point register with
32 fractional bits. The ramp follows the lines of the frame, not its
vertical sync. A frame marker sets it to -2.5 rows and holds it there, and
the frame's first line marker, which ends line 0, sets it to -1.5 rows. From
then on each core cycle adds ``floor(2^32 / P)`` (the step, recomputed after
each new ``P``; it is 0 until the first ``P`` is known), until the ramp
reaches ``PIC_SIZE.height`` rows, where it stops. Line ``w`` starts at the
line marker that ends line ``w - 1``, so the ramp trails the written line by
2.5 line periods: when line ``w`` starts, the ramp is at ``w - 2.5``,
however many lines of vertical sync and back porch come before line 0. The
ramp is held at -2.5 rows, as after a frame marker, from ``rst_n`` and for as
long as the video read side is in reset, so after either reset no sample is
inside the picture before the first frame, and that frame's marker sets
``lag_valid``. The step is 0 after ``rst_n``
until the end of line 1 gives the first ``P``, so the ramp of the first
frame runs a line late. With ``ROW_OFFSET`` at 0 its rows enter the picture
half a line before line 3 ends, and the end of line 3 raises lag lost.

A sample at rows ``r`` and ``r + 1`` needs both rows written and still in
the ring, so the lag condition is::

    w - 3 <= r   and   r + 1 <= w - 1

that is, ``2 <= w - r <= 3``. With the ramp offset of 2.5 rows, either edge of
that window is half a line period away, which absorbs a line-period change
of up to 20% in one line at the bottom of a 360-line picture, and the
synchronizer delay of a marker with room to spare.

``STATUS.lag_valid`` is set by a frame marker when the frame before it had
exactly ``PIC_SIZE.height`` lines, or when it is the first frame marker after a
reset. It is cleared, with the matching interrupt flags, by:

* a sample inside the picture whose rows fail the lag condition (lag lost);
* a line error;
* a frame error;
* the video read side in reset, or MBIST running.

Lag lost is raised only when a failing sample clears a set ``lag_valid``. A
lag failure in the cycle of a frame marker wins over the marker's set.

The lag window edges are tested by lines that are longer or shorter than
their neighbours (see the test plan).

Mirror estimator
================

The estimator runs while ``CTRL.track_en`` is 1. While it is 0, every
register of the estimator holds its reset value, the accumulator holds 0 and
``adc_clk`` stays low.

Start
-----

Tracking starts at the first edge, with ``track_en`` set, at which the drive
phase becomes 1. This edge is called ``t0``; below, ``n`` counts core edges
from it, and ``acc[n]`` and ``freq[n]`` are the register values just after
edge ``n``. ``adc_clk`` rises at edges ``n = 8k`` and falls at ``n = 8k + 4``.

Sample capture
--------------

Sample ``k`` is the value of ``adc_data`` just before edge ``n = 8k + 6``,
six core cycles (50.8 ns) after the rising ``adc_clk`` edge; the ADC has it
valid 30 ns after that edge and keeps it until the next rising edge. The
sample is unsigned, 0 to 4095. Its phase is ``phi_k = acc[8k + 6]``.

Phase accumulator
-----------------

::

    acc[0]   = 0
    acc[n+1] = acc[n] + freq[n]           (32 bits, wraps)
    freq[n]  = FREQ_NOM                   for n < 11
    freq[n]  = F_k                        for 8k + 11 <= n < 8k + 19

The accumulator is a full turn at 2^32. ``F_k`` is the frequency computed from
sample ``k``. It and every other result of sample ``k`` (state, amplitude,
lock and the interrupt events) take effect at edge ``8k + 11``.

Update from one sample
----------------------

All arithmetic is two's complement, ``>>>`` is an arithmetic right shift
(rounding toward minus infinity), and the parameters come from the ``LOOP``,
``LOCK`` and ``AMP_FLOOR`` registers. The state starts at ``dc`` = 2048 x
2^12, ``I`` = ``Q`` = ``integ`` = 0, ``good`` = 0, not locked.

::

    x     = s_k - (dc >> 12)                         signed 13 bits
    dc    = dc + (((s_k << 12) - dc) >>> dc_shift)   unsigned 24 bits
    sv    = SIN[phi_k[31:22]]
    cv    = SIN[(phi_k[31:22] + 256) mod 1024]
    I     = I + ((x * sv - I) >>> lpf_shift)         signed 24 bits
    Q     = Q + ((x * cv - Q) >>> lpf_shift)         signed 24 bits
    integ = integ + (Q >>> ki_shift)                 signed 32 bits, wraps
    F_k   = FREQ_NOM + integ + (Q >>> kp_shift)      32 bits, wraps
    amp   = min(max(I >>> 10, 0), 4095)
    qerr  = min(abs(Q) >> 10, 4095)
    amp_ok = amp >= AMP_FLOOR

Each line uses the values of the lines above it, so ``integ`` and ``F_k`` use
the new ``Q``. ``SIN[i] = round(2047 * sin(2 pi i / 1024))``, rounded half away
from zero, for ``i`` = 0 to 1023. The file ``rtl/sine_rom.sv`` is generated
from this formula by ``model/gen_sine_rom.py``.

With the sensor at ``D + A sin(theta)``, ``I`` settles near
``1023.5 A cos(theta - phi)`` and ``Q`` near ``1023.5 A sin(theta - phi)``, so
``Q`` is the phase error and ``amp`` is the amplitude in ADC steps once
locked.

Lock detect::

    if not amp_ok or qerr > LOCK.thresh:  good = 0, locked = 0
    elif good == LOCK.count:              locked = 1
    else:                                 good = good + 1

A lost lock (locked falling), an acquired lock (locked rising) and a low
amplitude (amp_ok falling) each set their interrupt flag. ``LOCK.count`` can
be written while locked: the lock then holds, and ``good`` counts on from its
value until it equals the new count.

Scan-path mapper
================

One drive sample is computed every three core cycles. Sample ``s`` takes its
phase at edge ``n_s``, an edge where the drive phase becomes 1 (with tracking
on, ``n_s = t0 + 3s``). ``LEAD_CYCLES`` = 27.

Phase and lead
--------------

::

    lead[n]   = freq[n-1] * LEAD_CYCLES + LEAD_OFFSET      32 bits, wraps
    p_s       = acc[n_s] + lead[n_s]                      32 bits, wraps

The lead register is loaded every cycle from the previous cycle's ``freq``.
With tracking off the accumulator and the lead are those of the held
estimator (0 and ``FREQ_NOM * 27 + LEAD_OFFSET``).

Sine and cosine
---------------

A rotation-mode CORDIC of 16 iterations on the angle within the quadrant::

    q  = p[31:30]
    z0 = p[29:0]                       (0 to 2^30 - 1, phase units)
    x0 = 19896,  y0 = 0                 (signed 18 bits)
    for i in 0..15:
        d  = +1 if z >= 0 else -1
        x' = x - d * (y >>> i)
        y' = y + d * (x >>> i)
        z' = z - d * ATAN[i]            (signed 32 bits)
    c = x16, s = y16

``ATAN[i] = round(2^32 * atan(2^-i) / (2 pi))``, so ``ATAN[0]`` is 2^29. The
quadrant is then restored:

.. list-table::
   :header-rows: 1

   * - ``q``
     - sine
     - cosine
   * - 0
     - ``s``
     - ``c``
   * - 1
     - ``c``
     - ``-s``
   * - 2
     - ``-s``
     - ``-c``
   * - 3
     - ``-c``
     - ``s``

Both results fit in signed 16 bits.

Column and row
--------------

::

    m       = (sine * amp) >>> 12                       signed 16 bits
    col_q6  = COL_MAP.center + ((m * COL_MAP.gain) >>> 14)
    dir     = 1 if cosine < 0 else 0                    (1: sweeping to lower columns)
    row_q6  = (ramp >>> 26) + (dir ? ROW_OFFSET.bwd : ROW_OFFSET.fwd)

``amp`` is the estimator's amplitude at ``n_s``. Here and in the blanking
table, a value "at" an edge is the register value just after that edge, as
for ``acc[n_s]``, so an estimator update that takes effect at ``n_s`` counts
for that sample. ``COL_MAP.gain`` is unsigned and ``col_q6`` is held to at
least 19 bits, which covers every value these formulas give. ``col_q6`` and ``row_q6`` are
signed, with 6 fractional bits. With ``c = col_q6 >>> 6``, ``wc = col_q6[5:0]``,
``r = row_q6 >>> 6`` and ``wv = row_q6[5:0]``, the sample is inside the picture
when::

    col_q6 >= 0 and c <= width - 2 and row_q6 >= 0 and r <= height - 2

``COL_MAP.gain`` is read at ``n_s + 11``, and ``COL_MAP.center``,
``ROW_OFFSET``, ``PIC_SIZE``, ``CTRL.bidir`` and the ramp at ``n_s + 12``,
by the neighborhood stage that registers at ``n_s + 13``.

Blanking
--------

A sample is blanked (``drv_laser_en`` low and all three codes 0) unless all
of these hold:

.. list-table::
   :header-rows: 1

   * - Condition
     - Status bit
     - Sampled at
   * - ``CTRL.display_en``
     - ``STATUS.display_en``
     - ``n_s``
   * - estimator locked
     - ``STATUS.locked``
     - ``n_s``
   * - ``amp >= AMP_FLOOR``
     - ``STATUS.amp_ok``
     - ``n_s``
   * - ``CTRL.tables_loaded`` (cleared by reset and when MBIST starts)
     - ``STATUS.tables_loaded``
     - ``n_s``
   * - sweep direction allowed (``CTRL.bidir`` or ``dir`` = 0)
     - none
     - own value
   * - lag valid and the sample's rows meet the lag condition
     - ``STATUS.lag_valid``
     - ``n_s + 12``
   * - sample inside the picture
     - none
     - own value

So a status change blanks the sample that takes its phase at the next
sample edge, and that sample reaches the pads 27 cycles later: a stalled
mirror is dark within 30 core cycles of the status change.

Line buffers and interpolation
==============================

The neighborhood is ``P00`` = pixel (``r``, ``c``), ``P01`` = (``r``,
``c + 1``), ``P10`` = (``r + 1``, ``c``) and ``P11`` = (``r + 1``,
``c + 1``). The two columns are one even and one odd, so the four pixels are
in four different macros: rows ``r`` and ``r + 1`` are in ring slots
``r mod 4`` and ``(r + 1) mod 4``, the even macro is read at address
``(c + 1) / 2`` and the odd macro at ``c / 2``. A blanked sample reads no
macro.

The interpolator handles one emitter a cycle, red, then green, then blue,
each with its own 8-bit component ``p`` of the four pixels::

    h0 = p00 * (64 - wc) + p01 * wc
    h1 = p10 * (64 - wc) + p11 * wc
    L  = (h0 * (64 - wv) + h1 * wv + 128) >> 8          12 bits, 8.4 format

Predistortion
=============

Each emitter has its own table macro of 256 words. Word ``i`` holds
``base`` in bits 15:0 and ``slope`` in bits 31:16, both unsigned codes with 6
fractional bits::

    word      = TABLE[e][L >> 4]
    code_lin  = base + ((slope * L[3:0]) >> 4)           unsigned 17 bits

Thermal model
-------------

Each emitter ``e`` has ``THERMAL_TAUS`` first-order thermal states ``T[e][j]``
(unsigned 32 bits, reset 0), each with its own coefficient and shift from the
``THERMAL`` registers. For each sample of emitter ``e``, with ``T`` as left by
the emitter's previous sample::

    corr    = sum over j of (((T[e][j] >> 16) * coef[e][j]) >> 16)
    total   = code_lin + corr
    code    = 0                                  if the sample is blanked
            = min((total + 32) >> 6, 1023)       otherwise
    T[e][j] = T[e][j] + (((code << 22) - T[e][j]) >>> shift[e][j])

The state takes the code that was sent, so a blanked sample cools the model
exactly as it cools the laser. ``THERMAL_TAUS`` is 1 (see Sizing). A shift of
0 makes the state follow the last code.

``rst_n`` clears every state, also as a pulse between two ``core_clk`` edges
in test mode. A blanked sample's update leaves a state of 0 at 0 under any
shift, so states that a reset in test mode cleared are still 0 when test mode
ends if the laser stayed off, even where SPI traffic in test mode has changed
the ``THERMAL`` registers (see Test).

Drive output
============

Sample ``s`` leaves as two 15-bit halves on ``drv_data``::

    first half  = {R[9:0], G[9:5]}     launched at the rising core edge n_s + 25
    second half = {G[4:0], B[9:0]}     launched at the falling core edge n_s + 26.5

``drv_clk`` rises at ``n_s + 26`` and falls at the falling edge
``n_s + 27.5``, so each ``drv_clk`` edge sits one core cycle after its data
changes and half a cycle before the next change. ``drv_laser_en`` is the
inverse of the blank flag and changes with the first half only. Each output
is the XOR of a rising-edge and a falling-edge flip-flop, and the forwarded
clock is built the same way, so data and clock share one flop type, one gate
and one pad type.

The predicted phase of a sample therefore reaches the east pads 26.5 core
cycles after the edge that loads its accumulator value, plus the output path
(about 0.6 cycles at the slow corner), which is within 27 whole cycles plus
the pads and within the 28-cycle limit. The lead uses ``LEAD_CYCLES`` = 27;
``LEAD_OFFSET`` covers the pad and laser driver delays and the sensor path.

While ``rst_n`` is asserted ``drv_clk`` is low. After reset it runs
continuously, with blanked samples while tracking is off.

SPI registers
=============

The SPI slave works in mode 0. A transaction starts with ``spi_cs_n`` low, a
command byte {R/W, address[6:0]} (R/W = 1 for a read) and then one or more
32-bit data words, all MSB first. The address advances by one after each word,
except for ``TABLE_DATA``, so a burst loads a whole table. The address wraps
from 0x7F to 0x00. A write takes effect
when the last bit of its word is sampled; a word cut short by ``spi_cs_n``
rising is discarded. Read data is taken from the register when the command
byte (or the word before) completes, and shifted out after each falling
``spi_sclk`` edge. ``spi_miso`` is driven only while ``spi_cs_n`` is low, and ``spi_sclk`` and
``spi_mosi`` are ignored while it is high, so traffic to other slaves on the
bus changes nothing.

The register map, fields and reset values are in :doc:`interface`.

Table access
------------

``TABLE_ADDR`` selects the emitter and index. A ``TABLE_DATA`` write stores
the word at that place and then advances the index. The index wraps from 255
to 0 within the emitter. A ``TABLE_DATA`` read
advances the index when its word starts to shift out, so a burst read returns
consecutive words. Reads are prefetched: each
write of ``TABLE_ADDR`` and each ``TABLE_DATA`` access starts a read of the
word at the (new) index into a holding register, which a ``TABLE_DATA`` read
returns. A reset leaves the table words unchanged. Every macro input is
launched at a falling ``core_clk`` edge, and the reset takes effect there
too, so a reset never changes a macro input inside the window of the rising
edge at which the macro takes a write. It clears the holding
register and starts no prefetch, so a ``TABLE_DATA`` read returns 0 until a
prefetch started after the reset has completed. The table port uses a free
phase of the macro and never delays a sample. A ``TABLE_DATA`` write reaches
its table at the sixth rising ``core_clk`` edge after the ``spi_sclk`` edge
that samples its last bit, or at the seventh when the sixth is a read edge
of that emitter (a cycle later when the ``spi_sclk`` edge meets the
synchronizer's window). Samples read the red, green and blue tables at
``n_s + 19``, ``n_s + 20`` and ``n_s + 21``. The host should load the tables
with ``tables_loaded`` clear. A write while the laser runs is allowed, and a
sample reads the new word exactly when its read edge comes after the edge at
which the write reaches the table.

MBIST
=====

MBIST runs March C- on every macro through the macros' BIST ports:
``up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)`` with
all-zero and all-one 32-bit words. The line-buffer macros are tested one at a
time (e0, e1, e2, e3, o0, o1, o2, o3), and the table macros one at a time
(r, g, b) alongside the first three line-buffer macros, so at most one
line-buffer and one table macro are accessed in a cycle. Every BIST port is
idle for a cycle before and after its ``A_BIST_EN`` changes. A full run sets
``done`` at the 41,040th rising ``core_clk`` edge after the falling ``tck``
edge of Update-DR that sets ``run`` (0.35 ms), and the MBIST done flag of
``IRQ_STATUS`` at the next edge. The count is one more when that ``tck``
edge meets the window of the run bit's synchronizer.

It is started and observed through the TAP (``BIST_CTRL`` and
``BIST_STATUS``). A run starts when ``BIST_CTRL.run`` changes from 0 to 1,
and like the update stage of any test data register, ``run`` changes only in
Update-DR with ``BIST_CTRL`` selected and in Test-Logic-Reset. A complete run leaves every macro holding all-zero words,
since the last element reads zeros, so the tables must be loaded again after
it. While it runs the functional side sees no macro, clears
``CTRL.tables_loaded`` and ``STATUS.lag_valid``, and blanks the laser. The
start blanks every sample whose lag check comes after it. A sample that
passed its lag check before the start is still shown, with the codes of its
own table words, because the engines take the macros only after such samples
have read them. Clearing
``BIST_CTRL.run`` (or a Test-Logic-Reset) stops it; its flags keep their
values until the next start. Each macro has a sticky fail flag. ``done`` is
set when a run completes, and a start clears ``done`` and every fail flag, so
a run in progress shows ``busy`` and only the faults that it has found.

JTAG
====

The TAP follows the IEEE 1149.1 state machine with a 4-bit instruction
register. It has no boundary-scan register, so only these instructions exist;
every other code selects BYPASS.

.. list-table::
   :header-rows: 1

   * - Code
     - Instruction
     - Register
   * - 0001
     - IDCODE (after reset)
     - 32 bits, 32'h10B5C001
   * - 0010
     - BIST_CTRL
     - 1 bit: ``run``, reset 0; Capture-DR loads ``run``
   * - 0011
     - BIST_STATUS
     - 13 bits, capture only: {fail[10:0], done, busy}
   * - 1111
     - BYPASS
     - 1 bit

Capture-IR loads 0001. ``tdo`` changes on the falling ``tck`` edge and is
driven only in Shift-IR and Shift-DR; its enable also changes on the falling
edge. ``rst_n`` resets the TAP asynchronously, and five ``tck`` cycles with
``tms`` high reset it as usual. ``busy``, ``done`` and each fail flag cross
into ``tck`` through two-stage synchronizers, so Capture-DR shows a change
from the third rising ``tck`` edge after it. Fail flags in ``BIST_STATUS`` are bits 12:2 in
the order e0..e3, o0..o3, r, g, b from bit 2 upward.

Test
====

Every register except the TAP domain's is scanned, in 12 chains from
``vid_data[i]`` to ``drv_data[i]``, shifted at 25 MHz on ``core_clk``.
Clock gates are ``sg13g2_slgcp_1`` behind ``clock_gate``, transparent in test
mode. Every gated register then loads at each edge, so the configuration
registers and the estimator state hold no specified value after test mode,
and the host must write them again and restart tracking before the laser is
used. The thermal states are gated too. After test mode they hold a
specified value only when ``rst_n`` was asserted in test mode and the laser
stayed off after it (see Thermal model). The macros are disabled while ``scan_en`` is high, so a shift keeps
every table and line-buffer word, whatever comes on the SPI pins meanwhile.
The tester changes
its inputs from 5 ns to 10 ns after each rising edge of ``core_clk`` and
samples the outputs 10 ns before the next one.

Synthesis maps every register to ``sg13g2_sdfrbpq_1``, and the flow joins the
scan enables to ``scan_en`` and stitches the chains after global placement.
Chain i takes the i-th of twelve horizontal bands of the core, counted from
the south, as the video and drive pins are. It starts with the falling-edge
flops of its band (the SRAM input registers, the falling half of the video
capture and of the drive registers), passes a lockup latch
(``sg13g2_dllrq_1``, open while the clock is low) and then takes the
rising-edge flops of its band, west to east. It ends on
``data_rise_q[i]`` of ``drive_out``, which ``drv_data[i]`` shows while
``test_mode`` and ``scan_en`` are both high. With the falling-edge flops
first, every flop holds a bit of its own: a rising-edge flop followed by a
falling-edge one would pass its bit on within the same cycle, so a chain of N
flops holds N bits.

Floorplan
=========

The die is square, 2364 um on a side, and its core 1624 um. The core takes
the larger of two sides: the pad ring's inner side and the side that holds
the cells and macros at 52% utilization. The east side carries 21 pads, so
its pad row is 21 x 80 um plus 22 gaps of 2 um, 1724 um; the bond pads (70
um), the seal ring space (70 um) and the pad cells (180 um) on both sides
make the 2364 um die, and the pad band and a 50 um core ring space leave a
1624 um core. The netlist at RTL freeze has 29,221 cells of 451,406 um2
without synthesis buffers. With the macros (786,225 um2) they would fill a
core of 1543 um at 52% utilization, so the pad ring sets the core, at 46.9%
starting utilization. The RTL is frozen with this outline: a square die of 2364 um
and a square core of 1624 um.

::

     N  adc pads:  estimator, mapper, CORDIC
     +------------------------------------------------------------+
   W |      LB_E0 R0         LB_E1 R0              LUT_R R0   |d | E
     |  ==== even channel, 110 um ====     interp  == 110 um ==|r |
   v |      LB_E2 MX         LB_E3 MX              LUT_G MX   |i | d
   i |  ==== cross channel, 160 um: writer, MBIST ==  LUT_B R0 |v | r
   d |      LB_O0 R0         LB_O1 R0              predist    |e | v
   e |  ==== odd channel, 110 um ====                         |_ |
   o |      LB_O2 MX         LB_O3 MX                         |o | p
     |  clk_rst, spi_regs, tap_ctrl                           |ut| a
     +------------------------------------------------------------+  d
     S  clock, reset, SPI, JTAG, test pads

The eight line-buffer macros form two 2 x 2 clusters in the west half, even
columns above odd. In each cluster the upper pair is R0 and the lower pair
MX, so the pin edges (all on the bottom of an unflipped macro) face a 110 um
channel that holds the capture registers, the line select and the write bus.
The 160 um cross channel between the clusters holds the writer, the MBIST
engine and the west-east routes, so no route crosses a macro, which blocks
Metal1 to Metal4. The table macros stand in a column west of a ``drive_out``
strip along the east edge: LUT_R (R0) over LUT_G (MX) across a shared 110 um
channel, and LUT_B (R0) facing ``predist``. Each drive register sits beside
its pad, and the video capture registers beside theirs. The two macros of a
pair stand 40 um apart, exactly two side halos, which keeps a routing
corridor with no rows. Every macro's top edge sits 1.5 um above a row
boundary.

Power grid
----------

The core ring is on TopMetal1 and TopMetal2, joined to all twelve core supply
pads. The 20 um strap that the flow adds from each VDD pad, and from each
VSS pad on the north and south sides, keeps 5 um from the other supply's
shapes on its layer, the space that the kit's recommended rule TM2.bR asks
beside a TopMetal2 line wider than 5 um over a run of more than 50 um; the
own check ``make wide-space`` holds the whole TopMetal2 layer to that rule.
TopMetal1 (vertical) and TopMetal2 (horizontal) form the mesh, and the
Metal1 rails are fed from TopMetal1 through via stacks, because Metal1 and
Metal5 are both horizontal. Metal5 straps run only over the macros, across
their vertical Metal4 supply pins. The first sizes come from 150 mW of core
power, 156 mA a rail at 1.25 times that, against 60% of the technology LEF's
DC limits (9.0 mA/um on TopMetal1, 9.6 mA/um on TopMetal2, 1.2 mA/um on
Metal5, 0.84 mA a TopVia1 cut):

.. list-table::
   :header-rows: 1

   * - Part
     - Size
     - Reason
   * - core ring
     - 10 um, TopMetal1 and TopMetal2
     - one pad's share is 26 mA, so EM asks for 3 um; the rest allows an
       uneven share between pads
   * - mesh
     - 6 um straps at 75.6 um
     - EM asks for 0.4 um at each fed end; the width is set by the IR budget
   * - macro straps
     - 5 um Metal5 at 60 um
     - a line-buffer macro draws about 2.5 mA; three straps a net over each

The grid sizes are checked against the workload's power, IR drop and EM once
the chip is routed.

The EM check (``make em-supply``) takes the DC value of a cut layer in the
technology LEF as milliamperes per cut. The SG13G2 Process Specification
(Rev. 1.2, section 2.15, Maximum Current Densities) gives the same figures per via:
0.4 mA for Via1 to Via4, 1.4 mA for TopVia1 and 10 mA for TopVia2, with
1 mA/um on Metal1, 2 mA/um on Metal2 to Metal5 and 15 and 16 mA/um on the
top metals, all for 11 years at 105 C (Attachment A). For lines narrower
than 0.36 um on Metal1 or 0.3 um on Metal2 to Metal5 it allows a fixed 0.36
or 0.6 mA, which is more than width times density, so the check is the
stricter of the two there. It gives no limit at 125 C, and the check applies
the LEF's values unchanged.

IR budget
---------

The limit is 2% of the supply at 1.25 times the peak workload's power.
Static drop is linear in current, so it equals 1.6% (19.2 mV of 1.2 V) at
the workload's own power, which is the figure that sign-off measures.

Sizing
======

``THERMAL_TAUS`` (1 to 4) is the only size parameter; each time constant adds
a 16 x 16 multiplier, three 32-bit states and their update logic. Its value is
chosen after the first synthesis to come nearest 31,000 placed instances. The
other units are at full size.

.. list-table::
   :header-rows: 1

   * - ``THERMAL_TAUS``
     - Synthesized cells
     - Without buffers and ties
     - Placed instances
   * - 2
     - 41,339
     - 31,991
     - 41,708 core cells after detailed placement
   * - 1
     - 38,277
     - 29,824
     - about 39,500 (one time constant is about 2,200 cells)

The design is over the estimate with either value, and one time constant
comes nearest, so ``THERMAL_TAUS`` is 1. The counts are from the trial
synthesis and placement recorded in ``runs/``.
