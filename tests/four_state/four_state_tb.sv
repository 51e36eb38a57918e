// Four-state check of the chip's control outputs after rst_n
`timescale 1ns / 1ps

module four_state_tb;
  import ring_pkg::*;

  localparam real CLK_HALF_NS = 5.0;
  localparam real RESET_NS = 50.0;
  localparam real SCK_HALF_NS = 20.0;
  localparam real CS_LEAD_NS = 50.0;
  localparam int SETTLE_CYCLES = 4;
  localparam int IDLE_CYCLES = 200;
  localparam int AFTER_CYCLES = 200;
  localparam int OUTPUTS = 12;
  localparam int WINDOWS = 3;

  // Pins
  logic clk_ref;
  logic rst_n;
  logic spi_sck;
  logic spi_cs_n;
  logic spi_mosi;
  logic [3:0] strap;
  logic [3:0] scan_in;
  logic scan_en;
  logic test_mode;

  wire spi_miso;
  wire proj_step;
  wire [1:0] proj_freq;
  wire [1:0] proj_phase;
  wire cam_trig;
  wire stat_ready;
  wire stat_error;
  wire [3:0] scan_out;

  wire lane_p = 1'b1;
  wire lane_n = 1'b0;

  // the PHY model checks its lane pins against these levels
  initial phy_stim_pkg::lane_levels = {3{lane_p, lane_n}};
  wire vdda = 1'b1;
  wire vssa = 1'b0;

  munnar_chip dut (
    .clk_ref    (clk_ref),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .strap      (strap),
    .csi_d0_p   (lane_p),
    .csi_d0_n   (lane_n),
    .csi_clk_p  (lane_p),
    .csi_clk_n  (lane_n),
    .csi_d1_p   (lane_p),
    .csi_d1_n   (lane_n),
    .VDDA       (vdda),
    .VSSA       (vssa),
    .proj_step  (proj_step),
    .proj_freq  (proj_freq),
    .proj_phase (proj_phase),
    .cam_trig   (cam_trig),
    .stat_ready (stat_ready),
    .stat_error (stat_error),
    .scan_in    (scan_in),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_out   (scan_out)
  );

  // Observed outputs, PHY controls at the model's own ports
  string names [OUTPUTS] = '{
    "proj_step", "proj_freq", "proj_phase", "cam_trig", "stat_ready", "stat_error",
    "spi_miso", "scan_out", "phy en", "phy lane_en", "phy term_en", "phy settle"
  };

  logic [5:0] observed [OUTPUTS];

  always_comb begin
    foreach (observed[i]) observed[i] = '0;
    observed[0]       = proj_step;
    observed[1][1:0]  = proj_freq;
    observed[2][1:0]  = proj_phase;
    observed[3]       = cam_trig;
    observed[4]       = stat_ready;
    observed[5]       = stat_error;
    observed[6]       = spi_miso;
    observed[7][3:0]  = scan_out;
    observed[8]       = dut.u_phy.en;
    observed[9][1:0]  = dut.u_phy.lane_en;
    observed[10][2:0] = dut.u_phy.term_en;
    observed[11]      = dut.u_phy.settle;
  end

  // Sampling windows
  string window_names [WINDOWS] = '{"idle after reset", "ring transfer", "after the transfer"};

  int window = -1;
  int samples [WINDOWS];
  int unknown_count [WINDOWS][OUTPUTS];
  realtime first_unknown_time [WINDOWS][OUTPUTS];
  logic [5:0] first_unknown_value [WINDOWS][OUTPUTS];

  always @(negedge clk_ref) begin
    if (window >= 0) begin
      samples[window]++;
      for (int i = 0; i < OUTPUTS; i++) begin
        if ($isunknown(observed[i])) begin
          if (unknown_count[window][i] == 0) begin
            first_unknown_time[window][i] = $realtime;
            first_unknown_value[window][i] = observed[i];
          end
          unknown_count[window][i]++;
        end
      end
    end
  end

  // Clock from time 0
  initial begin
    clk_ref = 1'b0;
    forever #(CLK_HALF_NS) clk_ref = ~clk_ref;
  end

  task automatic clocks(input int count);
    repeat (count) @(negedge clk_ref);
  endtask

  // One 288-bit transfer, bit 0 first, mosi set up on the falling sck edge
  task automatic ring_transfer(input logic [RING_BITS-1:0] bits);
    spi_cs_n = 1'b0;
    #(CS_LEAD_NS);
    for (int i = 0; i < RING_BITS; i++) begin
      spi_mosi = bits[i];
      #(SCK_HALF_NS) spi_sck = 1'b1;
      #(SCK_HALF_NS) spi_sck = 1'b0;
    end
    #(SCK_HALF_NS) spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
  endtask

  int passed;
  int failed;

  task automatic record(input bit ok, input string line);
    if (ok) begin
      passed++;
      $display("PASS %s", line);
    end else begin
      failed++;
      $display("FAIL %s", line);
    end
  endtask

  ring_config_t written;

  initial begin
    rst_n = 1'bx;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    strap = 4'b1010;
    scan_in = 4'b0000;
    scan_en = 1'b0;
    test_mode = 1'b0;

    // The units' own assertions read X until the first reset, so they are held off until then.
    $assertoff(0, dut);
    clocks(2);

    // rst_n at its minimum length
    rst_n = 1'b0;
    clocks(1);
    $asserton(0, dut);
    #(RESET_NS - 2 * CLK_HALF_NS) rst_n = 1'b1;

    clocks(SETTLE_CYCLES);
    window = 0;
    clocks(IDLE_CYCLES);

    // One valid transfer that changes every PHY control
    written = reset_config();
    written.cmd_code = CMD_CODE;
    written.phy_en = 1'b1;
    written.lane_en = 2'b11;
    written.term_en = 3'b101;
    written.settle = 6'b100110;
    window = 1;
    ring_transfer({128'b0, written});

    window = 2;
    clocks(AFTER_CYCLES);
    window = -1;

    // Results
    for (int w = 0; w < WINDOWS; w++) begin
      for (int i = 0; i < OUTPUTS; i++) begin
        if (unknown_count[w][i] == 0) begin
          record(1, $sformatf("%s: %s known in %0d samples", window_names[w], names[i], samples[w]));
        end else begin
          record(0, $sformatf("%s: %s unknown in %0d of %0d samples, first %b at %0.1f ns",
                              window_names[w], names[i], unknown_count[w][i], samples[w],
                              first_unknown_value[w][i], first_unknown_time[w][i]));
        end
      end
    end

    // The transfer must have reached the PHY, or the last window proves little.
    record({dut.u_phy.en, dut.u_phy.lane_en, dut.u_phy.term_en, dut.u_phy.settle} ===
           {written.phy_en, written.lane_en, written.term_en, written.settle},
           $sformatf("PHY controls after the transfer: en %b lane_en %b term_en %b settle %b",
                     dut.u_phy.en, dut.u_phy.lane_en, dut.u_phy.term_en, dut.u_phy.settle));

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("four-state check failed");
    end
    $finish;
  end

endmodule
