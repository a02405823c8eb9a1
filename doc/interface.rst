==========
Interface
==========

This page gives what is seen at the pins and in the registers of
``lbs_chip``. Function and cycle timing are in :doc:`spec`.

Ports
=====

Every output is specified into a 10 pF board load.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Side
     - Pad
     - Description
   * - ``core_clk``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - core clock, 118 MHz; 25 MHz in scan shift
   * - ``rst_n``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - reset of every domain, active low, asynchronous assertion
   * - ``vid_pclk``
     - in
     - W
     - ``sg13g2_IOPadIn``
     - video pixel clock, up to 25 MHz
   * - ``vid_data[11:0]``
     - in
     - W
     - ``sg13g2_IOPadIn``
     - DDR video data; scan inputs in test mode
   * - ``vid_hsync``, ``vid_vsync``, ``vid_de``
     - in
     - W
     - ``sg13g2_IOPadIn``
     - video syncs and data enable, active high, change with the rising edge
   * - ``drv_data[14:0]``
     - out
     - E
     - ``sg13g2_IOPadOut30mA``
     - DDR laser codes; ``drv_data[11:0]`` are scan outputs in test mode
   * - ``drv_clk``
     - out
     - E
     - ``sg13g2_IOPadOut30mA``
     - forwarded drive clock, ``core_clk`` / 3
   * - ``drv_laser_en``
     - out
     - E
     - ``sg13g2_IOPadOut30mA``
     - laser enable, changes with the first half of a sample
   * - ``adc_data[11:0]``
     - in
     - N
     - ``sg13g2_IOPadIn``
     - sensor ADC data, unsigned
   * - ``adc_clk``
     - out
     - N
     - ``sg13g2_IOPadOut16mA``
     - sensor ADC clock, ``core_clk`` / 8, low while tracking is off
   * - ``spi_sclk``, ``spi_cs_n``, ``spi_mosi``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - SPI slave, mode 0, up to 10 MHz
   * - ``spi_miso``
     - out
     - S
     - ``sg13g2_IOPadTriOut16mA``
     - driven only while ``spi_cs_n`` is low
   * - ``irq``
     - out
     - S
     - ``sg13g2_IOPadOut16mA``
     - interrupt, active high level
   * - ``tck``, ``tms``, ``tdi``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - JTAG; the board must pull ``tms`` and ``tdi`` up
   * - ``tdo``
     - out
     - S
     - ``sg13g2_IOPadTriOut16mA``
     - JTAG data out, driven only in Shift-IR and Shift-DR
   * - ``test_mode``, ``scan_en``
     - in
     - S
     - ``sg13g2_IOPadIn``
     - test controls, 0 in normal operation

Port timing
-----------

.. list-table::
   :header-rows: 1

   * - Interface
     - Timing at the pins
   * - Video
     - every video input is valid from 8 ns after a ``vid_pclk`` edge until 2
       ns after the next edge (input delay 2 to 8 ns from each edge)
   * - Drive
     - each ``drv_clk`` edge comes one core cycle (8.47 ns) after its data
       changes and half a cycle (4.24 ns) before the next change; the laser
       driver needs 5.7 ns of setup and 1 ns of hold
   * - ADC
     - ``adc_data`` is valid 30 ns after each rising ``adc_clk`` edge at the ADC
       and may change at the next rising edge; the chip samples it 6 core
       cycles after the rising edge
   * - SPI
     - ``spi_miso`` changes within 4 core cycles plus the pad delay after a
       falling ``spi_sclk`` edge; inputs are synchronized, so they need only be
       stable for 2 core cycles around each ``spi_sclk`` edge. A register
       write takes effect at the fourth rising ``core_clk`` edge after the
       ``spi_sclk`` edge that samples its last bit (a cycle later when that
       edge meets the synchronizer's window); a ``TABLE_DATA`` write is
       timed in :doc:`spec` (Table access)
   * - JTAG
     - ``tdi`` and ``tms`` are sampled on the rising ``tck`` edge, ``tdo``
       changes on the falling edge

Registers
=========

Registers are 32 bits wide. Unlisted addresses and bits read 0 and ignore
writes. RW1C bits are cleared by writing 1.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Fields (reset value)
   * - 0x00
     - ``ID``
     - RO
     - 32'h4C425301
   * - 0x01
     - ``CTRL``
     - RW
     - [0] ``display_en`` (0), [1] ``track_en`` (0), [2] ``tables_loaded`` (0,
       cleared when MBIST starts), [3] ``bidir`` (0), [4] ``video_reset`` (0)
   * - 0x02
     - ``STATUS``
     - RO
     - [0] ``locked``, [1] ``amp_ok``, [2] ``lag_valid``, [3] ``tables_loaded``,
       [4] ``display_en``, [5] ``video_in_reset``, [6] ``mbist_busy``,
       [7] ``tracking`` (the estimator has passed ``t0``)
   * - 0x03
     - ``IRQ_STATUS``
     - RW1C
     - [0] lock lost, [1] amplitude low, [2] lag lost, [3] line error,
       [4] frame error, [5] pixels dropped (a line marker with bit 23 set,
       whether the pixel was lost to a full FIFO or to a ``vid_vsync`` rise),
       [6] MBIST done, [7] lock acquired (all 0)
   * - 0x04
     - ``IRQ_ENABLE``
     - RW
     - [7:0] enables for the bits of ``IRQ_STATUS`` (0)
   * - 0x05
     - ``FREQ_NOM``
     - RW
     - [31:0] nominal frequency word, turns per cycle x 2^32 (0)
   * - 0x06
     - ``LOOP``
     - RW
     - [3:0] ``dc_shift`` (10), [7:4] ``lpf_shift`` (8), [12:8] ``kp_shift``
       (2), [20:16] ``ki_shift`` (16)
   * - 0x07
     - ``LOCK``
     - RW
     - [11:0] ``thresh`` (160), [23:16] ``count`` (32)
   * - 0x08
     - ``AMP_FLOOR``
     - RW
     - [11:0] amplitude floor in ADC steps (256)
   * - 0x09
     - ``LEAD_OFFSET``
     - RW
     - [31:0] phase added to the lead, signed (0)
   * - 0x0A
     - ``COL_MAP``
     - RW
     - [15:0] ``center``, unsigned column with 6 fractional bits (20448), [31:16]
       ``gain`` (0)
   * - 0x0B
     - ``PIC_SIZE``
     - RW
     - [10:0] ``width`` (640), [25:16] ``height`` (360); width 2 to 1024,
       height 2 to 1023
   * - 0x0C
     - ``ROW_OFFSET``
     - RW
     - [7:0] ``fwd``, [15:8] ``bwd``, signed rows with 6 fractional bits (0)
   * - 0x0D
     - ``TABLE_ADDR``
     - RW
     - [7:0] ``index`` (0), [9:8] ``emitter`` (0: red, 1: green, 2: blue;
       3 selects no table: ``TABLE_ADDR`` reads back 3, ``TABLE_DATA`` reads 0
       and its writes change no word, and the index still advances)
   * - 0x0E
     - ``TABLE_DATA``
     - RW
     - [31:0] table word, see Table access (reads 0 after a reset until the
       first prefetch)
   * - 0x10
     - ``AMPLITUDE``
     - RO
     - [11:0] estimated amplitude
   * - 0x11
     - ``FREQ``
     - RO
     - [31:0] current frequency word
   * - 0x12
     - ``LINE_PERIOD``
     - RO
     - [15:0] measured line period ``P`` in core cycles
   * - 0x13
     - ``FRAMES``
     - RO
     - [15:0] frames received (every frame marker that the writer takes, the
       first after a reset included), [31:16] frames lost (one for each frame
       error and one for each video reset, which drops the frame in flight),
       both wrap
   * - 0x14
     - ``VIDEO_LINES``
     - RO
     - [10:0] ``vid_hsync`` pulses in the last whole frame; 0 until the second
       frame marker after ``rst_n`` or a video reset, since the first frame is
       not whole
   * - 0x20 + 4e + j
     - ``THERMAL[e][j]``
     - RW
     - [15:0] ``coef`` (0), [20:16] ``shift`` (0), for emitter ``e`` = 0..2 and
       time constant ``j`` = 0..3; registers of ``j >= THERMAL_TAUS`` read 0

``irq`` is registered. An event sets its ``IRQ_STATUS`` bit at the edge after
it takes effect, and ``irq`` follows ``IRQ_STATUS & IRQ_ENABLE`` one edge
later (lock acquired at ``8k + 11``: the bit at ``8k + 12``, ``irq`` at
``8k + 13``). A status event in the same cycle as a write of 1 to its bit
leaves the bit set.
``IRQ_STATUS`` is not a configuration register: flags raised in test mode
stay set after it until they are cleared or ``rst_n`` is asserted.

Shared resources and ordering
=============================

.. list-table::
   :header-rows: 1

   * - Requests that meet
     - Outcome
   * - Line-buffer read and pixel write on one macro
     - never in the same cycle: reads use the edges where the drive phase
       becomes 0, writes the other two; a pixel waits at most one cycle
   * - SPI table write against its emitter's sample read
     - the write uses a free phase of that macro; a sample whose read edge
       comes after the edge at which the write reaches the table gets the new
       word, earlier ones the old (see Table access in :doc:`spec`)
   * - SPI table read (prefetch) against a write of the same word
     - a prefetch is started after the write, so it returns the new word
   * - ``video_reset`` against a frame in flight
     - the frame is dropped, counted as lost, and the laser is blanked through
       ``lag_valid``. Writing resumes at the first frame marker after the read
       side leaves reset, and that marker sets ``lag_valid``, so the first
       whole frame is shown
   * - ``video_reset``, or the end of test mode with a request held, against
       an entry still crossing the video FIFO
     - the entry is taken or dropped with its frame. The request takes effect
       a few core cycles after the last bit of its write, and the FIFO crosses
       from ``vid_pclk``, so the cycle is not fixed at the pins
   * - MBIST against functional access
     - MBIST owns every macro while it runs: samples are blanked, pixel writes
       and SPI table accesses are dropped (a table read returns 0)
   * - Prefetch of a table word against the start or end of MBIST
     - the holding register takes either the word or 0. MBIST starts and
       stops from ``tck`` through a synchronizer, so the core cycle at which
       it takes the macros is not fixed at the pins
   * - SPI access during ``rst_n``
     - reads return 0, writes are ignored; the first access after the reset
       ends is served normally
   * - SPI write whose last bit is still on its way to the register or the
       table port when ``rst_n`` falls
     - the write is either applied in whole or dropped
   * - SPI frame that began before ``rst_n`` ended
     - the slave counts bits from the first rising ``spi_sclk`` after the
       reset, so the frame is not served as sent; the host raises
       ``spi_cs_n`` before its first access after a reset
   * - SPI write of ``CTRL.track_en`` while tracking
     - clearing it stops the estimator at the next edge and clears ``locked``
       and ``amp_ok`` without setting lock lost or amplitude low; setting it
       again starts from the reset state at the next ``t0``
   * - Status event and RW1C clear of the same bit in one cycle
     - the bit stays set
   * - Two SPI writes of one register in a burst
     - applied in order, one word at a time
