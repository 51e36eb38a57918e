// Chip top: the pad ring, the PHY and the core
module munnar_chip (
  input  wire       clk_ref,
  input  wire       rst_n,
  input  wire       spi_sck,
  input  wire       spi_cs_n,
  input  wire       spi_mosi,
  output wire       spi_miso,
  input  wire [3:0] strap,
  inout  wire       csi_d0_p,
  inout  wire       csi_d0_n,
  inout  wire       csi_clk_p,
  inout  wire       csi_clk_n,
  inout  wire       csi_d1_p,
  inout  wire       csi_d1_n,
  // PHY analog supply. The ports join only the pads here, because the PHY's supply pins are
  // left out of the RTL and the layout adds them.
  inout  wire       VDDA,
  inout  wire       VSSA,
  output wire       proj_step,
  output wire [1:0] proj_freq,
  output wire [1:0] proj_phase,
  output wire       cam_trig,
  output wire       stat_ready,
  output wire       stat_error,
  input  wire [3:0] scan_in,
  input  wire       scan_en,
  input  wire       test_mode,
  output wire [3:0] scan_out
);

  // Pad side of the core
  wire       clk;
  wire       rst_n_core;
  wire       spi_sck_core;
  wire       spi_cs_n_core;
  wire       spi_mosi_core;
  wire       spi_miso_core;
  wire [3:0] strap_core;
  wire [3:0] scan_in_core;
  wire       scan_en_core;
  wire       test_mode_core;
  wire [3:0] scan_out_core;
  wire       proj_step_core;
  wire       proj_step_pad;
  wire [1:0] proj_freq_core;
  wire [1:0] proj_phase_core;
  wire       cam_trig_core;
  wire       stat_ready_core;
  wire       stat_error_core;

  // PHY to core
  wire [7:0] phy_rx_data0;
  wire [7:0] phy_rx_data1;
  wire [1:0] phy_rx_valid;
  wire [1:0] phy_rx_sync_err;
  wire       phy_en;
  wire [1:0] phy_lane_en;
  wire [2:0] phy_term_en;
  wire [5:0] phy_settle;

  // South side, from its corner
  (* keep *)
  pad_vdd pad_vdd_s0 ();

  (* keep *)
  pad_vss pad_vss_s0 ();

  (* keep *)
  pad_analog pad_vdda_s0 (
    .pad    (VDDA),
    .padres ()
  );

  (* keep *)
  pad_analog pad_vssa_s0 (
    .pad    (VSSA),
    .padres ()
  );

  pad_analog pad_csi_d0_p (
    .pad    (csi_d0_p),
    .padres ()
  );

  pad_analog pad_csi_d0_n (
    .pad    (csi_d0_n),
    .padres ()
  );

  pad_analog pad_csi_clk_p (
    .pad    (csi_clk_p),
    .padres ()
  );

  pad_analog pad_csi_clk_n (
    .pad    (csi_clk_n),
    .padres ()
  );

  pad_analog pad_csi_d1_p (
    .pad    (csi_d1_p),
    .padres ()
  );

  pad_analog pad_csi_d1_n (
    .pad    (csi_d1_n),
    .padres ()
  );

  (* keep *)
  pad_analog pad_vssa_s1 (
    .pad    (VSSA),
    .padres ()
  );

  (* keep *)
  pad_analog pad_vdda_s1 (
    .pad    (VDDA),
    .padres ()
  );

  (* keep *)
  pad_iovdd pad_iovdd_s0 ();

  (* keep *)
  pad_iovss pad_iovss_s0 ();

  // West side, from its corner
  (* keep *)
  pad_vdd pad_vdd_w0 ();

  pad_in pad_strap_3 (
    .pad (strap[3]),
    .p2c (strap_core[3])
  );

  pad_in pad_strap_2 (
    .pad (strap[2]),
    .p2c (strap_core[2])
  );

  pad_in pad_strap_1 (
    .pad (strap[1]),
    .p2c (strap_core[1])
  );

  pad_in pad_strap_0 (
    .pad (strap[0]),
    .p2c (strap_core[0])
  );

  (* keep *)
  pad_vss pad_vss_w0 ();

  pad_in pad_clk_ref (
    .pad (clk_ref),
    .p2c (clk)
  );

  pad_in pad_rst_n (
    .pad (rst_n),
    .p2c (rst_n_core)
  );

  (* keep *)
  pad_iovdd pad_iovdd_w0 ();

  pad_in pad_spi_sck (
    .pad (spi_sck),
    .p2c (spi_sck_core)
  );

  pad_in pad_spi_cs_n (
    .pad (spi_cs_n),
    .p2c (spi_cs_n_core)
  );

  pad_in pad_spi_mosi (
    .pad (spi_mosi),
    .p2c (spi_mosi_core)
  );

  pad_out pad_spi_miso (
    .pad (spi_miso),
    .c2p (spi_miso_core)
  );

  (* keep *)
  pad_vdd pad_vdd_w1 ();

  // North side, from its corner
  (* keep *)
  pad_vdd pad_vdd_n0 ();

  (* keep *)
  pad_vss pad_vss_n0 ();

  pad_in pad_scan_in_3 (
    .pad (scan_in[3]),
    .p2c (scan_in_core[3])
  );

  pad_in pad_scan_in_2 (
    .pad (scan_in[2]),
    .p2c (scan_in_core[2])
  );

  pad_in pad_scan_in_1 (
    .pad (scan_in[1]),
    .p2c (scan_in_core[1])
  );

  pad_in pad_scan_in_0 (
    .pad (scan_in[0]),
    .p2c (scan_in_core[0])
  );

  pad_in pad_scan_en (
    .pad (scan_en),
    .p2c (scan_en_core)
  );

  pad_in pad_test_mode (
    .pad (test_mode),
    .p2c (test_mode_core)
  );

  pad_out pad_scan_out_3 (
    .pad (scan_out[3]),
    .c2p (scan_out_core[3])
  );

  pad_out pad_scan_out_2 (
    .pad (scan_out[2]),
    .c2p (scan_out_core[2])
  );

  pad_out pad_scan_out_1 (
    .pad (scan_out[1]),
    .c2p (scan_out_core[1])
  );

  pad_out pad_scan_out_0 (
    .pad (scan_out[0]),
    .c2p (scan_out_core[0])
  );

  (* keep *)
  pad_iovss pad_iovss_n0 ();

  (* keep *)
  pad_vss pad_vss_n1 ();

  // East side, from its corner
  (* keep *)
  pad_vdd pad_vdd_e0 ();

  (* keep *)
  pad_vss pad_vss_e0 ();

  pad_out pad_proj_step (
    .pad (proj_step),
    .c2p (proj_step_pad)
  );

  pad_out pad_proj_freq_1 (
    .pad (proj_freq[1]),
    .c2p (proj_freq_core[1])
  );

  pad_out pad_proj_freq_0 (
    .pad (proj_freq[0]),
    .c2p (proj_freq_core[0])
  );

  pad_out pad_proj_phase_1 (
    .pad (proj_phase[1]),
    .c2p (proj_phase_core[1])
  );

  pad_out pad_proj_phase_0 (
    .pad (proj_phase[0]),
    .c2p (proj_phase_core[0])
  );

  (* keep *)
  pad_iovdd pad_iovdd_e0 ();

  pad_out pad_cam_trig (
    .pad (cam_trig),
    .c2p (cam_trig_core)
  );

  pad_out pad_stat_ready (
    .pad (stat_ready),
    .c2p (stat_ready_core)
  );

  pad_out pad_stat_error (
    .pad (stat_error),
    .c2p (stat_error_core)
  );

  (* keep *)
  pad_vdd pad_vdd_e1 ();

  (* keep *)
  pad_vss pad_vss_e1 ();

  (* keep *)
  pad_iovss pad_iovss_e0 ();

  // strap[3] acts behind the step register, so the pin idles at the board's level through
  // reset without waiting for a sampled strap.
  assign proj_step_pad = proj_step_core ^ strap_core[3];

  // The PHY clock pin is on the core clock net.
  csi_dphy_rx u_phy (
    .clk         (clk),
    .rx_data0    (phy_rx_data0),
    .rx_data1    (phy_rx_data1),
    .rx_valid    (phy_rx_valid),
    .rx_sync_err (phy_rx_sync_err),
    .en          (phy_en),
    .lane_en     (phy_lane_en),
    .term_en     (phy_term_en),
    .settle      (phy_settle),
    .clk_p       (csi_clk_p),
    .clk_n       (csi_clk_n),
    .d0_p        (csi_d0_p),
    .d0_n        (csi_d0_n),
    .d1_p        (csi_d1_p),
    .d1_n        (csi_d1_n)
  );

  munnar_core u_core (
    .clk             (clk),
    .rst_n           (rst_n_core),
    .spi_sck         (spi_sck_core),
    .spi_cs_n        (spi_cs_n_core),
    .spi_mosi        (spi_mosi_core),
    .spi_miso        (spi_miso_core),
    .strap           (strap_core[2:0]),
    .phy_rx_data0    (phy_rx_data0),
    .phy_rx_data1    (phy_rx_data1),
    .phy_rx_valid    (phy_rx_valid),
    .phy_rx_sync_err (phy_rx_sync_err),
    .phy_en          (phy_en),
    .phy_lane_en     (phy_lane_en),
    .phy_term_en     (phy_term_en),
    .phy_settle      (phy_settle),
    .proj_step       (proj_step_core),
    .proj_freq       (proj_freq_core),
    .proj_phase      (proj_phase_core),
    .cam_trig        (cam_trig_core),
    .stat_ready      (stat_ready_core),
    .stat_error      (stat_error_core),
    .test_mode       (test_mode_core),
    .scan_en         (scan_en_core),
    .scan_in         (scan_in_core),
    .scan_out        (scan_out_core)
  );

endmodule
