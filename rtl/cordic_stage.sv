// One CORDIC iteration, turning the vector by atan(2^-SHIFT) toward the x axis
module cordic_stage #(
  parameter int          SHIFT     = 0,
  parameter logic [23:0] ANGLE     = 24'd0,
  parameter int          XY_ZEROS  = 0,
  parameter int          Z_ZEROS   = 0,
  parameter int          TAG_WIDTH = 14
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 soft_rst,
  input  logic                 in_valid,
  input  logic [18:0]          in_x,
  input  logic [18:0]          in_y,
  input  logic [23:0]          in_z,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [18:0]          out_x,
  output logic [18:0]          out_y,
  output logic [23:0]          out_z,
  output logic [TAG_WIDTH-1:0] out_tag
);

  logic        turn_down;
  logic [18:0] x_shifted;
  logic [18:0] y_shifted;
  logic [18:0] next_x;
  logic [18:0] next_y;
  logic [23:0] next_z;

  assign turn_down = ~in_y[18];
  assign x_shifted = in_x >> SHIFT;
  assign y_shifted = 19'($signed(in_y) >>> SHIFT);
  assign next_x    = turn_down ? in_x + y_shifted : in_x - y_shifted;
  assign next_y    = turn_down ? in_y - x_shifted : in_y + x_shifted;
  assign next_z    = turn_down ? in_z + ANGLE : in_z - ANGLE;

  // The first two stages leave their low XY_ZEROS and Z_ZEROS bits at zero for every
  // input, so those bits are not stored.
  logic [18-XY_ZEROS:0] x_kept;
  logic [18-XY_ZEROS:0] y_kept;
  logic [23-Z_ZEROS:0]  z_kept;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (soft_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      x_kept  <= '0;
      y_kept  <= '0;
      z_kept  <= '0;
      out_tag <= '0;
    end else begin
      x_kept  <= next_x[18:XY_ZEROS];
      y_kept  <= next_y[18:XY_ZEROS];
      z_kept  <= next_z[23:Z_ZEROS];
      out_tag <= in_tag;
    end
  end

  assign out_x = 19'(x_kept) << XY_ZEROS;
  assign out_y = 19'(y_kept) << XY_ZEROS;
  assign out_z = 24'(z_kept) << Z_ZEROS;

endmodule
