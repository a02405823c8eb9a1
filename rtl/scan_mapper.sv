// Scan-path mapper: predicted phase to line-buffer request, weights and blank
//
// Sample s takes acc + lead at n_s + 1, the edge after the drive phase becomes
// 1, and holds it for the drive period, so the stages behind it change once
// per sample. The CORDIC gives the sine at n_s + 10, and one multiplier forms
// sine x amplitude at n_s + 11 and the gain product at n_s + 12. At n_s + 13
// the column center and the ramp row are added, and the read request, lag
// check and blank are registered together with the status flags carried
// from n_s. The blank and the weights then wait until n_s + 16 for the
// interpolator.

module scan_mapper (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] acc,
  input  logic [31:0] freq,
  input  logic [11:0] amp,
  input  logic        amp_ok,
  input  logic        locked,
  input  logic        tracking,
  input  logic [31:0] lead_offset,
  input  logic [15:0] col_center,
  input  logic [15:0] col_gain,
  input  logic [7:0]  row_off_fwd,
  input  logic [7:0]  row_off_bwd,
  input  logic [10:0] pic_width,
  input  logic [9:0]  pic_height,
  input  logic        bidir,
  input  logic        display_en,
  input  logic        tables_loaded,
  input  logic        mbist_active,
  input  logic        video_in_reset,
  input  logic        frame_marker,
  input  logic        line_marker,
  input  logic        frame_ok,
  input  logic [10:0] write_line,
  input  logic [15:0] line_period,
  input  logic        period_valid,
  input  logic        evt_line_error,
  input  logic        evt_frame_error,
  output logic [1:0]  drive_phase,
  output logic        rd_en,
  output logic [1:0]  rd_slot,
  output logic [8:0]  rd_addr_even,
  output logic [8:0]  rd_addr_odd,
  output logic        rd_swap,
  output logic [5:0]  wc,
  output logic [5:0]  wv,
  output logic        blank,
  output logic        lag_valid,
  output logic        evt_lag_lost
);

  localparam int STATUS_DEPTH = 4;

  // -2.5 and -1.5 rows with 32 fractional bits
  localparam logic signed [43:0] RAMP_START = -44'sd10737418240;
  localparam logic signed [43:0] RAMP_LINE_1 = -44'sd6442450944;

  // Drive phase
  logic [1:0] drive_phase_q;
  logic       sample_step;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drive_phase_q <= 2'd0;
    end else if (drive_phase_q == 2'd2) begin
      drive_phase_q <= 2'd0;
    end else begin
      drive_phase_q <= drive_phase_q + 2'd1;
    end
  end

  assign drive_phase = drive_phase_q;

  // Edges n_s + 1, n_s + 4, ... where the drive phase becomes 2
  assign sample_step = (drive_phase_q == 2'd1);

  // Lead and predicted phase
  // LEAD_CYCLES = 27 is taken as 32 - 4 - 1, so the lead is
  // 32f + ~(4f) + ~f + LEAD_OFFSET + 2. Two carry-save steps reduce it to two
  // words, with the +2 entering as the free low bits of their carry words.
  // The lead and the phase are then added in two halves, the upper one
  // formed for both carries and picked by the carry of the lower one. The
  // keep attributes stop synthesis from folding the halves back into the one
  // ripple chain that its area mapping prefers.
  logic [31:0]            lead_sum;
  logic [31:0]            lead_carry;
  logic [31:0]            lead_total_sum;
  logic [31:0]            lead_total_carry;
  logic [31:0]            freq_times_32;
  logic [31:0]            freq_times_4_inverted;
  logic [31:0]            freq_inverted;
  (* keep *) logic [16:0] lead_low;
  (* keep *) logic [15:0] lead_high;
  (* keep *) logic [15:0] lead_high_carried;
  (* keep *) logic [16:0] phase_low;
  (* keep *) logic [15:0] phase_high;
  (* keep *) logic [15:0] phase_high_carried;
  logic [31:0]            lead_q;
  logic [31:0]            phase_q;

  assign freq_times_32 = freq << 5;
  assign freq_times_4_inverted = ~(freq << 2);
  assign freq_inverted = ~freq;
  assign lead_sum = freq_times_32 ^ freq_times_4_inverted ^ freq_inverted;
  assign lead_carry = {(freq_times_32[30:0] & freq_times_4_inverted[30:0])
                     | (freq_times_32[30:0] & freq_inverted[30:0])
                     | (freq_times_4_inverted[30:0] & freq_inverted[30:0]), 1'b1};
  assign lead_total_sum = lead_sum ^ lead_carry ^ lead_offset;
  assign lead_total_carry = {(lead_sum[30:0] & lead_carry[30:0])
                           | (lead_sum[30:0] & lead_offset[30:0])
                           | (lead_carry[30:0] & lead_offset[30:0]), 1'b1};
  assign lead_low = {1'b0, lead_total_sum[15:0]} + {1'b0, lead_total_carry[15:0]};
  assign lead_high = lead_total_sum[31:16] + lead_total_carry[31:16];
  assign lead_high_carried = lead_total_sum[31:16] + lead_total_carry[31:16] + 16'd1;

  assign phase_low = {1'b0, acc[15:0]} + {1'b0, lead_q[15:0]};
  assign phase_high = acc[31:16] + lead_q[31:16];
  assign phase_high_carried = acc[31:16] + lead_q[31:16] + 16'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lead_q <= '0;
    end else begin
      lead_q <= {lead_low[16] ? lead_high_carried : lead_high, lead_low[15:0]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= '0;
    end else if (sample_step) begin
      phase_q <= {phase_low[16] ? phase_high_carried : phase_high, phase_low[15:0]};
    end
  end

  // Status and amplitude of each sample, one step per drive period
  logic [STATUS_DEPTH-1:0]       status_ok_q;
  logic [STATUS_DEPTH-1:0][11:0] amp_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      status_ok_q <= '0;
      amp_q <= '0;
    end else if (sample_step) begin
      status_ok_q <= {status_ok_q[STATUS_DEPTH-2:0], display_en & locked & amp_ok & tables_loaded};
      amp_q <= {amp_q[STATUS_DEPTH-2:0], amp};
    end
  end

  // Sine and cosine, taken at n_s + 10
  logic signed [15:0] sine;
  logic signed [15:0] cosine;

  cordic u_cordic (
    .clk         (clk),
    .rst_n       (rst_n),
    .drive_phase (drive_phase_q),
    .phase       (phase_q),
    .sine        (sine),
    .cosine      (cosine)
  );

  // One multiplier for both products. The register takes the sine at
  // n_s + 10, sine x amplitude at the edge where the drive phase becomes 0
  // (n_s + 11), and that result x gain at the next edge (n_s + 12), so its
  // low bits are always the multiplicand. Bits 32:12 of the product hold both
  // results, and the register is read only in the cycle after each of those
  // three edges.
  logic [3:0]         turn_q;
  logic [16:0]        amp_select;
  logic signed [16:0] multiplier;
  logic signed [32:0] product;
  logic signed [20:0] product_q;
  logic signed [15:0] scaled;
  logic signed [18:0] column_offset;
  logic               cosine_negative_q;
  logic               reverse_11_q;
  logic               reverse_12_q;

  assign scaled = product_q[15:0];
  assign column_offset = product_q[20:2];

  // The select of the other operand is high while the drive phase is 2. It
  // fans out to every operand bit, so it is kept as four copies of four or
  // five bits each. Each copy is set at the sample step and cleared by
  // itself, because flops loaded from the sample step alone would be merged
  // with each other and with the drive phase counter in synthesis.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      turn_q <= '0;
    end else begin
      turn_q <= {4{sample_step}} & ~turn_q;
    end
  end

  assign amp_select = {{5{turn_q[3]}}, {4{turn_q[2]}}, {4{turn_q[1]}}, {4{turn_q[0]}}};
  assign multiplier = ({5'b00000, amp_q[STATUS_DEPTH-1]} & amp_select) | ({1'b0, col_gain} & ~amp_select);

  assign product = scaled * multiplier;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_q <= '0;
    end else if (sample_step) begin
      product_q <= 21'(sine);
    end else begin
      product_q <= product[32:12];
    end
  end

  // Sweep direction, 1 while moving to lower columns
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cosine_negative_q <= 1'b0;
      reverse_11_q <= 1'b0;
      reverse_12_q <= 1'b0;
    end else begin
      if (sample_step) begin
        cosine_negative_q <= cosine[15];
      end
      reverse_11_q <= cosine_negative_q;
      reverse_12_q <= reverse_11_q;
    end
  end

  // Vertical ramp
  // The upper part of the add is formed for both carries out of bit 21 and
  // picked by that carry. The keep attributes stop synthesis from folding
  // the parts back into the one ripple chain that its area mapping prefers.
  logic [32:0]            ramp_step;
  logic signed [43:0]     ramp_q;
  (* keep *) logic [22:0] ramp_low;
  (* keep *) logic [21:0] ramp_high;
  (* keep *) logic [21:0] ramp_high_carried;
  logic [43:0]            ramp_sum;

  assign ramp_low = {1'b0, ramp_q[21:0]} + {1'b0, ramp_step[21:0]};
  assign ramp_high = ramp_q[43:22] + {11'd0, ramp_step[32:22]};
  assign ramp_high_carried = ramp_q[43:22] + {11'd0, ramp_step[32:22]} + 22'd1;
  assign ramp_sum = {ramp_low[22] ? ramp_high_carried : ramp_high, ramp_low[21:0]};

  ramp_divider u_ramp_divider (
    .clk      (clk),
    .rst_n    (rst_n),
    .start    (period_valid),
    .divisor  (line_period),
    .quotient (ramp_step)
  );

  // The ramp is anchored to the frame's lines rather than to its frame
  // marker, so that it stands at w - 2.5 rows when line w starts whatever the
  // vertical sync and back porch: the frame marker sets -2.5 rows and holds
  // the ramp there, and the frame's first line marker (the end of line 0)
  // sets -1.5 rows and lets it run. The ramp leaves reset held at -2.5 rows,
  // outside the picture, and is held there while the video read side is in
  // reset, so no sample is judged against a ramp from before the first frame
  // after rst_n or after a video reset.
  logic ramp_hold_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ramp_q <= RAMP_START;
      ramp_hold_q <= 1'b1;
    end else if (frame_marker | video_in_reset) begin
      ramp_q <= RAMP_START;
      ramp_hold_q <= 1'b1;
    end else if (ramp_hold_q) begin
      if (line_marker) begin
        ramp_q <= RAMP_LINE_1;
        ramp_hold_q <= 1'b0;
      end
    end else if ($signed(ramp_q[43:32]) < $signed({2'b00, pic_height})) begin
      ramp_q <= ramp_sum;
    end
  end

  // Row, picture bounds and lag check for the n_s + 13 stage
  // The column bounds are tested on the offset, against limits formed from
  // COL_MAP.center and PIC_SIZE.width, so the center add stays off the blank
  // path. 0 <= col_q6 < (width - 1) * 64 is the same test as c >= 0 and
  // c <= width - 2, and col_q6 never leaves its 19 bits.
  logic signed [19:0] offset_floor;
  logic signed [19:0] offset_ceiling;
  logic               column_inside;
  logic signed [18:0] column_q6;
  logic signed [7:0]  row_offset;
  logic signed [17:0] row_q6;
  logic signed [11:0] row;
  logic signed [12:0] column;
  logic               in_picture;
  logic signed [12:0] lag_distance;
  logic               lag_ok;
  logic               show;
  logic               lag_lost;

  assign row_offset = reverse_12_q ? row_off_bwd : row_off_fwd;
  assign row_q6 = $signed(ramp_q[43:26]) + 18'(row_offset);
  assign row = row_q6[17:6];
  assign column_q6 = $signed({3'b000, col_center}) + column_offset;
  assign column = column_q6[18:6];

  assign offset_floor = -$signed({4'b0000, col_center});
  assign offset_ceiling = $signed({3'b000, pic_width, 6'd0}) - 20'sd64 - $signed({4'b0000, col_center});
  assign column_inside = (20'(column_offset) >= offset_floor) & (20'(column_offset) < offset_ceiling);

  assign in_picture = column_inside
                & (row >= 0)
                & (row <= $signed({2'b00, pic_height}) - 12'sd2);

  assign lag_distance = $signed({2'b00, write_line}) - row;
  assign lag_ok = (lag_distance == 13'sd2) | (lag_distance == 13'sd3);

  assign show = status_ok_q[STATUS_DEPTH-1]
              & (bidir | ~reverse_12_q)
              & lag_valid
              & lag_ok
              & in_picture;

  assign lag_lost = sample_step & in_picture & ~lag_ok;

  // Line-buffer read request at n_s + 13
  logic [5:0] wc_13_q;
  logic [5:0] wv_13_q;
  logic       blank_13_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_en <= 1'b0;
    end else begin
      rd_en <= sample_step & show;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rd_slot <= '0;
      rd_addr_even <= '0;
      rd_addr_odd <= '0;
      rd_swap <= 1'b0;
      wc_13_q <= '0;
      wv_13_q <= '0;
      blank_13_q <= 1'b1;
    end else if (sample_step) begin
      rd_slot <= row[1:0];
      rd_addr_even <= column[9:1] + {8'd0, column[0]};
      rd_addr_odd <= column[9:1];
      rd_swap <= column[0];
      wc_13_q <= column_q6[5:0];
      wv_13_q <= row_q6[5:0];
      blank_13_q <= ~show;
    end
  end

  // Weights and blank at n_s + 16
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wc <= '0;
      wv <= '0;
      blank <= 1'b1;
    end else if (sample_step) begin
      wc <= wc_13_q;
      wv <= wv_13_q;
      blank <= blank_13_q;
    end
  end

  // Lag status
  logic lag_clear;

  assign lag_clear = lag_lost | evt_line_error | evt_frame_error | video_in_reset | mbist_active;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lag_valid <= 1'b0;
      evt_lag_lost <= 1'b0;
    end else begin
      lag_valid <= ~lag_clear & (lag_valid | (frame_marker & frame_ok));
      evt_lag_lost <= lag_lost & lag_valid;
    end
  end

endmodule
