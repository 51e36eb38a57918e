// Fitter whose input row and flags are cleared in idle cycles or not
module fit_input_view #(
  parameter bit MASK_INPUT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        fit_valid,
  input  logic [4:0]  fit_row,
  input  logic [6:0]  fit_col,
  input  logic [21:0] fit_phase,
  input  logic [1:0]  fit_flags,
  input  logic        fit_last,
  input  logic        cal_req,
  input  logic        cal_we,
  input  logic [7:0]  cal_addr,
  input  logic [31:0] cal_wdata,
  output logic        cal_done,
  output logic [31:0] cal_rdata,
  output logic        cal_free,
  output logic        result_done,
  output logic [5:0]  rows_measured,
  output logic [15:0] mean_gap,
  output logic [15:0] mean_flush,
  output logic        result_buf,
  output logic        busy
);

  logic hide;

  assign hide = MASK_INPUT && !fit_valid;

  profile_fit u_fit (
    .clk           (clk),
    .rst_n         (rst_n),
    .soft_rst      (soft_rst),
    .test_mode     (test_mode),
    .fit_valid     (fit_valid),
    .fit_row       (hide ? 5'd0 : fit_row),
    .fit_col       (fit_col),
    .fit_phase     (fit_phase),
    .fit_flags     (hide ? 2'd0 : fit_flags),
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
    .busy          (busy)
  );

endmodule
