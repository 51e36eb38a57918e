// Output pad, 16 mA
module pad_out (
  output wire pad,
  input  wire c2p
);

  (* keep *)
  sg13g2_IOPadOut16mA io_cell (
    .pad (pad),
    .c2p (c2p)
  );

endmodule
