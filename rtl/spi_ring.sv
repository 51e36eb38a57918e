// The 288-bit register ring on the SPI clock, which loads the status snapshot on the first
// edge of a transfer. The core raises armed once it has seen cs_n high after rst_n, so a
// transfer cut by a chip reset is dropped whole.
module spi_ring (
  input  logic         sck,
  input  logic         rst_n,
  input  logic         cs_n,
  input  logic         mosi,
  input  logic         test_mode,
  input  logic         armed,
  output logic         miso,
  input  logic [127:0] snapshot,
  output logic [159:0] ring_fields
);

  logic [287:0] ring;
  logic         started;
  logic         transfer_rst_n;
  logic         shift;

  // Test mode holds off the clear from cs_n, so that started shifts with the scan chains
  // while cs_n idles high.
  assign transfer_rst_n = rst_n & (~cs_n | test_mode);

  assign shift = armed & ~cs_n;

  // First edge of a transfer
  always_ff @(posedge sck or negedge transfer_rst_n) begin
    if (!transfer_rst_n) begin
      started <= 1'b0;
    end else if (shift) begin
      started <= 1'b1;
    end
  end

  // Shift, with the snapshot load on the first edge
  always_ff @(posedge sck or negedge rst_n) begin
    if (!rst_n) begin
      ring <= '0;
    end else if (shift) begin
      if (started) begin
        ring <= {mosi, ring[287:1]};
      end else begin
        ring <= {mosi, snapshot, ring[159:1]};
      end
    end
  end

  assign miso        = ring[0];
  assign ring_fields = ring[159:0];

endmodule
