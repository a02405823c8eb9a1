// Video source with RGB888 as 12-bit DDR, syncs, data enable and pixel clock

module video_source (
  input  wire         ref_clk,
  output logic        pclk,
  output logic [11:0] data,
  output logic        hsync,
  output logic        vsync,
  output logic        de
);

  real period_ns;
  int  width;
  int  hsync_cycles;
  int  back_porch;
  int  front_porch;
  int  vsync_cycles;
  int  vsync_lines;
  int  back_porch_lines;
  int  frame_lines;
  int  vblank_lines;
  logic [23:0] row [0:2047];

  // Per-line changes, keyed by the absolute line number
  int pixels_override [int];
  int extra_blank [int];
  logic [23:0] line_fill [int];

  // Control from the testbench
  bit  running;
  bit  restart_frame;
  bit  abort;
  bit  hold;
  bit  stopped;
  bit  vsync_gate;
  bit  vsync_open;
  bit  follow_ref;
  bit  tight_start;

  // Progress
  int      current_frame_lines;
  int      line_count;
  int      line_in_frame;
  int      frame_count;
  realtime frame_start_time;
  realtime first_line_end_time;
  realtime line_start_time;
  realtime line_end_time;
  event    frame_started;
  event    line_started;
  event    line_ended;

  initial begin
    pclk = 1'b0;
    data = 12'h000;
    hsync = 1'b0;
    vsync = 1'b0;
    de = 1'b0;
    period_ns = 40.0;
    width = 640;
    hsync_cycles = 4;
    back_porch = 6;
    front_porch = 6;
    vsync_cycles = 6;
    vsync_lines = 0;
    back_porch_lines = 0;
    frame_lines = 2;
    vblank_lines = 2;
    running = 1'b0;
    restart_frame = 1'b0;
    abort = 1'b0;
    hold = 1'b0;
    stopped = 1'b0;
    vsync_gate = 1'b0;
    vsync_open = 1'b0;
    follow_ref = 1'b0;
    tight_start = 1'b0;
    current_frame_lines = 0;
    line_count = 0;
    line_in_frame = 0;
    frame_count = 0;
    frame_start_time = 0;
    first_line_end_time = 0;
    line_start_time = 0;
    line_end_time = 0;
    for (int i = 0; i < 2048; i++)
      row[i] = 24'h000000;
  end

  // One PCLK period. Syncs and enable change 5 ns after the rising edge. Each
  // data half is wrong from 2 ns to 8 ns after its edge, the window in which
  // the interface allows it to change. A clock faster than the interface's
  // range scales that window to the half period.
  // With follow_ref set, PCLK stays low and each period runs from one ref_clk
  // cycle instead, for test mode, where the video domain takes core_clk.
  // period_ns must then be the period of ref_clk.
  task automatic pixel_cycle(input bit h, input bit v, input bit enable, input logic [23:0] pixel);
    real half_ns;
    real wrong_ns;
    real sync_ns;
    real valid_ns;
    bit  on_ref;
    on_ref = follow_ref;
    half_ns = period_ns / 2.0;
    if (on_ref)
      @(posedge ref_clk);
    else
      pclk = 1'b1;
    wrong_ns = 2.0;
    sync_ns = 5.0;
    valid_ns = 8.0;
    if (half_ns < 10.0) begin
      wrong_ns = 0.2 * half_ns;
      sync_ns = 0.5 * half_ns;
      valid_ns = 0.8 * half_ns;
    end

    #(wrong_ns);
    data = ~{pixel[23:16], pixel[15:12]};
    #(sync_ns - wrong_ns);
    hsync = h;
    vsync = v;
    de = enable;
    #(valid_ns - sync_ns);
    data = {pixel[23:16], pixel[15:12]};
    if (on_ref)
      @(negedge ref_clk);
    else begin
      #(half_ns - valid_ns);
      pclk = 1'b0;
    end
    #(wrong_ns);
    data = ~{pixel[11:8], pixel[7:0]};
    #(valid_ns - wrong_ns);
    data = {pixel[11:8], pixel[7:0]};
    if (!on_ref)
      #(half_ns - valid_ns);
  endtask

  task automatic blank(input int cycles, input bit h, input bit v);
    for (int i = 0; i < cycles; i++)
      pixel_cycle(h, v, 1'b0, 24'h000000);
  endtask

  // A line period with DE low, for the vertical sync and porches
  task automatic blank_line(input bit v);
    blank(hsync_cycles, 1'b1, v);
    blank(line_cycles(width, 0) - hsync_cycles, 1'b0, v);
  endtask

  // The first line of a tight frame has no sync pulse and no back porch
  task automatic send_line(input bit tight);
    int pixels;
    int extra;
    bit filled;
    logic [23:0] fill;
    pixels = pixels_override.exists(line_count) ? pixels_override[line_count] : width;
    extra = extra_blank.exists(line_count) ? extra_blank[line_count] : 0;
    filled = line_fill.exists(line_count);
    fill = filled ? line_fill[line_count] : 24'h000000;
    if (!tight) begin
      blank(hsync_cycles, 1'b1, 1'b0);
      blank(back_porch + extra, 1'b0, 1'b0);
    end
    line_start_time = $realtime;
    -> line_started;
    for (int i = 0; i < pixels && !abort; i++)
      pixel_cycle(1'b0, 1'b0, 1'b1, filled ? fill : row[i % 2048]);
    line_end_time = $realtime + 5.0;
    if (line_in_frame == 0)
      first_line_end_time = line_end_time;
    line_count++;
    line_in_frame++;
    fork
      begin
        #5.0;
        -> line_ended;
      end
    join_none
    blank(front_porch, 1'b0, 1'b0);
  endtask

  // The clock stops low at a line boundary while hold is set
  task automatic stop_while_held();
    if (hold) begin
      stopped = 1'b1;
      wait (!hold);
      stopped = 1'b0;
    end
  endtask

  // By default VSYNC is a pulse of vsync_cycles periods, one line period
  // before the end of line 0 when it is as long as the front porch. With
  // vsync_lines set the frame has ordinary vertical timing instead: VSYNC
  // high for that many line periods, rising with HSYNC, then back_porch_lines
  // blank lines before the picture, and every blank line has its HSYNC pulse.
  // A tight frame has VSYNC high for one period and its first pixel in the
  // next. Abort cuts the line and the frame in progress.
  // first_line_end_time is the DE fall of line 0, set from the settings at
  // the frame start and again when line 0 ends.
  initial begin
    bit tight;
    int first_pixels;
    int lead_cycles;
    forever begin
      if (!running) begin
        abort = 1'b0;
        stop_while_held();
        pixel_cycle(1'b0, 1'b0, 1'b0, 24'h000000);
      end
      else begin
        current_frame_lines = frame_lines;
        line_in_frame = 0;
        restart_frame = 1'b0;
        abort = 1'b0;
        frame_count++;
        tight = tight_start;
        first_pixels = pixels_override.exists(line_count) ? pixels_override[line_count] : width;
        if (tight)
          lead_cycles = 1;
        else if (vsync_lines > 0)
          lead_cycles = (vsync_lines + back_porch_lines) * line_cycles(width, 0) + hsync_cycles +
                        back_porch + (extra_blank.exists(line_count) ? extra_blank[line_count] : 0);
        else
          lead_cycles = vsync_cycles + hsync_cycles + back_porch +
                        (extra_blank.exists(line_count) ? extra_blank[line_count] : 0);
        frame_start_time = $realtime + 5.0;
        first_line_end_time = frame_start_time + real'(lead_cycles + first_pixels) * period_ns;
        fork
          begin
            #5.0;
            -> frame_started;
          end
        join_none
        if (tight || vsync_lines == 0)
          blank(tight ? 1 : vsync_cycles, 1'b0, 1'b1);
        else begin
          for (int i = 0; i < vsync_lines; i++)
            blank_line(1'b1);
          for (int i = 0; i < back_porch_lines; i++)
            blank_line(1'b0);
        end
        while (running && !abort && !restart_frame && line_in_frame < current_frame_lines) begin
          send_line(tight);
          tight = 1'b0;
          stop_while_held();
        end
        if (running && !abort && !restart_frame) begin
          if (vsync_lines > 0)
            for (int i = 0; i < vblank_lines; i++)
              blank_line(1'b0);
          else
            blank(vblank_lines * line_cycles(width, 0), 1'b0, 1'b0);
        end

        // With the gate set, the next frame waits until the testbench opens it
        while (vsync_gate && !vsync_open)
          pixel_cycle(1'b0, 1'b0, 1'b0, 24'h000000);
        vsync_open = 1'b0;
      end
    end
  end

  // PCLK periods of a line with the given changes
  function automatic int line_cycles(input int pixels, input int extra);
    return hsync_cycles + back_porch + extra + pixels + front_porch;
  endfunction

endmodule
