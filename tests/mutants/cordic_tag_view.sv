// CORDIC whose tag row is shown only beside a valid result, with the row of idle input cycles
// cleared or not
module cordic_tag_view #(
  parameter bit MASK_INPUT = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [15:0] in_x,
  input  logic [15:0] in_y,
  input  logic [13:0] in_tag,
  output logic        out_valid,
  output logic [15:0] out_phase,
  output logic [15:0] out_mag,
  output logic [13:0] out_tag,
  output logic        busy
);

  logic [13:0] tag;
  logic [13:0] cordic_tag;

  assign tag = (MASK_INPUT && !in_valid) ? {in_tag[13:12], 5'd0, in_tag[6:0]} : in_tag;

  cordic_vec #(
    .CORDIC_ITERATIONS (18),
    .TAG_WIDTH         (14)
  ) u_cordic (
    .clk       (clk),
    .rst_n     (rst_n),
    .soft_rst  (soft_rst),
    .test_mode (test_mode),
    .in_valid  (in_valid),
    .in_x      (in_x),
    .in_y      (in_y),
    .in_tag    (tag),
    .out_valid (out_valid),
    .out_phase (out_phase),
    .out_mag   (out_mag),
    .out_tag   (cordic_tag),
    .busy      (busy)
  );

  assign out_tag = out_valid ? cordic_tag : {cordic_tag[13:12], 5'd0, cordic_tag[6:0]};

endmodule
