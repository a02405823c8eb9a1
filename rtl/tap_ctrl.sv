// IEEE 1149.1 TAP controller with a 4-bit instruction register and the MBIST
// test data registers. One 32-bit shift stage serves every data register, with
// the length set by the instruction, and the update stages load on the falling
// edge of tck. tdo and its enable leave from falling-edge flops, so they change
// half a cycle after the state and are active only in Shift-IR and Shift-DR.

module tap_ctrl (
  input  logic        tck,
  input  logic        rst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  output logic        tdo_oe,
  output logic        mbist_run,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic [10:0] mbist_fail
);

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'd0,
    RUN_TEST_IDLE    = 4'd1,
    SELECT_DR_SCAN   = 4'd2,
    CAPTURE_DR       = 4'd3,
    SHIFT_DR         = 4'd4,
    EXIT1_DR         = 4'd5,
    PAUSE_DR         = 4'd6,
    EXIT2_DR         = 4'd7,
    UPDATE_DR        = 4'd8,
    SELECT_IR_SCAN   = 4'd9,
    CAPTURE_IR       = 4'd10,
    SHIFT_IR         = 4'd11,
    EXIT1_IR         = 4'd12,
    PAUSE_IR         = 4'd13,
    EXIT2_IR         = 4'd14,
    UPDATE_IR        = 4'd15
  } tap_state_t;

  localparam logic [3:0]  IR_IDCODE      = 4'b0001;
  localparam logic [3:0]  IR_BIST_CTRL   = 4'b0010;
  localparam logic [3:0]  IR_BIST_STATUS = 4'b0011;
  localparam logic [31:0] IDCODE_VALUE   = 32'h10B5C001;

  tap_state_t state_q;
  tap_state_t state_next;
  logic [3:0]  ir_shift_q;
  logic [3:0]  ir_q;
  logic [31:0] dr_shift_q;
  logic        run_q;
  logic        tdo_q;
  logic        tdo_oe_q;
  logic        busy_sync;
  logic        done_sync;
  logic [12:0] status_capture;

  // State machine
  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN:   state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN:   state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default:          state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // MBIST status from the core domain
  sync_bit u_busy_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  sync_bit u_done_sync (
    .clk   (tck),
    .rst_n (rst_n),
    .d     (mbist_done),
    .q     (done_sync)
  );

  // Each fail flag is sticky and changes only from 0 to 1 between two starts
  // (a start clears them all), so each crosses on its own synchronizer and a
  // capture shows every fault found so far, during a run and after a stop.
  logic [10:0] fail_sync;

  for (genvar i = 0; i < 11; i++) begin : g_fail_sync
    sync_bit u_fail_sync (
      .clk   (tck),
      .rst_n (rst_n),
      .d     (mbist_fail[i]),
      .q     (fail_sync[i])
    );
  end

  assign status_capture = {fail_sync, done_sync, busy_sync};

  // Instruction register
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_shift_q <= IR_IDCODE;
    end else if (state_q == CAPTURE_IR) begin
      ir_shift_q <= IR_IDCODE;
    end else if (state_q == SHIFT_IR) begin
      ir_shift_q <= {tdi, ir_shift_q[3:1]};
    end
  end

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == TEST_LOGIC_RESET) begin
      ir_q <= IR_IDCODE;
    end else if (state_q == UPDATE_IR) begin
      ir_q <= ir_shift_q;
    end
  end

  // Data register shift stage
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      dr_shift_q <= 32'd0;
    end else if (state_q == CAPTURE_DR) begin
      case (ir_q)
        IR_IDCODE:      dr_shift_q <= IDCODE_VALUE;
        IR_BIST_CTRL:   dr_shift_q <= {31'd0, run_q};
        IR_BIST_STATUS: dr_shift_q <= {19'd0, status_capture};
        default:        dr_shift_q <= 32'd0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (ir_q)
        IR_IDCODE:      dr_shift_q <= {tdi, dr_shift_q[31:1]};
        IR_BIST_STATUS: dr_shift_q <= {19'd0, tdi, dr_shift_q[12:1]};
        default:        dr_shift_q <= {31'd0, tdi};
      endcase
    end
  end

  // BIST_CTRL update stage
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      run_q <= 1'b0;
    end else if (state_q == TEST_LOGIC_RESET) begin
      run_q <= 1'b0;
    end else if (state_q == UPDATE_DR && ir_q == IR_BIST_CTRL) begin
      run_q <= dr_shift_q[0];
    end
  end

  assign mbist_run = run_q;

  // Test data out
  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
      tdo_oe_q <= 1'b0;
    end else begin
      tdo_q <= (state_q == SHIFT_IR) ? ir_shift_q[0] : dr_shift_q[0];
      tdo_oe_q <= (state_q == SHIFT_IR) || (state_q == SHIFT_DR);
    end
  end

  assign tdo = tdo_q;
  assign tdo_oe = tdo_oe_q;

endmodule
