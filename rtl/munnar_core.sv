// Measurement core with the register ring, reset synchronizer and strap samplers
module munnar_core #(
  parameter int CORDIC_ITERATIONS = 18
) (
  input  logic       clk,
  input  logic       rst_n,

  // host
  input  logic       spi_sck,
  input  logic       spi_cs_n,
  input  logic       spi_mosi,
  output logic       spi_miso,
  input  logic [2:0] strap,

  // PHY
  input  logic [7:0] phy_rx_data0,
  input  logic [7:0] phy_rx_data1,
  input  logic [1:0] phy_rx_valid,
  input  logic [1:0] phy_rx_sync_err,
  output logic       phy_en,
  output logic [1:0] phy_lane_en,
  output logic [2:0] phy_term_en,
  output logic [5:0] phy_settle,

  // projector, camera and status
  output logic       proj_step,
  output logic [1:0] proj_freq,
  output logic [1:0] proj_phase,
  output logic       cam_trig,
  output logic       stat_ready,
  output logic       stat_error,

  // test
  input  logic       test_mode,
  input  logic       scan_en,
  input  logic [3:0] scan_in,
  output logic [3:0] scan_out
);

  // Resets and ring clock
  logic core_rst_n;
  logic ring_clk;

  reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (core_rst_n)
  );

  clock_mux u_ring_clock_mux (
    .clk0    (spi_sck),
    .clk1    (clk),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  // Straps, sampled once after reset
  logic [2:0] strap_sync;
  logic [1:0] strap_wait;
  logic [1:0] vc;
  logic       lane_swap;

  for (genvar i = 0; i < 3; i++) begin : g_strap
    sync_2ff u_sync (
      .clk   (clk),
      .rst_n (core_rst_n),
      .d     (strap[i]),
      .q     (strap_sync[i])
    );
  end

  // The synchronizers show a strap sampled after reset from the second cycle on, so the
  // value is taken in the third.
  always_ff @(posedge clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      strap_wait <= '0;
      vc         <= '0;
      lane_swap  <= 1'b0;
    end else if (strap_wait != 2'd3) begin
      strap_wait <= strap_wait + 2'd1;
      if (strap_wait == 2'd2) begin
        vc        <= strap_sync[1:0];
        lane_swap <= strap_sync[2];
      end
    end
  end

  // Register ring
  logic [127:0] snapshot;
  logic [159:0] ring_fields;
  logic         ring_armed;

  spi_ring u_ring (
    .sck         (ring_clk),
    .rst_n       (rst_n),
    .cs_n        (spi_cs_n),
    .mosi        (spi_mosi),
    .test_mode   (test_mode),
    .armed       (ring_armed),
    .miso        (spi_miso),
    .snapshot    (snapshot),
    .ring_fields (ring_fields)
  );

  // Register bank
  logic        soft_rst;
  logic        cfg_phy_en;
  logic [1:0]  cfg_lane_en;
  logic [2:0]  cfg_term_en;
  logic [5:0]  cfg_settle;
  logic [9:0]  cfg_roi_col;
  logic [9:0]  cfg_roi_row;
  logic [9:0]  cfg_frame_lines;
  logic [7:0]  cfg_mod_thr;
  logic [15:0] cfg_resid_thr;
  logic        cmd_start;
  logic        cmd_clear;

  logic        cal_req;
  logic        cal_we;
  logic [7:0]  cal_addr;
  logic [31:0] cal_wdata;
  logic        cal_done;
  logic [31:0] cal_rdata;
  logic        cal_free;
  logic        map_req;
  logic [11:0] map_addr;
  logic        map_done;
  logic [31:0] map_rdata;
  logic        map_free;

  logic        status_ready;
  logic        status_error;
  logic [3:0]  stat_abort_cause;
  logic [3:0]  frame_count;
  logic        measuring;
  logic        start_dropped_pulse;
  logic        ecc_corrected_pulse;
  logic        ignored_packet_pulse;
  logic        crc_error_pulse;
  logic        result_buf;
  logic [5:0]  rows_measured;
  logic [15:0] mean_gap;
  logic [15:0] mean_flush;
  logic        pass_busy;
  logic        fit_busy;

  reg_bank u_regs (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .test_mode            (test_mode),
    .cs_n                 (spi_cs_n),
    .ring_fields          (ring_fields),
    .snapshot             (snapshot),
    .ring_armed           (ring_armed),
    .soft_rst             (soft_rst),
    .cfg_phy_en           (cfg_phy_en),
    .cfg_lane_en          (cfg_lane_en),
    .cfg_term_en          (cfg_term_en),
    .cfg_settle           (cfg_settle),
    .cfg_roi_col          (cfg_roi_col),
    .cfg_roi_row          (cfg_roi_row),
    .cfg_frame_lines      (cfg_frame_lines),
    .cfg_mod_thr          (cfg_mod_thr),
    .cfg_resid_thr        (cfg_resid_thr),
    .cmd_start            (cmd_start),
    .cmd_clear            (cmd_clear),
    .cal_req              (cal_req),
    .cal_we               (cal_we),
    .cal_addr             (cal_addr),
    .cal_wdata            (cal_wdata),
    .cal_done             (cal_done),
    .cal_rdata            (cal_rdata),
    .cal_free             (cal_free),
    .map_req              (map_req),
    .map_addr             (map_addr),
    .map_done             (map_done),
    .map_rdata            (map_rdata),
    .map_free             (map_free),
    .stat_ready           (status_ready),
    .stat_error           (status_error),
    .stat_abort_cause     (stat_abort_cause),
    .measuring            (measuring),
    .pass_active          (pass_busy | fit_busy),
    .frame_count          (frame_count),
    .start_dropped_pulse  (start_dropped_pulse),
    .ecc_corrected_pulse  (ecc_corrected_pulse),
    .ignored_packet_pulse (ignored_packet_pulse),
    .crc_error_pulse      (crc_error_pulse),
    .result_buf           (result_buf),
    .rows_measured        (rows_measured),
    .mean_gap             (mean_gap),
    .mean_flush           (mean_flush),
    .vc                   (vc),
    .lane_swap            (lane_swap)
  );

  // PHY interface
  logic [7:0] rx_data0;
  logic [7:0] rx_data1;
  logic [1:0] rx_valid;
  logic [1:0] rx_sync_err;

  csi_phy_if u_phy_if (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .soft_rst        (soft_rst),
    .phy_rx_data0    (phy_rx_data0),
    .phy_rx_data1    (phy_rx_data1),
    .phy_rx_valid    (phy_rx_valid),
    .phy_rx_sync_err (phy_rx_sync_err),
    .rx_data0        (rx_data0),
    .rx_data1        (rx_data1),
    .rx_valid        (rx_valid),
    .rx_sync_err     (rx_sync_err),
    .cfg_phy_en      (cfg_phy_en),
    .cfg_lane_en     (cfg_lane_en),
    .cfg_term_en     (cfg_term_en),
    .cfg_settle      (cfg_settle),
    .phy_en          (phy_en),
    .phy_lane_en     (phy_lane_en),
    .phy_term_en     (phy_term_en),
    .phy_settle      (phy_settle)
  );

  // Packet unit
  logic       meas_start;
  logic       meas_active;
  logic [9:0] run_roi_col;
  logic [9:0] run_roi_row;
  logic [9:0] run_frame_lines;
  logic       pix_valid;
  logic [9:0] pix_data;
  logic [6:0] pix_col;
  logic [4:0] pix_row;
  logic       frame_start;
  logic       frame_complete;
  logic       frame_end;
  logic       abort;
  logic [3:0] abort_cause;

  csi_rx u_rx (
    .clk                  (clk),
    .rst_n                (core_rst_n),
    .soft_rst             (soft_rst),
    .test_mode            (test_mode),
    .rx_data0             (rx_data0),
    .rx_data1             (rx_data1),
    .rx_valid             (rx_valid),
    .rx_sync_err          (rx_sync_err),
    .lane_swap            (lane_swap),
    .vc_sel               (vc),
    .meas_start           (meas_start),
    .meas_active          (meas_active),
    .roi_col              (run_roi_col),
    .roi_row              (run_roi_row),
    .frame_lines          (run_frame_lines),
    .pix_valid            (pix_valid),
    .pix_data             (pix_data),
    .pix_col              (pix_col),
    .pix_row              (pix_row),
    .frame_start          (frame_start),
    .frame_complete       (frame_complete),
    .frame_end            (frame_end),
    .abort                (abort),
    .abort_cause          (abort_cause),
    .ecc_corrected_pulse  (ecc_corrected_pulse),
    .ignored_packet_pulse (ignored_packet_pulse),
    .crc_error_pulse      (crc_error_pulse)
  );

  // Sequencer
  logic [7:0]  run_mod_thr;
  logic [15:0] run_resid_thr;
  logic        acc_enable;
  logic        acc_bank;
  logic [1:0]  acc_step;
  logic        acc_busy;
  logic        pass_start;
  logic        pass_bank;
  logic [1:0]  pass_freq;
  logic        result_done;

  step_seq u_seq (
    .clk                 (clk),
    .rst_n               (core_rst_n),
    .soft_rst            (soft_rst),
    .test_mode           (test_mode),
    .cmd_start           (cmd_start),
    .cmd_clear           (cmd_clear),
    .cfg_roi_col         (cfg_roi_col),
    .cfg_roi_row         (cfg_roi_row),
    .cfg_frame_lines     (cfg_frame_lines),
    .cfg_mod_thr         (cfg_mod_thr),
    .cfg_resid_thr       (cfg_resid_thr),
    .run_roi_col         (run_roi_col),
    .run_roi_row         (run_roi_row),
    .run_frame_lines     (run_frame_lines),
    .run_mod_thr         (run_mod_thr),
    .run_resid_thr       (run_resid_thr),
    .frame_start         (frame_start),
    .frame_complete      (frame_complete),
    .frame_end           (frame_end),
    .abort               (abort),
    .abort_cause         (abort_cause),
    .meas_start          (meas_start),
    .meas_active         (meas_active),
    .acc_enable          (acc_enable),
    .acc_bank            (acc_bank),
    .acc_step            (acc_step),
    .acc_busy            (acc_busy),
    .pass_start          (pass_start),
    .pass_bank           (pass_bank),
    .pass_freq           (pass_freq),
    .pass_busy           (pass_busy),
    .fit_busy            (fit_busy),
    .result_done         (result_done),
    .out_step            (proj_step),
    .proj_freq           (proj_freq),
    .proj_phase          (proj_phase),
    .out_trig            (cam_trig),
    .out_ready           (stat_ready),
    .out_error           (stat_error),
    .stat_ready          (status_ready),
    .stat_error          (status_error),
    .stat_abort_cause    (stat_abort_cause),
    .frame_count         (frame_count),
    .measuring           (measuring),
    .start_dropped_pulse (start_dropped_pulse)
  );

  // Accumulator
  logic        rd_active;
  logic        rd_bank;
  logic        rd_en;
  logic [10:0] rd_addr;
  logic [63:0] rd_data;

  fringe_acc u_acc (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .soft_rst   (soft_rst),
    .test_mode  (test_mode),
    .pix_valid  (pix_valid),
    .pix_data   (pix_data),
    .pix_col    (pix_col),
    .pix_row    (pix_row),
    .acc_enable (acc_enable),
    .acc_bank   (acc_bank),
    .acc_step   (acc_step),
    .acc_busy   (acc_busy),
    .rd_active  (rd_active),
    .rd_bank    (rd_bank),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  // Phase pass
  logic        pass_valid;
  logic [15:0] pass_x;
  logic [15:0] pass_y;
  logic [13:0] pass_tag;
  logic        pass_unit_busy;

  phase_pass u_pass (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .soft_rst   (soft_rst),
    .test_mode  (test_mode),
    .pass_start (pass_start),
    .pass_bank  (pass_bank),
    .pass_freq  (pass_freq),
    .rd_active  (rd_active),
    .rd_bank    (rd_bank),
    .rd_en      (rd_en),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data),
    .out_valid  (pass_valid),
    .out_x      (pass_x),
    .out_y      (pass_y),
    .out_tag    (pass_tag),
    .busy       (pass_unit_busy)
  );

  // CORDIC
  logic        cordic_valid;
  logic [15:0] cordic_phase;
  logic [15:0] cordic_mag;
  logic [13:0] cordic_tag;
  logic        cordic_busy;

  cordic_vec #(
    .CORDIC_ITERATIONS (CORDIC_ITERATIONS),
    .TAG_WIDTH         (14)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .soft_rst  (soft_rst),
    .test_mode (test_mode),
    .in_valid  (pass_valid),
    .in_x      (pass_x),
    .in_y      (pass_y),
    .in_tag    (pass_tag),
    .out_valid (cordic_valid),
    .out_phase (cordic_phase),
    .out_mag   (cordic_mag),
    .out_tag   (cordic_tag),
    .busy      (cordic_busy)
  );

  // Unwrap
  logic        fit_valid;
  logic [4:0]  fit_row;
  logic [6:0]  fit_col;
  logic [21:0] fit_phase;
  logic [1:0]  fit_flags;
  logic        fit_last;
  logic        unwrap_busy;

  phase_unwrap u_unwrap (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .soft_rst  (soft_rst),
    .test_mode (test_mode),
    .in_valid  (cordic_valid),
    .in_phase  (cordic_phase),
    .in_mag    (cordic_mag),
    .in_tag    (cordic_tag),
    .mod_thr   (run_mod_thr),
    .resid_thr (run_resid_thr),
    .fit_valid (fit_valid),
    .fit_row   (fit_row),
    .fit_col   (fit_col),
    .fit_phase (fit_phase),
    .fit_flags (fit_flags),
    .fit_last  (fit_last),
    .map_req   (map_req),
    .map_addr  (map_addr),
    .map_done  (map_done),
    .map_rdata (map_rdata),
    .map_free  (map_free),
    .busy      (unwrap_busy)
  );

  assign pass_busy = pass_unit_busy | cordic_busy | unwrap_busy;

  // Profile fitter
  profile_fit u_fit (
    .clk           (clk),
    .rst_n         (core_rst_n),
    .soft_rst      (soft_rst),
    .test_mode     (test_mode),
    .fit_valid     (fit_valid),
    .fit_row       (fit_row),
    .fit_col       (fit_col),
    .fit_phase     (fit_phase),
    .fit_flags     (fit_flags),
    .fit_last      (fit_last),
    .cal_req       (cal_req),
    .cal_we        (cal_we),
    .cal_addr      (cal_addr),
    .cal_wdata     (cal_wdata),
    .cal_done      (cal_done),
    .cal_rdata     (cal_rdata),
    .cal_free      (cal_free),
    .result_done   (result_done),
    .rows_measured (rows_measured),
    .mean_gap      (mean_gap),
    .mean_flush    (mean_flush),
    .result_buf    (result_buf),
    .busy          (fit_busy)
  );

  // The chains are stitched into the netlist by the flow, which also drives scan_out.
  assign scan_out = '0;

endmodule
