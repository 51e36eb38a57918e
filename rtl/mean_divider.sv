// Floor division of a row total by the number of measured rows
module mean_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        start,
  input  logic [20:0] dividend,
  input  logic [5:0]  divisor,
  output logic        done,
  output logic [15:0] quotient
);

  logic [4:0]  count;
  logic [4:0]  remainder;
  logic [19:0] shift;
  logic        negative;
  logic [5:0]  divisor_held;

  // Restoring step
  logic [5:0]  trial;
  logic        quotient_bit;
  logic [19:0] shift_next;

  assign trial = {remainder, shift[19]};
  assign quotient_bit = trial >= divisor_held;
  assign shift_next = {shift[18:0], quotient_bit};

  // A negative total S is divided as ~S = -S - 1, and floor(S / n) is then ~(~S / n).
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      remainder <= '0;
      shift <= '0;
      negative <= 1'b0;
      divisor_held <= '0;
      done <= 1'b0;
      quotient <= '0;
    end else if (soft_rst) begin
      count <= '0;
      remainder <= '0;
      shift <= '0;
      negative <= 1'b0;
      divisor_held <= '0;
      done <= 1'b0;
      quotient <= '0;
    end else begin
      done <= 1'b0;
      if (start) begin
        count <= 5'd20;
        remainder <= '0;
        shift <= dividend[20] ? ~dividend[19:0] : dividend[19:0];
        negative <= dividend[20];
        divisor_held <= divisor;
      end else if (count != 5'd0) begin
        remainder <= quotient_bit ? 5'(trial - divisor_held) : trial[4:0];
        shift <= shift_next;
        count <= count - 5'd1;
        if (count == 5'd1) begin
          done <= 1'b1;
          if (divisor_held == 6'd0) begin
            quotient <= '0;
          end else if (negative) begin
            quotient <= ~shift_next[15:0];
          end else begin
            quotient <= shift_next[15:0];
          end
        end
      end
    end
  end

endmodule
