// Single-port SRAM wrapper with its launch and capture registers.
// Every macro input is launched from a falling-edge flop, so the macro samples a
// request at the rising edge after the caller's request edge with half a cycle
// of hold. The launch flops have no asynchronous clear: the reset takes effect
// at a falling edge, so the macro inputs change only at those edges and never
// inside the window of the rising edge at which the macro samples them. Read
// data is caught in a rising-edge register at the macro pins one edge later,
// and the BIST comparison is made from that register.

module sram_sp #(
  parameter WORDS = 512,
  parameter ADDR_BITS = 9,
  parameter MACRO = "lb"
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  input  logic                 req_men,
  input  logic                 req_wen,
  input  logic [ADDR_BITS-1:0] req_addr,
  input  logic [31:0]          req_din,
  output logic [31:0]          dout,

  input  logic                 bist_en,
  input  logic                 bist_men,
  input  logic                 bist_wen,
  input  logic [ADDR_BITS-1:0] bist_addr,
  input  logic [31:0]          bist_din,
  input  logic                 bist_check,
  input  logic [31:0]          bist_expect,
  output logic                 bist_fail
);

  logic                 men_fall_q;
  logic                 wen_fall_q;
  logic                 ren_fall_q;
  logic [ADDR_BITS-1:0] addr_fall_q;
  logic [31:0]          din_fall_q;
  logic                 bist_en_fall_q;
  logic                 bist_men_fall_q;
  logic                 bist_wen_fall_q;
  logic                 bist_ren_fall_q;
  logic [ADDR_BITS-1:0] bist_addr_fall_q;
  logic [31:0]          bist_din_fall_q;
  logic                 check_fall_q;
  logic [31:0]          expect_fall_q;

  logic                 macro_men;
  logic                 macro_bist_men;
  logic [31:0]          macro_dout;
  logic                 read_at_edge;
  logic                 capture_q;
  logic                 check_q;
  logic [31:0]          expect_q;

  // Launch registers, reset synchronously
  always_ff @(negedge clk) begin
    if (!rst_n) begin
      men_fall_q <= 1'b0;
      wen_fall_q <= 1'b0;
      ren_fall_q <= 1'b0;
      addr_fall_q <= '0;
      din_fall_q <= '0;
      bist_en_fall_q <= 1'b0;
      bist_men_fall_q <= 1'b0;
      bist_wen_fall_q <= 1'b0;
      bist_ren_fall_q <= 1'b0;
      bist_addr_fall_q <= '0;
      bist_din_fall_q <= '0;
      check_fall_q <= 1'b0;
      expect_fall_q <= '0;
    end else begin
      men_fall_q <= req_men;
      wen_fall_q <= req_wen;
      ren_fall_q <= req_men & ~req_wen;
      addr_fall_q <= req_addr;
      din_fall_q <= req_din;
      bist_en_fall_q <= bist_en;
      bist_men_fall_q <= bist_men;
      bist_wen_fall_q <= bist_wen;
      bist_ren_fall_q <= bist_men & ~bist_wen;
      bist_addr_fall_q <= bist_addr;
      bist_din_fall_q <= bist_din;
      check_fall_q <= bist_check & bist_men & ~bist_wen;
      expect_fall_q <= bist_expect;
    end
  end

  // The enables are cut after the launch flops because those flops sit in the
  // scan chains and hold random values while shifting.
  assign macro_men = men_fall_q & ~scan_en;
  assign macro_bist_men = bist_men_fall_q & ~scan_en;

  // Macro
  if (WORDS == 256) begin : g_lut
    RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen_fall_q),
      .A_REN       (ren_fall_q),
      .A_ADDR      (addr_fall_q),
      .A_DIN       (din_fall_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_fall_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_fall_q),
      .A_BIST_REN  (bist_ren_fall_q),
      .A_BIST_ADDR (bist_addr_fall_q),
      .A_BIST_DIN  (bist_din_fall_q),
      .A_BIST_BM   ({32{1'b1}})
    );
  end else begin : g_lb
    RM_IHPSG13_1P_512x32_c2_bm_bist u_macro (
      .A_CLK       (clk),
      .A_MEN       (macro_men),
      .A_WEN       (wen_fall_q),
      .A_REN       (ren_fall_q),
      .A_ADDR      (addr_fall_q),
      .A_DIN       (din_fall_q),
      .A_DLY       (1'b1),
      .A_DOUT      (macro_dout),
      .A_BM        ({32{1'b1}}),
      .A_BIST_CLK  (clk),
      .A_BIST_EN   (bist_en_fall_q),
      .A_BIST_MEN  (macro_bist_men),
      .A_BIST_WEN  (bist_wen_fall_q),
      .A_BIST_REN  (bist_ren_fall_q),
      .A_BIST_ADDR (bist_addr_fall_q),
      .A_BIST_DIN  (bist_din_fall_q),
      .A_BIST_BM   ({32{1'b1}})
    );
  end

  // Capture
  assign read_at_edge = bist_en_fall_q ? (macro_bist_men & bist_ren_fall_q) : (macro_men & ren_fall_q);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_q <= 1'b0;
      check_q <= 1'b0;
      expect_q <= '0;
    end else begin
      capture_q <= read_at_edge;
      check_q <= check_fall_q & bist_en_fall_q & macro_bist_men;
      expect_q <= expect_fall_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dout <= '0;
    end else if (capture_q) begin
      dout <= macro_dout;
    end
  end

  // BIST compare
  // The compare reads the capture register one edge later rather than the
  // macro pins, because the macro's access time leaves no room for the XOR
  // tree before the capture edge. A fail therefore shows one cycle later.
  logic        check_late_q;
  logic [31:0] expect_late_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      check_late_q <= 1'b0;
      expect_late_q <= '0;
      bist_fail <= 1'b0;
    end else begin
      check_late_q <= check_q;
      expect_late_q <= expect_q;
      bist_fail <= check_late_q & (dout != expect_late_q);
    end
  end

endmodule
