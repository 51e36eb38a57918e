// Unwrap whose fitter row and flags are shown only beside a valid pixel, with the tag row of
// idle input cycles cleared or not
module unwrap_fit_view #(
  parameter bit MASK_INPUT  = 1'b0,
  parameter bit MASK_OUTPUT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  logic [15:0] in_mag,
  input  logic [13:0] in_tag,
  input  logic [7:0]  mod_thr,
  input  logic [15:0] resid_thr,
  output logic        fit_valid,
  output logic [4:0]  fit_row,
  output logic [6:0]  fit_col,
  output logic [21:0] fit_phase,
  output logic [1:0]  fit_flags,
  output logic        fit_last,
  input  logic        map_req,
  input  logic [11:0] map_addr,
  output logic        map_done,
  output logic [31:0] map_rdata,
  output logic        map_free,
  output logic        busy
);

  logic [13:0] tag;
  logic [4:0]  row;
  logic [1:0]  flags;
  logic        hide;

  assign tag = (MASK_INPUT && !in_valid) ? {in_tag[13:12], 5'd0, in_tag[6:0]} : in_tag;

  phase_unwrap u_unwrap (
    .clk       (clk),
    .rst_n     (rst_n),
    .soft_rst  (soft_rst),
    .test_mode (test_mode),
    .in_valid  (in_valid),
    .in_phase  (in_phase),
    .in_mag    (in_mag),
    .in_tag    (tag),
    .mod_thr   (mod_thr),
    .resid_thr (resid_thr),
    .fit_valid (fit_valid),
    .fit_row   (row),
    .fit_col   (fit_col),
    .fit_phase (fit_phase),
    .fit_flags (flags),
    .fit_last  (fit_last),
    .map_req   (map_req),
    .map_addr  (map_addr),
    .map_done  (map_done),
    .map_rdata (map_rdata),
    .map_free  (map_free),
    .busy      (busy)
  );

  assign hide = MASK_OUTPUT && !fit_valid;
  assign fit_row = hide ? 5'd0 : row;
  assign fit_flags = hide ? 2'd0 : flags;

endmodule
