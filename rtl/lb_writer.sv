// Line-buffer writer. It pops the video FIFO and writes line w of a frame into
// ring slot w mod 4, even columns to the even macro and odd columns to the odd
// one, keeping clear of the read edges. After a reset it drains the FIFO up to
// the first frame marker. The markers drive the line count, the line period and
// the error events that the scan mapper and the status registers use.

module lb_writer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rd_valid,
  input  logic [25:0] rd_data,
  output logic        rd_pop,

  input  logic [10:0] pic_width,
  input  logic [9:0]  pic_height,
  input  logic [1:0]  drive_phase,
  input  logic        mbist_active,

  output logic        wr_en,
  output logic [1:0]  wr_slot,
  output logic        wr_odd,
  output logic [8:0]  wr_addr,
  output logic [23:0] wr_data,

  output logic        frame_marker,
  output logic        line_marker,
  output logic        frame_ok,
  output logic [10:0] write_line,
  output logic [15:0] line_period,
  output logic        period_valid,
  output logic        evt_line_error,
  output logic        evt_frame_error,
  output logic        evt_pixels_dropped,
  output logic        frame_received,
  output logic        frame_lost,
  output logic [10:0] video_lines
);

  localparam logic [1:0] KIND_PIXEL = 2'd0;
  localparam logic [1:0] KIND_LINE = 2'd1;
  localparam logic [1:0] KIND_FRAME = 2'd2;

  logic        synced_q;
  logic        first_frame_q;
  logic [10:0] column_q;
  logic [10:0] line_q;
  logic [10:0] frame_lines_q;
  logic        line_seen_q;
  logic [15:0] period_count_q;

  logic [1:0]  kind;
  logic [23:0] payload;
  logic        is_pixel;
  logic        take_pixel;
  logic        take_line;
  logic        take_frame;
  logic        pixel_in_picture;
  logic        height_ok;
  logic        line_bad;
  logic        frame_error;

  assign kind = rd_data[25:24];
  assign payload = rd_data[23:0];
  assign is_pixel = kind == KIND_PIXEL;

  // Pop
  // A pixel popped at this edge is written at the next one, so it waits while
  // the drive phase is 1 (the next edge makes it 0, a read edge).
  assign rd_pop = rd_valid & (~synced_q | ~is_pixel | (drive_phase != 2'd1));
  assign take_frame = rd_pop & (kind == KIND_FRAME);
  assign take_line = rd_pop & synced_q & (kind == KIND_LINE);
  assign take_pixel = rd_pop & synced_q & is_pixel;

  assign pixel_in_picture = (column_q < pic_width) & (line_q < {1'b0, pic_height});
  assign height_ok = frame_lines_q == {1'b0, pic_height};
  assign line_bad = payload[23] | (payload[10:0] != pic_width);
  assign frame_error = take_frame & ~first_frame_q & ~height_ok;

  // Frame sync after reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      synced_q <= 1'b0;
      first_frame_q <= 1'b1;
    end else begin
      if (take_frame) begin
        synced_q <= 1'b1;
        first_frame_q <= 1'b0;
      end
    end
  end

  // Column, line and frame counts
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      column_q <= '0;
      line_q <= '0;
      frame_lines_q <= '0;
    end else begin
      if (take_frame) begin
        column_q <= '0;
        line_q <= '0;
        frame_lines_q <= '0;
      end else if (take_line) begin
        column_q <= '0;
        if (line_q < {1'b0, pic_height}) begin
          line_q <= line_q + 11'd1;
        end
        if (frame_lines_q != 11'h7ff) begin
          frame_lines_q <= frame_lines_q + 11'd1;
        end
      end else if (take_pixel && column_q != 11'h7ff) begin
        column_q <= column_q + 11'd1;
      end
    end
  end


  // Write request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wr_en <= 1'b0;
      wr_slot <= '0;
      wr_odd <= 1'b0;
      wr_addr <= '0;
      wr_data <= '0;
    end else begin
      wr_en <= take_pixel & pixel_in_picture & ~mbist_active;
      if (take_pixel) begin
        wr_slot <= line_q[1:0];
        wr_odd <= column_q[0];
        wr_addr <= column_q[9:1];
        wr_data <= payload;
      end
    end
  end

  // Line period
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_seen_q <= 1'b0;
      period_count_q <= '0;
      line_period <= '0;
      period_valid <= 1'b0;
    end else begin
      period_valid <= take_line & line_seen_q;
      if (take_frame) begin
        line_seen_q <= 1'b0;
      end else if (take_line) begin
        line_seen_q <= 1'b1;
      end
      if (take_line) begin
        period_count_q <= 16'd1;
      end else if (period_count_q != 16'hffff) begin
        period_count_q <= period_count_q + 16'd1;
      end
      if (take_line && line_seen_q) begin
        line_period <= period_count_q;
      end
    end
  end

  // Status and events
  // write_line follows the line count one edge late, so that it changes in
  // the same cycle as the frame_marker and line_marker pulses that set the
  // ramp; the lag check never sees a new count against the old ramp.
  // A frame cut off by a video reset is counted by the register file, which
  // sees the reset begin; the writer counts only frames of the wrong height.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_marker <= 1'b0;
      line_marker <= 1'b0;
      frame_ok <= 1'b0;
      write_line <= '0;
      evt_line_error <= 1'b0;
      evt_frame_error <= 1'b0;
      evt_pixels_dropped <= 1'b0;
      frame_received <= 1'b0;
      frame_lost <= 1'b0;
      video_lines <= '0;
    end else begin
      frame_marker <= take_frame;
      line_marker <= take_line;
      frame_ok <= take_frame & (first_frame_q | height_ok);
      write_line <= line_q;
      evt_line_error <= take_line & line_bad;
      evt_frame_error <= frame_error;
      evt_pixels_dropped <= take_line & payload[23];
      frame_received <= take_frame;
      frame_lost <= frame_error;
      if (take_frame && !first_frame_q) begin
        video_lines <= payload[10:0];
      end
    end
  end

endmodule
