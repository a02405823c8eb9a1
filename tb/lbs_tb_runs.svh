// Runs of lbs_tb, one task per +test

  // ---------------------------------------------------------------------
  // Common steps of the runs

  function automatic longint line_edges(input real lines);
    return longint'(lines * line_period);
  endfunction

  // Extra PCLK cycles that make a line longer by the given fraction of a line
  function automatic int extra_cycles(input real fraction);
    return int'(fraction * real'(video.line_cycles(width, 0)) + 0.5);
  endfunction

  task automatic wait_edge(input longint e);
    wait (core_edge >= e);
  endtask

  task automatic await_frame(output longint marker, output int first_line);
    @(video.frame_started);
    marker = edge_at(video.frame_start_time);
    first_line = video.line_count;
  endtask

  // A LIT interval must hold at least this share of lit samples
  task automatic check_lit(input int segment, input real share, input string what);
    int total;
    total = rx.segment_lit[segment] + rx.segment_dark[segment];
    check(total > 0 && real'(rx.segment_lit[segment]) >= share * real'(total),
          $sformatf("%s: %0d of %0d samples lit", what, rx.segment_lit[segment], total));
  endtask

  task automatic wait_locked(input int polls);
    logic [31:0] data;
    data = 32'h0;
    for (int i = 0; i < polls && !data[LOCKED]; i++) begin
      cycles(1000);
      read_register(STATUS, data);
    end
    if (!data[LOCKED]) begin
      fail("the estimator did not lock");
      finish_run();
    end
  endtask

  task automatic expect_irq_status(input logic [7:0] mask, input logic [7:0] value, input string what);
    expect_register(IRQ_STATUS, {24'h0, mask}, {24'h0, value}, what);
  endtask

  // ---------------------------------------------------------------------
  // Peak workload, and the throughput and latency figures

  task automatic run_workload();
    watchdog_us = 3000.0;
    case_setup("workload", 32'h0, 32'h0);
    wait_sample(sample_total - 1);
    end_window(sample_total - 1, 1'b1);
    required_checks = sample_total + 20;
    if (first_lit >= 0) begin
      $display("FIGURE workload_start_ns %0.1f", edge_time(sample_edge(first_lit)));
      $display("FIGURE workload_end_ns %0.1f", edge_time(sample_edge(sample_total - 1)));
    end
  endtask

  // ---------------------------------------------------------------------
  // Lock and tracking, with the host's view

  task automatic run_track();
    int          middle;
    int          adc_index;
    int          low;
    int          high;
    int          estimate;
    bit          locked;
    logic [31:0] data;
    real         ratio;

    watchdog_us = 3000.0;
    case_setup("track", 32'h0, 32'h0);
    if (first_lit < 0)
      stop_on_bad_case("no lit sample");

    middle = first_lit + (sample_total - first_lit) / 2;
    locked = 1'b0;
    for (int s = middle - 300; s < middle + 300; s++)
      if (s >= 0 && s < sample_total && rx.expected[s][30])
        locked = 1'b1;
    wait_sample(middle);
    step = "status while tracking";
    expect_register(STATUS, 32'hFF,
                    {24'h0, 1'b1, 2'b00, case_ctrl[DISPLAY_EN], case_ctrl[TABLES_LOADED], 1'b1,
                     locked, locked},
                    "STATUS while locked");
    expect_irq_status(8'hFC, 8'h80, "IRQ_STATUS after lock");
    read_register(LINE_PERIOD, data);
    check(real'(data[15:0]) > line_period - 2.0 && real'(data[15:0]) < line_period + 2.0,
          $sformatf("LINE_PERIOD %0d, lines are %0.1f core cycles", data[15:0], line_period));
    expect_register(VIDEO_LINES, 32'h7FF, 32'd2, "VIDEO_LINES after the two-line frame");
    expect_register(FRAMES, 32'hFFFF0000, 32'h0, "frames lost");

    // Amplitude against half the peak-to-peak of the sensor samples
    adc_index = (middle * 3) / 8;
    low = 4095;
    high = 0;
    for (int k = adc_index - 200; k < adc_index; k++)
      if (k >= 0) begin
        if (int'(adc.samples[k]) < low)
          low = int'(adc.samples[k]);
        if (int'(adc.samples[k]) > high)
          high = int'(adc.samples[k]);
      end
    estimate = (high - low) / 2;
    read_register(AMPLITUDE, data);
    check(int'(data[11:0]) > estimate * 90 / 100 && int'(data[11:0]) < estimate * 105 / 100 + 8,
          $sformatf("AMPLITUDE %0d, sensor half peak-to-peak %0d", data[11:0], estimate));
    read_register(FREQ, data);
    ratio = real'(data) / real'(case_freq_nom);
    check(ratio > 0.99 && ratio < 1.01,
          $sformatf("FREQ %08h against FREQ_NOM %08h", data, case_freq_nom));

    wait_sample(sample_total - 1);
    end_window(sample_total - 1, 1'b1);
    estimator_limits();
    estimator_first_sample();
    narrow_angle_window();
    required_checks = sample_total + 20;
  endtask

  // The sensor swings from 0 to 4095 and back on every sample while the phase
  // steps half a turn, and with dc_shift and lpf_shift at 0 each sample sets
  // I and Q to about +-5.9e6, past 2^22. So amp and qerr both sit at 4095:
  // amp_ok holds against a floor of 4095, and the lock depends only on
  // whether LOCK.thresh is below 4095. kp_shift and ki_shift of 31 pull the
  // frequency down by one step a sample.
  task automatic estimator_limits();
    logic [31:0] data;

    step = "estimator limits";
    rx.open_window(0);
    rx.add_segment(core_edge, NEVER, IGNORE);
    write_register(CTRL, 32'h0);
    write_register(FREQ_NOM, 32'h10000000);
    write_register(LOOP, 32'h001F1F00);
    write_register(AMP_FLOOR, 32'd4095);
    for (int k = 0; k < 8192; k++)
      adc.samples[k] = (k % 2 == 0) ? 16'hFFF : 16'h000;
    adc.sample_count = 8192;

    for (int thresh = 4094; thresh <= 4095; thresh++) begin
      write_register(LOCK, {8'h0, 8'd2, 4'h0, 12'(thresh)});
      write_register(IRQ_STATUS, 32'hFF);
      adc.arm();
      write_register(CTRL, 32'h1 << TRACK_EN);
      cycles(400);
      expect_register(STATUS, 32'h3, (thresh == 4095) ? 32'h3 : 32'h2,
                      $sformatf("locked and amp_ok with LOCK.thresh %0d", thresh));
      expect_register(AMPLITUDE, 32'hFFF, 32'd4095, "AMPLITUDE past its range");
      expect_irq_status(8'h81, (thresh == 4095) ? 8'h80 : 8'h00,
                        $sformatf("lock acquired or lost with LOCK.thresh %0d", thresh));

      // A lock that holds raises no further flag
      write_register(IRQ_STATUS, 32'hFF);
      cycles(200);
      expect_irq_status(8'h81, 8'h00,
                        $sformatf("lock acquired or lost again with LOCK.thresh %0d", thresh));
      read_register(FREQ, data);
      check(data < 32'h10000000 && data > 32'h10000000 - 32'd8192,
            $sformatf("FREQ %08h with Q held negative, FREQ_NOM 10000000", data));

      // LOCK.count raised while locked
      // good then counts on towards the new count, and the lock holds
      if (thresh == 4095) begin
        write_register(LOCK, {8'h0, 8'd200, 4'h0, 12'd4095});
        cycles(200);
        expect_register(STATUS, 32'h1, 32'h1, "STATUS.locked after LOCK.count was raised while locked");
        expect_irq_status(8'h81, 8'h00, "lock acquired or lost after LOCK.count was raised while locked");
      end
      write_register(CTRL, 32'h0);
    end
  endtask

  // The first update from the start state, worked out from the update
  // formulas. A FREQ_NOM of three eighths of a turn a cycle puts every
  // sample at a quarter turn (SIN index 256), where the sine is 2047 and the
  // cosine 0, so Q, integ and the frequency stay put. Sample 0 is a steps
  // above mid-scale and every later one at mid-scale, so x is a and then 0,
  // and dc_shift 15 keeps dc at 2048 x 2^12. With lpf_shift 1, I is
  // (2047 a) >>> 1 after sample 0 and halves with each sample after it:
  //   a = 2: I = 2047, amp 1, then I = 1023, amp 0, so amp_ok rises and falls
  //   a = 1: I = 1023, amp 0 from the start, so amp_ok never rises
  // With AMP_FLOOR at 1, only the first may set the amplitude-low flag.
  task automatic estimator_first_sample();
    step = "estimator first sample";
    write_register(CTRL, 32'h0);
    write_register(FREQ_NOM, 32'h60000000);
    write_register(LOOP, 32'h0010021F);
    write_register(AMP_FLOOR, 32'd1);
    for (int k = 0; k < 64; k++)
      adc.samples[k] = 16'd2048;
    adc.sample_count = 64;

    for (int a = 2; a >= 1; a--) begin
      adc.samples[0] = 16'(2048 + a);
      write_register(IRQ_STATUS, 32'hFF);
      adc.arm();
      write_register(CTRL, 32'h1 << TRACK_EN);
      cycles(200);
      expect_irq_status(8'h83, (a == 2) ? 8'h02 : 8'h00,
                        $sformatf("amplitude low or lock flags after a first sample %0d above mid-scale", a));
      expect_register(STATUS, 32'h3, 32'h0, "locked and amp_ok with the sensor at mid-scale");
      write_register(CTRL, 32'h0);
    end
  endtask

  // Sine of a phase, from the rotation-mode CORDIC of the mapper
  function automatic int mapper_sine(input logic [31:0] phase);
    int x;
    int y;
    int z;
    int x_next;
    int angle;
    x = 19896;
    y = 0;
    z = int'(phase[29:0]);
    for (int i = 0; i < 16; i++) begin
      angle = int'($floor(4294967296.0 * $atan(2.0 ** (-i)) / (2.0 * 3.14159265358979) + 0.5));
      if (z >= 0) begin
        x_next = x - (y >>> i);
        y = y + (x >>> i);
        z = z - angle;
      end
      else begin
        x_next = x + (y >>> i);
        y = y - (x >>> i);
        z = z + angle;
      end
      x = x_next;
    end
    case (phase[31:30])
      2'd0: return y;
      2'd1: return x;
      2'd2: return -y;
      default: return -x;
    endcase
  endfunction

  // Drive codes of a sample at a column, where every line has the same
  // pixels, with no thermal correction
  function automatic logic [29:0] column_codes(input int column_q6);
    int          column;
    int          fraction;
    int          left;
    int          right;
    int          level;
    logic [32:0] word;
    longint      total;
    logic [29:0] codes;
    column = column_q6 >>> 6;
    fraction = column_q6 & 63;
    for (int e = 0; e < 3; e++) begin
      left = int'((row[column] >> (16 - 8 * e)) & 32'hFF);
      right = int'((row[column + 1] >> (16 - 8 * e)) & 32'hFF);
      level = ((left * (64 - fraction) + right * fraction) * 64 + 128) >> 8;
      word = (e == 0) ? table_red[level >> 4] : (e == 1) ? table_green[level >> 4] :
             table_blue[level >> 4];
      total = (longint'(word[15:0]) + ((longint'(word[31:16]) * longint'(level % 16)) >> 4) + 32) >> 6;
      codes[29 - 10 * e -: 10] = (total > 1023) ? 10'd1023 : 10'(total);
    end
    return codes;
  endfunction

  // Columns at exact phases. With FREQ_NOM at three eighths of a turn a cycle
  // every sensor sample sits at a quarter turn, where the cosine is 0, so Q
  // stays 0, the frequency stays at FREQ_NOM and sample s takes the phase
  // ((s + 1) mod 8) * 2^29 + LEAD_OFFSET. The sensor is kept 1024 steps above
  // dc >> 12, which with dc_shift 15 and lpf_shift 0 holds the amplitude at
  // 2047 from sample 0. The lead offset puts every even phase where the
  // residual angle of the last CORDIC iterations comes within two units of
  // zero, so their directions rest on the lowest bits of the angle, and a
  // wrong turn moves the column by a few 64ths.
  localparam logic [31:0] NARROW_LEAD = 32'd494964934;
  localparam int          NARROW_SAMPLES = 400;

  task automatic narrow_angle_window();
    longint      dc;
    int          sensor;
    int          amplitude;
    int          column_q6;
    int          lit;
    int          lit_narrow;
    logic [31:0] phase;
    logic [31:0] value;

    step = "columns at exact phases";
    for (int i = 0; i < 12; i++)
      if (thermal_written[i])
        write_register(THERMAL + 7'(i), 32'h0);
    write_register(FREQ_NOM, 32'h60000000);
    write_register(LOOP, 32'h0010020F);
    write_register(LOCK, 32'h000000A0);
    write_register(AMP_FLOOR, 32'd256);
    write_register(LEAD_OFFSET, NARROW_LEAD);
    write_register(COL_MAP, {16'd16384, 16'd20448});
    dc = longint'(2048) << 12;
    for (int k = 0; k < 1024; k++) begin
      sensor = int'(dc >> 12) + 1024;
      adc.samples[k] = 16'(sensor);
      dc = (dc + (((longint'(sensor) << 12) - dc) >>> 15)) & 64'hFFFFFF;
    end
    adc.sample_count = 1024;
    amplitude = (1024 * 2047) >> 10;

    // The window must fall between the rows' entry and exit
    wait (video.line_in_frame >= 3 && video.line_in_frame < video.current_frame_lines);
    rx.open_window(NARROW_SAMPLES);
    adc.arm();
    t0_armed = 1'b1;
    t0_edge = -1;
    write_register(CTRL, (32'h1 << DISPLAY_EN) | (32'h1 << TRACK_EN) | (32'h1 << TABLES_LOADED) |
                         (32'h1 << BIDIR));
    for (int i = 0; i < 40 && t0_edge < 0; i++)
      @(posedge core_clk);
    if (t0_edge < 0) begin
      fail("adc_clk did not start after CTRL.track_en was set");
      return;
    end
    rx.t0 = t0_edge;
    rx.t0_time = t0_time;
    wait_sample(NARROW_SAMPLES - 1);

    lit = 0;
    lit_narrow = 0;
    for (int s = 0; s < NARROW_SAMPLES; s++) begin
      if (!rx.captured_valid[s] || !rx.captured[s][30])
        continue;
      phase = (32'(s + 1) << 29) + NARROW_LEAD;
      column_q6 = 20448 + ((((mapper_sine(phase) * amplitude) >>> 12) * 16384) >>> 14);
      lit++;
      if (!phase[29])
        lit_narrow++;
      value = rx.captured[s];
      check(column_q6 >= 0 && (column_q6 >>> 6) <= width - 2 &&
            value[29:0] == column_codes(column_q6),
            $sformatf("sample %0d at phase %08h, column %0d/64: codes %08h, expected %08h",
                      s, phase, column_q6, value[29:0], column_codes(column_q6)));
    end
    $display("columns at exact phases: %0d of %0d samples lit, %0d at the narrow angle", lit,
             NARROW_SAMPLES, lit_narrow);
    check(lit_narrow >= NARROW_SAMPLES / 4,
          $sformatf("%0d of %0d samples lit at the narrow angle", lit_narrow, NARROW_SAMPLES));
  endtask

  // ---------------------------------------------------------------------
  // Mirror stall

  longint irq_rise_edge;

  always @(posedge irq)
    if (irq_rise_edge < 0 && t0_edge >= 0 && rx.sample_count > 0)
      irq_rise_edge = core_edge;

  task automatic run_stall();
    int     last_lit;
    longint last_lit_edge;

    watchdog_us = 3000.0;
    irq_rise_edge = -1;
    case_setup("stall", 32'h0, (32'h1 << LOCK_LOST) | (32'h1 << AMP_LOW));
    if (first_lit < 0)
      stop_on_bad_case("no lit sample");
    last_lit = sample_total - 1;
    while (last_lit > 0 && !rx.expected[last_lit][30])
      last_lit--;
    last_lit_edge = sample_edge(last_lit);
    // Acquisition may drop the lock once, so the flags are cleared after it
    wait_sample(first_lit + (last_lit - first_lit) / 2);
    write_register(IRQ_STATUS, 32'hFF);
    check(irq == 1'b0, "irq high while locked after IRQ_STATUS was cleared");
    irq_rise_edge = -1;
    wait_sample(sample_total - 1);
    end_window(sample_total - 1, 1'b1);

    step = "after the stall";
    check(irq == 1'b1, "irq low after the mirror has stalled");
    expect_irq_status(8'h03, 8'h03, "lock lost and amplitude low");
    expect_register(STATUS, 32'h3, 32'h0, "STATUS.locked and amp_ok after the stall");

    // The status change that blanks the sample after the last lit one also
    // raises the flags, so irq rises between the two sample edges, or one
    // cycle later if the pin is registered
    check(irq_rise_edge >= 0, "irq did not rise in the window");
    if (irq_rise_edge >= 0)
      check(irq_rise_edge > last_lit_edge && irq_rise_edge <= last_lit_edge + 4,
            $sformatf("irq rose at t0 + %0d, the last lit sample takes its phase at t0 + %0d",
                      irq_rise_edge - t0_edge, last_lit_edge - t0_edge));
    required_checks = sample_total + 20;
  endtask

  // ---------------------------------------------------------------------
  // Thermal state after blanked samples, and the instant a THERMAL write
  // takes effect

  // The sensor plays the case's last mirror turn again after its end, so that
  // the lock holds for the write timing step
  task automatic run_thermal();
    watchdog_us = 3000.0;
    case_setup("thermal", 32'h0, 32'h0);
    adc.replay_length = int'(4294967296.0 / (8.0 * real'(case_freq_nom)) + 0.5);
    wait_sample(sample_total - 1);
    end_window(sample_total - 1, 1'b1);
    thermal_write_timing();
    thermal_states_after_test_reset();
    required_checks = sample_total + 20;
  endtask

  // A THERMAL write takes effect at one instant, and the emitters of a sample
  // are processed one a cycle, red, green, then blue. So a write of
  // THERMAL[e][0] that lands one core cycle later than another moves the first
  // sample that uses the new value by one sample for exactly one emitter, and
  // three such moves take red, green and blue in turn. The step lands writes
  // at 0, 1 and 2 cycles after a sample edge for each emitter.
  //
  // The case's picture is uniform white, so every lit sample of emitter e has
  // the linear code of table word 255. The thermal registers are set to shift
  // 0, so each state follows the last code, and a lit sample's code is
  //   min((base + ((previous * 64 * coef) >> 16) + 32) >> 6, 1023)
  // from the previous sample's code of the emitter. The coefficient changes
  // between 0 and TIMING_COEF, which gives codes far apart, and the first
  // sample that follows the new coefficient is found from the pins.
  localparam int TIMING_COEF = 'h8000;

  // Samples from the first lit sample of a run to the one whose edge the write
  // is placed after. Runs of lit samples are about 210 samples long.
  localparam int LAND_AFTER = 170;

  function automatic int thermal_code(input int base, input int previous, input int coef);
    longint total;
    total = (longint'(base) + ((longint'(previous) * 64 * longint'(coef)) >> 16) + 32) >> 6;
    return (total > 1023) ? 1023 : int'(total);
  endfunction

  function automatic int emitter_code(input logic [31:0] value, input int e);
    if (e == 0)
      return int'(value[29:20]);
    if (e == 1)
      return int'(value[19:10]);
    return int'(value[9:0]);
  endfunction

  function automatic bit lit_at_pins(input int first, input int last);
    for (int s = first; s <= last; s++)
      if (!rx.captured_valid[s] || !rx.captured[s][30])
        return 1'b0;
    return 1'b1;
  endfunction

  // One write of THERMAL[e][0] whose last SPI bit is sampled half a cycle
  // after the core edge delay cycles past a sample edge, inside a run of lit
  // samples. Offset is the first sample that follows the new coefficient,
  // less the sample of that edge. Valid is clear when the run of lit samples
  // was too short to tell.
  task automatic timed_thermal_write(input int e, input int delay, input int coef_old,
                                     input int coef_new, output int offset, output bit valid);
    logic [32:0] word;
    int          base;
    int          index;
    int          run_start;
    int          target;
    int          boundary;
    int          previous;
    int          observed;
    realtime     start;
    longint      deadline;

    offset = 0;
    valid = 1'b0;
    word = (e == 0) ? table_red[255] : (e == 1) ? table_green[255] : table_blue[255];
    base = int'(word[15:0]);

    // Start of the next run of lit samples at the pins
    deadline = core_edge + 60000;
    index = rx.last_index;
    run_start = -1;
    while (run_start < 0 && core_edge < deadline) begin
      wait (rx.last_index > index || core_edge >= deadline);
      index = rx.last_index;
      if (rx.captured[index][30] && !rx.captured[index - 1][30])
        run_start = index;
    end
    if (run_start < 0) begin
      fail("no run of lit samples for the THERMAL write timing");
      return;
    end

    target = run_start + LAND_AFTER;
    start = edge_time(sample_edge(target) + delay) + 0.5 * period_ns - spi.write_length_ns();
    spi.port.get(1);
    if (start > $realtime)
      #(start - $realtime);
    spi.tx_words[0] = coef_new;
    spi.run(1'b0, THERMAL + 7'(4 * e), 1, 0);
    spi.port.put(1);
    wait_sample(target + 24);
    if (!lit_at_pins(target - 12, target + 24))
      return;
    valid = 1'b1;

    boundary = -1;
    for (int s = target - 11; s <= target + 24; s++) begin
      previous = emitter_code(rx.captured[s - 1], e);
      observed = emitter_code(rx.captured[s], e);
      if (boundary < 0 && observed != thermal_code(base, previous, coef_old))
        boundary = s;
      if (boundary >= 0)
        check(observed == thermal_code(base, previous, coef_new),
              $sformatf("emitter %0d code %0d at sample %0d after code %0d, expected %0d with coefficient %04h or %0d with %04h",
                        e, observed, s, previous, thermal_code(base, previous, coef_old), coef_old,
                        thermal_code(base, previous, coef_new), coef_new));
    end
    check(boundary >= 0, $sformatf("THERMAL[%0d][0] = %04h had no effect on emitter %0d", e, coef_new, e));
    offset = boundary - target;
  endtask

  task automatic thermal_write_timing();
    int offset [0:2][0:2];
    int coef [0:2];
    int moved [0:1];
    int moves;
    int step_size;
    bit valid;

    step = "THERMAL write timing";
    rx.sample_count = 65536;
    rx.add_segment(sample_edge(sample_total), NEVER, IGNORE);
    for (int e = 0; e < 3; e++) begin
      coef[e] = 0;
      for (int j = 0; j < thermal_taus; j++)
        write_register(THERMAL + 7'(4 * e + j), 32'h0);
    end

    for (int delay = 0; delay < 3; delay++)
      for (int e = 0; e < 3; e++) begin
        valid = 1'b0;
        for (int attempt = 0; attempt < 4 && !valid; attempt++) begin
          timed_thermal_write(e, delay, coef[e], TIMING_COEF - coef[e], offset[delay][e], valid);
          coef[e] = TIMING_COEF - coef[e];
        end
        check(valid, $sformatf("no run of lit samples long enough for emitter %0d, delay %0d", e, delay));
      end
    $display("THERMAL write timing: first samples with the new value %0d %0d %0d, %0d %0d %0d, %0d %0d %0d",
             offset[0][0], offset[0][1], offset[0][2], offset[1][0], offset[1][1], offset[1][2],
             offset[2][0], offset[2][1], offset[2][2]);

    for (int delay = 0; delay < 3; delay++)
      check(offset[delay][0] >= offset[delay][1] && offset[delay][1] >= offset[delay][2] &&
            offset[delay][0] - offset[delay][2] <= 1,
            $sformatf("a THERMAL write %0d cycles after a sample edge reached red, green and blue at samples %0d %0d %0d",
                      delay, offset[delay][0], offset[delay][1], offset[delay][2]));
    for (int delay = 0; delay < 2; delay++) begin
      moves = 0;
      moved[delay] = -1;
      for (int e = 0; e < 3; e++) begin
        step_size = offset[delay + 1][e] - offset[delay][e];
        if (step_size != 0) begin
          moves++;
          moved[delay] = e;
        end
        check(step_size == 0 || step_size == 1,
              $sformatf("emitter %0d moved by %0d samples for one cycle later", e, step_size));
      end
      check(moves == 1, $sformatf("%0d emitters moved when the write came %0d instead of %0d cycles after the sample edge",
                                  moves, delay + 1, delay));
    end
    check(moved[0] < 0 || moved[1] == (moved[0] + 1) % 3,
          $sformatf("emitter %0d moved first and emitter %0d next, not in the order red, green, blue",
                    moved[0], moved[1]));
  endtask

  // rst_n clears the thermal states, also as a pulse between two core_clk
  // edges in test mode. While the laser is off every update takes the blanked
  // code 0, and a state of 0 stays 0 under any shift, so the states are still
  // 0 when test mode ends, whatever SPI traffic in test mode left in THERMAL.
  // The step pulses rst_n with lit samples in flight and states whose low bits
  // are set, writes THERMAL in test mode, and lights the laser again with
  // RELIGHT_THERMAL written before any other register. From a state of 0 an
  // update adds at most (1023 << 22) >> 20 = 4092, so over the first
  // RELIGHT_SAMPLES lit samples the state stays below 2^17, its top half is at
  // most 1 and the correction (top half * 0xFFFF) >> 16 is 0: each of those
  // samples has the uncorrected code of table word 255 for every emitter.
  localparam logic [31:0] RELIGHT_THERMAL = 32'h0014FFFF;
  localparam int          RELIGHT_SAMPLES = 32;

  task automatic thermal_states_after_test_reset();
    real         functional_period_ns;
    logic [32:0] word;
    logic [7:0]  address;
    int          code [0:2];
    int          lit;
    int          index;
    int          observed;
    longint      deadline;

    step = "thermal states after rst_n in test mode";
    for (int e = 0; e < 3; e++)
      for (int j = 0; j < thermal_taus; j++)
        write_register(THERMAL + 7'(4 * e + j), RELIGHT_THERMAL);

    // A run of lit samples at the pins, well after the write
    cycles(3000);
    deadline = core_edge + 60000;
    lit = 0;
    index = rx.last_index;
    while (lit < 8 && core_edge < deadline) begin
      wait (rx.last_index > index || core_edge >= deadline);
      index = rx.last_index;
      lit = rx.captured[index][30] ? lit + 1 : 0;
    end
    if (lit < 8) begin
      fail("no run of lit samples before the reset in test mode");
      return;
    end

    rx.checking = 1'b0;
    functional_period_ns = period_ns;
    switch_clock(40.0);
    @(posedge core_clk);
    #(0.2 * period_ns);
    check(drv_laser_en == 1'b1, "the laser was off before the reset in test mode");
    test_mode = 1'b1;
    #(0.1 * period_ns);
    rst_n = 1'b0;
    #(0.1 * period_ns);
    rst_n = 1'b1;
    rx.have_rise = 1'b0;
    rx.all_dark = 1'b1;
    rx.checking = 1'b1;
    write_register(THERMAL, RELIGHT_THERMAL);
    cycles(3);
    #(0.2 * period_ns);
    test_mode = 1'b0;
    rx.checking = 1'b0;
    switch_clock(functional_period_ns);
    cycles(6);
    rx.have_rise = 1'b0;
    rx.checking = 1'b1;

    // THERMAL first, then the case's other settings, the tables and tracking
    for (int e = 0; e < 3; e++)
      for (int j = 0; j < thermal_taus; j++)
        write_register(THERMAL + 7'(4 * e + j), RELIGHT_THERMAL);
    for (int i = 0; i < write_total - 1; i++) begin
      address = writes[i][39:32];
      if (address < 8'(THERMAL) || address >= 8'(THERMAL) + 12) begin
        write_register(address[6:0], writes[i][31:0]);
        if (address == 8'(PIC_SIZE))
          write_height(video.current_frame_lines);
      end
    end
    write_register(IRQ_STATUS, 32'hFF);
    load_tables();
    for (int e = 0; e < 3; e++) begin
      word = (e == 0) ? table_red[255] : (e == 1) ? table_green[255] : table_blue[255];
      code[e] = thermal_code(int'(word[15:0]), 0, 0);
    end
    // The frame in flight is a window long. As after power-on, a frame of two
    // lines comes first, whose end marker is the first that sets lag_valid.
    // The case's model holds other thermal settings.
    video.frame_lines = 2;
    end_frame_soon();
    @(video.frame_started);
    video.frame_lines = window_lines();
    @(video.frame_started);
    wait (video.line_in_frame >= 3);
    rx.add_segment(core_edge, NEVER, IGNORE);
    start_tracking(case_ctrl);

    lit = 0;
    index = 0;
    deadline = core_edge + 3 * longint'(sample_total);
    while (lit < RELIGHT_SAMPLES && index < sample_total && core_edge < deadline) begin
      wait (rx.last_index >= index || core_edge >= deadline);
      if (rx.last_index >= index && rx.captured_valid[index] && rx.captured[index][30]) begin
        for (int e = 0; e < 3; e++) begin
          observed = emitter_code(rx.captured[index], e);
          check(observed == code[e],
                $sformatf("emitter %0d code %0d in lit sample %0d after rst_n in test mode, expected %0d from thermal states of 0",
                          e, observed, index, code[e]));
        end
        lit++;
      end
      index++;
    end
    check(lit == RELIGHT_SAMPLES,
          $sformatf("%0d lit samples after rst_n in test mode, %0d needed", lit, RELIGHT_SAMPLES));
  endtask

  // ---------------------------------------------------------------------
  // Video errors and the lag window, with a clean sine keeping the mirror locked

  task automatic run_video();
    longint      marker;
    longint      line3_end;
    int          lines_before;
    int          first;
    int          lines;
    int          segment_a;
    int          segment_b;
    int          segment_c;
    int          segment_d;
    int          segment_e;
    int          segment_f;
    int          segment_g;
    int          frames_seen;
    logic [31:0] frames_before;
    logic [31:0] data;
    real         up_inside;
    real         up_outside;
    real         deficit_inside;
    real         deficit_outside;
    real         low_inside;
    real         low_outside;
    int          segment_h;
    int          segment_i;
    int          case_width;
    int          narrow_lines;
    logic [31:0] column_map;
    longint      rows_leave;
    longint      rows_left;
    int          long_line;
    longint      ramp_start;
    longint      ramp_step;

    watchdog_us = 8000.0;
    load_case("track");
    lines = 6;

    // Lag window. While line w is written the ramp runs from w - 2.5 to
    // w - 1.5 rows, so a line longer by a puts it a rows ahead at its end,
    // which breaks r <= w - 2 once a > 0.5 - offset. The first line marker of
    // the next frame sets the ramp again, but line 1 still runs at the step
    // of the last line before it. After a last line longer by a the ramp is
    // then a / (1 + a) rows behind for the frame, which breaks r >= w - 3
    // once that exceeds 0.5 + offset, first as line 3 ends. A last line that
    // long breaks the upper edge itself, so line 4 before it is a pixel
    // short: its line error clears lag_valid, and the next frame marker sets
    // it again.
    up_inside = 0.5 - offset_high - 0.2;
    up_outside = 0.5 - offset_low + 0.2;
    deficit_inside = 0.5 + offset_low - 0.1;
    deficit_outside = 0.5 + offset_high + 0.1;
    low_inside = deficit_inside / (1.0 - deficit_inside);
    low_outside = deficit_outside / (1.0 - deficit_outside);
    $display("lag window: long lines %0.3f and %0.3f, last lines %0.3f and %0.3f", up_inside,
             up_outside, low_inside, low_outside);
    if (up_inside < 0.1 || deficit_inside < 0.1 || deficit_outside > 0.8)
      stop_on_bad_case("ROW_OFFSET leaves no room to reach both edges of the lag window");

    power_on_reset();
    step = "tables";
    load_tables();
    start_video(lines);
    video.vblank_lines = 3;
    adc.sine_step = real'(case_freq_nom) * 8.0 / 4294967296.0;
    adc.sine_amplitude = 1200.0;
    adc.sine_offset = 2048.0;
    adc.sine = 1'b1;
    apply_settings((32'h1 << LAG_LOST) | (32'h1 << LINE_ERROR) | (32'h1 << FRAME_ERROR));
    rx.open_window(0);
    write_register(CTRL, case_ctrl);
    step = "lock";
    wait_locked(200);
    write_register(IRQ_STATUS, 32'hFF);

    // Frames of six lines and three blank lines, so that the rows have left
    // the picture when the next frame marker comes, even with the ramp behind.
    // Frame 1, upper edge just inside, then line 4 a pixel short and the last
    // line long for the lower edge
    step = "upper edge inside";
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    read_register(FRAMES, frames_before);
    frames_seen = 0;
    video.extra_blank[first + 3] = extra_cycles(up_inside);
    video.pixels_override[first + 4] = width - 1;
    video.extra_blank[first + 5] = extra_cycles(low_inside);
    rx.add_segment(ramp_start + line_edges(2.2 - offset_low), ramp_start + line_edges(3.9 + up_inside), LIT);
    segment_a = rx.segment_count - 1;
    rx.add_segment(ramp_start + line_edges(4.05 + up_inside),
                   ramp_start + line_edges(7.0 + up_inside + low_inside), DARK);
    read_register(LINE_PERIOD, data);
    check(real'(data[15:0]) > line_period - 2.0 && real'(data[15:0]) < line_period + 2.0,
          $sformatf("LINE_PERIOD %0d, lines are %0.1f core cycles", data[15:0], line_period));

    // Frame 2, lower edge just inside
    step = "lower edge inside";
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frames_seen++;
    video.pixels_override[first + 4] = width - 1;
    video.extra_blank[first + 5] = extra_cycles(low_outside);
    rx.add_segment(ramp_start + line_edges(2.2 + deficit_inside - offset_low), ramp_start + line_edges(3.9),
                   LIT);
    segment_b = rx.segment_count - 1;
    rx.add_segment(ramp_start + line_edges(4.05), ramp_start + line_edges(7.0 + low_outside), DARK);
    cycles(2000);
    expect_irq_status(8'h1C, 8'h08, "upper edge of the lag window, just inside, then a short line");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h1 << LAG_VALID, "lag valid after the long line");
    check_lit(segment_a, 0.05, "laser after the long line");
    write_register(IRQ_STATUS, 32'hFF);

    // Frame 3, lower edge just outside, dark until the next good frame
    step = "lower edge outside";
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frames_seen++;
    video.frame_lines = lines - 1;
    rx.add_segment(ramp_start + line_edges(1.3), ramp_start + line_edges(4.25), IGNORE);
    rx.add_segment(ramp_start + line_edges(4.25), ramp_start + line_edges(10.3), DARK);
    cycles(2000);
    expect_irq_status(8'h1C, 8'h08, "lower edge of the lag window, just inside, then a short line");
    check_lit(segment_b, 0.05, "laser with the ramp behind");
    write_register(IRQ_STATUS, 32'hFF);
    follow_frames = 1'b0;
    wait_edge(ramp_start + line_edges(4.6));
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h0, "lag valid with the ramp too far behind");
    expect_irq_status(8'h1C, 8'h04, "lag lost below the window");
    check(irq == 1'b1, "irq low after lag lost");
    write_register(IRQ_STATUS, 32'hFF);
    check(irq == 1'b0, "irq high after IRQ_STATUS was cleared");

    // Frame 4, upper edge just outside, and one line short of the height
    step = "upper edge outside";
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frames_seen++;
    video.frame_lines = lines;
    video.extra_blank[first + 4] = extra_cycles(up_outside);
    rx.add_segment(ramp_start + line_edges(1.8), ramp_start + line_edges(3.0), LIT);
    segment_c = rx.segment_count - 1;
    rx.add_segment(ramp_start + line_edges(3.0), ramp_start + line_edges(4.7 - offset_low) + 60, IGNORE);
    rx.add_segment(ramp_start + line_edges(4.7 - offset_low) + 60, ramp_start + line_edges(18.9), DARK);

    // Frame 5, frame error, dark for the whole frame
    step = "frame error";
    await_frame(marker, first);
    frames_seen++;
    video.frame_lines = lines + 1;
    cycles(1000);
    expect_irq_status(8'h1C, 8'h14, "lag lost above the window, then a short frame");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h0, "lag valid after a frame error");
    expect_register(VIDEO_LINES, 32'h7FF, lines - 1, "VIDEO_LINES after the short frame");
    check_lit(segment_c, 0.05, "laser before the long line");
    write_register(IRQ_STATUS, 32'hFF);
    rx.add_segment(marker + 60, marker + line_edges(11.3), DARK);

    // Frame 6, a line one pixel short, one a pixel long, and a line too many
    step = "line errors";
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frames_seen++;
    video.frame_lines = lines;
    video.pixels_override[first + 3] = width - 1;
    video.pixels_override[first + 5] = width + 1;
    rx.add_segment(ramp_start + line_edges(1.8), ramp_start + line_edges(2.9), LIT);
    segment_d = rx.segment_count - 1;
    rx.add_segment(ramp_start + line_edges(2.9), ramp_start + line_edges(3.05), IGNORE);
    rx.add_segment(ramp_start + line_edges(3.05), ramp_start + line_edges(20.3), DARK);
    wait_edge(ramp_start + line_edges(3.3));
    expect_irq_status(8'h08, 8'h08, "line error after a short line");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h0, "lag valid after a line error");
    write_register(IRQ_STATUS, 32'h1 << LINE_ERROR);
    wait_edge(ramp_start + line_edges(5.3));
    expect_irq_status(8'h08, 8'h08, "line error after a long line");
    write_register(IRQ_STATUS, 32'hFF);

    // Frame 7, frame error after the tall frame
    step = "tall frame";
    await_frame(marker, first);
    frames_seen++;
    cycles(1000);
    expect_irq_status(8'h10, 8'h10, "frame error after a frame one line too tall");
    expect_register(VIDEO_LINES, 32'h7FF, lines + 1, "VIDEO_LINES after the tall frame");
    check_lit(segment_d, 0.05, "laser before the short line");
    write_register(IRQ_STATUS, 32'hFF);
    follow_frames = 1'b1;

    // Frame 8, video clock stopped after line 3 for 65536 core cycles, so
    // that line 4 ends more than 65535 cycles after line 3. LINE_PERIOD must
    // then hold the largest period it counts.
    step = "video stops";
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frames_seen++;
    rx.add_segment(ramp_start + line_edges(1.8), ramp_start + line_edges(2.9), LIT);
    segment_e = rx.segment_count - 1;
    wait (video.line_in_frame >= 3);
    video.hold = 1'b1;
    wait (video.stopped);
    line3_end = edge_at(video.line_end_time);
    rx.add_segment(line3_end, line3_end + line_edges(1.7 - offset_low) + 60, IGNORE);
    rx.add_segment(line3_end + line_edges(1.7 - offset_low) + 60,
                   line3_end + 65536 + line_edges(7.3), DARK);
    #(2.0 * line_period * period_ns);
    check(irq == 1'b1, "irq low while the video clock is stopped");
    expect_irq_status(8'h1C, 8'h04, "lag lost with the video clock stopped");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h0, "lag valid with the video clock stopped");
    wait_edge(line3_end + 65536);
    lines_before = video.line_count;
    video.hold = 1'b0;
    write_register(IRQ_STATUS, 32'hFF);
    wait (video.line_count > lines_before);
    cycles(100);
    expect_register(LINE_PERIOD, 32'hFFFF, 32'hFFFF, "LINE_PERIOD after a line of more than 65535 cycles");

    // Frame 9, back to normal
    step = "recovery";
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frames_seen++;
    video.vblank_lines = 0;
    video.vsync_gate = 1'b1;
    rx.add_segment(ramp_start + line_edges(1.3), ramp_start + line_edges(1.8), IGNORE);
    rx.add_segment(ramp_start + line_edges(1.8), ramp_start + line_edges(4.8), LIT);
    segment_f = rx.segment_count - 1;
    check_lit(segment_e, 0.05, "laser before the video clock stopped");
    read_register(FRAMES, data);
    check(data[15:0] - frames_before[15:0] == 16'(frames_seen),
          $sformatf("FRAMES received went from %0d to %0d over %0d frames", frames_before[15:0],
                    data[15:0], frames_seen));
    check(data[31:16] - frames_before[31:16] == 16'd2,
          $sformatf("FRAMES lost went from %0d to %0d over two frame errors", frames_before[31:16],
                    data[31:16]));
    wait_edge(ramp_start + line_edges(4.9));
    check_lit(segment_f, 0.05, "laser after the recovery");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h1 << LAG_VALID, "lag valid after the recovery");
    expect_irq_status(8'h1C, 8'h00, "no lag, line or frame error after the recovery");

    // Frame markers 0.55 to 1.45 lines after the last line, while the rows
    // of the last line are still inside the picture, in frames of three
    // lines. The lag must hold across each marker.
    step = "frame markers with rows inside";
    video.frame_lines = 3;
    for (int f = 0; f < 8; f++) begin
      wait (video.line_in_frame == video.current_frame_lines);
      cycles(int'((0.55 + 0.128 * f) * line_period));
      video.vsync_open = 1'b1;
      await_frame(marker, first);
      cycles(300);
      expect_irq_status(8'h1C, 8'h00,
                        $sformatf("frame marker %0.2f lines after the last line", 0.55 + 0.128 * f));
      write_register(IRQ_STATUS, 32'hFF);
    end
    video.vsync_gate = 1'b0;
    video.vblank_lines = 2;

    // Pixel clock at 250 MHz, ten times the specified limit, in frames of
    // three lines. With no porch after the last pixel, each frame marker
    // comes in the period after the last line ends, and the FIFO is then
    // full most of the time, so that line and frame markers wait together.
    // Pixels are dropped, but no marker may be lost.
    step = "pixel clock too fast";
    video.frame_lines = 3;
    read_register(FRAMES, frames_before);
    await_frame(marker, first);
    video.period_ns = 4.0;
    video.front_porch = 0;
    video.vblank_lines = 0;
    video.tight_start = 1'b1;
    for (int f = 1; f < 8; f++) begin
      await_frame(marker, first);
      if (f == 6)
        video.tight_start = 1'b0;
    end

    // Back to 25 MHz from the eighth frame, whose marker follows the last
    // fast line
    video.period_ns = 40.0;
    video.front_porch = 6;
    video.vblank_lines = 2;
    video.tight_start = 1'b1;
    video.frame_lines = lines;
    cycles(1000);
    expect_irq_status(8'h38, 8'h28, "line error and dropped pixels, no frame error, at 250 MHz");
    read_register(FRAMES, data);
    check(data[15:0] - frames_before[15:0] == 16'd8,
          $sformatf("FRAMES received went from %0d to %0d over eight frame markers",
                    frames_before[15:0], data[15:0]));
    check(data[31:16] == frames_before[31:16],
          $sformatf("FRAMES lost went from %0d to %0d at 250 MHz", frames_before[31:16],
                    data[31:16]));
    expect_register(VIDEO_LINES, 32'h7FF, 32'd2,
                    "VIDEO_LINES after a frame at 250 MHz with no sync pulse in its first line");

    // The eighth frame's first line marker starts the ramp at the step of
    // the fast lines (P about 306), so the ramp passes row 0 while line 1 is
    // written and the lag is lost
    wait (video.line_in_frame >= 1);
    wait_edge(ramp_start_edge() + line_edges(0.5));
    expect_irq_status(8'h04, 8'h04, "lag lost in the first frame at 25 MHz, at the step of the fast lines");
    write_register(IRQ_STATUS, 32'hFF);

    // The next frame is tight at 25 MHz: its first pixel comes in the period
    // after the frame marker, with the FIFO empty, and must be kept. The
    // display recovers in that frame.
    step = "first pixel after the frame marker";
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    rx.add_segment(ramp_start + line_edges(1.8), ramp_start + line_edges(4.8), LIT);
    segment_g = rx.segment_count - 1;
    wait (video.line_in_frame >= 1);
    cycles(300);
    expect_irq_status(8'h28, 8'h00, "line error or dropped pixels, first pixel next to VSYNC");
    expect_register(VIDEO_LINES, 32'h7FF, 32'd3, "VIDEO_LINES after a frame back at 25 MHz");
    wait_edge(ramp_start + line_edges(4.9));
    check_lit(segment_g, 0.05, "laser after the pixel clock was too fast");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h1 << LAG_VALID,
                    "lag valid after the pixel clock was too fast");
    expect_irq_status(8'h3C, 8'h00, "lag, line or frame error, or dropped pixels back at 25 MHz");
    video.tight_start = 1'b0;

    step = "frame of graded lines";
    graded_setup(ramp_step);
    graded_frame(lines, ramp_step);

    step = "line past a lowered height";
    graded_frame(lines, ramp_step, 4);

    // A picture 64 pixels wide gives lines of 80 pixel clocks, 377.6 core
    // cycles. The ramp must take its step from the new line period and keep
    // the lag over a frame of 24 lines, and the rows must leave the picture
    // 1.5 lines after its last line. As at the start, a two-line frame comes
    // first, so that the line period is known before that frame.
    step = "narrow picture";
    case_width = width;
    narrow_lines = 24;
    video.vsync_gate = 1'b1;
    wait (video.line_in_frame == video.current_frame_lines);
    width = 64;
    video.width = width;
    line_period = real'(video.line_cycles(width, 0)) * video.period_ns / period_ns;

    // Sweep scaled to the picture
    column_map = 32'h0;
    for (int i = 0; i < write_total - 1; i++)
      if (writes[i][39:32] == 8'(COL_MAP))
        column_map = writes[i][31:0];
    write_register(COL_MAP, {16'(int'(column_map[31:16]) * width / case_width), 16'((width - 1) * 32)});
    write_height(video.current_frame_lines);

    // Two-line frame, then the checked frame
    video.frame_lines = 2;
    video.vsync_gate = 1'b0;
    await_frame(marker, first);
    video.frame_lines = narrow_lines;

    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    video.vsync_gate = 1'b1;
    frame_start_segments(marker, ramp_start);
    rows_leave = ramp_start + line_edges(real'(narrow_lines) + 0.5 - offset_high);
    rows_left = ramp_start + line_edges(real'(narrow_lines) + 0.5 - offset_low);
    rx.add_segment(ramp_start + line_edges(1.8 - offset_low), ramp_start + line_edges(12.0), LIT);
    segment_h = rx.segment_count - 1;
    rx.add_segment(ramp_start + line_edges(12.0), rows_leave - 60, LIT);
    segment_i = rx.segment_count - 1;
    rx.add_segment(rows_leave - 60, rows_left + 60, IGNORE);
    rx.add_segment(rows_left + 60, ramp_start + line_edges(real'(narrow_lines) + 1.0), DARK);
    wait_edge(ramp_start + line_edges(real'(narrow_lines) + 1.0));
    check_lit(segment_h, 0.5, "laser in the upper half of the narrow picture");
    check_lit(segment_i, 0.5, "laser in the lower half of the narrow picture");
    expect_irq_status(8'h1C, 8'h00, "lag, line or frame error in the narrow picture");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h1 << LAG_VALID, "lag valid after the narrow picture");
    read_register(LINE_PERIOD, data);
    check(real'(data[15:0]) > line_period - 2.0 && real'(data[15:0]) < line_period + 2.0,
          $sformatf("LINE_PERIOD %0d, narrow lines are %0.1f core cycles", data[15:0], line_period));

    // The same picture from a pixel clock of 18.4 MHz, whose lines are
    // 2^9 + 1 = 513 core cycles. Such a period is a corner of the step
    // floor(2^32 / P), because the division then has a partial remainder of
    // P - 1. A frame of six lines must keep the lag, as above. The two-line frame
    // before it still runs at the step of the shorter lines until its own
    // period is measured, so its rows may lose the lag, and the flags are
    // cleared once the checked frame has begun.
    step = "narrow picture, slow pixel clock";
    video.period_ns = 513.0 * period_ns / real'(video.line_cycles(width, 0));
    line_period = 513.0;
    video.frame_lines = 2;
    video.vsync_gate = 1'b0;
    await_frame(marker, first);
    video.frame_lines = lines;

    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frame_start_segments(marker, ramp_start);
    write_register(IRQ_STATUS, 32'hFF);
    rows_leave = ramp_start + line_edges(real'(lines) + 0.5 - offset_high);
    rows_left = ramp_start + line_edges(real'(lines) + 0.5 - offset_low);
    rx.add_segment(ramp_start + line_edges(1.8 - offset_low), rows_leave - 60, LIT);
    segment_h = rx.segment_count - 1;
    rx.add_segment(rows_leave - 60, rows_left + 60, IGNORE);
    rx.add_segment(rows_left + 60, ramp_start + line_edges(real'(lines) + 1.0), DARK);
    wait_edge(ramp_start + line_edges(real'(lines) + 1.0));
    check_lit(segment_h, 0.5, "laser in the narrow picture at 18.4 MHz");
    expect_irq_status(8'h1C, 8'h00, "lag, line or frame error in the narrow picture at 18.4 MHz");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h1 << LAG_VALID,
                    "lag valid after the narrow picture at 18.4 MHz");
    expect_register(LINE_PERIOD, 32'hFFFF, 32'd513, "LINE_PERIOD of the lines at 18.4 MHz");

    // Again at 13.7 MHz, with lines of 688 core cycles. For every period from
    // 683 to 693 the division meets a partial remainder less than 32 below the
    // divisor, which makes these periods a corner of the divider's compare.
    step = "narrow picture, 13.7 MHz pixel clock";
    video.period_ns = 688.0 * period_ns / real'(video.line_cycles(width, 0));
    line_period = 688.0;
    video.frame_lines = 2;
    await_frame(marker, first);
    video.frame_lines = lines;

    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frame_start_segments(marker, ramp_start);
    write_register(IRQ_STATUS, 32'hFF);
    rows_leave = ramp_start + line_edges(real'(lines) + 0.5 - offset_high);
    rows_left = ramp_start + line_edges(real'(lines) + 0.5 - offset_low);
    rx.add_segment(ramp_start + line_edges(1.8 - offset_low), rows_leave - 60, LIT);
    segment_h = rx.segment_count - 1;
    rx.add_segment(rows_leave - 60, rows_left + 60, IGNORE);
    rx.add_segment(rows_left + 60, ramp_start + line_edges(real'(lines) + 1.0), DARK);
    wait_edge(ramp_start + line_edges(real'(lines) + 1.0));
    check_lit(segment_h, 0.5, "laser in the narrow picture at 13.7 MHz");
    expect_irq_status(8'h1C, 8'h00, "lag, line or frame error in the narrow picture at 13.7 MHz");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h1 << LAG_VALID,
                    "lag valid after the narrow picture at 13.7 MHz");
    read_register(LINE_PERIOD, data);
    check(data[15:0] >= 16'd687 && data[15:0] <= 16'd689,
          $sformatf("LINE_PERIOD %0d, lines at 13.7 MHz are 688 core cycles", data[15:0]));

    // Long lines at 25 MHz. The rows of a frame leave the picture t edges
    // after its first line marker, and a step short by e puts them
    // e * t / step edges late, which grows with P squared. Lines of 7902
    // pixel clocks are about 37300 core cycles, where bit 7 of the step is
    // set for every P near it, and a step without that bit would leave the
    // rows of a two-line frame 104 edges late. The first line of the two-line frame before it stays
    // short, since only the second one sets P.
    step = "narrow picture, long lines";
    video.period_ns = 40.0;
    long_line = 7902;
    line_period = real'(long_line) * video.period_ns / period_ns;
    video.frame_lines = 2;
    await_frame(marker, first);
    for (int i = first + 1; i < first + 4; i++)
      video.extra_blank[i] = long_line - video.line_cycles(width, 0);

    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    video.vsync_gate = 1'b1;
    frame_start_segments(marker, ramp_start);
    write_register(IRQ_STATUS, 32'hFF);
    rows_leave = ramp_start + line_edges(2.5 - offset_high);
    rows_left = ramp_start + line_edges(2.5 - offset_low);
    rx.add_segment(ramp_start + line_edges(1.5 - offset_low) + 60, rows_leave - 60, LIT);
    segment_h = rx.segment_count - 1;
    rx.add_segment(rows_leave - 60, rows_left + 60, IGNORE);
    rx.add_segment(rows_left + 60, rows_left + 1000, DARK);
    wait_edge(rows_left + 1000);
    check_lit(segment_h, 0.5, "laser in the frame of long lines");
    expect_irq_status(8'h1C, 8'h00, "lag, line or frame error in the frame of long lines");
    read_register(LINE_PERIOD, data);
    check(real'(data[15:0]) > line_period - 2.0 && real'(data[15:0]) < line_period + 2.0,
          $sformatf("LINE_PERIOD %0d, long lines are %0.1f core cycles", data[15:0], line_period));

    // Ordinary vertical timing: VSYNC high for three line periods, rising
    // with HSYNC, then 4, 8 and 12 blank lines of back porch, 16 picture lines
    // and three blank lines of front porch, with an HSYNC pulse in every line
    // period. Lines are 48 pixel clocks of 6 core cycles. Since the ramp
    // starts at the first line marker, each graded frame must be shown whole
    // whatever comes before its first line. The frame before them still
    // starts at the step of the long lines and loses the lag.
    step = "ordinary vertical timing";
    width = 32;
    video.width = width;
    video.period_ns = 6.0 * period_ns;
    line_period = 6.0 * real'(video.line_cycles(width, 0));
    video.vsync_lines = 3;
    video.back_porch_lines = 4;
    video.vblank_lines = 3;
    video.frame_lines = 16;
    write_register(COL_MAP, {16'(int'(column_map[31:16]) * width / case_width), 16'((width - 1) * 32)});
    write_height(video.current_frame_lines);
    video.vsync_gate = 1'b0;
    await_frame(marker, first);
    wait (video.line_in_frame >= 2);
    graded_setup(ramp_step);
    check(ramp_step == (longint'(1) << 32) / 288,
          $sformatf("ramp step %0d, lines are 288 core cycles", ramp_step));
    wait (video.line_in_frame == video.current_frame_lines);
    write_register(IRQ_STATUS, 32'hFF);
    for (int porch = 4; porch <= 12; porch += 4) begin
      video.back_porch_lines = porch;
      graded_frame(video.frame_lines, ramp_step);
    end
    await_frame(marker, first);
    cycles(300);
    expect_irq_status(8'h1C, 8'h00, "lag, line or frame error with ordinary vertical timing");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h1 << LAG_VALID,
                    "lag valid after frames with ordinary vertical timing");
    expect_register(VIDEO_LINES, 32'h7FF, 32'd34,
                    "VIDEO_LINES of a frame with 3 sync, 12 back porch, 16 picture and 3 front porch lines");
    required_checks = 200;
  endtask

  // Code of emitter e for a sample between uniform lines of the given levels,
  // with no thermal correction
  function automatic int uniform_code(input int e, input int upper, input int lower, input int wv);
    int          level;
    logic [32:0] word;
    longint      total;
    level = (upper * 64 * (64 - wv) + lower * 64 * wv + 128) >> 8;
    word = (e == 0) ? table_red[level >> 4] : (e == 1) ? table_green[level >> 4] :
           table_blue[level >> 4];
    total = (longint'(word[15:0]) + ((longint'(word[31:16]) * longint'(level % 16)) >> 4) + 32) >> 6;
    return (total > 1023) ? 1023 : int'(total);
  endfunction

  // Row with 6 fractional bits, from the ramp a given number of cycles after
  // the frame's first line marker set it to -1.5 rows. Before that marker
  // the frame marker holds it at -2.5 rows.
  function automatic longint ramp_row(input longint cycles, input longint ramp_step);
    if (cycles < 0)
      return -longint'(160);
    return ((-(longint'(3) << 31)) + cycles * ramp_step) >>> 26;
  endfunction

  // Thermal coefficients at 0, which takes the thermal state out of the
  // codes of graded frames, and the ramp step of the measured line period
  task automatic graded_setup(output longint ramp_step);
    logic [31:0] data;
    for (int e = 0; e < 3; e++)
      for (int j = 0; j < thermal_taus; j++)
        write_register(THERMAL + 7'(4 * e + j), thermal_value[4 * e + j] & 32'h001F0000);
    read_register(LINE_PERIOD, data);
    ramp_step = (longint'(1) << 32) / longint'(data[15:0]);
  endtask

  // Every line of one frame is a uniform gray, brighter from line to line, so
  // the code of a sample depends only on its rows. Those follow from the ramp
  // at the sample's edge and the row offset of either direction. The frame
  // marker and the first line marker are each taken to reach the ramp from
  // 40 edges before to 60 edges after their time at the pins, and a lit code
  // must lie between the codes of the rows that this allows. Graded frames
  // need graded_setup first, and with no register access between them they
  // can follow each other.
  task automatic graded_frame(input int lines, input longint ramp_step, input int stale = -1);
    int          low;
    int          high;
    int          level [0:1023];
    int          lit_rows [0:1023];
    int          frame;
    int          first;
    int          code;
    int          code_low [0:2];
    int          code_high [0:2];
    bit          in_picture;
    bit          off_picture;
    int          stale_samples;
    int          shown_upper;
    int          shown_lower;
    int          sent_low [0:2];
    int          sent_high [0:2];
    longint      restore_edge;
    longint      marker;
    longint      ramp_start;
    longint      last_edge;
    longint      ramp_edge;
    longint      row_low;
    longint      row_high;
    string       counts;

    // Gray levels inside the table range that every emitter has loaded
    low = 0;
    high = 255;
    for (int e = 0; e < 3; e++) begin
      if (loaded_low[e] > low)
        low = loaded_low[e];
      if (loaded_high[e] < high)
        high = loaded_high[e];
    end
    if (high - low < lines + 1)
      stop_on_bad_case("the loaded table range is too narrow for a graded frame");

    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    frame = video.frame_count;
    for (int i = 0; i < lines; i++) begin
      level[i] = low + (high - low) * (i + 1) / (lines + 1);
      lit_rows[i] = 0;
      video.line_fill[first + i] = {3{8'(level[i])}};
    end
    stale_samples = 0;

    // The ramp of a sample is the one at its phase edge plus 13
    last_edge = ramp_start + line_edges(real'(lines) + 0.5 - offset_low) + 100;
    fork
      // Height held at the stale line while its pixels arrive
      if (stale >= 4) begin
        wait (video.line_in_frame == stale);
        restore_edge = edge_at(video.line_end_time) + line_edges(1.0) - 1000;
        write_height(stale);
        wait_edge(restore_edge);
        write_height(lines);
      end

      while (core_edge < last_edge && video.frame_count == frame) begin
        @(rx.sample_done);
        ramp_edge = rx.rise_edge - 13;
        if (rx.value[30] && ramp_edge > marker + 60) begin
          row_low = ramp_row(ramp_edge - ramp_start - 60, ramp_step) + longint'(offset_low * 64.0);
          row_high = ramp_row(ramp_edge - ramp_start + 40, ramp_step) + longint'(offset_high * 64.0);
          in_picture = 1'b0;
          for (int e = 0; e < 3; e++) begin
            code_low[e] = 1023;
            code_high[e] = 0;
            sent_low[e] = 1023;
            sent_high[e] = 0;
          end
          for (longint q = row_low; q <= row_high; q++)
            if (q >= 0 && (q >>> 6) <= lines - 2) begin
              in_picture = 1'b1;
              shown_upper = ((q >>> 6) == stale) ? level[stale - 4] : level[q >>> 6];
              shown_lower = ((q >>> 6) + 1 == stale) ? level[stale - 4] : level[(q >>> 6) + 1];
              for (int e = 0; e < 3; e++) begin
                code = uniform_code(e, level[q >>> 6], level[(q >>> 6) + 1], int'(q % 64));
                if (code < sent_low[e])
                  sent_low[e] = code;
                if (code > sent_high[e])
                  sent_high[e] = code;
                if (code < code_low[e])
                  code_low[e] = code;
                if (code > code_high[e])
                  code_high[e] = code;
                code = uniform_code(e, shown_upper, shown_lower, int'(q % 64));
                if (code < code_low[e])
                  code_low[e] = code;
                if (code > code_high[e])
                  code_high[e] = code;
              end
            end
          check(in_picture, $sformatf("sample lit at phase edge %0d with its rows outside the picture",
                                      rx.rise_edge - 26));
          if (in_picture) begin
            lit_rows[(row_low < 0) ? 0 : int'(row_low >>> 6)]++;
            off_picture = 1'b0;
            for (int e = 0; e < 3; e++) begin
              code = emitter_code(rx.value, e);
              if (code < sent_low[e] || code > sent_high[e])
                off_picture = 1'b1;
              check(code >= code_low[e] && code <= code_high[e],
                    $sformatf("emitter %0d code %0d at phase edge %0d, rows %0.2f to %0.2f give %0d to %0d",
                              e, code, rx.rise_edge - 26, real'(row_low) / 64.0,
                              real'(row_high) / 64.0, code_low[e], code_high[e]));
            end
            if (off_picture)
              stale_samples++;
          end
        end
      end
    join

    counts = "";
    for (int r = 0; r <= lines - 2; r++) begin
      counts = {counts, $sformatf(" %0d", lit_rows[r])};
      check(lit_rows[r] >= int'(line_period / 30.0),
            $sformatf("%0d lit samples in row %0d of the graded frame", lit_rows[r], r));
    end
    $display("graded frame: levels %0d to %0d, lit samples by row%s", level[0],
             level[lines - 1], counts);
    if (stale >= 4) begin
      check(stale_samples >= 20, $sformatf("%0d lit samples show line %0d where line %0d was not written",
                                           stale_samples, stale - 4, stale));
      $display("line %0d kept out of the line buffer: %0d samples show line %0d", stale, stale_samples,
               stale - 4);
    end
  endtask


  // ---------------------------------------------------------------------
  // Video reset

  // The reset lands in the middle of a line. The source is cut while the
  // write side is held, and goes idle.
  task automatic video_reset_pulse(input logic [31:0] base, input bit mark, input string what,
                                   output logic [31:0] frames_before);
    read_register(FRAMES, frames_before);
    wait (video.running && video.line_in_frame >= 1);
    @(video.line_started);
    #(real'(width) * video.period_ns / 2.0 - spi.write_length_ns());
    if (mark)
      write_with_rule(CTRL, base | (32'h1 << VIDEO_RESET), DARK);
    else
      write_register(CTRL, base | (32'h1 << VIDEO_RESET));
    cycles(200);
    video.running = 1'b0;
    video.abort = 1'b1;
    expect_register(STATUS, (32'h1 << VIDEO_IN_RESET) | (32'h1 << LAG_VALID),
                    32'h1 << VIDEO_IN_RESET, $sformatf("STATUS during %s", what));
  endtask

  // Out of reset, then at once a two-line frame, so the line period is
  // measured again, and the frame that is displayed
  task automatic video_reset_release(input logic [31:0] base, input int lines, input bit mark,
                                     input logic [31:0] frames_before, input string what);
    logic [31:0] data;
    longint      ramp_start;
    write_register(CTRL, base);
    data = 32'h1 << VIDEO_IN_RESET;
    for (int i = 0; i < 20 && data[VIDEO_IN_RESET]; i++)
      read_register(STATUS, data);
    check(!data[VIDEO_IN_RESET], $sformatf("STATUS.video_in_reset stays set after %s", what));
    video.frame_lines = 2;
    video.running = 1'b1;
    @(video.frame_started);
    ramp_start = ramp_start_edge();

    // Whether rows of the two-line frame light depends on whether the reset
    // kept the line period, which the specification leaves open
    if (mark)
      rx.add_segment(ramp_start + line_edges(1.5 - offset_high) - 60, NEVER, IGNORE);
    video.frame_lines = lines;
    @(video.frame_started);
    ramp_start = ramp_start_edge();
    if (mark)
      rx.add_segment(ramp_start + line_edges(1.5 - offset_low) + 60, NEVER, 0);
    cycles(1000);
    expect_irq_status(8'h28, 8'h00, $sformatf("line error or dropped pixels after %s", what));
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h1 << LAG_VALID,
                    $sformatf("lag valid after the first frame after %s", what));
    expect_register(VIDEO_LINES, 32'h7FF, 32'd2, $sformatf("VIDEO_LINES after %s", what));
    read_register(FRAMES, data);
    check(data[31:16] - frames_before[31:16] == 16'd1,
          $sformatf("frames lost went from %0d to %0d over %s", frames_before[31:16], data[31:16],
                    what));
  endtask

  task automatic run_vreset();
    logic [31:0] frames_before;
    logic [31:0] data;
    int          pulse;

    watchdog_us = 4000.0;
    load_case("track");
    if (first_lit < 0)
      stop_on_bad_case("no lit sample");
    power_on_reset();
    step = "tables";
    load_tables();
    start_video(window_lines());

    // Before tracking, so that the frame after it can be compared exactly
    step = "video reset before tracking";
    video_reset_pulse(32'h0, 1'b0, "the first video reset", frames_before);
    video_reset_release(32'h0, window_lines(), 1'b0, frames_before, "the first video reset");
    wait (video.line_in_frame >= 3);
    apply_settings(32'h0);
    start_tracking(case_ctrl);

    // Again with the laser on, dark from the reset until the frame after
    // the two-line frame brings its rows into the picture
    pulse = sample_total - int'((4.8 * line_period + 3500.0) / 3.0) - 1000;
    if (pulse < first_lit + 500)
      stop_on_bad_case("the window is too short for a video reset after lock");
    wait_sample(pulse);
    step = "video reset while tracking";
    frame_segments = 1'b1;
    video_reset_pulse(case_ctrl, 1'b1, "the second video reset", frames_before);
    video_reset_release(case_ctrl, window_lines(), 1'b1, frames_before, "the second video reset");
    wait_sample(sample_total - 1);
    end_window(sample_total - 1, 1'b1);
    frame_segments = 1'b0;

    // The sensor plays the case's last mirror turn again from here, so that
    // the lock holds for the reset in mid-picture
    adc.replay_length = int'(4294967296.0 / (8.0 * real'(case_freq_nom)) + 0.5);

    // With vid_pclk stopped the write side cannot leave reset, and so the
    // read side stays in reset too
    step = "video reset with the clock stopped";
    rx.open_window(0);
    rx.add_segment(core_edge, NEVER, IGNORE);
    write_register(IRQ_STATUS, 32'hFF);
    read_register(FRAMES, frames_before);
    video.current_frame_lines = 1000;
    video.hold = 1'b1;
    wait (video.stopped);
    write_register(CTRL, case_ctrl | (32'h1 << VIDEO_RESET));
    write_register(CTRL, case_ctrl);
    for (int i = 0; i < 6; i++) begin
      cycles(500);
      expect_register(STATUS, 32'h1 << VIDEO_IN_RESET, 32'h1 << VIDEO_IN_RESET,
                      "STATUS.video_in_reset with vid_pclk stopped");
    end
    video.hold = 1'b0;
    data = 32'h1 << VIDEO_IN_RESET;
    for (int i = 0; i < 10 && data[VIDEO_IN_RESET]; i++)
      read_register(STATUS, data);
    check(!data[VIDEO_IN_RESET], "STATUS.video_in_reset stays set after vid_pclk returned");
    video.restart_frame = 1'b1;
    @(video.frame_started);
    cycles(1000);
    expect_irq_status(8'h18, 8'h00, "the first frame marker after the reset with the clock stopped");
    read_register(FRAMES, data);
    check(data[31:16] - frames_before[31:16] == 16'd1,
          $sformatf("frames lost went from %0d to %0d over the reset with the clock stopped",
                    frames_before[31:16], data[31:16]));

    reset_in_mid_picture();
    rst_n_in_video_reset();
    held_marker_against_test_reset();
    sync_pulse_across_frame_start();
    required_checks = sample_total / 2;
  endtask

  // The source idles at 6 core periods a vid_pclk period. One idle period is
  // stretched so that the next one, which starts the frame, rises the given
  // fraction of a core period after an edge t0 + 3s + offset.
  task automatic start_frame_at(input int offset, input real fraction);
    realtime next_rise;
    longint  start_edge;
    @(posedge vid_pclk);
    next_rise = $realtime + video.period_ns;
    start_edge = edge_at(next_rise + 40.0) + 1;
    while ((start_edge - t0_edge - longint'(offset)) % 3 != 0)
      start_edge++;
    video.period_ns = edge_time(start_edge) + fraction * period_ns - next_rise;
    @(posedge vid_pclk);
    video.period_ns = 6.0 * period_ns;
    video.running = 1'b1;
  endtask

  task automatic stop_at_line_end();
    @(video.line_ended);
    video.running = 1'b0;
  endtask

  // A video reset with the rows of the frame well inside the picture, and
  // the next frame started as soon as the read side is out of reset. A ramp
  // left running from the cut frame would fail the lag check against line 0
  // in the cycle of the new frame marker, and that failure wins over the
  // marker's set, so the frame would stay dark with no flag. The mapper
  // judges a sample in every third core cycle, and the marker reaches it a
  // fixed count of core edges after the vid_pclk edge that starts the frame.
  // That edge is therefore swept over four consecutive core edges, once in
  // the high and once in the low phase of core_clk. COL_MAP gives half the
  // usual sweep, so every sample whose rows are inside the picture is lit.
  localparam int MID_PICTURE_LINES = 20;

  task automatic reset_in_mid_picture();
    int          case_width;
    logic [31:0] column_map;
    logic [31:0] data;
    logic [31:0] status;
    longint      marker;
    longint      ramp_start;
    int          first;
    int          lit_segment;
    int          offset;
    real         fraction;
    real         stale_row;
    string       what;

    step = "video reset in mid-picture";
    follow_frames = 1'b0;
    video.running = 1'b0;
    video.abort = 1'b1;
    wait (!video.abort);

    // Picture of 24 x 20, lines of 64 periods at 6 core periods
    case_width = width;
    width = 24;
    video.width = width;
    video.back_porch = 30;
    video.period_ns = 6.0 * period_ns;
    line_period = 6.0 * real'(video.line_cycles(width, 0));
    column_map = 32'h0;
    for (int i = 0; i < write_total - 1; i++)
      if (writes[i][39:32] == 8'(COL_MAP))
        column_map = writes[i][31:0];
    write_register(COL_MAP, {16'(int'(column_map[31:16]) * width / case_width / 2), 16'((width - 1) * 32)});
    write_height(2);
    write_register(IRQ_STATUS, 32'hFF);
    expect_register(STATUS, 32'h3, 32'h3, "STATUS.locked and amp_ok before the video reset in mid-picture");

    // The source cut the frame before, so the two-line frame is blanked by a
    // frame error. It gives the line period of the narrow picture.
    video.frame_lines = 2;
    video.vsync_gate = 1'b1;
    video.running = 1'b1;
    await_frame(marker, first);
    video.frame_lines = MID_PICTURE_LINES;
    cycles(100);
    expect_irq_status(8'hFF, 8'h1 << FRAME_ERROR, "the frame marker after the source cut a frame");
    expect_register(STATUS, 32'h1 << LAG_VALID, 32'h0, "lag valid after a frame error");
    write_register(IRQ_STATUS, 32'hFF);
    video.vsync_gate = 1'b0;
    await_frame(marker, first);
    ramp_start = ramp_start_edge();
    write_height(MID_PICTURE_LINES);

    for (int k = 0; k <= 8; k++) begin
      what = (k == 0) ? "the frame before the first reset" :
             $sformatf("the first frame after video reset %0d", k);

      // The frame is shown
      rx.add_segment(ramp_start + line_edges(1.5 - offset_low) + 60, NEVER, LIT);
      lit_segment = rx.segment_count - 1;
      wait_edge(ramp_start + line_edges(1.5));
      read_register(STATUS, status);
      read_register(IRQ_STATUS, data);
      check(status[LAG_VALID], $sformatf("STATUS reads %02h in %s, lag_valid clear", status[7:0], what));
      check(status[LAG_VALID] || (data & 32'h1C) != 32'h0,
            $sformatf("STATUS.lag_valid clear in %s with no lag, line or frame error flag", what));
      check(data[7:0] == 8'h00, $sformatf("IRQ_STATUS reads %02h in %s", data[7:0], what));
      if (k == 8) begin
        wait_edge(ramp_start + line_edges(4.0));
      end
      else begin
        stop_at_line_end();
        write_with_rule(CTRL, case_ctrl | (32'h1 << VIDEO_RESET), DARK);
        write_register(CTRL, case_ctrl);
      end
      check(rx.segment_dark[lit_segment] == 0 && rx.segment_lit[lit_segment] >= int'(line_period / 3.0),
            $sformatf("%0d lit and %0d dark samples with the rows of %s inside the picture",
                      rx.segment_lit[lit_segment], rx.segment_dark[lit_segment], what));
      if (k == 8)
        break;

      // Out of reset, then at once the next frame
      read_register(STATUS, status);
      check(!status[LAG_VALID], $sformatf("STATUS reads %02h after video reset %0d, lag_valid set",
                                          status[7:0], k + 1));
      for (int i = 0; i < 10 && status[VIDEO_IN_RESET]; i++)
        read_register(STATUS, status);
      check(!status[VIDEO_IN_RESET], $sformatf("STATUS.video_in_reset stays set after video reset %0d", k + 1));
      write_register(IRQ_STATUS, 32'hFF);
      offset = k % 4;
      fraction = (k < 4) ? 0.25 : 0.75;
      start_frame_at(offset, fraction);
      await_frame(marker, first);
      stale_row = real'(marker - ramp_start) / line_period - 1.5;
      ramp_start = ramp_start_edge();
      frame_start_segments(marker, ramp_start);

      // Without the reset, the ramp of the cut frame would still be inside
      // the picture at the new frame marker
      check(stale_row >= 1.0 && stale_row <= real'(MID_PICTURE_LINES) - 3.0,
            $sformatf("the ramp of the cut frame would be at row %0.1f at the frame marker", stale_row));
      $display("video reset %0d: frame %0d edges after a sample edge and %0.2f into the core period, %s",
               k + 1, offset, fraction, $sformatf("rows of the cut frame at %0.1f", stale_row));
    end

    // Back to the case's picture, with the source idle
    stop_at_line_end();
    width = case_width;
    video.width = width;
    video.back_porch = 6;
    video.period_ns = 40.0;
    line_period = real'(video.line_cycles(width, 0)) * video.period_ns / period_ns;
  endtask

  // rst_n also ends a video reset in progress. A pulse between two core_clk
  // edges comes while CTRL.video_reset holds the write side, with vid_pclk
  // stopped. The clock returns 2 ns after the pulse, so the video domain
  // leaves reset at the second vid_pclk edge after it, and a tight frame has
  // VSYNC high in exactly the period that starts there. Its marker must be
  // the first frame received.
  task automatic rst_n_in_video_reset();
    logic [31:0] data;

    step = "rst_n during a video reset";
    follow_frames = 1'b0;
    video.running = 1'b0;
    video.abort = 1'b1;
    wait (!video.abort);
    video.hold = 1'b1;
    wait (video.stopped);
    write_register(CTRL, case_ctrl | (32'h1 << VIDEO_RESET));
    cycles(20);
    expect_register(STATUS, 32'h1 << VIDEO_IN_RESET, 32'h1 << VIDEO_IN_RESET,
                    "STATUS.video_in_reset before rst_n");

    video.frame_lines = 2;
    video.tight_start = 1'b1;
    video.running = 1'b1;
    @(posedge core_clk);
    #1.0;
    rst_n = 1'b0;
    rx.all_dark = 1'b1;
    #2.0;
    rst_n = 1'b1;
    #2.0;
    video.hold = 1'b0;

    @(video.line_started);
    cycles(20);
    read_register(FRAMES, data);
    check(data[15:0] == 16'd1,
          $sformatf("FRAMES received %0d after a frame whose VSYNC came in the first period out of rst_n",
                    data[15:0]));
    video.running = 1'b0;
    video.tight_start = 1'b0;
  endtask

  // In functional mode the video domain sees two vid_pclk edges in reset,
  // but in test mode a pulse of rst_n between two core_clk edges has none.
  // The testbench drives five periods itself and stops vid_pclk with a frame
  // marker waiting behind a line marker and a pixel in the capture. Test mode
  // is then entered in a low phase of core_clk, so that the clock mux makes
  // no edge, and rst_n is pulsed in the same phase. No VSYNC rises after the
  // pulse, so FRAMES must count no frame received. The drive pins are not
  // compared, since test mode leaves the configuration without a specified
  // value.
  //
  // VSYNC rises twice in the five periods. The first rise comes with a
  // pixel, which gives up its FIFO entry to the frame marker and must be
  // reported as dropped. The second comes as vid_de falls, so the frame
  // marker waits for the line marker.
  task automatic held_marker_against_test_reset();
    logic [31:0] data;
    real         functional_period_ns;

    step = "waiting frame marker against rst_n in test mode";
    rx.checking = 1'b0;
    video.abort = 1'b1;
    wait (!video.abort);
    video.hold = 1'b1;
    wait (video.stopped);
    write_register(IRQ_STATUS, 32'hFF);
    video.pixel_cycle(1'b0, 1'b1, 1'b1, 24'hFFFFFF);
    video.pixel_cycle(1'b0, 1'b0, 1'b1, 24'hFFFFFF);
    video.pixel_cycle(1'b0, 1'b1, 1'b0, 24'h000000);
    video.pixel_cycle(1'b0, 1'b0, 1'b1, 24'hFFFFFF);
    video.pixel_cycle(1'b0, 1'b0, 1'b0, 24'h000000);
    expect_irq_status(8'h1 << PIXELS_DROPPED, 8'h1 << PIXELS_DROPPED,
                      "a pixel in the period of a VSYNC rise");

    functional_period_ns = period_ns;
    switch_clock(40.0);
    @(negedge core_clk);
    #(0.1 * period_ns);
    test_mode = 1'b1;
    #(0.1 * period_ns);
    rst_n = 1'b0;
    #(0.1 * period_ns);
    rst_n = 1'b1;
    cycles(20);
    @(negedge core_clk);
    #(0.1 * period_ns);
    test_mode = 1'b0;
    switch_clock(functional_period_ns);
    cycles(20);
    read_register(FRAMES, data);
    check(data[15:0] == 16'd0,
          $sformatf("FRAMES received %0d after rst_n in test mode with no VSYNC rise after it",
                    data[15:0]));
  endtask

  // A frame counts the rising edges of vid_hsync, so a pulse that is high
  // across a VSYNC rise belongs to the frame in which it rose. The testbench
  // drives nine periods with the clock otherwise stopped: frame markers at
  // periods 1, 3 and 7, HSYNC high in periods 2 and 3 and again in period 5.
  // The frame between the second and third markers then holds one rising
  // edge and two falling ones. Every earlier frame had HSYNC low at its
  // VSYNC rise, where the two counts agree. CTRL is written first, since
  // test mode left it without a specified value.
  task automatic sync_pulse_across_frame_start();
    step = "HSYNC pulse across a frame start";
    write_register(CTRL, 32'h0);
    video.pixel_cycle(1'b0, 1'b1, 1'b0, 24'h000000);
    video.pixel_cycle(1'b1, 1'b0, 1'b0, 24'h000000);
    video.pixel_cycle(1'b1, 1'b1, 1'b0, 24'h000000);
    video.pixel_cycle(1'b0, 1'b0, 1'b0, 24'h000000);
    video.pixel_cycle(1'b1, 1'b0, 1'b0, 24'h000000);
    video.pixel_cycle(1'b0, 1'b0, 1'b0, 24'h000000);
    video.pixel_cycle(1'b0, 1'b1, 1'b0, 24'h000000);
    video.pixel_cycle(1'b0, 1'b0, 1'b0, 24'h000000);
    video.pixel_cycle(1'b0, 1'b0, 1'b0, 24'h000000);
    cycles(20);
    expect_register(VIDEO_LINES, 32'h7FF, 32'd1, "VIDEO_LINES of a frame that began with HSYNC high");
    expect_register(FRAMES, 32'hFFFF, 32'd3, "FRAMES received after three VSYNC rises");
  endtask

  // ---------------------------------------------------------------------
  // Resets in mid-traffic

  task automatic run_resets();
    int          reset_sample;
    int          tap_sample;
    logic [31:0] data;
    int          adc_edges;

    watchdog_us = 3000.0;
    case_setup("track", 32'h0, 32'h1 << LOCK_ACQUIRED);
    if (first_lit < 0)
      stop_on_bad_case("no lit sample");
    tap_sample = first_lit + 300;
    reset_sample = first_lit + (sample_total - first_lit) * 3 / 4;

    // TAP reset in Shift-DR of BYPASS while the drive output is compared
    step = "Test-Logic-Reset";
    wait_sample(tap_sample);
    select_instruction(IR_BYPASS);
    jtag.move(1'b1);
    jtag.move(1'b0);
    jtag.move(1'b0);
    jtag.move(1'b0);
    jtag.reset_tap();
    read_idcode("first access after Test-Logic-Reset");

    // rst_n between clock edges
    wait_sample(reset_sample);
    step = "rst_n";
    check(irq == 1'b1, "irq low with the lock acquired flag enabled");
    #(0.37 * period_ns);
    rst_n = 1'b0;
    rx.sample_count = int'((edge_at($realtime) - t0_edge - 26) / 3) - 2;
    rx.all_dark = 1'b1;
    jtag.tms = 1'b1;
    fork
      begin
        for (int i = 0; i < 200; i++) begin
          #50.0;
          if (rst_n == 1'b0)
            check(drv_clk == 1'b0 && drv_laser_en == 1'b0 && drv_data == 15'h0 &&
                  adc_clk == 1'b0 && irq == 1'b0,
                  "drive, adc_clk or irq output not in its reset state during rst_n");
        end
      end
      begin
        #100.0;
        read_register(ID, data);
        check(data == 32'h0, $sformatf("ID reads %08h during rst_n", data));
        write_register(FREQ_NOM, 32'h12345678);
        read_register(FREQ_NOM, data);
        check(data == 32'h0, $sformatf("FREQ_NOM reads %08h during rst_n", data));
      end
    join
    end_window(rx.sample_count - 1, 1'b1);

    // Release off the clock edges, then an access in the first cycle after the
    // reset synchronizer lets go
    #(0.21 * period_ns);
    rst_n = 1'b1;
    adc_edges = adc_clk_edges;
    cycles(2);
    #1.0;
    step = "first access after rst_n";
    read_register(ID, data);
    check(data == CHIP_ID, $sformatf("ID reads %08h in the first access after rst_n", data));
    write_register(LEAD_OFFSET, 32'h0BADF00D);
    expect_register(LEAD_OFFSET, 32'hFFFFFFFF, 32'h0BADF00D, "write after rst_n");
    expect_register(FREQ_NOM, 32'hFFFFFFFF, 32'h0, "FREQ_NOM written during rst_n");
    expect_register(CTRL, 32'hFFFFFFFF, 32'h0, "CTRL after rst_n");
    expect_register(IRQ_ENABLE, 32'hFFFFFFFF, 32'h0, "IRQ_ENABLE after rst_n");
    expect_register(IRQ_STATUS, 32'hFFFFFFFF, 32'h0, "IRQ_STATUS after rst_n");
    expect_register(STATUS, 32'hFB, 32'h0, "STATUS after rst_n");

    // The TAP's synchronized reset may hold it for two TCK edges, in which
    // TMS is high anyway, so the access starts on the third.
    step = "first TAP access after rst_n";
    jtag.move(1'b1);
    jtag.move(1'b1);
    read_idcode("first TAP access after rst_n");
    cycles(200);
    check(adc_clk_edges == adc_edges, "adc_clk toggles after rst_n with tracking off");

    table_data_after_reset();
    table_data_after_test_reset();
    lock_event_against_test_reset();
    table_queue_against_reset();
    first_frame_after_reset();
    required_checks = reset_sample;
  endtask

  // The ramp leaves rst_n held at -2.5 rows, outside the picture, so the
  // first frame marker after a reset sets lag_valid even in the cycle of a
  // sample's lag check, which is made every third edge. The video clock
  // starts at three consecutive edges after rst_n, and COL_MAP has no gain,
  // which keeps every sample at the centre column, inside the picture. The
  // step is 0 until line 1 gives the first line period, so the ramp holds
  // -1.5 rows through line 1 and runs a row late after it: rows enter the
  // picture 2.5 lines after line 0 ends and are shown until line 3 ends,
  // where w - r reaches 4. The frame may then lose the lag, with its flag.
  // A back porch of 70 periods makes lines of 434 core cycles, so that
  // about 40 samples are shown.
  localparam int FIRST_FRAME_WIDTH  = 12;
  localparam int FIRST_FRAME_HEIGHT = 5;
  localparam int FIRST_FRAME_PORCH  = 70;
  localparam int FIRST_FRAME_EDGE   = 3200;

  task automatic first_frame_after_reset();
    longint      reset_edge;
    longint      marker;
    longint      ramp_start;
    int          first;
    int          lit_segment;
    logic [31:0] status;
    logic [31:0] flags;

    step = "first frame after rst_n";
    follow_frames = 1'b0;
    video.running = 1'b0;
    video.hold = 1'b1;
    wait (video.stopped);
    video.width = FIRST_FRAME_WIDTH;
    video.back_porch = FIRST_FRAME_PORCH;
    video.frame_lines = FIRST_FRAME_HEIGHT;
    line_period = real'(video.line_cycles(FIRST_FRAME_WIDTH, 0)) * video.period_ns / period_ns;
    rx.open_window(0);

    for (int delay = 0; delay < 3; delay++) begin
      @(posedge core_clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
      rx.all_dark = 1'b1;
      cycles(4);
      #(0.3 * period_ns);
      rst_n = 1'b1;
      reset_edge = core_edge;
      cycles(4);

      // Lock at the first sample, a small picture, and the laser on
      burst_words[0] = {8'h0, 8'd0, 4'h0, 12'd4095};
      burst_words[1] = 32'd0;
      burst_write(LOCK, 2, 0);
      burst_words[0] = {16'h0, 16'((FIRST_FRAME_WIDTH - 1) * 32)};
      burst_words[1] = {6'h0, 10'(FIRST_FRAME_HEIGHT), 5'h0, 11'(FIRST_FRAME_WIDTH)};
      burst_write(COL_MAP, 2, 0);
      write_register(IRQ_ENABLE, 32'h3C);
      write_with_rule(CTRL, (32'h1 << DISPLAY_EN) | (32'h1 << TRACK_EN) | (32'h1 << TABLES_LOADED) |
                            (32'h1 << BIDIR), DARK);
      check(core_edge < reset_edge + FIRST_FRAME_EDGE - 20,
            "registers still being written when the video clock starts");

      // The video clock starts at a set edge, and VSYNC rises three periods
      // later, after the two edges that take the video domain out of reset
      wait_edge(reset_edge + FIRST_FRAME_EDGE + delay);
      #(0.4 * period_ns);
      video.hold = 1'b0;
      #(2.5 * video.period_ns);
      video.running = 1'b1;
      await_frame(marker, first);
      ramp_start = ramp_start_edge();
      rx.add_segment(ramp_start + line_edges(2.5) - 60, ramp_start + line_edges(2.5) + 100, IGNORE);
      rx.add_segment(ramp_start + line_edges(2.5) + 100, ramp_start + line_edges(3.0), LIT);
      lit_segment = rx.segment_count - 1;
      rx.add_segment(ramp_start + line_edges(3.0), NEVER, IGNORE);
      read_register(STATUS, status);
      check(status[7:0] == 8'h9F,
            $sformatf("STATUS %02h after the first frame marker after rst_n (video from edge %0d), expected 9F",
                      status[7:0], FIRST_FRAME_EDGE + delay));

      // No second frame
      wait (video.line_in_frame == FIRST_FRAME_HEIGHT);
      video.running = 1'b0;
      video.hold = 1'b1;
      wait_edge(ramp_start + line_edges(real'(FIRST_FRAME_HEIGHT) + 0.5) + 100);
      read_register(IRQ_STATUS, flags);
      read_register(STATUS, status);
      check(flags[5:3] == 3'b000,
            $sformatf("line or frame error or dropped pixels in the first frame after rst_n: IRQ_STATUS %02h",
                      flags[7:0]));
      check(status[LAG_VALID] ? !flags[LAG_LOST] : flags[LAG_LOST] && irq == 1'b1,
            $sformatf("STATUS %02h, IRQ_STATUS %02h and irq %0b after the first frame after rst_n (video from edge %0d)",
                      status[7:0], flags[7:0], irq, FIRST_FRAME_EDGE + delay));
      check_lit(lit_segment, 0.9, $sformatf("first frame after rst_n, video from edge %0d", FIRST_FRAME_EDGE + delay));
      $display("first frame after rst_n, video from edge %0d: STATUS %02h, IRQ_STATUS %02h, %0d lit samples",
               FIRST_FRAME_EDGE + delay, status[7:0], flags[7:0], rx.segment_lit[lit_segment]);
      wait (video.stopped);
    end
  endtask

  // Red table words 0 to 3 of the TABLE_DATA steps hold this value plus
  // their index
  localparam logic [31:0] TABLE_PATTERN = 32'h3C5A0F00;

  // A reset clears the TABLE_DATA holding register and starts no prefetch,
  // so the first read after rst_n returns 0 even though TABLE_ADDR points at
  // a loaded word. The write before the reset leaves the prefetched word 1
  // in the holding register.
  task automatic table_data_after_reset();
    logic [31:0] data;

    // The case window is over, and each reset from here restarts the drive
    // phase, so the drive samples are no longer held to t0
    step = "TABLE_DATA after rst_n";
    rx.t0 = -1;

    // Known words in red 0 to 3
    for (int i = 0; i < 4; i++)
      burst_words[i] = TABLE_PATTERN + i;
    write_register(TABLE_ADDR, 32'h0);
    burst_write(TABLE_DATA, 4, 0);
    write_register(TABLE_ADDR, 32'h0);
    burst_read(TABLE_DATA, 4);
    for (int i = 0; i < 4; i++)
      check(burst_words[i] == TABLE_PATTERN + i,
            $sformatf("red table word %0d reads %08h before rst_n, expected %08h", i,
                      burst_words[i], TABLE_PATTERN + i));
    write_register(TABLE_ADDR, 32'h0);
    write_register(TABLE_DATA, TABLE_PATTERN);

    // rst_n off the clock edges, then the read in the first cycle after
    cycles(20);
    #(0.37 * period_ns);
    rst_n = 1'b0;
    cycles(20);
    #(0.21 * period_ns);
    rst_n = 1'b1;
    cycles(2);
    #1.0;
    read_register(TABLE_DATA, data);
    check(data == 32'h0,
          $sformatf("TABLE_DATA reads %08h in the first access after rst_n, expected 0", data));
  endtask

  // rst_n falls k edges after the last SPI bit of a TABLE_DATA write, while
  // the write or its prefetch may still wait in the table queue. The reset
  // empties the queue, so no read may reach the holding register after it,
  // and the first TABLE_DATA read must return 0. The write stores red word
  // 1's own value, so the words stay known whether it is applied or dropped.
  task automatic table_queue_against_reset();
    longint      last_bit_edge;
    realtime     start;
    logic [31:0] data;

    step = "TABLE_DATA after rst_n against a queued table access";
    for (int k = 1; k <= 16; k++) begin
      write_register(TABLE_ADDR, {22'h0, 2'd0, 8'd1});
      spi.port.get(1);
      last_bit_edge = core_edge + longint'(spi.write_length_ns() / period_ns) + 2;
      start = edge_time(last_bit_edge) + 0.5 * period_ns - spi.write_length_ns();
      fork
        begin
          #(start - $realtime);
          spi.tx_words[0] = TABLE_PATTERN + 1;
          spi.run(1'b0, TABLE_DATA, 1, 0);
        end
        begin
          #(edge_time(last_bit_edge + k) + 0.3 * period_ns - $realtime);
          rst_n = 1'b0;
          #(3.0 * period_ns);
          rst_n = 1'b1;
        end
      join
      spi.port.put(1);
      cycles(2);
      #1.0;
      read_register(TABLE_DATA, data);
      check(data == 32'h0,
            $sformatf("TABLE_DATA reads %08h after rst_n %0d edges after a write, expected 0",
                      data, k));
    end
  endtask

  // In test mode a pulse of rst_n between two core_clk edges resets the
  // register port with no edge in it. Each pulse comes k edges after the last
  // SPI bit of a TABLE_DATA write, while the write, its index advance and its
  // prefetch may still be under way. The write stores red word 1's own value,
  // so the words stay known whether or not the pulse cuts it short. A stray
  // prefetch after the pulse would return word 0, 1 or 2 instead of 0.
  task automatic table_data_after_test_reset();
    real         functional_period_ns;
    longint      last_bit_edge;
    realtime     start;
    logic [31:0] data;

    step = "TABLE_DATA after rst_n in test mode";
    write_register(TABLE_ADDR, {22'h0, 2'd0, 8'd1});

    // SPI slows to 2.5 MHz with core_clk at 25 MHz, since core_clk samples it
    functional_period_ns = period_ns;
    rx.checking = 1'b0;
    switch_clock(40.0);
    spi.half_ns = 200.0;
    cycles(6);
    rx.have_rise = 1'b0;
    rx.checking = 1'b1;
    @(posedge core_clk);
    #(0.2 * period_ns);
    test_mode = 1'b1;

    // The write's last bit is sampled half a cycle after last_bit_edge
    for (int k = 1; k <= 16; k++) begin
      spi.port.get(1);
      last_bit_edge = core_edge + longint'(spi.write_length_ns() / period_ns) + 2;
      start = edge_time(last_bit_edge) + 0.5 * period_ns - spi.write_length_ns();
      fork
        begin
          #(start - $realtime);
          spi.tx_words[0] = TABLE_PATTERN + 1;
          spi.run(1'b0, TABLE_DATA, 1, 0);
        end
        begin
          #(edge_time(last_bit_edge + k) + 0.3 * period_ns - $realtime);
          rst_n = 1'b0;
          #(0.1 * period_ns);
          rst_n = 1'b1;
        end
      join
      spi.port.put(1);
      read_register(TABLE_DATA, data);
      check(data == 32'h0,
            $sformatf("TABLE_DATA reads %08h after rst_n in test mode %0d edges after a write, expected 0",
                      data, k));
    end

    // Back to functional mode
    @(posedge core_clk);
    #(0.2 * period_ns);
    test_mode = 1'b0;
    spi.half_ns = 50.0;
    rx.checking = 1'b0;
    switch_clock(functional_period_ns);
    cycles(6);
    rx.have_rise = 1'b0;
    rx.checking = 1'b1;

    // Words after the resets
    write_register(TABLE_ADDR, 32'h0);
    burst_read(TABLE_DATA, 4);
    for (int i = 0; i < 4; i++)
      check(burst_words[i] == TABLE_PATTERN + i,
            $sformatf("red table word %0d reads %08h after the resets, expected %08h", i,
                      burst_words[i], TABLE_PATTERN + i));
  endtask

  // Settings that lock at the first sample whatever the sensor shows: no
  // amplitude is below an AMP_FLOOR of 0 and no qerr above a LOCK.thresh of
  // 4095, and LOCK.count 0 locks at the first good sample. Its results, the
  // lock-acquired event among them, take effect at edge t0 + 11. The CTRL
  // write runs on in its own process, because its frame ends about 20 edges
  // after the edge at which it takes effect.
  task automatic start_first_sample_lock();
    burst_words[0] = {8'h0, 8'd0, 4'h0, 12'd4095};
    burst_words[1] = 32'd0;
    burst_write(LOCK, 2, 0);
    adc.arm();
    t0_armed = 1'b1;
    t0_edge = -1;
    fork
      write_register(CTRL, 32'h1 << TRACK_EN);
    join_none
    for (int i = 0; i < 600 && t0_edge < 0; i++)
      @(posedge core_clk);
    if (t0_edge < 0) begin
      fail("adc_clk did not start after CTRL.track_en was set");
      finish_run();
    end
  endtask

  // A pulse of rst_n in test mode while the lock-acquired event of the first
  // sample is on its way to IRQ_STATUS, just after edge t0 + 11 or one or two
  // edges later. Every reset follows rst_n at once in test mode, so the event
  // must go with the rest of the chip, and with tracking off after the reset
  // no flag of the estimator may be set.
  task automatic lock_event_against_test_reset();
    real functional_period_ns;

    step = "lock acquired against rst_n in test mode";
    start_first_sample_lock();
    cycles(40);
    expect_irq_status(8'h83, 8'h80, "lock acquired at the first sample");
    write_register(CTRL, 32'h0);
    write_register(IRQ_STATUS, 32'hFF);

    functional_period_ns = period_ns;
    for (int delay = 0; delay < 3; delay++) begin
      start_first_sample_lock();
      rx.checking = 1'b0;
      switch_clock(40.0);
      wait_edge(t0_edge + 11 + delay);
      #(0.2 * period_ns);
      test_mode = 1'b1;
      #(0.1 * period_ns);
      rst_n = 1'b0;
      #(0.1 * period_ns);
      rst_n = 1'b1;
      cycles(3);
      #(0.2 * period_ns);
      test_mode = 1'b0;
      switch_clock(functional_period_ns);
      cycles(6);
      rx.have_rise = 1'b0;
      rx.checking = 1'b1;
      expect_irq_status(8'h83, 8'h00,
                        $sformatf("estimator flags after rst_n in test mode %0d edges after t0 + 11", delay));
      expect_register(STATUS, 32'h1 << LOCKED, 32'h0, "STATUS.locked after rst_n in test mode");
    end
  endtask

  // ---------------------------------------------------------------------
  // Register port

  function automatic logic [31:0] reset_value(input int address);
    case (address)
      'h00:    return CHIP_ID;
      'h06:    return 32'h0010028A;
      'h07:    return 32'h002000A0;
      'h08:    return 32'h00000100;
      'h0A:    return 32'h00004FE0;
      'h0B:    return 32'h01680280;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input int address);
    case (address)
      'h01:    return 32'h0000001F;
      'h04:    return 32'h000000FF;
      'h05:    return 32'hFFFFFFFF;
      'h06:    return 32'h001F1FFF;
      'h07:    return 32'h00FF0FFF;
      'h08:    return 32'h00000FFF;
      'h09:    return 32'hFFFFFFFF;
      'h0A:    return 32'hFFFFFFFF;
      'h0B:    return 32'h03FF07FF;
      'h0C:    return 32'h0000FFFF;
      'h0D:    return 32'h000003FF;
      default: begin
        if (address >= 'h20 && address < 'h2C && (address - 'h20) % 4 < thermal_taus)
          return 32'h001FFFFF;
        return 32'h0;
      end
    endcase
  endfunction

  // Clears bits of IRQ_STATUS with the last SPI bit sampled delay core cycles
  // after a line error is raised at the pins, and returns IRQ_STATUS after
  task automatic clear_against_line_error(input int delay, input logic [7:0] clear, output logic [7:0] after);
    int          target;
    realtime     line_end;
    logic [31:0] data;
    @(video.line_started);
    target = video.line_count + 5;
    video.pixels_override[target] = width - 1;
    line_end = video.line_start_time + 5.0 * real'(video.line_cycles(width, 0)) * video.period_ns +
               real'(width - 1) * video.period_ns + 5.0;
    #(line_end + real'(delay) * period_ns - spi.write_length_ns() - $realtime);
    write_register(IRQ_STATUS, {24'h0, clear});
    cycles(60);
    read_register(IRQ_STATUS, data);
    after = data[7:0];
  endtask

  // TABLE_DATA keeps its address in a burst, so the registers are read in
  // two bursts around it. The tables hold no defined value after reset.
  // Each video reset counts one lost frame.
  task automatic expect_reset_values(input int video_resets, input string when);
    logic [31:0] expected;
    burst_read(7'h00, 14);
    for (int a = 0; a < 14; a++)
      check(burst_words[a] == reset_value(a),
            $sformatf("register 0x%02h reads %08h %s, expected %08h", a, burst_words[a], when,
                      reset_value(a)));
    burst_read(7'h0F, 29);
    for (int a = 15; a < 44; a++) begin
      expected = reset_value(a);
      if (a == FRAMES)
        expected = {16'(video_resets), 16'h0};
      check(burst_words[a - 15] == expected,
            $sformatf("register 0x%02h reads %08h %s, expected %08h", a, burst_words[a - 15], when,
                      expected));
    end
  endtask

  task automatic run_spi();
    logic [31:0] expected;
    logic [31:0] pattern;
    logic [7:0]  after;
    int          low;
    int          high;
    int          middle;
    logic [6:0]  unlisted [0:5];
    logic [31:0] snapshot [0:13];
    logic [31:0] read_before;
    logic [31:0] read_after;
    logic [7:0]  command_before;
    int          long_line;

    watchdog_us = 2500.0;
    load_case("track");
    power_on_reset();
    width = 8;
    unlisted[0] = 7'h0F;
    unlisted[1] = 7'h15;
    unlisted[2] = 7'h2C;
    unlisted[3] = 7'h3F;
    unlisted[4] = 7'h55;
    unlisted[5] = 7'h7F;

    step = "reset values";
    expect_reset_values(0, "after reset");
    for (int i = 0; i < 6; i++)
      expect_register(unlisted[i], 32'hFFFFFFFF, 32'h0, "unlisted address after reset");

    // Bursts with address auto-increment, through every read-write field
    step = "read-write fields";
    for (int p = 0; p < 2; p++) begin
      pattern = (p == 0) ? 32'hFFFFFFFF : 32'hA5A5A5A5;
      for (int i = 0; i < 9; i++)
        burst_words[i] = (7'h04 + i == PIC_SIZE) ? ((p == 0) ? 32'hFD5582AA : 32'h02AA0155) :
                         pattern ^ (32'h00010001 * i);
      burst_write(IRQ_ENABLE, 9, 0);
      burst_read(IRQ_ENABLE, 9);
      for (int i = 0; i < 9; i++) begin
        expected = (7'h04 + i == PIC_SIZE) ? ((p == 0) ? 32'h015502AA : 32'h02AA0155) :
                   (pattern ^ (32'h00010001 * i)) & field_mask(4 + i);
        check(burst_words[i] == expected,
              $sformatf("register 0x%02h reads %08h after a burst, expected %08h", 4 + i,
                        burst_words[i], expected));
      end
      for (int i = 0; i < 12; i++)
        burst_words[i] = (p == 0) ? 32'hFFFFFFFF : 32'h5A5A5A5A ^ i;
      burst_write(THERMAL, 12, 0);
      burst_read(THERMAL, 12);
      for (int i = 0; i < 12; i++) begin
        expected = ((p == 0) ? 32'hFFFFFFFF : 32'h5A5A5A5A ^ i) & field_mask('h20 + i);
        check(burst_words[i] == expected,
              $sformatf("register 0x%02h reads %08h after a burst, expected %08h", 'h20 + i,
                        burst_words[i], expected));
      end
    end
    for (int i = 0; i < 9; i++)
      burst_words[i] = reset_value(4 + i);
    burst_write(IRQ_ENABLE, 9, 0);
    for (int i = 0; i < 12; i++)
      burst_words[i] = 32'h0;
    burst_write(THERMAL, 12, 0);
    write_register(TABLE_ADDR, 32'hFFFFF155);
    expect_register(TABLE_ADDR, 32'hFFFFFFFF, 32'h00000155, "TABLE_ADDR");
    write_register(TABLE_ADDR, 32'h0);

    step = "CTRL";
    write_register(CTRL, 32'hFFFFFFED);
    expect_register(CTRL, 32'hFFFFFFFF, 32'h0000000D, "CTRL");
    expect_register(STATUS, 32'hFF, (32'h1 << STATUS_TABLES) | (32'h1 << STATUS_DISPLAY),
                    "STATUS follows CTRL");
    write_register(CTRL, 32'h1 << TRACK_EN);
    expect_register(STATUS, 32'hFF, 32'h1 << TRACKING, "STATUS.tracking");
    write_register(CTRL, 32'h1 << VIDEO_RESET);
    expect_register(STATUS, 32'hFF, 32'h1 << VIDEO_IN_RESET, "STATUS.video_in_reset");
    write_register(CTRL, 32'h0);
    cycles(100);
    expect_register(STATUS, 32'hFF, 32'h0, "STATUS after CTRL cleared");

    // Writes of ones to every read-only and a sample of unlisted addresses
    step = "read-only and unlisted addresses";
    write_register(ID, 32'hFFFFFFFF);
    write_register(STATUS, 32'hFFFFFFFF);
    for (int i = 0; i < 17; i++)
      burst_words[i] = 32'hFFFFFFFF;
    burst_write(7'h0F, 17, 0);
    for (int e = 0; e < 3; e++)
      burst_write(THERMAL + 7'(4 * e + thermal_taus), 4 - thermal_taus, 0);
    for (int i = 0; i < 6; i++)
      write_register(unlisted[i], 32'hFFFFFFFF);
    expect_reset_values(1, "after writes of ones and a video reset");
    for (int i = 0; i < 6; i++)
      expect_register(unlisted[i], 32'hFFFFFFFF, 32'h0, "unlisted address after a write");

    step = "words cut short";
    write_register(LEAD_OFFSET, 32'h11223344);
    spi.write_cut(LEAD_OFFSET, 32'hFFFFFFFF, 20);
    expect_register(LEAD_OFFSET, 32'hFFFFFFFF, 32'h11223344, "word cut after 20 bits");
    burst_words[0] = 32'h0BADCAFE;
    burst_words[1] = 32'h00000000;
    burst_write(FREQ_NOM, 2, 31);
    expect_register(FREQ_NOM, 32'hFFFFFFFF, 32'h0BADCAFE, "first word of a cut burst");
    expect_register(LOOP, 32'hFFFFFFFF, reset_value(LOOP), "second word cut after 31 bits");
    write_register(FREQ_NOM, 32'h0);
    write_register(LEAD_OFFSET, 32'h0);

    // Traffic to another slave, with spi_cs_n high, changes no register and
    // nothing that the next read shifts out. A read takes the next register's
    // word when its own word completes, and the falling edge that ends the
    // word shifts out that word's top bit. With LEAD_OFFSET's top bit set, a
    // read of AMP_FLOOR leaves a one behind, and a read after it must shift
    // out the same bits, command byte included, with or without such frames
    // in between.
    step = "frames to another slave";
    write_register(LEAD_OFFSET, 32'h93579BDF);
    write_register(THERMAL, 32'h00055AA5);
    burst_read(7'h00, 14);
    for (int a = 0; a < 14; a++)
      snapshot[a] = burst_words[a];
    read_register(AMP_FLOOR, read_before);
    read_register(AMP_FLOOR, read_before);
    command_before = spi.command_in;
    spi.foreign_frame(1'b0, LEAD_OFFSET, 32'h2468ACE0);
    spi.foreign_frame(1'b0, CTRL, 32'h0000001F);
    spi.foreign_frame(1'b0, THERMAL, 32'h001F0000);
    spi.foreign_frame(1'b1, ID, 32'h0);
    read_register(AMP_FLOOR, read_after);
    check(spi.command_in == command_before && read_after == read_before,
          $sformatf("a read of AMP_FLOOR shifted out %02h %08h after frames to another slave, %02h %08h before",
                    spi.command_in, read_after, command_before, read_before));
    burst_read(7'h00, 14);
    for (int a = 0; a < 14; a++)
      check(burst_words[a] == snapshot[a],
            $sformatf("register 0x%02h went from %08h to %08h over frames to another slave", a,
                      snapshot[a], burst_words[a]));
    expect_register(THERMAL, 32'hFFFFFFFF, 32'h00055AA5 & field_mask('h20),
                    "THERMAL[0][0] after a frame to another slave");
    write_register(LEAD_OFFSET, 32'h0);
    write_register(THERMAL, 32'h0);

    step = "tables";
    for (int e = 0; e < 3; e++) begin
      write_register(TABLE_ADDR, {22'h0, 2'(e), 8'd16});
      for (int i = 0; i < 4; i++)
        burst_words[i] = {8'(e), 8'(i), 16'hC0DE} ^ (32'h1 << (i * 4 + e));
      burst_write(TABLE_DATA, 4, 0);
      expect_register(TABLE_ADDR, 32'h3FF, {22'h0, 2'(e), 8'd20}, "TABLE_ADDR after a burst");
    end
    for (int e = 0; e < 3; e++) begin
      write_register(TABLE_ADDR, {22'h0, 2'(e), 8'd16});
      burst_read(TABLE_DATA, 4);
      for (int i = 0; i < 4; i++) begin
        expected = {8'(e), 8'(i), 16'hC0DE} ^ (32'h1 << (i * 4 + e));
        check(burst_words[i] == expected,
              $sformatf("table %0d word %0d reads %08h, expected %08h", e, 16 + i, burst_words[i],
                        expected));
      end
    end
    write_register(TABLE_ADDR, {22'h0, 2'd1, 8'd20});
    write_register(TABLE_DATA, 32'hFEEDF00D);
    write_register(TABLE_ADDR, {22'h0, 2'd1, 8'd20});
    expect_register(TABLE_DATA, 32'hFFFFFFFF, 32'hFEEDF00D, "prefetch after a table write");
    write_register(TABLE_ADDR, {22'h0, 2'd1, 8'd21});
    write_register(TABLE_DATA, 32'h0DDBA11);
    write_register(TABLE_DATA, 32'h0FF1CE00);
    write_register(TABLE_ADDR, {22'h0, 2'd1, 8'd21});
    burst_read(TABLE_DATA, 2);
    check(burst_words[0] == 32'h0DDBA11 && burst_words[1] == 32'h0FF1CE00,
          $sformatf("words written one at a time read %08h %08h", burst_words[0], burst_words[1]));
    write_register(TABLE_ADDR, {22'h0, 2'd3, 8'd16});
    expect_register(TABLE_DATA, 32'hFFFFFFFF, 32'h0, "table data of emitter 3");

    step = "interrupts";
    write_height(2);
    video.width = width;
    for (int i = 0; i < 8; i++)
      video.row[i] = {8'(i * 30), 8'(255 - i * 30), 8'h80};
    video.frame_lines = 2;
    video.running = 1'b1;
    repeat (3)
      @(video.frame_started);
    expect_irq_status(8'hFF, 8'h00, "IRQ_STATUS with regular video");
    video.pixels_override[video.line_count + 1] = width - 1;
    video.frame_lines = 3;
    @(video.frame_started);
    video.frame_lines = 100000;
    @(video.frame_started);
    cycles(200);
    expect_irq_status(8'hFF, 8'h18, "a line error and a frame error");
    check(irq == 1'b0, "irq high with IRQ_ENABLE clear");
    write_register(IRQ_ENABLE, 32'h1 << FRAME_ERROR);
    check(irq == 1'b1, "irq low with the frame error enabled");
    write_register(IRQ_ENABLE, 32'h1 << PIXELS_DROPPED);
    check(irq == 1'b0, "irq high with only an idle bit enabled");
    write_register(IRQ_ENABLE, 32'h18);
    write_register(IRQ_STATUS, 32'h1 << LINE_ERROR);
    expect_irq_status(8'hFF, 8'h10, "one bit cleared");
    check(irq == 1'b1, "irq low with the frame error still set");
    write_register(IRQ_STATUS, 32'h0);
    expect_irq_status(8'hFF, 8'h10, "a write of zeros");
    write_register(IRQ_STATUS, 32'h1 << FRAME_ERROR);
    expect_irq_status(8'hFF, 8'h00, "both bits cleared");
    check(irq == 1'b0, "irq high with IRQ_STATUS clear");
    write_register(IRQ_ENABLE, 32'h0);

    // An event against a clear. The line error and the SPI bit are both
    // synchronized, so only the far ends of the sweep have a fixed order.
    // Between them the clear of the event's own bit turns from losing to
    // winning, and there a clear of another bit must never lose the event.
    step = "event against a clear";
    low = -4;
    high = 24;
    clear_against_line_error(low, 8'h1 << LINE_ERROR, after);
    check(after[LINE_ERROR], "a line error after a clear of its bit was lost");
    clear_against_line_error(high, 8'h1 << LINE_ERROR, after);
    check(!after[LINE_ERROR], "a clear after a line error left the bit set");
    while (high - low > 1) begin
      middle = (low + high) / 2;
      clear_against_line_error(middle, 8'h1 << LINE_ERROR, after);
      if (after[LINE_ERROR])
        low = middle;
      else
        high = middle;
    end
    $display("a clear of the line error wins from %0d cycles after the line ends", high);
    for (int delay = high - 4; delay <= high + 4; delay++) begin
      write_register(IRQ_STATUS, 32'hFF);
      clear_against_line_error(delay, 8'h1 << FRAME_ERROR, after);
      check(after[LINE_ERROR],
            $sformatf("a line error was lost to a clear of another bit %0d cycles after the line", delay));
    end

    // The pixel count saturates at 2047, so a line of 2048 + width pixels is
    // still a line error
    step = "line past the pixel count limit";
    write_register(IRQ_STATUS, 32'hFF);
    @(video.line_started);
    long_line = video.line_count + 1;
    video.pixels_override[long_line] = 2048 + width;
    wait (video.line_count > long_line);
    cycles(60);
    expect_irq_status(8'hFF, 8'h08, "a line of 2048 + width pixels");
    video.running = 1'b0;
    required_checks = 400;
  endtask

  // ---------------------------------------------------------------------
  // TAP

  task automatic run_tap();
    logic [63:0] captured;
    logic [63:0] pattern;
    logic [12:0] value;
    bit          walk [0:18];
    logic [3:0]  bypass_codes [0:5];

    watchdog_us = 1500.0;
    power_on_reset();

    step = "IDCODE";
    read_idcode("after rst_n");
    read_idcode("second read");

    step = "Capture-IR";
    jtag.shift_ir(8, 64'h000000A5, captured);
    check(captured[3:0] == CAPTURE_IR && captured[7:4] == 4'h5,
          $sformatf("an 8-bit IR scan shifted out %08b", captured[7:0]));

    step = "BYPASS";
    pattern = 64'h00000000_0000C3A5;
    select_instruction(IR_BYPASS);
    jtag.shift_dr(16, pattern, captured);
    check(captured[0] == 1'b0 && captured[15:1] == pattern[14:0],
          $sformatf("BYPASS shifted out %04h for %04h", captured[15:0], pattern[15:0]));
    bypass_codes[0] = 4'b0000;
    bypass_codes[1] = 4'b0100;
    bypass_codes[2] = 4'b0111;
    bypass_codes[3] = 4'b1000;
    bypass_codes[4] = 4'b1010;
    bypass_codes[5] = 4'b1110;
    for (int i = 0; i < 6; i++) begin
      select_instruction(bypass_codes[i]);
      jtag.shift_dr(16, pattern, captured);
      check(captured[0] == 1'b0 && captured[15:1] == pattern[14:0],
            $sformatf("code %04b shifted out %04h, not BYPASS", bypass_codes[i], captured[15:0]));
    end

    step = "BIST registers";
    bist_status(value);
    check(value == 13'h0, $sformatf("BIST_STATUS %04h after reset", value));
    select_instruction(IR_BIST_CTRL);
    jtag.shift_dr(8, 64'h5A, captured);
    check(captured[7:1] == 7'h5A, $sformatf("BIST_CTRL shifted out %02h for 5a", captured[7:0]));
    bist_status(value);
    check(value == 13'h0, $sformatf("BIST_STATUS %04h with run clear", value));

    // Through all 16 states from Run-Test/Idle, and from each of them back
    // to Test-Logic-Reset with TMS high
    step = "state walk";
    walk = '{1, 0, 0, 1, 0, 1, 0, 1, 1, 1, 1, 0, 0, 1, 0, 1, 0, 1, 1};
    for (int length = 1; length <= 19; length++) begin
      string from;
      select_instruction(IR_BYPASS);
      for (int i = 0; i < length; i++)
        jtag.move(walk[i]);
      from = jtag.state_name(jtag.state);
      jtag.reset_tap();
      read_idcode($sformatf("after TMS-high reset from %s", from));
    end
    for (int s = 0; s < 16; s++)
      check(jtag.visits[s] > 0, $sformatf("state %s never checked", jtag.state_name(s)));

    // rst_n resets the TAP at once, from the middle of a scan
    step = "rst_n in Shift-DR";
    select_instruction(IR_BYPASS);
    jtag.move(1'b1);
    jtag.move(1'b0);
    jtag.move(1'b0);
    jtag.move(1'b0);
    #(33.0);
    rst_n = 1'b0;
    jtag.tms = 1'b1;
    #(500.0);
    rst_n = 1'b1;
    jtag.move(1'b1);
    jtag.move(1'b1);
    read_idcode("after rst_n in Shift-DR");
    cycles(100);
    check(rx.samples_seen > 0, "no drive samples");
    required_checks = 2000;
  endtask

  // ---------------------------------------------------------------------
  // MBIST

  realtime irq_rise_time;

  always @(posedge irq)
    irq_rise_time = $realtime;

  // Table words that the MBIST run loads from the case and expects cleared
  // by a complete run: the range that the picture uses, and groups of four
  // words from there to the last one, so that each macro is seen cleared
  // over its whole address range. Reading every word would take 5 ms of SPI
  // traffic, more than the rest of the run.
  task automatic table_groups(input bit read_back);
    int          first;
    int          count;
    logic [32:0] word;
    for (int e = 0; e < 3; e++) begin
      for (int g = 0; g < 5; g++) begin
        first = (g == 0) ? 0 : (g == 4) ? 252 : 64 * g;
        count = (g == 0) ? table_entries : 4;
        if (g == 0 || first >= table_entries) begin
          write_register(TABLE_ADDR, {22'h0, 2'(e), 8'(first)});
          if (read_back) begin
            burst_read(TABLE_DATA, count);
            for (int i = 0; i < count; i++)
              check(burst_words[i] == 32'h0,
                    $sformatf("table %0d word %0d reads %08h after MBIST", e, first + i,
                              burst_words[i]));
          end
          else begin
            for (int i = 0; i < count; i++) begin
              word = (e == 0) ? table_red[first + i] : (e == 1) ? table_green[first + i] :
                     table_blue[first + i];
              if (word[31:0] == 32'h0)
                stop_on_bad_case($sformatf("table %0d word %0d is zero", e, first + i));
              burst_words[i] = word[31:0];
            end
            burst_write(TABLE_DATA, count, 0);
          end
        end
      end
    end
  endtask

  // Faults for a full run, from a pair of scan windows 900 cycles into four
  // line-buffer macros, the middle of their up(r0, w1), and so also into the
  // up(r1, w0) of the table tested alongside each of e0, e1 and e2. The first
  // run faults e0, e2, o1 and o3 (and tables r and b), the second the other
  // four (and table g), so that every fail flag is set once and cleared once
  // by a start. The macros are disabled while the chains shift. Without chains
  // the engine runs on and loses the accesses of both windows, so a later read
  // element finds the old values. With chains the second window puts back the
  // state at the start of the first, so the engine repeats the accesses in
  // between and reads the values that they wrote. The run then takes longer
  // by the edges from the first window's start to the second one's end, which
  // fault_delay adds up.
  localparam logic [10:0] FAULT_FAILS = 11'b101_1010_0101;
  localparam logic [10:0] OTHER_FAULT_FAILS = 11'b010_0101_1010;

  // 5120 cycles of March C- a macro, and ten for its port changes and the next start
  localparam int          MACRO_CYCLES = 5130;

  longint fault_delay;

  task automatic inject_fault(input longint start_edge, input int macro);
    longint first_edge;
    longint last_edge;
    longint ignored_edge;
    wait_edge(start_edge + MACRO_CYCLES * macro + 900 + fault_delay);
    scan_window(1'b0, first_edge, ignored_edge);
    cycles(48);
    scan_window(1'b1, ignored_edge, last_edge);
    if (have_chains)
      fault_delay += last_edge - first_edge;
  endtask

  task automatic inject_faults(input longint start_edge, input int faulty [0:3]);
    fault_delay = 0;
    for (int i = 0; i < 4; i++)
      inject_fault(start_edge, faulty[i]);
  endtask

  // Start a run and note the core edge at which the TAP enters Update-DR
  task automatic start_bist(output longint start_edge);
    select_instruction(IR_BIST_CTRL);
    fork
      begin
        logic [63:0] captured;
        jtag.shift_dr(1, 64'h1, captured);
      end
      begin
        wait (jtag.state == TAP_UPDATE_DR);
        start_edge = core_edge;
      end
    join
  endtask

  // Flags of a run with only e0 faulted. Its windows also fault table r,
  // which is tested alongside e0. Both are found within 2000 cycles of the
  // start, and e1 starts 5130 cycles after it.
  localparam logic [10:0] E0_FAILS = 11'b001_0000_0001;
  localparam int          E0_FOUND_CYCLES = 3000;

  // A complete run leaves every line-buffer word at zero, and a line writes
  // only the columns below the picture width. With PIC_SIZE.width raised past
  // the 640 columns of the lines, the columns from 640 up must therefore read
  // black, which gives the codes of table word 0. Half the case's sweep is
  // centred between column 640 and column 1022, the last that can be inside.
  // The width is raised for most of two lines, whose samples read four rows
  // and so every ring slot, and set back before each line marker, which
  // would otherwise raise a line error and clear lag_valid.
  task automatic cleared_columns();
    logic [31:0] column_map;
    logic [32:0] word;
    int          black [0:2];
    int          segment [0:1];
    int          lit;
    bit          done;
    longint      narrow_edge;

    step = "columns cleared by MBIST";
    rx.add_segment(core_edge, NEVER, IGNORE);
    if (video.line_in_frame + 5 > video.current_frame_lines)
      stop_on_bad_case("the frame is too short for the cleared columns");

    // Black at the pins
    for (int e = 0; e < 3; e++) begin
      for (int j = 0; j < thermal_taus; j++)
        write_register(THERMAL + 7'(4 * e + j), thermal_value[4 * e + j] & 32'h001F0000);
      word = (e == 0) ? table_red[0] : (e == 1) ? table_green[0] : table_blue[0];
      write_register(TABLE_ADDR, {22'h0, 2'(e), 8'h0});
      write_register(TABLE_DATA, word[31:0]);
      black[e] = uniform_code(e, 0, 0, 0);
    end

    // Sweep past the lines
    column_map = 32'h0;
    for (int i = 0; i < write_total - 1; i++)
      if (writes[i][39:32] == 8'(COL_MAP))
        column_map = writes[i][31:0];
    write_register(COL_MAP, {16'(column_map[31:17]), 16'((width + 1022) * 32)});
    write_register(IRQ_STATUS, 32'hFF);

    // Two widened lines
    done = 1'b0;
    lit = 0;
    fork
      begin
        for (int k = 0; k < 2; k++) begin
          @(video.line_ended);
          narrow_edge = edge_at(video.line_end_time) + line_edges(1.0) - 1000;
          rx.add_segment(edge_at($realtime + spi.write_length_ns()) + 60, narrow_edge - 60, LIT);
          segment[k] = rx.segment_count - 1;
          write_register(PIC_SIZE, {6'h0, 10'(video.current_frame_lines), 5'h0, 11'd1024});
          wait_edge(narrow_edge);
          write_height(video.current_frame_lines);
        end
        done = 1'b1;
      end
      while (!done) begin
        @(rx.sample_done);
        if (rx.value[30]) begin
          lit++;
          check(emitter_code(rx.value, 0) == black[0] && emitter_code(rx.value, 1) == black[1] &&
                emitter_code(rx.value, 2) == black[2],
                $sformatf("codes %08h at phase edge %0d, black is %0d %0d %0d", rx.value,
                          rx.rise_edge - 26, black[0], black[1], black[2]));
        end
      end
    join

    for (int k = 0; k < 2; k++)
      check_lit(segment[k], 0.9, $sformatf("laser past column %0d in widened line %0d", width, k));
    expect_irq_status(8'h1C, 8'h00, "lag, line or frame error around the widened lines");
    $display("columns cleared by MBIST: %0d lit samples, %0d and %0d in the widened lines", lit,
             rx.segment_lit[segment[0]], rx.segment_lit[segment[1]]);
  endtask

  localparam logic [31:0] SHIFT_TABLE_ADDR = 32'h0000_0240;
  localparam logic [31:0] SHIFT_TABLE_WORD = 32'hA5C3_3C5A;

  task automatic run_mbist();
    logic [12:0] value;
    logic [31:0] data;
    longint      start_edge;
    longint      phase_edge;
    int          in_flight_lit;
    int          start_moves;
    real         length;

    watchdog_us = 4000.0;
    load_case("track");
    power_on_reset();

    // The macros are disabled while scan_en is high, so a table write sent
    // during the shift must not reach blue's table. Test mode opens the clock
    // gate of TABLE_ADDR, which then takes the SPI shift register at every
    // edge where there are no chains. So the word sent carries the same
    // address in bits 9:0, and bit 10 clear keeps the address one bit before
    // it off emitter 3. MISO is not checked, because its register shifts with
    // the chains.
    step = "scan chains";
    write_register(TABLE_ADDR, SHIFT_TABLE_ADDR);
    write_register(TABLE_DATA, SHIFT_TABLE_WORD);
    fork
      find_chains();
      begin
        wait (scan_en);
        spi.half_ns = 200.0;
        spi.check_miso = 1'b0;
        write_register(TABLE_DATA, {SHIFT_TABLE_WORD[31:11], 1'b0, SHIFT_TABLE_ADDR[9:0]});
        spi.check_miso = 1'b1;
        spi.half_ns = 50.0;
        check(scan_en, "the table write during the shift ended after scan_en fell");
      end
    join
    power_on_reset();
    write_register(TABLE_ADDR, SHIFT_TABLE_ADDR);
    expect_register(TABLE_DATA, 32'hFFFFFFFF, SHIFT_TABLE_WORD,
                    "blue table word 64 after a table write during a scan shift");

    // Clearing BIST_CTRL.run stops a run, and the flags found so far stay
    step = "MBIST stopped by BIST_CTRL";
    start_bist(start_edge);
    fault_delay = 0;
    inject_fault(start_edge, 0);
    wait_edge(start_edge + E0_FOUND_CYCLES + fault_delay);
    expect_register(STATUS, 32'h1 << MBIST_BUSY, 32'h1 << MBIST_BUSY, "STATUS.mbist_busy while running");
    bist_status(value);
    check(value == {E0_FAILS, 2'b01},
          $sformatf("BIST_STATUS %04h while running with e0 faulted, expected %04h", value,
                    {E0_FAILS, 2'b01}));
    bist_run(1'b0);
    cycles(100);
    expect_register(STATUS, 32'h1 << MBIST_BUSY, 32'h0, "STATUS.mbist_busy after BIST_CTRL.run was cleared");
    bist_status(value);
    check(value == {E0_FAILS, 2'b00},
          $sformatf("BIST_STATUS %04h after a run stopped by BIST_CTRL, expected %04h", value,
                    {E0_FAILS, 2'b00}));

    // A Test-Logic-Reset stops a run in the same way. The start clears the
    // flags of the stopped run.
    step = "MBIST stopped by Test-Logic-Reset";
    start_bist(start_edge);
    bist_status(value);
    check(value == 13'b01, $sformatf("BIST_STATUS %04h after a start following a stopped run", value));
    fault_delay = 0;
    inject_fault(start_edge, 0);
    wait_edge(start_edge + E0_FOUND_CYCLES + fault_delay);
    expect_register(STATUS, 32'h1 << MBIST_BUSY, 32'h1 << MBIST_BUSY, "STATUS.mbist_busy while running");
    bist_status(value);
    check(value == {E0_FAILS, 2'b01},
          $sformatf("BIST_STATUS %04h while running with e0 faulted, expected %04h", value,
                    {E0_FAILS, 2'b01}));
    jtag.reset_tap();
    cycles(100);
    expect_register(STATUS, 32'h1 << MBIST_BUSY, 32'h0, "STATUS.mbist_busy after Test-Logic-Reset");
    bist_status(value);
    check(value == {E0_FAILS, 2'b00},
          $sformatf("BIST_STATUS %04h after a run stopped by Test-Logic-Reset, expected %04h", value,
                    {E0_FAILS, 2'b00}));

    // Full run with faults on six macros. Its flags hold until the next start.
    step = "MBIST with faults";
    start_bist(start_edge);
    inject_faults(start_edge, '{0, 2, 5, 7});
    $display("MBIST with faults: the scan windows delayed the run by %0d cycles", fault_delay);
    wait_edge(start_edge + 40960 + fault_delay);
    data = 32'h1 << MBIST_BUSY;
    for (int i = 0; i < 10 && data[MBIST_BUSY]; i++)
      read_register(STATUS, data);
    check(!data[MBIST_BUSY] && core_edge < start_edge + 42350 + fault_delay,
          $sformatf("MBIST with faults still busy %0d cycles after the start", core_edge - start_edge));
    bist_status(value);
    check(value == {FAULT_FAILS, 2'b10},
          $sformatf("BIST_STATUS %04h after the run with faults, expected %04h", value,
                    {FAULT_FAILS, 2'b10}));
    bist_run(1'b0);
    bist_status(value);
    check(value == {FAULT_FAILS, 2'b10},
          $sformatf("BIST_STATUS %04h after BIST_CTRL.run was cleared", value));
    jtag.reset_tap();
    bist_status(value);
    check(value == {FAULT_FAILS, 2'b10}, $sformatf("BIST_STATUS %04h after Test-Logic-Reset", value));

    // Full run with faults on the other five macros. The start clears the
    // flags of the run before, so only the new faults may show.
    step = "MBIST with the other faults";
    start_bist(start_edge);
    inject_faults(start_edge, '{1, 3, 4, 6});
    $display("MBIST with the other faults: the scan windows delayed the run by %0d cycles", fault_delay);
    wait_edge(start_edge + 40960 + fault_delay);
    data = 32'h1 << MBIST_BUSY;
    for (int i = 0; i < 10 && data[MBIST_BUSY]; i++)
      read_register(STATUS, data);
    check(!data[MBIST_BUSY] && core_edge < start_edge + 42350 + fault_delay,
          $sformatf("MBIST with the other faults still busy %0d cycles after the start",
                    core_edge - start_edge));
    bist_status(value);
    check(value == {OTHER_FAULT_FAILS, 2'b10},
          $sformatf("BIST_STATUS %04h after the run with the other faults, expected %04h", value,
                    {OTHER_FAULT_FAILS, 2'b10}));
    bist_run(1'b0);
    jtag.reset_tap();

    // Test mode opens every clock gate, so the configuration registers took
    // the SPI shift register at each edge. The case writes all of them again
    // but the thermal registers of the time constants it leaves out.
    for (int i = 0; i < 12; i++)
      if (!thermal_written[i])
        write_register(THERMAL + 7'(i), 32'h0);

    // Full run from the middle of a locked window, with words over the whole
    // range of each table loaded first. It must clear the flags of the run
    // before and find no fault.
    step = "tables";
    table_groups(1'b0);
    start_video(window_lines());
    apply_settings(32'h1 << MBIST_DONE);
    start_tracking(case_ctrl);
    if (first_lit < 0)
      stop_on_bad_case("no lit sample");
    wait_sample(first_lit + 500);
    step = "MBIST";

    // Run-Test/Idle moves ahead of the start shift it by whole tck periods
    // (+mbist_start_moves=K), for the sweep of make mbist-start-timing. The
    // TAP is first taken out of Test-Logic-Reset, as the IR scan would do
    // anyway, so that the first move delays the start as the others do.
    if (!$value$plusargs("mbist_start_moves=%d", start_moves))
      start_moves = 0;
    if (jtag.state == TAP_RESET)
      jtag.move(1'b0);
    repeat (start_moves)
      jtag.move(1'b0);
    select_instruction(IR_BIST_CTRL);
    fork
      begin
        logic [63:0] captured;
        jtag.shift_dr(1, 64'h1, captured);
      end
      begin
        wait (jtag.state == TAP_UPDATE_DR);
        start_edge = core_edge;
        irq_rise_time = 0;
        rx.add_segment(start_edge - 30, start_edge + 60, IGNORE);
        rx.add_segment(start_edge + 60, NEVER, DARK);
      end
    join
    cycles(2000);

    // Samples in flight at the start. The tck synchronizer decides which of
    // them the start blanks, but a lit one must still carry the codes of its
    // own table words, so it must match the model exactly.
    in_flight_lit = 0;
    for (int i = 0; i <= rx.last_index; i++) begin
      phase_edge = rx.capture_edge[i] - rx.FIRST_HALF_EDGE;
      if (rx.captured_valid[i] && rx.captured[i][30] && phase_edge >= start_edge - 30 &&
          phase_edge < start_edge + 60) begin
        in_flight_lit++;
        check(rx.captured[i] == rx.expected[i],
              $sformatf("sample %0d lit at the MBIST start: got %08h, expected %08h", i,
                        rx.captured[i], rx.expected[i]));
      end
    end
    check(in_flight_lit > 0, "no lit sample in flight at the MBIST start");

    // The start cleared done and the fail flags of the faulted run
    bist_status(value);
    check(value == 13'b01, $sformatf("BIST_STATUS %04h while the run after a complete one runs", value));

    // BIST_CTRL changes only in Update-DR, so neither the instruction change
    // after the BIST_STATUS scan nor a write of run = 1 may stop or restart
    // the run. A restart would show in the run length below.
    bist_run(1'b1);
    expect_register(STATUS, (32'h1 << MBIST_BUSY) | (32'h1 << STATUS_TABLES) | (32'h1 << LAG_VALID),
                    32'h1 << MBIST_BUSY, "STATUS while MBIST runs");
    expect_register(CTRL, 32'h1 << TABLES_LOADED, 32'h0, "CTRL.tables_loaded while MBIST runs");
    write_register(TABLE_ADDR, 32'h0);
    expect_register(TABLE_DATA, 32'hFFFFFFFF, 32'h0, "table read while MBIST runs");
    wait_sample(sample_total - 1);
    end_window(sample_total - 1, 1'b1);

    // March C- makes ten accesses a word, so the eight line-buffer macros of
    // 512 words take at least 40,960 cycles, with the table macros alongside.
    // The upper bound is the specification's 41,500 cycles and 2% for the
    // idle cycles and synchronizers.
    wait (irq_rise_time > 0 || core_edge > start_edge + 60000);
    check(irq_rise_time > 0, "no MBIST done interrupt");
    length = (irq_rise_time - edge_time(start_edge)) / period_ns;
    $display("MBIST took %0.0f core cycles", length);
    check(length >= 40960.0 && length <= 42350.0,
          $sformatf("MBIST took %0.0f cycles, outside 40960 to 42350", length));
    bist_status(value);
    check(value == 13'b10, $sformatf("BIST_STATUS %04h after the run", value));
    expect_irq_status(8'h40, 8'h40, "MBIST done");
    expect_register(STATUS, (32'h1 << MBIST_BUSY) | (32'h1 << STATUS_TABLES), 32'h0,
                    "STATUS after MBIST");
    bist_run(1'b0);
    write_register(IRQ_STATUS, 32'hFF);

    step = "tables after MBIST";
    table_groups(1'b1);

    // Functional operation back, with the tables loaded again and a window of its own
    step = "after MBIST";
    load_tables();
    rx.add_segment(core_edge, NEVER, IGNORE);
    restart_window();
    rx.segment_count = 0;
    wait_sample(first_lit + 2000);
    end_window(first_lit + 2000, 1'b0);
    check(rx.exact, "the window after MBIST was not exact");
    cleared_columns();
    required_checks = sample_total;
  endtask

  // ---------------------------------------------------------------------
  // Blanking causes

  task automatic run_blanking();
    int          segment;
    int          last;
    logic [31:0] flags;

    watchdog_us = 3000.0;
    load_case("track");
    if (first_lit < 0)
      stop_on_bad_case("no lit sample");
    if (first_lit + 4200 > sample_total)
      stop_on_bad_case("the window is too short for the blanking steps");
    flags = case_ctrl;
    power_on_reset();

    // From reset on, no sample may be lit until tables_loaded is set
    rx.all_dark = 1'b1;
    step = "tables";
    load_tables();
    start_video(window_lines());
    apply_settings(32'h0);
    rx.add_segment(0, NEVER, DARK);
    start_tracking(case_ctrl & ~(32'h1 << TABLES_LOADED));

    step = "tables not loaded";
    wait_sample(first_lit + 300);
    expect_register(STATUS, 32'hFF, {24'h0, 1'b1, 2'b00, flags[DISPLAY_EN], 1'b0, 3'b111},
                    "STATUS locked without tables");
    write_with_rule(CTRL, case_ctrl, 0);
    rx.all_dark = 1'b0;
    expect_register(STATUS, 32'h1 << STATUS_TABLES, 32'h1 << STATUS_TABLES, "STATUS.tables_loaded");

    step = "display off";
    wait_sample(first_lit + 1300);
    write_with_rule(CTRL, case_ctrl & ~(32'h1 << DISPLAY_EN), DARK);
    expect_register(STATUS, 32'h1 << STATUS_DISPLAY, 32'h0, "STATUS.display_en");
    cycles(1500);
    write_with_rule(CTRL, case_ctrl, 0);

    step = "tables dropped";
    wait_sample(first_lit + 2300);
    write_with_rule(CTRL, case_ctrl & ~(32'h1 << TABLES_LOADED), DARK);
    expect_register(STATUS, 32'h1 << STATUS_TABLES, 32'h0, "STATUS.tables_loaded cleared");
    cycles(1500);
    write_with_rule(CTRL, case_ctrl, 0);

    // One direction only, so backward sweeps go dark and forward ones stay lit
    step = "bidir off";
    wait_sample(first_lit + 3000);
    write_with_rule(CTRL, case_ctrl & ~(32'h1 << BIDIR), SUBSET);
    segment = rx.segment_count - 1;
    cycles(3000);
    write_with_rule(CTRL, case_ctrl, 0);

    // The window ends in a run of lit samples, which are still in flight
    // when the reset in test mode comes
    last = sample_total - 40;
    while (last > first_lit + 4200 && !lit_run(last - 4, last + 24))
      last--;
    if (last <= first_lit + 4200)
      stop_on_bad_case("no run of lit samples near the end of the window");
    wait_sample(last);
    rx.sample_count = last + 1;
    if (case_ctrl[BIDIR])
      check(rx.segment_missed[segment] > 50 && rx.segment_lit[segment] > 50,
            $sformatf("with bidir off %0d samples lit and %0d of the model's lit ones dark",
                      rx.segment_lit[segment], rx.segment_missed[segment]));
    end_window(last, 1'b0);
    reset_in_test_mode();
    required_checks = sample_total;
  endtask

  function automatic bit lit_run(input int first, input int last);
    for (int s = first; s <= last; s++)
      if (!rx.expected[s][30])
        return 1'b0;
    return 1'b1;
  endfunction

  // In test mode every reset follows rst_n at once, so a pulse of rst_n
  // between two core_clk edges must reset the chip with no edge in it. It
  // comes while lit samples are in flight, in the scan capture mode at
  // 25 MHz. Every sample from the pulse on must be dark with all codes 0.
  task automatic reset_in_test_mode();
    int seen;

    step = "rst_n in test mode";
    rx.checking = 1'b0;
    switch_clock(40.0);
    cycles(6);
    rx.have_rise = 1'b0;
    rx.checking = 1'b1;
    @(posedge core_clk);
    #(0.2 * period_ns);
    check(drv_laser_en == 1'b1, "the laser was off before the reset in test mode");
    test_mode = 1'b1;
    #(0.1 * period_ns);
    rst_n = 1'b0;
    rx.all_dark = 1'b1;
    #(0.1 * period_ns);
    check(drv_clk == 1'b0 && drv_laser_en == 1'b0 && drv_data == 15'h0,
          "drive outputs not in their reset state during rst_n in test mode");
    rst_n = 1'b1;
    seen = rx.samples_seen;
    cycles(3);
    #(0.2 * period_ns);
    test_mode = 1'b0;
    cycles(90);
    check(rx.samples_seen >= seen + 25,
          $sformatf("%0d drive samples after the reset in test mode", rx.samples_seen - seen));
  endtask

  // ---------------------------------------------------------------------
  // Test mode

  longint release_edge;
  longint first_drv_rise;
  int     pclk_edges;

  always @(posedge drv_clk)
    if (first_drv_rise < 0)
      first_drv_rise = core_edge;

  always @(posedge vid_pclk)
    pclk_edges++;

  // Releases rst_n between core_clk edges
  task automatic release_reset();
    @(posedge core_clk);
    #(0.3 * period_ns);
    check(drv_clk == 1'b0 && drv_laser_en == 1'b0 && drv_data == 15'h0,
          "drive outputs not in their reset state while rst_n is low");
    first_drv_rise = -1;
    rst_n = 1'b1;
    release_edge = core_edge;
  endtask

  // drv_clk rises where the drive phase becomes 0, the third edge after the
  // core domain leaves reset and every third one after it. The count starts
  // at the first core_clk edge after rst_n rises, so the residue tells after
  // how many edges the domain left reset.
  task automatic check_drv_clk_start(input int residue, input string what);
    int edges;
    wait (core_edge >= release_edge + 12);
    edges = int'(first_drv_rise - release_edge);
    $display("drv_clk first rose %0d edges after rst_n rose %s", edges, what);
    check(first_drv_rise >= 0 && edges >= 3 && edges % 3 == residue,
          $sformatf("drv_clk first rose at edge %0d after rst_n rose %s", edges, what));
  endtask

  // With scan_en high in test mode each drive pin shows its rising-edge flop
  // alone, which ends a scan chain, so the pins change only at rising core_clk
  // edges. After a shift of zeros longer than any chain every code is 0 and
  // the laser is off, in a netlist with chains as in the RTL with tracking
  // off. The shift overwrites every scanned register, so a reset follows.
  task automatic scan_shift_pins();
    logic [16:0] held;

    step = "scan_en in test mode";
    rx.checking = 1'b0;
    scan_feed = 12'h000;
    scan_feed_on = 1'b1;
    @(posedge core_clk);
    #(0.25 * period_ns);
    scan_en = 1'b1;
    for (int c = 0; c < SCAN_CYCLES + 60; c++) begin
      @(posedge core_clk);
      #(0.4 * period_ns);
      held = {drv_clk, drv_laser_en, drv_data};
      @(negedge core_clk);
      #(0.45 * period_ns);
      check({drv_clk, drv_laser_en, drv_data} == held,
            $sformatf("drive pins went from %05h to %05h after a falling core_clk edge in scan shift",
                      held, {drv_clk, drv_laser_en, drv_data}));
      if (c >= SCAN_CYCLES)
        check(drv_laser_en == 1'b0 && drv_data == 15'h0,
              $sformatf("drv_laser_en %0d, drv_data %04h after a shift of zeros",
                        drv_laser_en, drv_data));
    end
    @(posedge core_clk);
    #(0.25 * period_ns);
    scan_en = 1'b0;
    scan_feed_on = 1'b0;

    step = "rst_n after scan shift";
    rst_n = 1'b0;
    #(4.0 * period_ns);
    release_reset();
    check_drv_clk_start(0, "after scan shift");
    rx.have_rise = 1'b0;
    rx.checking = 1'b1;
  endtask

  // A frame of one line of the given length in test mode, and with
  // second_line set a line of one pixel after a single blank period. The
  // frame is let go at a rising drv_clk edge, which fixes the drive phase of
  // every one of its periods. Returns IRQ_STATUS.pixels_dropped after it.
  task automatic trial_frame(input int pixels, input bit second_line, output bit dropped);
    logic [31:0] data;
    video.width = pixels;
    video.frame_lines = second_line ? 2 : 1;
    if (second_line)
      video.pixels_override[video.line_count + 1] = 1;
    @(posedge drv_clk);
    video.vsync_open = 1'b1;
    @(video.frame_started);
    wait (video.line_in_frame == video.current_frame_lines);
    cycles(20);
    read_register(IRQ_STATUS, data);
    dropped = data[PIXELS_DROPPED];
  endtask

  task automatic run_testmode();
    int          lines;
    int          pclk_before;
    real         functional_period_ns;
    logic [31:0] data;
    logic [31:0] frames_before;
    int          full_line;
    bit          dropped;

    watchdog_us = 1800.0;
    power_on_reset();
    functional_period_ns = period_ns;
    lines = 3;
    video.width = 256;
    video.frame_lines = lines;
    video.vblank_lines = 1;
    for (int i = 0; i < 256; i++)
      video.row[i] = {8'(i), 8'(255 - i), 8'(i * 3)};

    // Functional mode: the core domain leaves reset two edges after rst_n
    // rises, through its synchronizer
    step = "rst_n in functional mode";
    rst_n = 1'b0;
    #(4.0 * period_ns);
    release_reset();
    check_drv_clk_start(2, "in functional mode");

    // Test mode at 25 MHz with vid_pclk stopped. Every reset follows rst_n at
    // once, so the core domain runs from the first edge, and the TAP takes
    // TMS at the first TCK edge after the release. SPI slows to 2.5 MHz,
    // because its pins are sampled by core_clk.
    step = "rst_n in test mode";
    rst_n = 1'b0;
    test_mode = 1'b1;
    switch_clock(40.0);
    spi.half_ns = 200.0;
    video.period_ns = 40.0;
    video.follow_ref = 1'b1;
    @(jtag.rose);
    release_reset();
    read_idcode("first TCK edges after rst_n in test mode");
    check_drv_clk_start(0, "in test mode");
    scan_shift_pins();

    // Video clocked from core_clk, in the same format, one half per core_clk
    // edge. The FIFO overflows at this pixel rate, but every marker is kept.
    step = "video in test mode";
    pclk_before = pclk_edges;
    video.running = 1'b1;
    @(video.frame_started);
    @(video.line_started);
    read_register(FRAMES, frames_before);
    repeat (3)
      @(video.frame_started);
    @(video.line_started);
    read_register(FRAMES, data);
    check(data[15:0] - frames_before[15:0] == 16'd3,
          $sformatf("FRAMES received went from %0d to %0d over three frames in test mode",
                    frames_before[15:0], data[15:0]));
    expect_register(VIDEO_LINES, 32'h7FF, lines, "VIDEO_LINES in test mode");
    if (pclk_edges != pclk_before)
      fail("the video source toggled vid_pclk in test mode");

    // Frame markers one to four periods after the last pixel, in frames of
    // 40-pixel lines, which fill the FIFO at this pixel rate. The line marker
    // may then still wait for room when the frame marker comes, and neither
    // may be lost. With a VSYNC pulse of seven periods each frame is one
    // period longer than a multiple of three, so the three frames of each gap
    // end at each drive phase.
    step = "frame marker behind a waiting line marker";
    @(video.frame_started);
    @(video.line_started);
    read_register(FRAMES, frames_before);
    video.width = 40;
    video.vsync_cycles = 7;
    video.vblank_lines = 0;
    for (int frame = 0; frame < 12; frame++) begin
      @(video.frame_started);
      video.front_porch = 1 + frame / 3;
    end
    @(video.frame_started);
    video.vsync_cycles = 6;
    video.front_porch = 6;
    video.width = 256;
    video.vblank_lines = 1;
    @(video.line_started);
    read_register(FRAMES, data);
    check(data[15:0] - frames_before[15:0] == 16'd13,
          $sformatf("FRAMES received went from %0d to %0d over 13 frames with VSYNC close behind",
                    frames_before[15:0], data[15:0]));

    // Frames of one line, from one pixel up and a pixel longer each time,
    // until the line fills the FIFO and loses a pixel. Every trial starts with
    // the FIFO empty and at the same drive phase, so a line one pixel shorter
    // ends in the period in which the FIFO is full, and its marker must wait.
    // A one-pixel line that starts in the next period comes while it waits,
    // so its pixel is dropped and its marker must say so.
    step = "pixel behind a waiting line marker";
    video.vsync_gate = 1'b1;
    video.vblank_lines = 0;
    wait (video.line_in_frame == video.current_frame_lines);
    video.hsync_cycles = 1;
    video.back_porch = 0;
    video.front_porch = 0;
    cycles(20);
    write_register(IRQ_STATUS, 32'hFF);
    full_line = 0;
    for (int pixels = 1; pixels <= 64 && full_line == 0; pixels++) begin
      trial_frame(pixels, 1'b0, dropped);
      if (dropped)
        full_line = pixels;
    end
    check(full_line > 1, $sformatf("the first line to lose a pixel had %0d pixels", full_line));
    $display("the FIFO first drops a pixel of a %0d-pixel line in test mode", full_line);
    if (full_line > 1) begin
      write_register(IRQ_STATUS, 32'hFF);
      trial_frame(full_line - 1, 1'b1, dropped);
      check(dropped, $sformatf("pixel behind the waiting marker of a %0d-pixel line not flagged as dropped",
                               full_line - 1));
    end

    // Line marker followed by a pixel line
    // Two-pixel lines each followed, one period after the marker, by a
    // six-pixel line with R[7] set. A frame then makes 11 FIFO entries, so
    // over eight frames the first line marker takes every entry once, and it
    // waits for the reader while the pixels behind it are written. None of
    // the lines loses a pixel.
    step = "pixels right behind a line marker";
    for (int i = 0; i < 256; i++)
      video.row[i][23] = 1'b1;
    for (int frame = 0; frame < 8; frame++) begin
      write_register(IRQ_STATUS, 32'hFF);
      video.width = 2;
      video.frame_lines = 2;
      video.pixels_override[video.line_count + 1] = 6;
      @(posedge drv_clk);
      video.vsync_open = 1'b1;
      @(video.frame_started);
      wait (video.line_in_frame == video.current_frame_lines);
      cycles(20);
      read_register(IRQ_STATUS, data);
      check(!data[PIXELS_DROPPED],
            $sformatf("pixels reported dropped in frame %0d of a two-pixel and a six-pixel line", frame));
    end
    for (int i = 0; i < 256; i++)
      video.row[i] = {8'(i), 8'(255 - i), 8'(i * 3)};
    video.vsync_gate = 1'b0;
    video.width = 256;
    video.frame_lines = lines;
    video.hsync_cycles = 4;
    video.back_porch = 6;
    video.front_porch = 6;
    video.vblank_lines = 1;
    @(video.line_started);

    // Video reset request across test mode
    // The write side follows rst_n in test mode, so it cannot acknowledge a
    // request, which is then held after the bit is cleared. When test_mode
    // falls the held request resets the video domain, and with vid_pclk
    // stopped the read side stays in reset. The video stops at the end of its
    // line, so that no frame error moves the lost-frame count.
    step = "video reset request across test mode";
    video.running = 1'b0;
    read_register(FRAMES, frames_before);
    write_register(CTRL, 32'h1 << VIDEO_RESET);
    expect_register(STATUS, 32'h1 << VIDEO_IN_RESET, 32'h0,
                    "STATUS.video_in_reset in test mode with CTRL.video_reset set");
    write_register(CTRL, 32'h0);
    cycles(10);
    test_mode = 1'b0;
    expect_register(STATUS, 32'h1 << VIDEO_IN_RESET, 32'h1 << VIDEO_IN_RESET,
                    "STATUS.video_in_reset after test mode, with vid_pclk stopped and a request held");
    read_register(FRAMES, data);
    check(data[31:16] - frames_before[31:16] == 16'd1,
          $sformatf("FRAMES lost went from %0d to %0d over a request held across test mode",
                    frames_before[31:16], data[31:16]));

    // Pixels dropped in test mode stay flagged, and irq follows the flag once
    // it is enabled
    expect_irq_status(8'h20, 8'h20, "pixels dropped after test mode");
    write_register(IRQ_ENABLE, 32'h1 << PIXELS_DROPPED);
    cycles(4);
    check(irq == 1'b1, "irq low with IRQ_STATUS.pixels_dropped set and enabled");
    video.running = 1'b1;
    @(video.frame_started);

    // Back to functional mode, with rst_n released in the middle of a frame
    step = "rst_n back in functional mode";
    wait (video.line_in_frame == 1);
    rst_n = 1'b0;
    video.follow_ref = 1'b0;
    test_mode = 1'b0;
    switch_clock(functional_period_ns);
    spi.half_ns = 50.0;
    release_reset();
    check_drv_clk_start(2, "back in functional mode");

    // Video from vid_pclk again. The lines before the first frame marker are
    // not a whole frame, so VIDEO_LINES stays 0 until the second marker.
    step = "video in functional mode";
    write_register(PIC_SIZE, {6'h0, 10'(lines), 5'h0, 11'(video.width)});
    @(video.frame_started);
    @(video.line_started);
    expect_register(VIDEO_LINES, 32'h7FF, 32'h0, "VIDEO_LINES after the first marker after rst_n");
    read_register(FRAMES, frames_before);
    @(video.frame_started);
    @(video.line_started);
    expect_register(VIDEO_LINES, 32'h7FF, lines, "VIDEO_LINES after the second marker after rst_n");
    @(video.frame_started);
    @(video.line_started);
    read_register(FRAMES, data);
    check(data == frames_before + 32'd2,
          $sformatf("FRAMES went from %08h to %08h over two whole frames", frames_before, data));
    expect_irq_status(8'h38, 8'h00, "line or frame error, or dropped pixels, after test mode");

    // A frame of 2048 + 3 lines. Its sync count saturates at 2047, and its
    // line count must still differ from the height. Lines of two pixels with
    // one-cycle sync and porch keep it to 330 us. The frame after it has
    // lines of the usual length again, long enough for the reads.
    step = "frame past the line count limit";
    write_register(PIC_SIZE, {6'h0, 10'(lines), 5'h0, 11'd2});
    video.width = 2;
    video.hsync_cycles = 1;
    video.back_porch = 0;
    video.front_porch = 1;
    video.frame_lines = 2048 + lines;
    @(video.frame_started);
    video.frame_lines = lines;
    write_register(IRQ_STATUS, 32'hFF);
    @(video.frame_started);
    video.width = 256;
    video.hsync_cycles = 4;
    video.back_porch = 6;
    video.front_porch = 6;
    @(video.line_started);
    expect_register(VIDEO_LINES, 32'h7FF, 32'd2047, "VIDEO_LINES after 2051 sync pulses");
    expect_irq_status(8'h10, 8'h10, "frame error after 2051 lines");
    write_register(PIC_SIZE, {6'h0, 10'(lines), 5'h0, 11'd256});
    write_register(IRQ_STATUS, 32'hFF);
    @(video.frame_started);
    @(video.line_started);
    expect_register(VIDEO_LINES, 32'h7FF, lines, "VIDEO_LINES after the frame past the limit");
    expect_irq_status(8'h10, 8'h00, "frame error after a frame of the right height");
    video.running = 1'b0;
    required_checks = 1000;
  endtask

  // ---------------------------------------------------------------------
  // Each run in its own process, which keeps the generated code apart

  initial begin wait (started); if (test == "workload") begin run_workload(); finish_run(); end end
  initial begin wait (started); if (test == "track")    begin run_track();    finish_run(); end end
  initial begin wait (started); if (test == "stall")    begin run_stall();    finish_run(); end end
  initial begin wait (started); if (test == "thermal")  begin run_thermal();  finish_run(); end end
  initial begin wait (started); if (test == "video")    begin run_video();    finish_run(); end end
  initial begin wait (started); if (test == "vreset")   begin run_vreset();   finish_run(); end end
  initial begin wait (started); if (test == "resets")   begin run_resets();   finish_run(); end end
  initial begin wait (started); if (test == "spi")      begin run_spi();      finish_run(); end end
  initial begin wait (started); if (test == "tap")      begin run_tap();      finish_run(); end end
  initial begin wait (started); if (test == "mbist")    begin run_mbist();    finish_run(); end end
  initial begin wait (started); if (test == "blanking") begin run_blanking(); finish_run(); end end
  initial begin wait (started); if (test == "testmode") begin run_testmode(); finish_run(); end end
