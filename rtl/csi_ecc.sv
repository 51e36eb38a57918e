// CSI-2 packet header check, corrects one error and detects two

module csi_ecc (
  input  logic [31:0] header,
  output logic [23:0] data,
  output logic        corrected,
  output logic        error
);

  // Data bits of each parity bit, P0 in row 0
  localparam logic [5:0][23:0] PARITY_MASK = {
    24'hEFFC00,
    24'hDF03F0,
    24'hB8E38E,
    24'h749A6D,
    24'hF2555B,
    24'hF12CB7
  };

  logic [23:0] received;
  logic [7:0]  syndrome;
  logic [23:0] flip;
  logic        ecc_byte_only;

  assign received = header[23:0];

  always_comb begin
    syndrome = header[31:24];
    for (int parity = 0; parity < 6; parity++) begin
      syndrome[parity] = header[24 + parity] ^ (^(received & PARITY_MASK[parity]));
    end
  end

  // Data bit whose parity column matches
  always_comb begin
    for (int bit_index = 0; bit_index < 24; bit_index++) begin
      logic [5:0] column;
      for (int parity = 0; parity < 6; parity++) begin
        column[parity] = PARITY_MASK[parity][bit_index];
      end
      flip[bit_index] = (syndrome == {2'b00, column});
    end
  end

  always_comb begin
    case (syndrome)
      8'h01, 8'h02, 8'h04, 8'h08, 8'h10, 8'h20: ecc_byte_only = 1'b1;
      default: ecc_byte_only = 1'b0;
    endcase
  end

  assign data = received ^ flip;
  assign corrected = ecc_byte_only | (|flip);
  assign error = (syndrome != 8'h00) & ~corrected;

endmodule
