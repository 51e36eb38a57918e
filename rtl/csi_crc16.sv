// CRC-16 of the CSI-2 payload over up to two bytes per cycle

module csi_crc16 (
  input  logic [15:0] crc,
  input  logic [7:0]  first,
  input  logic [7:0]  second,
  input  logic [1:0]  count,
  output logic [15:0] next
);

  // Reflected polynomial 0x8408, least significant bit first
  function automatic logic [15:0] crc_byte(input logic [15:0] value, input logic [7:0] data);
    logic [15:0] result;
    result = value;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (result[0] ^ data[bit_index]) begin
        result = (result >> 1) ^ 16'h8408;
      end else begin
        result = result >> 1;
      end
    end
    return result;
  endfunction

  logic [15:0] after_first;
  logic [15:0] after_second;

  assign after_first = crc_byte(crc, first);
  assign after_second = crc_byte(after_first, second);

  always_comb begin
    case (count)
      2'd1: next = after_first;
      2'd2: next = after_second;
      default: next = crc;
    endcase
  end

endmodule
