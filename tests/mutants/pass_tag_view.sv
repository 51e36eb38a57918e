// Phase pass whose tag row is shown only beside a valid pixel
module pass_tag_view #(
  parameter bit MASK_OUTPUT = 1'b1
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        pass_start,
  input  logic        pass_bank,
  input  logic [1:0]  pass_freq,
  output logic        rd_active,
  output logic        rd_bank,
  output logic        rd_en,
  output logic [10:0] rd_addr,
  input  logic [63:0] rd_data,
  output logic        out_valid,
  output logic [15:0] out_x,
  output logic [15:0] out_y,
  output logic [13:0] out_tag,
  output logic        busy
);

  logic [13:0] tag;

  phase_pass u_pass (
    .clk        (clk),
    .rst_n      (rst_n),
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
    .out_valid  (out_valid),
    .out_x      (out_x),
    .out_y      (out_y),
    .out_tag    (tag),
    .busy       (busy)
  );

  assign out_tag = (MASK_OUTPUT && !out_valid) ? {tag[13:12], 5'd0, tag[6:0]} : tag;

endmodule
