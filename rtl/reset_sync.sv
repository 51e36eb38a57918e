// Chip reset synchronizer with test bypass
module reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_sync
);

  logic released;

  sync_2ff stages (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (1'b1),
    .q     (released)
  );

  // The bypass is a kit mux rather than inferred logic so that the reset root is one
  // known cell that synthesis cannot merge into the flops and that constraints can find.
  sg13g2_mux2_1 bypass (
    .A0 (released),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_n_sync)
  );

endmodule
