// Proof view of the 256 x 32 wrapper: the pins that the macro ignores are held low
module sram_256x32 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [7:0]  addr,
  input  logic [31:0] din,
  output logic [31:0] dout
);

  logic access;

  assign access = men & (wen | ren);

  RM_IHPSG13_1P_256x32_c2_bm_bist mem (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (men & wen),
    .A_REN       (men & ren),
    .A_ADDR      (access ? addr : 8'd0),
    .A_DIN       ((men & wen) ? din : 32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0)
  );

endmodule
