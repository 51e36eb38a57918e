// Register boundary between the PHY and the core

module csi_phy_if (
  input  logic       clk,
  input  logic       rst_n,
  // Neither register group takes the soft clear. The capture registers must have
  // nothing in front of them, and the PHY controls are configuration, which survives it.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic       soft_rst,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [7:0] phy_rx_data0,
  input  logic [7:0] phy_rx_data1,
  input  logic [1:0] phy_rx_valid,
  input  logic [1:0] phy_rx_sync_err,
  output logic [7:0] rx_data0,
  output logic [7:0] rx_data1,
  output logic [1:0] rx_valid,
  output logic [1:0] rx_sync_err,
  input  logic       cfg_phy_en,
  input  logic [1:0] cfg_lane_en,
  input  logic [2:0] cfg_term_en,
  input  logic [5:0] cfg_settle,
  output logic       phy_en,
  output logic [1:0] phy_lane_en,
  output logic [2:0] phy_term_en,
  output logic [5:0] phy_settle
);

  // PHY outputs
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_data0 <= '0;
      rx_data1 <= '0;
      rx_valid <= '0;
      rx_sync_err <= '0;
    end else begin
      rx_data0 <= phy_rx_data0;
      rx_data1 <= phy_rx_data1;
      rx_valid <= phy_rx_valid;
      rx_sync_err <= phy_rx_sync_err;
    end
  end

  // PHY controls
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phy_en <= 1'b0;
      phy_lane_en <= '0;
      phy_term_en <= '0;
      phy_settle <= '0;
    end else begin
      phy_en <= cfg_phy_en;
      phy_lane_en <= cfg_lane_en;
      phy_term_en <= cfg_term_en;
      phy_settle <= cfg_settle;
    end
  end

endmodule
