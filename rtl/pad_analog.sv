// Analog pad; the core side uses pad, which has no series resistor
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
