// Eleven macros behind launch flops without a live clear, in the chip's port frame
module lbs_chip (core_clk, rst_n, test_mode, scan_en, dout);
  input core_clk;
  input rst_n;
  input test_mode;
  input scan_en;
  output dout;

  wire core_clk_in;
  wire core_clk_n;
  wire rst_n_in;
  wire test_mode_in;
  wire scan_en_in;
  wire tie_high;
  wire tie_low;
  wire core_run;
  wire rst_core_n;
  wire rst_core_n_buffered;
  wire request_q;
  wire request_next;
  wire din_buffered;
  wire bist_men_off;
  wire dout_q;
  wire hold_q;
  wire [31:0] dout_e0;
  wire \u_core.u_line_buffer.u_ram_e0.macro_men ;
  wire \u_core.u_line_buffer.u_ram_e0.men_fall_q ;
  wire \u_core.u_line_buffer.u_ram_e0.wen_fall_q ;
  wire \u_core.u_line_buffer.u_ram_e0.ren_fall_q ;
  wire [1:0] \u_core.u_line_buffer.u_ram_e0.addr_fall_q ;
  wire [1:0] \u_core.u_line_buffer.u_ram_e0.din_fall_q ;
  wire \u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ;
  wire \u_core.u_line_buffer.u_ram_e0.bist_men_fall_q ;

  // Pads
  sg13g2_IOPadIn u_pad_core_clk (.pad(core_clk), .p2c(core_clk_in));
  sg13g2_IOPadIn u_pad_rst_n (.pad(rst_n), .p2c(rst_n_in));
  sg13g2_IOPadIn u_pad_test_mode (.pad(test_mode), .p2c(test_mode_in));
  sg13g2_IOPadIn u_pad_scan_en (.pad(scan_en), .p2c(scan_en_in));
  sg13g2_IOPadOut4mA u_pad_dout (.pad(dout), .c2p(dout_q));
  sg13g2_IOPadVdd u_pad_vdd_s ();
  sg13g2_Corner IO_CORNER_SOUTH_WEST ();
  bondpad_70x70 IO_BOND_u_pad_rst_n (.pad(rst_n));
  sg13g2_tiehi u_tie_high (.L_HI(tie_high));
  sg13g2_tielo u_tie_low (.L_LO(tie_low));

  // Core reset
  sg13g2_dfrbpq_1 \u_core.u_clk_rst.u_core_sync.q_reg  (.CLK(core_clk_in), .D(tie_high), .RESET_B(rst_n_in), .Q(core_run));
  sg13g2_mux2_1 _100_ (.A0(core_run), .A1(rst_n_in), .S(test_mode_in), .X(rst_core_n));
  sg13g2_buf_4 _101_ (.A(rst_core_n), .X(rst_core_n_buffered));

  // A request register with an asynchronous clear feeds the launch flops
  sg13g2_inv_1 _102_ (.A(request_q), .Y(request_next));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.request_q$_DFF_PN0_  (.CLK(core_clk_in), .D(request_next), .RESET_B(rst_core_n_buffered), .Q(request_q));

  // Launch flops at the falling edge, reset synchronously
  sg13g2_inv_2 _103_ (.A(core_clk_in), .Y(core_clk_n));
  sg13g2_sdfrbpq_1 \u_core.u_line_buffer.u_ram_e0.men_fall_q$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_q), .RESET_B(tie_high), .SCD(hold_q), .SCE(scan_en_in), .Q(\u_core.u_line_buffer.u_ram_e0.men_fall_q ));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.wen_fall_q$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_q), .RESET_B(tie_high), .Q(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.ren_fall_q$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_next), .RESET_B(1'b1), .Q(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.addr_fall_q[0]$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_q), .RESET_B(tie_high), .Q(\u_core.u_line_buffer.u_ram_e0.addr_fall_q [0]));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.addr_fall_q[1]$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_next), .RESET_B(tie_high), .Q(\u_core.u_line_buffer.u_ram_e0.addr_fall_q [1]));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.din_fall_q[0]$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_q), .RESET_B(tie_high), .Q(\u_core.u_line_buffer.u_ram_e0.din_fall_q [0]));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.din_fall_q[1]$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_next), .RESET_B(tie_high), .Q(\u_core.u_line_buffer.u_ram_e0.din_fall_q [1]));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.bist_en_fall_q$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_q), .RESET_B(tie_high), .Q(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ));
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.bist_men_fall_q$_SDFF_NN0_  (.CLK(core_clk_n), .D(request_q), .RESET_B(tie_high), .Q(\u_core.u_line_buffer.u_ram_e0.bist_men_fall_q ));

  // Macro inputs
  sg13g2_nor2b_1 _104_ (.A(scan_en_in), .B_N(\u_core.u_line_buffer.u_ram_e0.men_fall_q ), .Y(\u_core.u_line_buffer.u_ram_e0.macro_men ));
  sg13g2_buf_2 _105_ (.A(\u_core.u_line_buffer.u_ram_e0.din_fall_q [1]), .X(din_buffered));
  sg13g2_and2_1 _106_ (.A(\u_core.u_line_buffer.u_ram_e0.bist_men_fall_q ), .B(tie_low), .X(bist_men_off));
  sg13g2_antennanp ANTENNA_1 (.A(din_buffered));

  // Capture and hold registers with an asynchronous clear
  sg13g2_dfrbpq_1 \u_core.u_line_buffer.u_ram_e0.dout[0]$_DFFE_PN0P_  (.CLK(core_clk_in), .D(dout_e0[0]), .RESET_B(rst_core_n_buffered), .Q(dout_q));
  sg13g2_dllrq_1 \u_core.lockup_latch  (.D(dout_q), .GATE_N(core_clk_in), .RESET_B(rst_core_n_buffered), .Q(hold_q));

  // Physical cells
  sg13g2_fill_1 FILLER_0_0 ();
  sg13g2_decap_4 FILLER_0_1 ();

  // Macros
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_line_buffer.u_ram_e0.g_lb.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({7'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(dout_e0),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_line_buffer.u_ram_e1.g_lb.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({7'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_line_buffer.u_ram_e2.g_lb.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({7'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_line_buffer.u_ram_e3.g_lb.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({7'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_line_buffer.u_ram_o0.g_lb.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({7'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_line_buffer.u_ram_o1.g_lb.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({7'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_line_buffer.u_ram_o2.g_lb.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({7'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_512x32_c2_bm_bist \u_core.u_line_buffer.u_ram_o3.g_lb.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({7'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(9'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_predist.u_lut_r.g_lut.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({6'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_predist.u_lut_g.g_lut.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({6'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
  RM_IHPSG13_1P_256x32_c2_bm_bist \u_core.u_predist.u_lut_b.g_lut.u_macro  (
    .A_CLK(core_clk_in),
    .A_MEN(\u_core.u_line_buffer.u_ram_e0.macro_men ),
    .A_WEN(\u_core.u_line_buffer.u_ram_e0.wen_fall_q ),
    .A_REN(\u_core.u_line_buffer.u_ram_e0.ren_fall_q ),
    .A_ADDR({6'b0, \u_core.u_line_buffer.u_ram_e0.addr_fall_q }),
    .A_DIN({30'b0, din_buffered, \u_core.u_line_buffer.u_ram_e0.din_fall_q [0]}),
    .A_DLY(tie_high),
    .A_DOUT(),
    .A_BM(32'hffffffff),
    .A_BIST_CLK(core_clk_in),
    .A_BIST_EN(\u_core.u_line_buffer.u_ram_e0.bist_en_fall_q ),
    .A_BIST_MEN(bist_men_off),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(tie_low),
    .A_BIST_ADDR(8'b0),
    .A_BIST_DIN(32'b0),
    .A_BIST_BM(32'hffffffff)
  );
endmodule
