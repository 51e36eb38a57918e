// Proof view of the 1024 x 64 wrapper: the pins that the macro ignores are held low
module sram_1024x64 (
  input  logic        clk,
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [9:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout
);

  logic access;

  assign access = men & (wen | ren);

  RM_IHPSG13_1P_1024x64_c2_bm_bist mem (
    .A_CLK       (clk),
    .A_MEN       (access),
    .A_WEN       (men & wen),
    .A_REN       (men & ren),
    .A_ADDR      (access ? addr : 10'd0),
    .A_DIN       ((men & wen) ? din : 64'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (10'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
