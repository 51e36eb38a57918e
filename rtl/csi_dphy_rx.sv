// CSI-2 D-PHY receiver, hard macro
module csi_dphy_rx (
  input  wire       clk,
  output wire [7:0] rx_data0,
  output wire [7:0] rx_data1,
  output wire [1:0] rx_valid,
  output wire [1:0] rx_sync_err,
  input  wire       en,
  input  wire [1:0] lane_en,
  input  wire [2:0] term_en,
  input  wire [5:0] settle,
  input  wire       clk_p,
  input  wire       clk_n,
  input  wire       d0_p,
  input  wire       d0_n,
  input  wire       d1_p,
  input  wire       d1_n
);

endmodule
