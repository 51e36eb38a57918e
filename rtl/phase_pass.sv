// Reads a finished accumulator bank and sends its pixels to the CORDIC in raster order, one
// per cycle, with one idle cycle after every row of 128. Each even pixel reads its word, and
// the sums are taken from rd_data two cycles later for the even pixel and three for the odd.
module phase_pass (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        pass_start,
  input  logic        pass_bank,
  input  logic [1:0]  pass_freq,
  output logic        rd_active,
  output logic        rd_bank,
  output logic        rd_en,
  output logic [10:0] rd_addr,
  input  logic [63:0] rd_data,
  output logic        out_valid,
  output logic [15:0] out_x,
  output logic [15:0] out_y,
  output logic [13:0] out_tag,
  output logic        busy
);

  logic       pass_clk;
  logic       running;
  logic       row_gap;
  logic [1:0] freq;
  logic [4:0] row;
  logic [6:0] col;
  logic       stage1_valid;
  logic [4:0] stage1_row;
  logic [6:0] stage1_col;
  logic       stage2_valid;
  logic [4:0] stage2_row;
  logic [6:0] stage2_col;

  assign rd_active = running | stage1_valid;
  assign busy      = rd_active | stage2_valid | out_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (pass_start | busy | soft_rst),
    .test_enable (test_mode),
    .gclk        (pass_clk)
  );

  // Pixel counter
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      row_gap <= 1'b0;
      rd_bank <= 1'b0;
      freq    <= 2'd0;
      row     <= 5'd0;
      col     <= 7'd0;
    end else if (soft_rst) begin
      running <= 1'b0;
      row_gap <= 1'b0;
    end else if (pass_start) begin
      running <= 1'b1;
      row_gap <= 1'b0;
      rd_bank <= pass_bank;
      freq    <= pass_freq;
      row     <= 5'd0;
      col     <= 7'd0;
    end else if (running) begin
      if (row_gap) begin
        row_gap <= 1'b0;
        row     <= row + 5'd1;
      end else begin
        col <= col + 7'd1;
        if (col == 7'd127) begin
          running <= (row != 5'd31);
          row_gap <= (row != 5'd31);
        end
      end
    end
  end

  // Reads
  assign rd_en   = running & ~row_gap & ~col[0];
  assign rd_addr = {row, col[6:1]};

  // Read latency
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else if (soft_rst) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
    end else begin
      stage1_valid <= running & ~row_gap;
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_row <= 5'd0;
      stage1_col <= 7'd0;
      stage2_row <= 5'd0;
      stage2_col <= 7'd0;
    end else begin
      stage1_row <= row;
      stage1_col <= col;
      stage2_row <= stage1_row;
      stage2_col <= stage1_col;
    end
  end

  // Output pixel
  // The tag is {freq, row, col}, and the final pixel of a pass is row 31, column 127.
  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (soft_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage2_valid;
    end
  end

  always_ff @(posedge pass_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_x   <= 16'd0;
      out_y   <= 16'd0;
      out_tag <= 14'd0;
    end else begin
      out_x   <= stage2_col[0] ? rd_data[47:32] : rd_data[15:0];
      out_y   <= stage2_col[0] ? rd_data[63:48] : rd_data[31:16];
      out_tag <= {freq, stage2_row, stage2_col};
    end
  end

endmodule
