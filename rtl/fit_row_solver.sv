// Gap and flush of one measured row. With D the left window's height sum minus the right one's,
// M the sum of both windows' slope terms and d = R - L + 7, the left fit minus the right fit at
// the gap centre is F = 84 D + d M (times 672), and flush = sat16((F * 49932) >> 25). We multiply
// by d one bit per cycle and by 49932 = 12 * 4161 in two shift-and-add steps, twelve cycles in all.
module fit_row_solver (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        start,
  input  logic [4:0]  row,
  input  logic [6:0]  left_edge,
  input  logic [6:0]  right_edge,
  input  logic [18:0] left_sum,
  input  logic [20:0] left_moment,
  input  logic [18:0] right_sum,
  input  logic [20:0] right_moment,
  output logic        busy,
  output logic        done,
  output logic [4:0]  done_row,
  output logic [6:0]  gap,
  output logic [15:0] flush
);

  logic [3:0]  step;
  logic [6:0]  distance;
  logic [19:0] sum_total;
  logic [30:0] slope;
  logic [46:0] accumulator;

  // Operands
  logic [19:0] left_sum_wide;
  logic [19:0] right_sum_wide;
  logic [21:0] left_moment_wide;
  logic [21:0] right_moment_wide;
  logic [19:0] sum_difference;
  logic [21:0] moment_total;

  assign left_sum_wide = {left_sum[18], left_sum};
  assign right_sum_wide = {right_sum[18], right_sum};
  assign left_moment_wide = {left_moment[20], left_moment};
  assign right_moment_wide = {right_moment[20], right_moment};
  assign sum_difference = left_sum_wide - right_sum_wide;
  assign moment_total = left_moment_wide + right_moment_wide;

  // Slope terms, 8 X - 28 S
  logic [30:0] sum_total_wide;
  logic [30:0] slope_terms;

  assign sum_total_wide = {{11{sum_total[19]}}, sum_total};
  assign slope_terms = (slope << 3) - (sum_total_wide << 5) + (sum_total_wide << 2);

  // Saturation. The accumulator ends as F * 12483, and its shift by 23 equals (F * 49932) >> 25.
  logic [23:0] flush_wide;
  logic [15:0] flush_saturated;

  assign flush_wide = accumulator[46:23];

  always_comb begin
    if (!flush_wide[23] && flush_wide[22:15] != 8'd0) begin
      flush_saturated = 16'h7fff;
    end else if (flush_wide[23] && flush_wide[22:15] != 8'hff) begin
      flush_saturated = 16'h8000;
    end else begin
      flush_saturated = flush_wide[15:0];
    end
  end

  assign busy = step != 4'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= '0;
      distance <= '0;
      sum_total <= '0;
      slope <= '0;
      accumulator <= '0;
      done <= 1'b0;
      done_row <= '0;
      gap <= '0;
      flush <= '0;
    end else if (soft_rst) begin
      step <= '0;
      distance <= '0;
      sum_total <= '0;
      slope <= '0;
      accumulator <= '0;
      done <= 1'b0;
      done_row <= '0;
      gap <= '0;
      flush <= '0;
    end else begin
      done <= 1'b0;
      case (step)
        4'd0: begin
          if (start) begin
            accumulator <= {{27{sum_difference[19]}}, sum_difference};
            slope <= {{9{moment_total[21]}}, moment_total};
            sum_total <= left_sum_wide + right_sum_wide;
            distance <= right_edge - left_edge + 7'd7;
            gap <= right_edge - left_edge - 7'd1;
            done_row <= row;
            step <= 4'd1;
          end
        end
        4'd1: begin
          accumulator <= (accumulator << 6) + (accumulator << 4) + (accumulator << 2);
          slope <= slope_terms;
          step <= 4'd2;
        end
        4'd9: begin
          accumulator <= accumulator + (accumulator << 1);
          step <= 4'd10;
        end
        4'd10: begin
          accumulator <= accumulator + (accumulator << 6) + (accumulator << 12);
          step <= 4'd11;
        end
        4'd11: begin
          flush <= flush_saturated;
          done <= 1'b1;
          step <= 4'd0;
        end
        default: begin
          if (distance[0]) begin
            accumulator <= accumulator + {{16{slope[30]}}, slope};
          end
          slope <= slope << 1;
          distance <= distance >> 1;
          step <= step + 4'd1;
        end
      endcase
    end
  end

endmodule
