// Input pad
module pad_in (
  input  wire pad,
  output wire p2c
);

  (* keep *)
  sg13g2_IOPadIn io_cell (
    .pad (pad),
    .p2c (p2c)
  );

endmodule
