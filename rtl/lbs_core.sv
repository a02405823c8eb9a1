// Core of the display controller: every unit between the pad ring's pins.
module lbs_core #(
  parameter int THERMAL_TAUS = 1
) (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        vid_pclk,
  input  logic [11:0] vid_data,
  input  logic        vid_hsync,
  input  logic        vid_vsync,
  input  logic        vid_de,
  input  logic [11:0] adc_data,
  input  logic        spi_sclk,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  input  logic        tck,
  input  logic        tms,
  input  logic        tdi,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic [14:0] drv_data,
  output logic        drv_clk,
  output logic        drv_laser_en,
  output logic        adc_clk,
  output logic        spi_miso,
  output logic        spi_miso_oe,
  output logic        irq,
  output logic        tdo,
  output logic        tdo_oe
);

  // clocks and resets
  logic vid_clk;
  logic rst_core_n;
  logic rst_vid_n;
  logic rst_vrd_n;
  logic rst_tck_n;
  logic video_in_reset;

  // register file
  logic        display_en;
  logic        track_en;
  logic        tables_loaded;
  logic        bidir;
  logic        video_reset;
  logic [31:0] freq_nom;
  logic [3:0]  dc_shift;
  logic [3:0]  lpf_shift;
  logic [4:0]  kp_shift;
  logic [4:0]  ki_shift;
  logic [11:0] lock_thresh;
  logic [7:0]  lock_count;
  logic [11:0] amp_floor;
  logic [31:0] lead_offset;
  logic [15:0] col_center;
  logic [15:0] col_gain;
  logic [10:0] pic_width;
  logic [9:0]  pic_height;
  logic [7:0]  row_off_fwd;
  logic [7:0]  row_off_bwd;
  logic [2:0][3:0][15:0] therm_coef;
  logic [2:0][3:0][4:0]  therm_shift;

  // table port
  logic        tbl_wr;
  logic        tbl_rd;
  logic [1:0]  tbl_emitter;
  logic [7:0]  tbl_index;
  logic [31:0] tbl_wdata;
  logic [31:0] tbl_rdata;
  logic        tbl_rvalid;

  // video FIFO
  logic        fifo_wr_valid;
  logic [25:0] fifo_wr_data;
  logic        fifo_wr_full;
  logic        fifo_rd_pop;
  logic        fifo_rd_valid;
  logic [25:0] fifo_rd_data;

  // line-buffer writer
  logic        lb_wr_en;
  logic [1:0]  lb_wr_slot;
  logic        lb_wr_odd;
  logic [8:0]  lb_wr_addr;
  logic [23:0] lb_wr_data;
  logic        frame_marker;
  logic        line_marker;
  logic        frame_ok;
  logic [10:0] write_line;
  logic [15:0] line_period;
  logic        period_valid;
  logic        evt_line_error;
  logic        evt_frame_error;
  logic        evt_pixels_dropped;
  logic        frame_received;
  logic        frame_lost;
  logic [10:0] video_lines;

  // estimator
  logic [31:0] acc;
  logic [31:0] freq;
  logic [11:0] amp;
  logic        amp_ok;
  logic        locked;
  logic        tracking;
  logic [15:0] phase_err;
  logic        evt_lock_lost;
  logic        evt_lock_acquired;
  logic        evt_amp_low;

  // mapper and line-buffer read
  logic [1:0]  drive_phase;
  logic        lb_rd_en;
  logic [1:0]  lb_rd_slot;
  logic [8:0]  lb_rd_addr_even;
  logic [8:0]  lb_rd_addr_odd;
  logic        lb_rd_swap;
  logic [5:0]  weight_col;
  logic [5:0]  weight_row;
  logic        sample_blank;
  logic        lag_valid;
  logic        evt_lag_lost;
  logic [23:0] pix00;
  logic [23:0] pix01;
  logic [23:0] pix10;
  logic [23:0] pix11;

  // interpolation and predistortion
  logic [11:0] light;
  logic [1:0]  light_emitter;
  logic        light_blank;
  logic [9:0]  code;
  logic [1:0]  code_emitter;
  logic        code_laser_en;

  // memory BIST
  logic        mbist_run;
  logic        mbist_busy;
  logic        mbist_done;
  logic [10:0] mbist_fail;
  logic        mbist_active;
  logic        evt_mbist_done;
  logic [7:0]  lb_bist_en;
  logic [7:0]  lb_bist_men;
  logic        lb_bist_wen;
  logic [8:0]  lb_bist_addr;
  logic [31:0] lb_bist_din;
  logic        lb_bist_check;
  logic [31:0] lb_bist_expect;
  logic [7:0]  lb_bist_fail;
  logic [2:0]  lut_bist_en;
  logic [2:0]  lut_bist_men;
  logic        lut_bist_wen;
  logic [7:0]  lut_bist_addr;
  logic [31:0] lut_bist_din;
  logic        lut_bist_check;
  logic [31:0] lut_bist_expect;
  logic [2:0]  lut_bist_fail;

  clk_rst u_clk_rst (
    .core_clk       (core_clk),
    .vid_pclk       (vid_pclk),
    .tck            (tck),
    .rst_n          (rst_n),
    .test_mode      (test_mode),
    .video_reset    (video_reset),
    .vid_clk        (vid_clk),
    .rst_core_n     (rst_core_n),
    .rst_vid_n      (rst_vid_n),
    .rst_vrd_n      (rst_vrd_n),
    .rst_tck_n      (rst_tck_n),
    .video_in_reset (video_in_reset)
  );

  // video domain
  vid_capture u_vid_capture (
    .vid_clk   (vid_clk),
    .rst_n     (rst_vid_n),
    .vid_data  (vid_data),
    .vid_hsync (vid_hsync),
    .vid_vsync (vid_vsync),
    .vid_de    (vid_de),
    .wr_full   (fifo_wr_full),
    .wr_valid  (fifo_wr_valid),
    .wr_data   (fifo_wr_data)
  );

  vid_fifo u_vid_fifo (
    .wclk     (vid_clk),
    .wrst_n   (rst_vid_n),
    .wr_valid (fifo_wr_valid),
    .wr_data  (fifo_wr_data),
    .wr_full  (fifo_wr_full),
    .rclk     (core_clk),
    .rrst_n   (rst_vrd_n),
    .rd_pop   (fifo_rd_pop),
    .rd_valid (fifo_rd_valid),
    .rd_data  (fifo_rd_data)
  );

  lb_writer u_lb_writer (
    .clk                (core_clk),
    .rst_n              (rst_vrd_n),
    .rd_valid           (fifo_rd_valid),
    .rd_data            (fifo_rd_data),
    .rd_pop             (fifo_rd_pop),
    .pic_width          (pic_width),
    .pic_height         (pic_height),
    .drive_phase        (drive_phase),
    .mbist_active       (mbist_active),
    .wr_en              (lb_wr_en),
    .wr_slot            (lb_wr_slot),
    .wr_odd             (lb_wr_odd),
    .wr_addr            (lb_wr_addr),
    .wr_data            (lb_wr_data),
    .frame_marker       (frame_marker),
    .line_marker        (line_marker),
    .frame_ok           (frame_ok),
    .write_line         (write_line),
    .line_period        (line_period),
    .period_valid       (period_valid),
    .evt_line_error     (evt_line_error),
    .evt_frame_error    (evt_frame_error),
    .evt_pixels_dropped (evt_pixels_dropped),
    .frame_received     (frame_received),
    .frame_lost         (frame_lost),
    .video_lines        (video_lines)
  );

  line_buffer u_line_buffer (
    .clk          (core_clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .wr_en        (lb_wr_en),
    .wr_slot      (lb_wr_slot),
    .wr_odd       (lb_wr_odd),
    .wr_addr      (lb_wr_addr),
    .wr_data      (lb_wr_data),
    .rd_en        (lb_rd_en),
    .rd_slot      (lb_rd_slot),
    .rd_addr_even (lb_rd_addr_even),
    .rd_addr_odd  (lb_rd_addr_odd),
    .rd_swap      (lb_rd_swap),
    .pix00        (pix00),
    .pix01        (pix01),
    .pix10        (pix10),
    .pix11        (pix11),
    .bist_en      (lb_bist_en),
    .bist_men     (lb_bist_men),
    .bist_wen     (lb_bist_wen),
    .bist_addr    (lb_bist_addr),
    .bist_din     (lb_bist_din),
    .bist_check   (lb_bist_check),
    .bist_expect  (lb_bist_expect),
    .bist_fail    (lb_bist_fail)
  );

  // mirror and scan path
  mirror_est u_mirror_est (
    .clk               (core_clk),
    .rst_n             (rst_core_n),
    .test_mode         (test_mode),
    .adc_data          (adc_data),
    .track_en          (track_en),
    .freq_nom          (freq_nom),
    .dc_shift          (dc_shift),
    .lpf_shift         (lpf_shift),
    .kp_shift          (kp_shift),
    .ki_shift          (ki_shift),
    .lock_thresh       (lock_thresh),
    .lock_count        (lock_count),
    .amp_floor         (amp_floor),
    .drive_phase       (drive_phase),
    .adc_clk           (adc_clk),
    .acc               (acc),
    .freq              (freq),
    .amp               (amp),
    .amp_ok            (amp_ok),
    .locked            (locked),
    .tracking          (tracking),
    .phase_err         (phase_err),
    .evt_lock_lost     (evt_lock_lost),
    .evt_lock_acquired (evt_lock_acquired),
    .evt_amp_low       (evt_amp_low)
  );

  scan_mapper u_scan_mapper (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .acc             (acc),
    .freq            (freq),
    .amp             (amp),
    .amp_ok          (amp_ok),
    .locked          (locked),
    .tracking        (tracking),
    .lead_offset     (lead_offset),
    .col_center      (col_center),
    .col_gain        (col_gain),
    .row_off_fwd     (row_off_fwd),
    .row_off_bwd     (row_off_bwd),
    .pic_width       (pic_width),
    .pic_height      (pic_height),
    .bidir           (bidir),
    .display_en      (display_en),
    .tables_loaded   (tables_loaded),
    .mbist_active    (mbist_active),
    .video_in_reset  (video_in_reset),
    .frame_marker    (frame_marker),
    .line_marker     (line_marker),
    .frame_ok        (frame_ok),
    .write_line      (write_line),
    .line_period     (line_period),
    .period_valid    (period_valid),
    .evt_line_error  (evt_line_error),
    .evt_frame_error (evt_frame_error),
    .drive_phase     (drive_phase),
    .rd_en           (lb_rd_en),
    .rd_slot         (lb_rd_slot),
    .rd_addr_even    (lb_rd_addr_even),
    .rd_addr_odd     (lb_rd_addr_odd),
    .rd_swap         (lb_rd_swap),
    .wc              (weight_col),
    .wv              (weight_row),
    .blank           (sample_blank),
    .lag_valid       (lag_valid),
    .evt_lag_lost    (evt_lag_lost)
  );

  interp u_interp (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .drive_phase   (drive_phase),
    .pix00         (pix00),
    .pix01         (pix01),
    .pix10         (pix10),
    .pix11         (pix11),
    .wc            (weight_col),
    .wv            (weight_row),
    .blank         (sample_blank),
    .light         (light),
    .light_emitter (light_emitter),
    .light_blank   (light_blank)
  );

  predist #(
    .THERMAL_TAUS (THERMAL_TAUS)
  ) u_predist (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .light         (light),
    .light_emitter (light_emitter),
    .light_blank   (light_blank),
    .drive_phase   (drive_phase),
    .therm_coef    (therm_coef),
    .therm_shift   (therm_shift),
    .tbl_wr        (tbl_wr),
    .tbl_rd        (tbl_rd),
    .tbl_emitter   (tbl_emitter),
    .tbl_index     (tbl_index),
    .tbl_wdata     (tbl_wdata),
    .tbl_rdata     (tbl_rdata),
    .tbl_rvalid    (tbl_rvalid),
    .bist_en       (lut_bist_en),
    .bist_men      (lut_bist_men),
    .bist_wen      (lut_bist_wen),
    .bist_addr     (lut_bist_addr),
    .bist_din      (lut_bist_din),
    .bist_check    (lut_bist_check),
    .bist_expect   (lut_bist_expect),
    .bist_fail     (lut_bist_fail),
    .code          (code),
    .code_emitter  (code_emitter),
    .code_laser_en (code_laser_en)
  );

  drive_out u_drive_out (
    .clk           (core_clk),
    .rst_n         (rst_core_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .code          (code),
    .code_emitter  (code_emitter),
    .code_laser_en (code_laser_en),
    .drv_data      (drv_data),
    .drv_clk       (drv_clk),
    .drv_laser_en  (drv_laser_en)
  );

  // control and test
  spi_regs #(
    .THERMAL_TAUS (THERMAL_TAUS)
  ) u_spi_regs (
    .clk                (core_clk),
    .rst_n              (rst_core_n),
    .test_mode          (test_mode),
    .spi_sclk           (spi_sclk),
    .spi_cs_n           (spi_cs_n),
    .spi_mosi           (spi_mosi),
    .spi_miso           (spi_miso),
    .spi_miso_oe        (spi_miso_oe),
    .display_en         (display_en),
    .track_en           (track_en),
    .tables_loaded      (tables_loaded),
    .bidir              (bidir),
    .video_reset        (video_reset),
    .freq_nom           (freq_nom),
    .dc_shift           (dc_shift),
    .lpf_shift          (lpf_shift),
    .kp_shift           (kp_shift),
    .ki_shift           (ki_shift),
    .lock_thresh        (lock_thresh),
    .lock_count         (lock_count),
    .amp_floor          (amp_floor),
    .lead_offset        (lead_offset),
    .col_center         (col_center),
    .col_gain           (col_gain),
    .pic_width          (pic_width),
    .pic_height         (pic_height),
    .row_off_fwd        (row_off_fwd),
    .row_off_bwd        (row_off_bwd),
    .therm_coef         (therm_coef),
    .therm_shift        (therm_shift),
    .locked             (locked),
    .amp_ok             (amp_ok),
    .lag_valid          (lag_valid),
    .video_in_reset     (video_in_reset),
    .mbist_busy         (mbist_busy),
    .tracking           (tracking),
    .amp                (amp),
    .freq               (freq),
    .line_period        (line_period),
    .video_lines        (video_lines),
    .phase_err          (phase_err),
    .evt_lock_lost      (evt_lock_lost),
    .evt_amp_low        (evt_amp_low),
    .evt_lag_lost       (evt_lag_lost),
    .evt_line_error     (evt_line_error),
    .evt_frame_error    (evt_frame_error),
    .evt_pixels_dropped (evt_pixels_dropped),
    .evt_mbist_done     (evt_mbist_done),
    .evt_lock_acquired  (evt_lock_acquired),
    .frame_received     (frame_received),
    .frame_lost         (frame_lost),
    .mbist_active       (mbist_active),
    .tbl_wr             (tbl_wr),
    .tbl_rd             (tbl_rd),
    .tbl_emitter        (tbl_emitter),
    .tbl_index          (tbl_index),
    .tbl_wdata          (tbl_wdata),
    .tbl_rdata          (tbl_rdata),
    .tbl_rvalid         (tbl_rvalid),
    .irq                (irq)
  );

  tap_ctrl u_tap_ctrl (
    .tck         (tck),
    .rst_n       (rst_tck_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .tdo_oe      (tdo_oe),
    .mbist_run   (mbist_run),
    .mbist_busy  (mbist_busy),
    .mbist_done  (mbist_done),
    .mbist_fail  (mbist_fail)
  );

  mbist u_mbist (
    .clk             (core_clk),
    .rst_n           (rst_core_n),
    .mbist_run       (mbist_run),
    .lb_bist_en      (lb_bist_en),
    .lb_bist_men     (lb_bist_men),
    .lb_bist_wen     (lb_bist_wen),
    .lb_bist_addr    (lb_bist_addr),
    .lb_bist_din     (lb_bist_din),
    .lb_bist_check   (lb_bist_check),
    .lb_bist_expect  (lb_bist_expect),
    .lb_bist_fail    (lb_bist_fail),
    .lut_bist_en     (lut_bist_en),
    .lut_bist_men    (lut_bist_men),
    .lut_bist_wen    (lut_bist_wen),
    .lut_bist_addr   (lut_bist_addr),
    .lut_bist_din    (lut_bist_din),
    .lut_bist_check  (lut_bist_check),
    .lut_bist_expect (lut_bist_expect),
    .lut_bist_fail   (lut_bist_fail),
    .mbist_busy      (mbist_busy),
    .mbist_done      (mbist_done),
    .mbist_fail      (mbist_fail),
    .mbist_active    (mbist_active),
    .evt_mbist_done  (evt_mbist_done)
  );

endmodule
