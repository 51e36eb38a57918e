// Simulation model of the CSI-2 D-PHY receiver
`timescale 1ns / 1ps

module csi_dphy_rx (
  input        clk,
  output [7:0] rx_data0,
  output [7:0] rx_data1,
  output [1:0] rx_valid,
  output [1:0] rx_sync_err,
  input        en,
  input  [1:0] lane_en,
  input  [2:0] term_en,
  input  [5:0] settle,
  input        clk_p,
  input        clk_n,
  input        d0_p,
  input        d0_n,
  input        d1_p,
  input        d1_n
);
  import phy_stim_pkg::*;

  logic [7:0] data0_q;
  logic [7:0] data1_q;
  logic [1:0] valid_q;
  logic [1:0] sync_err_q;

  initial begin
    data0_q = 8'h00;
    data1_q = 8'h00;
    valid_q = 2'b00;
    sync_err_q = 2'b00;
  end

  always @(posedge clk) begin
    lane_slot_t slot;
    logic [1:0] lane_on;
    logic [1:0] delivered;

    cycle = cycle + 1;
    phy_en = en;
    phy_lane_en = lane_en;
    phy_term_en = term_en;
    phy_settle = settle;

    slot = '0;
    if (lane_queue.size() != 0)
      slot = lane_queue.pop_front();

    // A disabled lane loses its bytes while the stream goes on.
    lane_on = {en === 1'b1 && lane_en[1] === 1'b1, en === 1'b1 && lane_en[0] === 1'b1};
    delivered = slot.valid & lane_on;
    if (slot.mark != 0 && delivered != 0)
      mark_cycle[slot.mark] = cycle;

    // Idle lanes carry changing bytes, so that data taken without its valid shows up in the results.
    valid_q <= delivered;
    sync_err_q <= (en === 1'b1) ? slot.sync_err : 2'b00;
    data0_q <= delivered[0] ? slot.data0 : 8'(cycle * 37);
    data1_q <= delivered[1] ? slot.data1 : 8'(cycle * 91);
  end

  // Lane pins against the levels that the testbench puts on the lane pads
  always @(posedge clk) begin
    if ({clk_p, clk_n, d0_p, d0_n, d1_p, d1_n} !== lane_levels)
      $error("PHY lane pins read %b where the lane pads carry %b",
             {clk_p, clk_n, d0_p, d0_n, d1_p, d1_n}, lane_levels);
  end

  // The outputs change just after the rising edge, as a register's would. The data sheet's
  // output window (valid 6.5 ns, held 1.2 ns after clk) is an estimate and is not modelled.
  assign rx_data0 = data0_q;
  assign rx_data1 = data1_q;
  assign rx_valid = valid_q;
  assign rx_sync_err = sync_err_q;

endmodule
