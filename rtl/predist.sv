// Predistortion: light level to laser current code, one emitter a cycle.
// Each emitter's table is read at its own drive phase, and the base and slope
// of the word are blended by the fraction of the light level. The thermal
// correction of THERMAL_TAUS time constants is added before the round and
// clamp, and the states then follow the code that was sent. SPI table accesses
// wait in a two-entry queue for a free edge of their macro.

module predist #(
  parameter THERMAL_TAUS = 2
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,

  input  logic [11:0]           light,
  input  logic [1:0]            light_emitter,
  input  logic                  light_blank,
  input  logic [1:0]            drive_phase,

  input  logic [2:0][3:0][15:0] therm_coef,
  input  logic [2:0][3:0][4:0]  therm_shift,

  input  logic                  tbl_wr,
  input  logic                  tbl_rd,
  input  logic [1:0]            tbl_emitter,
  input  logic [7:0]            tbl_index,
  input  logic [31:0]           tbl_wdata,
  output logic [31:0]           tbl_rdata,
  output logic                  tbl_rvalid,

  input  logic [2:0]            bist_en,
  input  logic [2:0]            bist_men,
  input  logic                  bist_wen,
  input  logic [7:0]            bist_addr,
  input  logic [31:0]           bist_din,
  input  logic                  bist_check,
  input  logic [31:0]           bist_expect,
  output logic [2:0]            bist_fail,

  output logic [9:0]            code,
  output logic [1:0]            code_emitter,
  output logic                  code_laser_en
);

  // Table port queue, head first
  logic        head_valid_q;
  logic        head_write_q;
  logic [1:0]  head_emitter_q;
  logic [7:0]  head_index_q;
  logic [31:0] head_wdata_q;
  logic        tail_valid_q;
  logic        tail_write_q;
  logic [1:0]  tail_emitter_q;
  logic [7:0]  tail_index_q;
  logic [31:0] tail_wdata_q;

  logic        new_request;
  logic        head_send;
  logic        head_valid_next;
  logic        tail_valid_next;
  logic        head_write_next;
  logic [1:0]  head_emitter_next;
  logic [2:0]  sample_slot_q;
  logic [2:0]  sample_slot_next;
  logic [2:0]  table_slot_q;
  logic [2:0]  table_slot_next;
  logic [2:0]  table_write_q;

  // Macro requests and data
  logic [2:0]       req_men;
  logic [2:0]       req_wen;
  logic [2:0][7:0]  req_addr;
  logic [2:0][31:0] table_word;

  // Table read return
  logic        table_read_q;
  logic        table_capture_q;
  logic [1:0]  table_read_emitter_q;
  logic [1:0]  table_capture_emitter_q;

  // Sample pipeline
  logic [3:0]  fraction_q;
  logic [3:0]  fraction_captured_q;
  logic        blank_q;
  logic        blank_captured_q;
  logic        blank_linear_q;
  logic        blank_thermal_q;
  logic [1:0]  emitter_q;
  logic [1:0]  emitter_captured_q;
  logic [1:0]  word_select_q;
  logic [1:0]  emitter_linear_q;
  logic [1:0]  emitter_thermal_q;
  logic [31:0] word;
  logic [19:0] slope_product;
  logic [16:0] code_linear;
  logic [16:0] code_linear_q;
  logic [16:0] code_rounded_q;

  // Thermal model
  logic [2:0]       state_clk;
  logic [3:0][15:0] correction;
  logic [18:0]      total_rounded;
  logic             code_clamp;
  logic [9:0]       code_next;

  // Slots
  // Sample reads of red, green and blue reach their macros at the edges where
  // the drive phase becomes 2, 0 and 1, so each is presented one phase ahead,
  // in drive phase 1, 2 and 0. The slots are a local one-hot register that
  // steps by itself and reloads from the drive phase, because a decode of the
  // drive phase would be merged in synthesis with the counter's own flops.
  assign sample_slot_next = (drive_phase == 2'd0) ? 3'b001 : {sample_slot_q[1:0], sample_slot_q[2]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_slot_q <= 3'b100;
    end else begin
      sample_slot_q <= sample_slot_next;
    end
  end

  // Table port queue
  // A head request waits at most one cycle, so two entries hold a write and
  // its prefetch even when they come on consecutive cycles. Emitter 3 has no
  // table, so such a request leaves the queue at once. The macro slot of the
  // head is registered from the queue's next state, so that the requests
  // before the falling-edge launch flops start from flops.
  assign new_request = tbl_wr | tbl_rd;
  assign head_send = head_valid_q & ((head_emitter_q == 2'd3) | (table_slot_q != 3'b000));

  always_comb begin
    head_valid_next = head_valid_q;
    tail_valid_next = tail_valid_q;
    if (head_send) begin
      head_valid_next = tail_valid_q | new_request;
      tail_valid_next = tail_valid_q & new_request;
    end else if (head_valid_q) begin
      tail_valid_next = tail_valid_q | new_request;
    end else begin
      head_valid_next = new_request;
    end
  end

  always_comb begin
    head_write_next = head_write_q;
    head_emitter_next = head_emitter_q;
    if (head_send && tail_valid_q) begin
      head_write_next = tail_write_q;
      head_emitter_next = tail_emitter_q;
    end else if (new_request && (head_send || !head_valid_q)) begin
      head_write_next = tbl_wr;
      head_emitter_next = tbl_emitter;
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_table_slot
    assign table_slot_next[e] = head_valid_next & (head_emitter_next == 2'(e)) & ~sample_slot_next[e];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid_q <= 1'b0;
      tail_valid_q <= 1'b0;
      table_slot_q <= '0;
      table_write_q <= '0;
    end else begin
      head_valid_q <= head_valid_next;
      tail_valid_q <= tail_valid_next;
      table_slot_q <= table_slot_next;
      table_write_q <= table_slot_next & {3{head_write_next}};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_write_q <= 1'b0;
      head_emitter_q <= '0;
      head_index_q <= '0;
      head_wdata_q <= '0;
      tail_write_q <= 1'b0;
      tail_emitter_q <= '0;
      tail_index_q <= '0;
      tail_wdata_q <= '0;
    end else begin
      head_write_q <= head_write_next;
      head_emitter_q <= head_emitter_next;
      if (head_send && tail_valid_q) begin
        head_index_q <= tail_index_q;
        head_wdata_q <= tail_wdata_q;
      end else if (new_request && (head_send || !head_valid_q)) begin
        head_index_q <= tbl_index;
        head_wdata_q <= tbl_wdata;
      end
      if (new_request && head_valid_q && (head_send ? tail_valid_q : !tail_valid_q)) begin
        tail_write_q <= tbl_wr;
        tail_emitter_q <= tbl_emitter;
        tail_index_q <= tbl_index;
        tail_wdata_q <= tbl_wdata;
      end
    end
  end

  // Macros
  for (genvar e = 0; e < 3; e++) begin : g_request
    assign req_men[e] = table_slot_q[e] | (sample_slot_q[e] & ~light_blank);
    assign req_wen[e] = table_write_q[e];
    assign req_addr[e] = table_slot_q[e] ? head_index_q : light[11:4];
  end

  sram_sp #(
    .WORDS     (256),
    .ADDR_BITS (8),
    .MACRO     ("lut")
  ) u_lut_r (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_men     (req_men[0]),
    .req_wen     (req_wen[0]),
    .req_addr    (req_addr[0]),
    .req_din     (head_wdata_q),
    .dout        (table_word[0]),
    .bist_en     (bist_en[0]),
    .bist_men    (bist_men[0]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[0])
  );

  sram_sp #(
    .WORDS     (256),
    .ADDR_BITS (8),
    .MACRO     ("lut")
  ) u_lut_g (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_men     (req_men[1]),
    .req_wen     (req_wen[1]),
    .req_addr    (req_addr[1]),
    .req_din     (head_wdata_q),
    .dout        (table_word[1]),
    .bist_en     (bist_en[1]),
    .bist_men    (bist_men[1]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[1])
  );

  sram_sp #(
    .WORDS     (256),
    .ADDR_BITS (8),
    .MACRO     ("lut")
  ) u_lut_b (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .req_men     (req_men[2]),
    .req_wen     (req_wen[2]),
    .req_addr    (req_addr[2]),
    .req_din     (head_wdata_q),
    .dout        (table_word[2]),
    .bist_en     (bist_en[2]),
    .bist_men    (bist_men[2]),
    .bist_wen    (bist_wen),
    .bist_addr   (bist_addr),
    .bist_din    (bist_din),
    .bist_check  (bist_check),
    .bist_expect (bist_expect),
    .bist_fail   (bist_fail[2])
  );

  // Table read return
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_read_q <= 1'b0;
      table_capture_q <= 1'b0;
      table_read_emitter_q <= '0;
      table_capture_emitter_q <= '0;
      tbl_rvalid <= 1'b0;
      tbl_rdata <= '0;
    end else begin
      table_read_q <= head_send & ~head_write_q;
      table_capture_q <= table_read_q;
      table_read_emitter_q <= head_emitter_q;
      table_capture_emitter_q <= table_read_emitter_q;
      tbl_rvalid <= table_capture_q;
      if (table_capture_q) begin
        case (table_capture_emitter_q)
          2'd0: tbl_rdata <= table_word[0];
          2'd1: tbl_rdata <= table_word[1];
          2'd2: tbl_rdata <= table_word[2];
          default: tbl_rdata <= '0;
        endcase
      end
    end
  end

  // Sample pipeline to the table word
  // The reset values continue the emitter rotation of a running pipeline.
  // Blue, which emitter 3 also selects, takes the top bit of the captured
  // emitter rather than a select flop of its own, because synthesis merges
  // such a flop into that bit.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fraction_q <= '0;
      fraction_captured_q <= '0;
      blank_q <= 1'b1;
      blank_captured_q <= 1'b1;
      emitter_q <= 2'd1;
      emitter_captured_q <= 2'd0;
      word_select_q <= 2'b01;
    end else begin
      fraction_q <= light[3:0];
      fraction_captured_q <= fraction_q;
      blank_q <= light_blank;
      blank_captured_q <= blank_q;
      emitter_q <= light_emitter;
      emitter_captured_q <= emitter_q;
      word_select_q <= {emitter_q == 2'd1, emitter_q == 2'd0};
    end
  end

  // Base and slope
  assign word = ({32{word_select_q[0]}} & table_word[0])
              | ({32{word_select_q[1]}} & table_word[1])
              | ({32{emitter_captured_q[1]}} & table_word[2]);

  assign slope_product = word[31:16] * fraction_captured_q;
  assign code_linear = word[15:0] + slope_product[19:4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_linear_q <= '0;
      blank_linear_q <= 1'b1;
      emitter_linear_q <= 2'd2;
    end else begin
      code_linear_q <= code_linear;
      blank_linear_q <= blank_captured_q;
      emitter_linear_q <= emitter_captured_q;
    end
  end

  // Thermal correction and state, one multiplier per time constant
  // The states of an emitter load only at the edge after its code, through
  // that emitter's own clock gate.
  for (genvar e = 0; e < 3; e++) begin : g_state_gate
    clock_gate u_state_gate (
      .clk     (clk),
      .enable  ((code_emitter == 2'(e)) | ~rst_n),
      .test_en (test_mode),
      .gclk    (state_clk[e])
    );
  end

  for (genvar j = 0; j < 4; j++) begin : g_tau
    if (j < THERMAL_TAUS) begin : g_used
      logic [31:0]      red_state_q;
      logic [31:0]      green_state_q;
      logic [31:0]      blue_state_q;
      logic [31:0]      state_next;
      logic [15:0]      state_high_q;
      logic [15:0]      coef_q;
      logic [31:0]      product;
      logic [15:0]      correction_q;
      logic [31:0]      state;
      logic [4:0]       shift;
      logic [31:0]      linear_state;
      logic [10:0]      subtrahend_q;
      logic [10:0]      level_difference;
      logic [31:0]      update_state_q;
      logic [4:0]       update_shift_q;
      logic [10:0]      difference_high_q;
      logic [21:0]      difference_low_q;
      logic [32:0]      difference;
      logic [32:0]      step;
      (* keep *) logic [16:0] sum_low;
      (* keep *) logic [15:0] sum_high;
      (* keep *) logic [15:0] sum_high_carried;

      // Correction
      // The multiplier runs from registers. Its state operand is the value the
      // update wrote one edge before, which is the state of the emitter now in
      // this stage, and its coefficient is picked one edge early.
      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          state_high_q <= '0;
          coef_q <= '0;
        end else begin
          state_high_q <= state_next[31:16];
          case (emitter_captured_q)
            2'd0: coef_q <= therm_coef[0][j];
            2'd1: coef_q <= therm_coef[1][j];
            default: coef_q <= therm_coef[2][j];
          endcase
        end
      end

      assign product = state_high_q * coef_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          correction_q <= '0;
        end else begin
          correction_q <= product[31:16];
        end
      end

      assign correction[j] = correction_q;

      // Update from the code that was sent
      // The difference (code << 22) - state is formed beside the round and
      // clamp, one edge early. Its low 22 bits depend on the state alone, and
      // the high 11 bits are the code less the state's high bits and borrow.
      // That subtrahend is registered a stage earlier still, from the state
      // of the emitter in the linear stage, which the update wrote one edge
      // before and which holds until the emitter's next code. The subtraction
      // runs on the unclamped level while the clamp is still being decided,
      // and the clamped and blanked codes take their own constant differences.
      // The update cycle then holds only the shift and the add, whose upper
      // half is formed for both carries. The keep attributes stop synthesis
      // from folding the halves back into one ripple chain.
      always_comb begin
        case (emitter_thermal_q)
          2'd0: begin
            state = red_state_q;
            shift = therm_shift[0][j];
          end
          2'd1: begin
            state = green_state_q;
            shift = therm_shift[1][j];
          end
          default: begin
            state = blue_state_q;
            shift = therm_shift[2][j];
          end
        endcase
      end

      always_comb begin
        case (emitter_linear_q)
          2'd0: linear_state = red_state_q;
          2'd1: linear_state = green_state_q;
          default: linear_state = blue_state_q;
        endcase
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          subtrahend_q <= '0;
        end else begin
          subtrahend_q <= {1'b0, linear_state[31:22]} + {10'd0, linear_state[21:0] != 22'd0};
        end
      end

      assign level_difference = {1'b0, total_rounded[15:6]} - subtrahend_q;

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          update_state_q <= '0;
          update_shift_q <= '0;
          difference_high_q <= '0;
          difference_low_q <= '0;
        end else begin
          update_state_q <= state;
          update_shift_q <= shift;
          if (blank_thermal_q) begin
            difference_high_q <= 11'd0 - subtrahend_q;
          end else if (code_clamp) begin
            difference_high_q <= 11'd1023 - subtrahend_q;
          end else begin
            difference_high_q <= level_difference;
          end
          difference_low_q <= 22'd0 - state[21:0];
        end
      end

      assign difference = {difference_high_q, difference_low_q};
      assign step = $signed(difference) >>> update_shift_q;
      assign sum_low = {1'b0, update_state_q[15:0]} + {1'b0, step[15:0]};
      assign sum_high = update_state_q[31:16] + step[31:16];
      assign sum_high_carried = update_state_q[31:16] + step[31:16] + 16'd1;
      assign state_next = {sum_low[16] ? sum_high_carried : sum_high, sum_low[15:0]};

      always_ff @(posedge state_clk[0] or negedge rst_n) begin
        if (!rst_n) begin
          red_state_q <= '0;
        end else begin
          red_state_q <= state_next;
        end
      end

      always_ff @(posedge state_clk[1] or negedge rst_n) begin
        if (!rst_n) begin
          green_state_q <= '0;
        end else begin
          green_state_q <= state_next;
        end
      end

      always_ff @(posedge state_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
          blue_state_q <= '0;
        end else begin
          blue_state_q <= state_next;
        end
      end
    end else begin : g_unused
      assign correction[j] = '0;
    end
  end

  // The rounding constant is added one stage early
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_rounded_q <= 17'd32;
      blank_thermal_q <= 1'b1;
      emitter_thermal_q <= 2'd1;
    end else begin
      code_rounded_q <= code_linear_q + 17'd32;
      blank_thermal_q <= blank_linear_q;
      emitter_thermal_q <= emitter_linear_q;
    end
  end

  // Round and clamp
  assign total_rounded = code_rounded_q + correction[0] + correction[1] + correction[2] + correction[3];
  assign code_clamp = total_rounded[18:16] != 3'd0;

  always_comb begin
    if (blank_thermal_q) begin
      code_next = '0;
    end else if (code_clamp) begin
      code_next = 10'd1023;
    end else begin
      code_next = total_rounded[15:6];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code <= '0;
      code_emitter <= 2'd0;
      code_laser_en <= 1'b0;
    end else begin
      code <= code_next;
      code_emitter <= emitter_thermal_q;
      code_laser_en <= ~blank_thermal_q;
    end
  end

endmodule
