// Analog pad, pad pin straight through to padres
module pad_analog (
  inout wire pad,
  inout wire padres
);

  (* keep *)
  sg13g2_IOPadAnalog io_cell (
    .pad    (pad),
    .padres (padres)
  );

endmodule
