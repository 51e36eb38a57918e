// CORDIC with the sums that the accumulator can form, C = I0 - I2 and S = I3 - I1 of 10-bit pixels
module cordic_range_view (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [10:0] in_x,
  input  logic [10:0] in_y,
  input  logic [13:0] in_tag,
  output logic        out_valid,
  output logic [15:0] out_phase,
  output logic [15:0] out_mag,
  output logic [13:0] out_tag,
  output logic        busy
);

  cordic_vec #(
    .CORDIC_ITERATIONS (18),
    .TAG_WIDTH         (14)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .soft_rst  (soft_rst),
    .test_mode (test_mode),
    .in_valid  (in_valid),
    .in_x      (16'($signed(in_x))),
    .in_y      (16'($signed(in_y))),
    .in_tag    (in_tag),
    .out_valid (out_valid),
    .out_phase (out_phase),
    .out_mag   (out_mag),
    .out_tag   (out_tag),
    .busy      (busy)
  );

endmodule
