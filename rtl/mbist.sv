// Memory BIST controller for the eight line-buffer macros and the three table
// macros. A rising run bit from the TAP starts one March C- engine on the
// line buffers (e0..e3, o0..o3, one at a time) and another on the tables (r, g,
// b), which steps along with the first three line-buffer macros, so at most one
// macro of each group is active in a cycle. Fail flags are sticky until the
// next start, and clearing the run bit stops the test at the next access.

module mbist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        mbist_run,
  output logic [7:0]  lb_bist_en,
  output logic [7:0]  lb_bist_men,
  output logic        lb_bist_wen,
  output logic [8:0]  lb_bist_addr,
  output logic [31:0] lb_bist_din,
  output logic        lb_bist_check,
  output logic [31:0] lb_bist_expect,
  input  logic [7:0]  lb_bist_fail,
  output logic [2:0]  lut_bist_en,
  output logic [2:0]  lut_bist_men,
  output logic        lut_bist_wen,
  output logic [7:0]  lut_bist_addr,
  output logic [31:0] lut_bist_din,
  output logic        lut_bist_check,
  output logic [31:0] lut_bist_expect,
  input  logic [2:0]  lut_bist_fail,
  output logic        mbist_busy,
  output logic        mbist_done,
  output logic [10:0] mbist_fail,
  output logic        mbist_active,
  output logic        evt_mbist_done
);

  typedef enum logic [1:0] {
    RUN_IDLE  = 2'd0,
    RUN_LEAD  = 2'd1,
    RUN_START = 2'd2,
    RUN_WAIT  = 2'd3
  } run_state_t;

  localparam logic [2:0] LB_LAST = 3'd7;
  localparam logic [2:0] LUT_COUNT = 3'd3;
  localparam logic [2:0] LEAD_LAST = 3'd4;

  run_state_t state_q;
  logic       run_sync;
  logic       run_prev_q;
  logic       active_q;
  logic       done_q;
  logic       event_q;
  logic [10:0] fail_q;
  logic [2:0] macro_q;
  logic [2:0] lead_q;
  logic       abort;
  logic       start_lb;
  logic       start_lut;
  logic       lb_idle;
  logic       lut_idle;

  sync_bit u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (mbist_run),
    .q     (run_sync)
  );

  assign abort = ~run_sync;
  assign start_lb = (state_q == RUN_START);
  assign start_lut = (state_q == RUN_START) && (macro_q < LUT_COUNT);

  // Run sequence
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= RUN_IDLE;
      run_prev_q <= 1'b0;
      active_q <= 1'b0;
      done_q <= 1'b0;
      event_q <= 1'b0;
      macro_q <= 3'd0;
      lead_q <= 3'd0;
    end else begin
      run_prev_q <= run_sync;
      event_q <= 1'b0;

      case (state_q)
        RUN_IDLE: begin
          if (run_sync && !run_prev_q) begin
            state_q <= RUN_LEAD;
            active_q <= 1'b1;
            done_q <= 1'b0;
            macro_q <= 3'd0;
            lead_q <= 3'd0;
          end
        end

        // Five cycles before any BIST_EN change, so that every table read of
        // a sample that passed its lag check before the start is made with
        // BIST_EN low: the last of them comes up to seven edges after
        // active_q rises, and table r's BIST_EN reaches its macro at the
        // ninth.
        RUN_LEAD: begin
          lead_q <= lead_q + 3'd1;
          if (abort) begin
            state_q <= RUN_IDLE;
            active_q <= 1'b0;
          end else if (lead_q == LEAD_LAST) begin
            state_q <= RUN_START;
          end
        end

        RUN_START: begin
          state_q <= RUN_WAIT;
        end

        default: begin
          if (lb_idle && lut_idle) begin
            if (abort) begin
              state_q <= RUN_IDLE;
              active_q <= 1'b0;
            end else if (macro_q == LB_LAST) begin
              state_q <= RUN_IDLE;
              active_q <= 1'b0;
              done_q <= 1'b1;
              event_q <= 1'b1;
            end else begin
              state_q <= RUN_START;
              macro_q <= macro_q + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // Sticky fail flags: e0..e3, o0..o3, r, g, b
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= 11'd0;
    end else if (state_q == RUN_IDLE && run_sync && !run_prev_q) begin
      fail_q <= 11'd0;
    end else if (active_q) begin
      fail_q <= fail_q | {lut_bist_fail, lb_bist_fail};
    end
  end

  // Engines
  mbist_march #(
    .ADDR_BITS   (9),
    .MACROS      (8),
    .SELECT_BITS (3)
  ) u_lb_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start_lb),
    .abort       (abort),
    .select      (macro_q),
    .idle        (lb_idle),
    .bist_en     (lb_bist_en),
    .bist_men    (lb_bist_men),
    .bist_wen    (lb_bist_wen),
    .bist_addr   (lb_bist_addr),
    .bist_din    (lb_bist_din),
    .bist_check  (lb_bist_check),
    .bist_expect (lb_bist_expect)
  );

  mbist_march #(
    .ADDR_BITS   (8),
    .MACROS      (3),
    .SELECT_BITS (2)
  ) u_lut_march (
    .clk         (clk),
    .rst_n       (rst_n),
    .start       (start_lut),
    .abort       (abort),
    .select      (macro_q[1:0]),
    .idle        (lut_idle),
    .bist_en     (lut_bist_en),
    .bist_men    (lut_bist_men),
    .bist_wen    (lut_bist_wen),
    .bist_addr   (lut_bist_addr),
    .bist_din    (lut_bist_din),
    .bist_check  (lut_bist_check),
    .bist_expect (lut_bist_expect)
  );

  assign mbist_busy = active_q;
  assign mbist_active = active_q;
  assign mbist_done = done_q;
  assign mbist_fail = fail_q;
  assign evt_mbist_done = event_q;

endmodule
