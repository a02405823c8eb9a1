// Top-level testbench of lbs_chip

module lbs_tb;

  localparam int          LEAD_CYCLES  = 27;
  localparam logic [31:0] CHIP_ID      = 32'h4C425301;
  localparam logic [31:0] IDCODE       = 32'h10B5C001;

  // Registers
  localparam logic [6:0] ID          = 7'h00;
  localparam logic [6:0] CTRL        = 7'h01;
  localparam logic [6:0] STATUS      = 7'h02;
  localparam logic [6:0] IRQ_STATUS  = 7'h03;
  localparam logic [6:0] IRQ_ENABLE  = 7'h04;
  localparam logic [6:0] FREQ_NOM    = 7'h05;
  localparam logic [6:0] LOOP        = 7'h06;
  localparam logic [6:0] LOCK        = 7'h07;
  localparam logic [6:0] AMP_FLOOR   = 7'h08;
  localparam logic [6:0] LEAD_OFFSET = 7'h09;
  localparam logic [6:0] COL_MAP     = 7'h0A;
  localparam logic [6:0] PIC_SIZE    = 7'h0B;
  localparam logic [6:0] ROW_OFFSET  = 7'h0C;
  localparam logic [6:0] TABLE_ADDR  = 7'h0D;
  localparam logic [6:0] TABLE_DATA  = 7'h0E;
  localparam logic [6:0] AMPLITUDE   = 7'h10;
  localparam logic [6:0] FREQ        = 7'h11;
  localparam logic [6:0] LINE_PERIOD = 7'h12;
  localparam logic [6:0] FRAMES      = 7'h13;
  localparam logic [6:0] VIDEO_LINES = 7'h14;
  localparam logic [6:0] THERMAL     = 7'h20;

  // CTRL and STATUS bits
  localparam int DISPLAY_EN     = 0;
  localparam int TRACK_EN       = 1;
  localparam int TABLES_LOADED  = 2;
  localparam int BIDIR          = 3;
  localparam int VIDEO_RESET    = 4;
  localparam int LOCKED         = 0;
  localparam int LAG_VALID      = 2;
  localparam int STATUS_TABLES  = 3;
  localparam int STATUS_DISPLAY = 4;
  localparam int VIDEO_IN_RESET = 5;
  localparam int MBIST_BUSY     = 6;
  localparam int TRACKING       = 7;

  // IRQ_STATUS bits
  localparam int LOCK_LOST      = 0;
  localparam int AMP_LOW        = 1;
  localparam int LAG_LOST       = 2;
  localparam int LINE_ERROR     = 3;
  localparam int FRAME_ERROR    = 4;
  localparam int PIXELS_DROPPED = 5;
  localparam int MBIST_DONE     = 6;
  localparam int LOCK_ACQUIRED  = 7;

  // Rules of drive-bus intervals, as in drive_receiver
  localparam int DARK   = 1;
  localparam int IGNORE = 2;
  localparam int LIT    = 3;
  localparam int SUBSET = 4;

  localparam longint NEVER = 64'd1 << 40;

  // TAP instructions
  localparam logic [3:0] IR_IDCODE      = 4'b0001;
  localparam logic [3:0] IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS      = 4'b1111;
  localparam logic [3:0] CAPTURE_IR     = 4'b0001;
  localparam int         TAP_RESET      = 0;
  localparam int         TAP_UPDATE_DR  = 8;

  // Pins
  logic        core_clk;
  logic        rst_n;
  logic        test_mode;
  logic        scan_en;
  wire         vid_pclk;
  wire  [11:0] vid_data;
  wire  [11:0] video_data;
  wire         vid_hsync;
  wire         vid_vsync;
  wire         vid_de;
  wire  [11:0] adc_data;
  wire         spi_sclk;
  wire         spi_cs_n;
  wire         spi_mosi;
  wire         spi_miso;
  wire         tck;
  wire         tms;
  wire         tdi;
  wire         tdo;
  wire  [14:0] drv_data;
  wire         drv_clk;
  wire         drv_laser_en;
  wire         adc_clk;
  wire         irq;

  real     period_ns;
  longint  core_edge;
  real     next_period_ns;
  realtime clock_origin;
  longint  origin_edge;

  lbs_chip dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .vid_pclk     (vid_pclk),
    .vid_data     (vid_data),
    .vid_hsync    (vid_hsync),
    .vid_vsync    (vid_vsync),
    .vid_de       (vid_de),
    .adc_data     (adc_data),
    .spi_sclk     (spi_sclk),
    .spi_cs_n     (spi_cs_n),
    .spi_mosi     (spi_mosi),
    .tck          (tck),
    .tms          (tms),
    .tdi          (tdi),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .drv_data     (drv_data),
    .drv_clk      (drv_clk),
    .drv_laser_en (drv_laser_en),
    .adc_clk      (adc_clk),
    .spi_miso     (spi_miso),
    .irq          (irq),
    .tdo          (tdo)
  );

  spi_master spi (
    .sclk (spi_sclk),
    .cs_n (spi_cs_n),
    .mosi (spi_mosi),
    .miso (spi_miso)
  );

  // The pulls of the two tristate pins are driven from the drivers, here at
  // the top, where the simulator resolves them against the pads.
  assign (weak0, weak1) spi_miso = spi.pull;
  assign (weak0, weak1) tdo = jtag.pull;

  jtag_driver jtag (
    .rst_n (rst_n),
    .tck   (tck),
    .tms   (tms),
    .tdi   (tdi),
    .tdo   (tdo)
  );

  video_source video (
    .ref_clk (core_clk),
    .pclk    (vid_pclk),
    .data    (video_data),
    .hsync   (vid_hsync),
    .vsync   (vid_vsync),
    .de      (vid_de)
  );

  // The scan inputs share the video data pins
  bit          scan_feed_on;
  logic [11:0] scan_feed;

  assign vid_data = scan_feed_on ? scan_feed : video_data;

  adc_source adc (
    .adc_clk  (adc_clk),
    .adc_data (adc_data)
  );

  drive_receiver rx (
    .rst_n        (rst_n),
    .drv_clk      (drv_clk),
    .drv_data     (drv_data),
    .drv_laser_en (drv_laser_en),
    .core_edge    (core_edge)
  );

  // ---------------------------------------------------------------------
  // Core clock

  // Edge e rises at (e - 0.5) periods. Each edge is placed from the absolute
  // time, so a period that is not a whole number of picoseconds does not drift.
  // A new period set in next_period_ns starts after the next falling edge,
  // which becomes the origin of the count.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.474;
    core_clk = 1'b0;
    core_edge = 0;
    next_period_ns = 0.0;
    clock_origin = 0.0;
    origin_edge = 0;
    forever begin
      #(clock_origin + (real'(core_edge - origin_edge) + 0.5) * period_ns - $realtime);
      core_edge++;
      core_clk = 1'b1;
      #(clock_origin + real'(core_edge - origin_edge) * period_ns - $realtime);
      core_clk = 1'b0;
      if (next_period_ns > 0.0) begin
        clock_origin = $realtime;
        origin_edge = core_edge;
        period_ns = next_period_ns;
        next_period_ns = 0.0;
      end
    end
  end

  function automatic longint edge_at(input realtime t);
    return origin_edge + longint'($floor((t - clock_origin) / period_ns + 0.5 + 1e-6));
  endfunction

  function automatic realtime edge_time(input longint e);
    return clock_origin + (real'(e - origin_edge) - 0.5) * period_ns;
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(posedge core_clk);
  endtask

  // The new period starts after the next falling edge
  task automatic switch_clock(input real period);
    next_period_ns = period;
    wait (next_period_ns == 0.0);
    rx.period_ns = period;
    spi.core_period_ns = period;
  endtask

  // ---------------------------------------------------------------------
  // Verdict

  string test;
  string step;
  bit    started;
  int    errors;
  int    checks;
  int    required_checks;

  task automatic fail(input string message);
    errors++;
    if (errors <= 40)
      $display("ERROR %0.3f us %s: %s", $realtime / 1000.0, step, message);
  endtask

  task automatic check(input bit condition, input string message);
    checks++;
    if (!condition)
      fail(message);
  endtask

  task automatic finish_run();
    int total_errors;
    int total_checks;
    total_errors = errors + spi.errors + jtag.errors + rx.errors;
    total_checks = checks + spi.checks + jtag.checks + rx.checks;
    $display("run %s: %0d checks, %0d errors, %0d core cycles, %0.1f us", test, total_checks,
             total_errors, core_edge, $realtime / 1000.0);
    if (total_errors == 0 && total_checks >= required_checks) begin
      $display("BENCH PASS");
    end
    else begin
      if (total_checks < required_checks)
        $display("ERROR only %0d checks ran, %0d expected", total_checks, required_checks);
      $display("BENCH FAIL %s: %0d errors", test, total_errors);
      $error("run %s failed", test);
    end
    $finish;
  endtask

  // Watchdog
  real watchdog_us;

  initial begin
    #1;
    while ($realtime < watchdog_us * 1000.0)
      #1000;
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
    finish_run();
  end

  // ---------------------------------------------------------------------
  // Register access

  // From a reset until the host sets CTRL.tables_loaded, every drive sample
  // must be dark
  task automatic note_ctrl(input logic [6:0] address, input logic [31:0] data);
    if (address == CTRL && data[TABLES_LOADED])
      rx.all_dark = 1'b0;
  endtask

  task automatic write_register(input logic [6:0] address, input logic [31:0] data);
    note_ctrl(address, data);
    spi.write(address, data);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [31:0] data);
    spi.read(address, data);
  endtask

  // Bursts through burst_words
  logic [31:0] burst_words [0:511];

  task automatic burst_write(input logic [6:0] address, input int words, input int cut_bits);
    spi.port.get(1);
    for (int i = 0; i < words; i++)
      spi.tx_words[i] = burst_words[i];
    spi.run(1'b0, address, words, cut_bits);
    spi.port.put(1);
  endtask

  task automatic burst_read(input logic [6:0] address, input int words);
    spi.port.get(1);
    for (int i = 0; i < words; i++)
      spi.tx_words[i] = 32'h0;
    spi.run(1'b1, address, words, 0);
    for (int i = 0; i < words; i++)
      burst_words[i] = spi.rx_words[i];
    spi.port.put(1);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [31:0] mask,
                                 input logic [31:0] value, input string what);
    logic [31:0] data;
    spi.read(address, data);
    check((data & mask) == (value & mask),
          $sformatf("%s: register 0x%02h reads %08h, expected %08h under mask %08h",
                    what, address, data, value, mask));
  endtask

  // ---------------------------------------------------------------------
  // Case files

  string       case_name;
  logic [31:0] parameters [0:7];
  logic [39:0] writes [0:255];
  logic [31:0] row [0:2047];
  logic [32:0] table_red [0:255];
  logic [32:0] table_green [0:255];
  logic [32:0] table_blue [0:255];
  int          sample_total;
  int          adc_total;
  int          width;
  int          height;
  int          table_entries;
  int          write_total;
  logic [31:0] case_ctrl;
  logic [31:0] case_freq_nom;
  logic [31:0] thermal_value [0:11];
  bit          thermal_written [0:11];
  real         offset_low;
  real         offset_high;
  int          first_lit;
  int          thermal_taus;

  task automatic stop_on_bad_case(input string message);
    fail($sformatf("case %s: %s", case_name, message));
    finish_run();
  endtask

  task automatic load_case(input string name);
    string folder;
    logic [7:0] address;
    logic [31:0] data;
    int coefficient_sum;

    case_name = name;
    folder = {"tests/cases/", name, "/"};
    for (int i = 0; i < 8; i++)
      parameters[i] = 32'hFFFFFFFF;
    $readmemh({folder, "params.hex"}, parameters);
    if (parameters[5] == 32'hFFFFFFFF)
      stop_on_bad_case("params.hex is missing or short");
    sample_total = parameters[0];
    adc_total = parameters[1];
    width = parameters[2];
    height = parameters[3];
    table_entries = parameters[4];
    write_total = parameters[5];
    if (sample_total < 1 || sample_total > 65535 || adc_total < 1 || adc_total > 65535 ||
        width < 2 || width > 1024 || height < 2 || height > 1023 ||
        table_entries < 1 || table_entries > 256 || write_total < 1 || write_total > 256)
      stop_on_bad_case("parameters out of range");

    for (int i = 0; i < 256; i++)
      writes[i] = 40'hFFFFFFFFFF;
    $readmemh({folder, "regs.hex"}, writes);
    if (writes[write_total - 1] == 40'hFFFFFFFFFF)
      stop_on_bad_case("regs.hex is short");

    for (int i = 0; i < 2048; i++)
      row[i] = 32'hFFFFFFFF;
    $readmemh({folder, "line.hex"}, row);
    if (row[width - 1] == 32'hFFFFFFFF)
      stop_on_bad_case("line.hex is short");

    for (int i = 0; i < 256; i++) begin
      table_red[i] = {1'b1, 32'h0};
      table_green[i] = {1'b1, 32'h0};
      table_blue[i] = {1'b1, 32'h0};
    end
    $readmemh({folder, "lut_r.hex"}, table_red);
    $readmemh({folder, "lut_g.hex"}, table_green);
    $readmemh({folder, "lut_b.hex"}, table_blue);
    if (table_red[255][32] || table_green[255][32] || table_blue[255][32])
      stop_on_bad_case("a table file is short");

    for (int i = 0; i < 65536; i++)
      adc.samples[i] = 16'hFFFF;
    $readmemh({folder, "adc.hex"}, adc.samples);
    if (adc.samples[adc_total - 1] == 16'hFFFF)
      stop_on_bad_case("adc.hex is short");
    adc.sample_count = adc_total;

    for (int i = 0; i < 65536; i++)
      rx.expected[i] = 32'hFFFFFFFF;
    $readmemh({folder, "expect.hex"}, rx.expected);
    if (rx.expected[sample_total - 1] == 32'hFFFFFFFF)
      stop_on_bad_case("expect.hex is short");
    if (sample_total < 65536 && rx.expected[sample_total] != 32'hFFFFFFFF)
      stop_on_bad_case("expect.hex is longer than n_samples");
    if (adc_total < (3 * (sample_total - 1) - 11) / 8 + 1)
      stop_on_bad_case("adc.hex does not cover the samples");

    // Settings the testbench needs
    case_ctrl = writes[write_total - 1][31:0];
    if (writes[write_total - 1][39:32] != 8'(CTRL) || !case_ctrl[TRACK_EN])
      stop_on_bad_case("the last write of regs.hex does not set CTRL.track_en");
    case_freq_nom = 32'h0;
    offset_low = 0.0;
    offset_high = 0.0;
    for (int i = 0; i < 12; i++) begin
      thermal_value[i] = 32'h0;
      thermal_written[i] = 1'b0;
    end
    for (int i = 0; i < write_total - 1; i++) begin
      address = writes[i][39:32];
      data = writes[i][31:0];
      if (address == 8'(FREQ_NOM))
        case_freq_nom = data;
      if (address == 8'(ROW_OFFSET)) begin
        offset_low = real'($signed(data[7:0])) / 64.0;
        offset_high = real'($signed(data[15:8])) / 64.0;
        if (offset_low > offset_high) begin
          real swap;
          swap = offset_low;
          offset_low = offset_high;
          offset_high = swap;
        end
      end
      if (address >= 8'(THERMAL) && address < 8'(THERMAL) + 12) begin
        thermal_value[address - 8'(THERMAL)] = data;
        thermal_written[address - 8'(THERMAL)] = 1'b1;
      end
    end

    // The cases write THERMAL[e][j] for every time constant the netlist has
    thermal_taus = 0;
    for (int j = 0; j < 4; j++)
      if (thermal_written[j])
        thermal_taus = j + 1;
    if (thermal_taus == 0)
      stop_on_bad_case("regs.hex sets no thermal time constant");
    if (offset_low > 0.0)
      offset_low = 0.0;
    if (offset_high < 0.0)
      offset_high = 0.0;

    // Once the laser has differed from the model, lit codes stay within this
    // bound of it, since the thermal correction lies between 0 and the sum of
    // the coefficients
    for (int e = 0; e < 3; e++) begin
      coefficient_sum = 0;
      for (int j = 0; j < thermal_taus; j++)
        coefficient_sum += int'(thermal_value[4 * e + j][15:0]);
      rx.tolerance[e] = coefficient_sum / 64 + 1;
    end

    first_lit = -1;
    for (int s = 0; s < sample_total && first_lit < 0; s++)
      if (rx.expected[s][30])
        first_lit = s;
    $display("case %s: %0d samples, %0d x %0d, first lit sample %0d", name, sample_total,
             width, height, first_lit);
  endtask

  // Only the entries that the picture can index are loaded. With a vertically
  // uniform row, the interpolated level of an emitter lies between its lowest
  // and highest component, and so does the table index L >> 4.
  int loaded_low [0:2];
  int loaded_high [0:2];

  task automatic load_tables();
    int low;
    int high;
    int component;
    logic [32:0] word;
    for (int e = 0; e < 3; e++) begin
      low = 255;
      high = 0;
      for (int c = 0; c < width; c++) begin
        component = int'((row[c] >> (16 - 8 * e)) & 32'hFF);
        if (component < low)
          low = component;
        if (component > high)
          high = component;
      end
      if (high >= table_entries)
        stop_on_bad_case("the picture indexes past lut_entries");
      loaded_low[e] = low;
      loaded_high[e] = high;
      for (int i = low; i <= high; i++) begin
        word = (e == 0) ? table_red[i] : (e == 1) ? table_green[i] : table_blue[i];
        burst_words[i - low] = word[31:0];
      end
      write_register(TABLE_ADDR, {22'h0, 2'(e), 8'(low)});
      burst_write(TABLE_DATA, high - low + 1, 0);
    end
  endtask

  // ---------------------------------------------------------------------
  // Reset

  task automatic power_on_reset();
    // rst_n starts high and falls, so that the assertion is an event even
    // for registers whose clock is gated off during reset.
    rst_n = 1'b1;
    #1;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    rx.checking = 1'b0;
    #(20.0 * period_ns + 3.1);
    check(drv_clk == 1'b0 && drv_laser_en == 1'b0 && drv_data == 15'h0 && adc_clk == 1'b0 &&
          irq == 1'b0, "outputs not in their reset state while rst_n is low");
    rst_n = 1'b1;
    rx.have_rise = 1'b0;
    rx.all_dark = 1'b1;
    rx.checking = 1'b1;
    cycles(4);
    spi.watch = 1'b1;
    jtag.watch = 1'b1;
    cycles(20);
  endtask

  // ---------------------------------------------------------------------
  // Video

  bit  follow_frames;
  bit  frame_segments;
  real line_period;

  task automatic write_height(input int lines);
    write_register(PIC_SIZE, {6'h0, 10'(lines), 5'h0, 11'(width)});
  endtask

  // Each frame writes its own line count to PIC_SIZE.height, for the frame
  // marker that ends it
  always @(video.frame_started) begin
    if (follow_frames) begin
      fork
        write_height(video.current_frame_lines);
      join_none
    end
    if (frame_segments)
      frame_start_segments(edge_at(video.frame_start_time), ramp_start_edge());
  end

  // Edge of the DE fall of line 0 at the pins. The frame's first line marker
  // starts the ramp there at -1.5 rows.
  function automatic longint ramp_start_edge();
    return edge_at(video.first_line_end_time);
  endfunction

  // Rows are outside the picture while the frame marker holds the ramp at
  // -2.5 rows, and after the first line marker until the ramp passes the row
  // offset. Samples in that band are blanked. Either marker may reach the
  // ramp from 40 edges before to 60 edges after its time at the pins.
  task automatic frame_start_segments(input longint marker, input longint ramp_start);
    longint first_inside;
    longint last_outside;
    first_inside = ramp_start + longint'((1.5 - offset_low) * line_period);
    last_outside = ramp_start + longint'((1.5 - offset_high) * line_period);
    rx.add_segment(marker - 40, marker + 60, IGNORE);
    rx.add_segment(marker + 60, last_outside - 60, DARK);
    rx.add_segment(last_outside - 60, first_inside + 60, IGNORE);
  endtask

  function automatic int window_lines();
    real needed;
    needed = real'(write_total + 4) * 4300.0 / period_ns + real'(sample_total) * 3.0 + 400.0;
    return 3 + int'(needed / line_period) + 3;
  endfunction

  // A two-line frame first, so that the line period is known before the
  // frame that is displayed, then frames of the given height. Every frame
  // ends with two blank lines, because the rows of its last line leave the
  // picture only 1.5 lines after the last line marker.
  task automatic start_video(input int lines);
    step = "video start";
    video.width = width;
    for (int i = 0; i < 2048; i++)
      video.row[i] = row[i][23:0];
    line_period = real'(video.line_cycles(width, 0)) * video.period_ns / period_ns;
    follow_frames = 1'b0;
    write_height(2);
    video.frame_lines = 2;
    video.running = 1'b1;
    @(video.frame_started);
    video.frame_lines = lines;
    follow_frames = 1'b1;
    @(video.frame_started);
    wait (video.line_in_frame >= 3);
  endtask

  // Ends the frame after the line in progress
  task automatic end_frame_soon();
    @(video.line_ended);
    video.current_frame_lines = video.line_in_frame + 1;
    write_height(video.current_frame_lines);
  endtask

  // ---------------------------------------------------------------------
  // Case window

  bit      t0_armed;
  longint  t0_edge;
  realtime t0_time;
  int      window_count;

  int adc_clk_edges;

  always @(posedge adc_clk) begin
    adc_clk_edges++;
    if (t0_armed) begin
      t0_armed = 1'b0;
      t0_edge = core_edge;
      t0_time = $realtime;
    end
  end

  // Case registers but the last write
  task automatic apply_settings(input logic [31:0] irq_enable);
    logic [7:0] address;
    step = "registers";
    for (int i = 0; i < write_total - 1; i++) begin
      address = writes[i][39:32];
      write_register(address[6:0], writes[i][31:0]);
      if (address == 8'(PIC_SIZE))
        write_height(video.current_frame_lines);
    end
    write_register(IRQ_ENABLE, irq_enable);
    write_register(IRQ_STATUS, 32'hFF);
  endtask

  task automatic start_tracking(input logic [31:0] ctrl_value);
    rx.open_window(sample_total);
    adc.arm();
    t0_armed = 1'b1;
    t0_edge = -1;
    write_register(CTRL, ctrl_value);
    for (int i = 0; i < 40 && t0_edge < 0; i++)
      @(posedge core_clk);
    if (t0_edge < 0) begin
      fail("adc_clk did not start after CTRL.track_en was set");
      finish_run();
    end
    rx.t0 = t0_edge;
    rx.t0_time = t0_time;
    window_count++;
    step = $sformatf("window %0d", window_count);
    $display("window %0d: t0 at core edge %0d (%0.1f us)", window_count, t0_edge, t0_time / 1000.0);
  endtask

  // A register write, and a rule for the samples from the edge at which it
  // takes effect. The port is held, so the edge is known before the write.
  task automatic write_with_rule(input logic [6:0] address, input logic [31:0] data,
                                 input int kind);
    longint from;
    spi.port.get(1);
    from = edge_at($realtime + spi.write_length_ns());
    rx.add_segment(from - 30, from + 60, IGNORE);
    rx.add_segment(from + 60, NEVER, kind);
    spi.tx_words[0] = data;
    note_ctrl(address, data);
    spi.run(1'b0, address, 1, 0);
    spi.port.put(1);
  endtask

  function automatic longint sample_edge(input int s);
    return t0_edge + 3 * s;
  endfunction

  task automatic wait_sample(input int s);
    wait (rx.last_index >= s);
  endtask

  // A clean window of its own, with tracking off, the thermal states set to
  // zero (a shift of 0 makes them follow the blanked code), a fresh frame and
  // a new t0
  task automatic restart_window();
    write_register(CTRL, case_ctrl & ~(32'h1 << TRACK_EN));
    for (int i = 0; i < 12; i++)
      if (thermal_written[i])
        write_register(THERMAL + 7'(i), thermal_value[i] & ~32'h001F0000);
    for (int i = 0; i < 12; i++)
      if (thermal_written[i])
        write_register(THERMAL + 7'(i), thermal_value[i]);
    video.frame_lines = window_lines();
    end_frame_soon();
    @(video.frame_started);
    wait (video.line_in_frame >= 3);
    write_register(IRQ_STATUS, 32'hFF);
    start_tracking(case_ctrl);
  endtask

  // Figures and checks of a finished window
  task automatic end_window(input int last, input bit figures);
    int seen;
    int shift;
    rx.finish_window(last, seen, shift);
    check(adc.overrun_time < 0 || edge_at(adc.overrun_time) + 11 > sample_edge(last),
          "the window used ADC samples past the end of adc.hex");
    check(seen == last + 1, $sformatf("%0d of samples 0..%0d reached the drive pins", seen, last));
    check(shift == 0, $sformatf("the drive samples best match the model %0d samples off", shift));
    check(rx.latency_samples > 0, "no sample showed its phase latency");
    if (rx.latency_samples > 0) begin
      check(rx.latency_min == LEAD_CYCLES && rx.latency_max == LEAD_CYCLES,
            $sformatf("phase latency %0d to %0d cycles over %0d samples, LEAD_CYCLES is %0d",
                      rx.latency_min, rx.latency_max, rx.latency_samples, LEAD_CYCLES));
    end
    check(rx.cycles_per_sample > 2.999 && rx.cycles_per_sample < 3.001,
          $sformatf("%0.3f core cycles per drive sample", rx.cycles_per_sample));
    if (figures) begin
      $display("FIGURE drive_cycles_per_sample %0.3f", rx.cycles_per_sample);
      if (rx.latency_samples > 0)
        $display("FIGURE phase_latency_cycles %0d", rx.latency_max);
    end
    $display("window %0d: %0d samples compared, %0s to the end, latency from %0d samples",
             window_count, rx.compared, rx.exact ? "exact" : "pattern only", rx.latency_samples);
  endtask

  // Case from reset to t0
  task automatic case_setup(input string name, input logic [31:0] ctrl_clear,
                            input logic [31:0] irq_enable);
    load_case(name);
    power_on_reset();
    step = "tables";
    load_tables();
    start_video(window_lines());
    apply_settings(irq_enable);
    start_tracking(case_ctrl & ~ctrl_clear);
  endtask

  // ---------------------------------------------------------------------
  // TAP access

  task automatic read_idcode(input string where);
    logic [63:0] data;
    jtag.shift_dr(32, 64'h0, data);
    check(data[31:0] == IDCODE, $sformatf("%s: IDCODE reads %08h", where, data[31:0]));
  endtask

  task automatic select_instruction(input logic [3:0] code);
    logic [63:0] captured;
    jtag.shift_ir(4, {60'h0, code}, captured);
    check(captured[3:0] == CAPTURE_IR, $sformatf("Capture-IR shifted out %04b", captured[3:0]));
  endtask

  task automatic bist_status(output logic [12:0] value);
    logic [63:0] data;
    select_instruction(IR_BIST_STATUS);
    jtag.shift_dr(13, 64'h0, data);
    value = data[12:0];
  endtask

  task automatic bist_run(input bit run);
    logic [63:0] data;
    select_instruction(IR_BIST_CTRL);
    jtag.shift_dr(1, {63'h0, run}, data);
  endtask

  // ---------------------------------------------------------------------
  // Scan access

  localparam int CHAINS = 12;

  // Every shift runs this many cycles, more than the longest chain
  localparam int SCAN_CYCLES = 312;

  bit                     have_chains;
  int                     chain_delay [0:CHAINS-1];
  logic [SCAN_CYCLES-1:0] chain_out [0:CHAINS-1];
  logic [SCAN_CYCLES-1:0] chain_saved [0:CHAINS-1];

  // Test mode and scan_en change 8 ns after a rising core_clk edge, and
  // drv_data is sampled 10 ns before the next one, as on the tester
  task automatic enter_shift_clock(output real functional_period_ns);
    functional_period_ns = period_ns;
    rx.checking = 1'b0;
    switch_clock(40.0);
    scan_feed = 12'h000;
    scan_feed_on = 1'b1;
    @(posedge core_clk);
    #(0.2 * period_ns);
  endtask

  task automatic leave_shift_clock(input real functional_period_ns);
    scan_feed_on = 1'b0;
    switch_clock(functional_period_ns);
    cycles(6);
    rx.have_rise = 1'b0;
    rx.checking = 1'b1;
  endtask

  // Chain delays, from a marker shifted in after a flush of zeros. Bit c
  // shifted into chain i shows on drv_data[i] chain_delay[i] samples later.
  // The RTL and the synthesized netlist have no chains, and show no marker.
  // The flush overwrites every scanned register, so a reset must follow.
  task automatic find_chains();
    logic [CHAINS-1:0] samples [0:2*SCAN_CYCLES-1];
    real               functional_period_ns;
    int                found;
    int                shortest;
    int                longest;
    int                delay;

    enter_shift_clock(functional_period_ns);
    test_mode = 1'b1;
    scan_en = 1'b1;
    for (int c = 0; c < 2 * SCAN_CYCLES; c++) begin
      scan_feed = (c == SCAN_CYCLES || c == SCAN_CYCLES + 2) ? 12'hFFF : 12'h000;
      #(0.55 * period_ns);
      samples[c] = drv_data[CHAINS-1:0];
      @(posedge core_clk);
      #(0.2 * period_ns);
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    leave_shift_clock(functional_period_ns);

    found = 0;
    shortest = SCAN_CYCLES;
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      chain_delay[i] = 0;
      delay = -1;
      for (int c = SCAN_CYCLES; c < 2 * SCAN_CYCLES - 2 && delay < 0; c++)
        if (samples[c][i])
          delay = c - SCAN_CYCLES;
      if (delay >= 1 && delay < SCAN_CYCLES - 2 && !samples[SCAN_CYCLES + delay + 1][i] &&
          samples[SCAN_CYCLES + delay + 2][i]) begin
        chain_delay[i] = delay;
        found++;
        if (delay < shortest)
          shortest = delay;
        if (delay > longest)
          longest = delay;
      end
    end
    have_chains = (found == CHAINS);
    if (have_chains)
      $display("scan chains: %0d, delays %0d to %0d cycles", found, shortest, longest);
    else
      $display("scan chains: none");
    check(found == 0 || found == CHAINS,
          $sformatf("the marker came through %0d of the %0d scan chains", found, CHAINS));
  endtask

  // One shift window in test mode, with a capture edge on each side so that
  // the test clock mux switches while scan_en is low. The bits that leave
  // each chain are fed back in at its delay, which leaves every scanned
  // register as it was (the last falling-edge flop of a chain takes the value
  // of the next one, which the function reloads within a drive period). With
  // restore set, the bits saved by the last window without it are fed in
  // instead, which returns the chip to that window's start. The macros are
  // disabled throughout. Where there are no chains only the macros notice.
  task automatic scan_window(input bit restore, output longint first_edge,
                             output longint last_edge);
    real functional_period_ns;
    int  position;

    enter_shift_clock(functional_period_ns);
    test_mode = 1'b1;
    @(posedge core_clk);
    #(0.2 * period_ns);
    scan_en = 1'b1;
    first_edge = core_edge;
    for (int c = 0; c < SCAN_CYCLES; c++) begin
      for (int i = 0; i < CHAINS; i++) begin
        position = c - (SCAN_CYCLES - chain_delay[i]);
        if (have_chains && position >= 0)
          scan_feed[i] = restore ? chain_saved[i][position] : chain_out[i][position];
        else
          scan_feed[i] = 1'b0;
      end
      #(0.55 * period_ns);
      for (int i = 0; i < CHAINS; i++)
        chain_out[i][c] = drv_data[i];
      @(posedge core_clk);
      #(0.2 * period_ns);
    end
    scan_en = 1'b0;
    last_edge = core_edge;
    @(posedge core_clk);
    #(0.2 * period_ns);
    test_mode = 1'b0;
    leave_shift_clock(functional_period_ns);
    if (!restore)
      for (int i = 0; i < CHAINS; i++)
        chain_saved[i] = chain_out[i];
  endtask

  // ---------------------------------------------------------------------
  // Runs

  `include "lbs_tb_runs.svh"

  initial begin
    started = 1'b0;
    errors = 0;
    checks = 0;
    required_checks = 1;
    watchdog_us = 4000.0;
    rst_n = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    step = "start";
    follow_frames = 1'b0;
    frame_segments = 1'b0;
    line_period = 3100.0;
    t0_armed = 1'b0;
    t0_edge = -1;
    t0_time = 0;
    window_count = 0;
    adc_clk_edges = 0;
    scan_feed_on = 1'b0;
    scan_feed = 12'h000;
    have_chains = 1'b0;
    for (int i = 0; i < CHAINS; i++)
      chain_delay[i] = 0;
    if (!$value$plusargs("test=%s", test))
      test = "none";
    #0.5;
    rx.period_ns = period_ns;
    spi.core_period_ns = period_ns;
    started = 1'b1;
    if (!(test inside {"workload", "track", "stall", "thermal", "video", "vreset", "resets", "spi",
                       "tap", "mbist", "blanking", "testmode"})) begin
      fail($sformatf("unknown test '%s'", test));
      finish_run();
    end
  end

endmodule
