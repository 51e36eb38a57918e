// Region pixel FIFO, four groups of four pixels in, one pixel per cycle out

module pixel_fifo (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        clear,
  input  logic        push,
  input  logic [39:0] push_pixels,
  input  logic [4:0]  push_group,
  input  logic [4:0]  push_row,
  output logic        full,
  output logic        empty,
  output logic        pix_valid,
  output logic [9:0]  pix_data,
  output logic [6:0]  pix_col,
  output logic [4:0]  pix_row
);

  logic [39:0] entry_pixels [4];
  logic [4:0]  entry_group [4];
  logic [4:0]  entry_row [4];
  logic [1:0]  write_pointer;
  logic [1:0]  read_pointer;
  logic [2:0]  count;
  logic [1:0]  pixel_index;
  logic        pop;
  logic        write;

  assign empty = (count == 3'd0);
  assign pop = !empty && (pixel_index == 2'd3);
  assign full = (count == 3'd4) && !pop;
  assign write = push && !full;

  // Entries
  // Clocked only by a write, at most once in five cycles of a region line. Ungated, the
  // entries took 0.73 mW in the workload's power breakdown.
  logic entry_clk;

  clock_gate entry_gate (
    .clk         (clk),
    .enable      (write),
    .test_enable (test_mode),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int entry = 0; entry < 4; entry++) begin
        entry_pixels[entry] <= '0;
        entry_group[entry] <= '0;
        entry_row[entry] <= '0;
      end
    end else if (write) begin
      entry_pixels[write_pointer] <= push_pixels;
      entry_group[write_pointer] <= push_group;
      entry_row[write_pointer] <= push_row;
    end
  end

  // Pointers and fill level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pixel_index <= '0;
    end else if (clear) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
      pixel_index <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 2'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 2'd1;
      end
      if (!empty) begin
        pixel_index <= pixel_index + 2'd1;
      end
      count <= count + {2'b00, write} - {2'b00, pop};
    end
  end

  // Pixel output
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
      pix_data <= '0;
      pix_col <= '0;
      pix_row <= '0;
    end else begin
      pix_valid <= !empty && !clear;
      pix_data <= entry_pixels[read_pointer][10 * pixel_index +: 10];
      pix_col <= {entry_group[read_pointer], pixel_index};
      pix_row <= entry_row[read_pointer];
    end
  end

endmodule
