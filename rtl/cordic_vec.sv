// Vectoring CORDIC from the sums {C, S} to a 16-bit wrapped phase and modulation, one pixel
// per cycle. The first stage turns a vector with C < 0 by half a turn, each of the
// CORDIC_ITERATIONS stages turns it toward the x axis and sums the angle in z, and the last
// stage rounds z and saturates x. The latency is CORDIC_ITERATIONS + 2 cycles.
module cordic_vec #(
  parameter int CORDIC_ITERATIONS = 16,
  parameter int TAG_WIDTH         = 14
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 soft_rst,
  input  logic                 test_mode,
  input  logic                 in_valid,
  input  logic [15:0]          in_x,
  input  logic [15:0]          in_y,
  input  logic [TAG_WIDTH-1:0] in_tag,
  output logic                 out_valid,
  output logic [15:0]          out_phase,
  output logic [15:0]          out_mag,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic                 busy
);

  // atan(2^-i) in 1/2^24 turn, rounded
  localparam int ANGLES [18] = '{
    2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430,
    5215, 2608, 1304, 652, 326, 163, 81, 41, 20
  };

  // x stays at or above 0 and |y| at or below 2^17 for every input, so 19 bits hold the
  // 20-bit x and y of the algorithm exactly.
  logic [18:0]          stage_x [CORDIC_ITERATIONS + 1];
  logic [18:0]          stage_y [CORDIC_ITERATIONS + 1];
  logic [23:0]          stage_z [CORDIC_ITERATIONS + 1];
  logic [TAG_WIDTH-1:0] stage_tag [CORDIC_ITERATIONS + 1];
  logic [CORDIC_ITERATIONS:0] stage_valid;

  logic cordic_clk;

  assign busy = (|stage_valid) | out_valid;

  clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid | busy | soft_rst),
    .test_enable (test_mode),
    .gclk        (cordic_clk)
  );

  // Pre-rotation
  logic                 start_valid;
  logic                 negative;
  logic [15:0]          start_x;
  logic [16:0]          start_y;
  logic [TAG_WIDTH-1:0] start_tag;

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      start_valid <= 1'b0;
    end else if (soft_rst) begin
      start_valid <= 1'b0;
    end else begin
      start_valid <= in_valid;
    end
  end

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      negative  <= 1'b0;
      start_x   <= 16'd0;
      start_y   <= 17'd0;
      start_tag <= '0;
    end else begin
      negative  <= in_x[15];
      start_x   <= in_x[15] ? 16'd0 - in_x : in_x;
      start_y   <= in_x[15] ? 17'd0 - {in_y[15], in_y} : {in_y[15], in_y};
      start_tag <= in_tag;
    end
  end

  assign stage_valid[0] = start_valid;
  assign stage_x[0]     = {1'b0, start_x, 2'b00};
  assign stage_y[0]     = {start_y, 2'b00};
  assign stage_z[0]     = {negative, 23'd0};
  assign stage_tag[0]   = start_tag;

  // Iterations
  for (genvar index = 0; index < CORDIC_ITERATIONS; index++) begin : g_stage
    cordic_stage #(
      .SHIFT     (index),
      .ANGLE     (24'(ANGLES[index])),
      .XY_ZEROS  ((index == 0) ? 2 : (index == 1) ? 1 : 0),
      .Z_ZEROS   ((index == 0) ? 21 : 0),
      .TAG_WIDTH (TAG_WIDTH)
    ) u_stage (
      .clk       (cordic_clk),
      .rst_n     (rst_n),
      .soft_rst  (soft_rst),
      .in_valid  (stage_valid[index]),
      .in_x      (stage_x[index]),
      .in_y      (stage_y[index]),
      .in_z      (stage_z[index]),
      .in_tag    (stage_tag[index]),
      .out_valid (stage_valid[index + 1]),
      .out_x     (stage_x[index + 1]),
      .out_y     (stage_y[index + 1]),
      .out_z     (stage_z[index + 1]),
      .out_tag   (stage_tag[index + 1])
    );
  end

  // Rounding and saturation
  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else if (soft_rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= stage_valid[CORDIC_ITERATIONS];
    end
  end

  always_ff @(posedge cordic_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_phase <= 16'd0;
      out_mag   <= 16'd0;
      out_tag   <= '0;
    end else begin
      out_phase <= stage_z[CORDIC_ITERATIONS][23:8] + 16'(stage_z[CORDIC_ITERATIONS][7]);
      out_mag   <= stage_x[CORDIC_ITERATIONS][18] ? 16'hFFFF : stage_x[CORDIC_ITERATIONS][17:2];
      out_tag   <= stage_tag[CORDIC_ITERATIONS];
    end
  end

endmodule
