// Profile fitter. Each pixel of the final pass becomes a height through its column's gain and
// offset, read from CAL at the input register so that the word is captured two stages later. A
// sliding sum over the last eight heights holds a row's left window when its left edge is found
// and its right window one cycle after the right edge, and the row solver turns the two into gap
// and flush. Row words go to CAL in cycles without a pixel read, and after the last row the means
// are divided out and published with result_done.
module profile_fit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        fit_valid,
  input  logic [4:0]  fit_row,
  input  logic [6:0]  fit_col,
  input  logic [21:0] fit_phase,
  input  logic [1:0]  fit_flags,
  input  logic        fit_last,
  input  logic        cal_req,
  input  logic        cal_we,
  input  logic [7:0]  cal_addr,
  input  logic [31:0] cal_wdata,
  output logic        cal_done,
  output logic [31:0] cal_rdata,
  output logic        cal_free,
  output logic        result_done,
  output logic [5:0]  rows_measured,
  output logic [15:0] mean_gap,
  output logic [15:0] mean_flush,
  output logic        result_buf,
  output logic        busy
);

  typedef enum logic [1:0] {
    FIT_IDLE,
    FIT_PASS,
    FIT_DIVIDE
  } fit_state_t;

  fit_state_t  state;
  logic        gated_clk;
  logic        clock_enable;
  logic        host_capture;
  logic        host_deliver;

  logic        input_valid;
  logic [4:0]  input_row;
  logic [6:0]  input_col;
  logic [21:0] input_phase;
  logic        input_good;
  logic        input_last;

  logic        delay_valid;
  logic [4:0]  delay_row;
  logic [6:0]  delay_col;
  logic [21:0] delay_phase;
  logic        delay_good;
  logic        delay_last;

  logic        align_valid;
  logic [4:0]  align_row;
  logic [6:0]  align_col;
  logic [21:0] align_phase;
  logic        align_good;
  logic        align_last;

  logic        product_valid;
  logic [4:0]  product_row;
  logic [6:0]  product_col;
  logic        product_good;
  logic        product_last;
  logic [29:0] product_low;
  logic [29:0] product_high;
  logic [15:0] product_offset;

  logic        column_valid;
  logic [4:0]  column_row;
  logic [6:0]  column_col;
  logic        column_good;
  logic        column_last;
  logic [15:0] column_height;

  // Datapath clock. The done pulses are in the enable because they must be clocked to fall.
  assign busy = state != FIT_IDLE;
  assign clock_enable = fit_valid | cal_req | busy | host_capture | host_deliver | cal_done | result_done | soft_rst;

  clock_gate datapath_gate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  // Input stage
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_row <= '0;
      input_col <= '0;
      input_phase <= '0;
      input_good <= 1'b0;
      input_last <= 1'b0;
    end else if (soft_rst) begin
      input_valid <= 1'b0;
      input_row <= '0;
      input_col <= '0;
      input_phase <= '0;
      input_good <= 1'b0;
      input_last <= 1'b0;
    end else begin
      input_valid <= fit_valid;
      input_row <= fit_row;
      input_col <= fit_col;
      input_phase <= fit_phase;
      input_good <= fit_flags == 2'b00;
      input_last <= fit_last;
    end
  end

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_row <= '0;
      delay_col <= '0;
      delay_phase <= '0;
      delay_good <= 1'b0;
      delay_last <= 1'b0;
    end else if (soft_rst) begin
      delay_valid <= 1'b0;
      delay_row <= '0;
      delay_col <= '0;
      delay_phase <= '0;
      delay_good <= 1'b0;
      delay_last <= 1'b0;
    end else begin
      delay_valid <= input_valid;
      delay_row <= input_row;
      delay_col <= input_col;
      delay_phase <= input_phase;
      delay_good <= input_good;
      delay_last <= input_last;
    end
  end

  // Aligned with the calibration word
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_row <= '0;
      align_col <= '0;
      align_phase <= '0;
      align_good <= 1'b0;
      align_last <= 1'b0;
    end else if (soft_rst) begin
      align_valid <= 1'b0;
      align_row <= '0;
      align_col <= '0;
      align_phase <= '0;
      align_good <= 1'b0;
      align_last <= 1'b0;
    end else begin
      align_valid <= delay_valid;
      align_row <= delay_row;
      align_col <= delay_col;
      align_phase <= delay_phase;
      align_good <= delay_good;
      align_last <= delay_last;
    end
  end

  // Result queue and host access to CAL
  logic        host_request;
  logic        result_write;
  logic [1:0]  queue_count;
  logic [1:0][4:0]  queue_row;
  logic [1:0][25:0] queue_word;
  logic        write_buffer;
  logic [31:0] result_word;
  logic [7:0]  cal_address;
  logic [31:0] cal_data;
  logic [31:0] cal_dout;
  logic [31:0] calibration;

  assign host_request = cal_req & ~soft_rst;
  assign result_write = (queue_count != 2'd0) & ~input_valid;
  assign result_word = {queue_word[0][25:10], 1'b0, queue_word[0][9:3], 5'd0, queue_word[0][2:0]};

  always_comb begin
    if (host_request) begin
      cal_address = cal_addr;
    end else if (result_write) begin
      cal_address = {2'b10, write_buffer, queue_row[0]};
    end else begin
      cal_address = {1'b0, input_col};
    end
  end

  assign cal_data = host_request ? cal_wdata : result_word;

  // A host write also sets A_REN, so the macro shows the written word as its read data.
  sram_256x32 CAL (
    .clk  (gated_clk),
    .men  (input_valid | result_write | host_request),
    .wen  (result_write | (host_request & cal_we)),
    .ren  (input_valid | host_request),
    .addr (cal_address),
    .din  (cal_data),
    .dout (cal_dout)
  );

  // No soft_rst clear here, because A_DOUT must reach this register with nothing in front
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      calibration <= '0;
    end else begin
      calibration <= cal_dout;
    end
  end

  // Partial products of U by the two gain bytes
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
      product_row <= '0;
      product_col <= '0;
      product_good <= 1'b0;
      product_last <= 1'b0;
      product_low <= '0;
      product_high <= '0;
      product_offset <= '0;
    end else if (soft_rst) begin
      product_valid <= 1'b0;
      product_row <= '0;
      product_col <= '0;
      product_good <= 1'b0;
      product_last <= 1'b0;
      product_low <= '0;
      product_high <= '0;
      product_offset <= '0;
    end else begin
      product_valid <= align_valid;
      product_row <= align_row;
      product_col <= align_col;
      product_good <= align_good;
      product_last <= align_last;
      product_low <= align_phase * calibration[23:16];
      product_high <= align_phase * calibration[31:24];
      product_offset <= calibration[15:0];
    end
  end

  // Height. The offset enters above bit 16, where the shift cannot lose it. Only the upper clamp
  // is needed, because the product is never negative and the offset is at least -32768.
  logic [39:0] height_sum;
  logic [15:0] height;

  assign height_sum = {2'b00, product_high, 8'd0} + {10'd0, product_low} + {{8{product_offset[15]}}, product_offset, 16'd0};
  assign height = (!height_sum[39] && height_sum[38:31] != 8'd0) ? 16'h7fff : height_sum[31:16];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      column_valid <= 1'b0;
      column_row <= '0;
      column_col <= '0;
      column_good <= 1'b0;
      column_last <= 1'b0;
      column_height <= '0;
    end else if (soft_rst) begin
      column_valid <= 1'b0;
      column_row <= '0;
      column_col <= '0;
      column_good <= 1'b0;
      column_last <= 1'b0;
      column_height <= '0;
    end else begin
      column_valid <= product_valid;
      column_row <= product_row;
      column_col <= product_col;
      column_good <= product_good;
      column_last <= product_last;
      column_height <= height;
    end
  end

  // Sliding window over the last eight heights, oldest at u = 0. It moves on every pixel, and a
  // window is only taken when all eight of its pixels are valid.
  logic [7:0][15:0] history;
  logic [18:0] window_sum;
  logic [20:0] window_moment;
  logic [18:0] height_as_sum;
  logic [18:0] oldest_as_sum;
  logic [20:0] height_as_moment;
  logic [20:0] oldest_as_moment;
  logic [20:0] window_sum_as_moment;

  assign height_as_sum = {{3{column_height[15]}}, column_height};
  assign oldest_as_sum = {{3{history[7][15]}}, history[7]};
  assign height_as_moment = {{5{column_height[15]}}, column_height};
  assign oldest_as_moment = {{5{history[7][15]}}, history[7]};
  assign window_sum_as_moment = {{2{window_sum[18]}}, window_sum};

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      history <= '0;
      window_sum <= '0;
      window_moment <= '0;
    end else if (soft_rst) begin
      history <= '0;
      window_sum <= '0;
      window_moment <= '0;
    end else if (column_valid) begin
      history <= {history[6:0], column_height};
      window_sum <= window_sum + height_as_sum - oldest_as_sum;
      window_moment <= window_moment - window_sum_as_moment + (height_as_moment << 3) - height_as_moment + oldest_as_moment;
    end
  end

  // Edge search
  logic [3:0]  run;
  logic        left_found;
  logic        right_found;
  logic [6:0]  left_edge;
  logic [6:0]  right_edge;
  logic [4:0]  right_row;
  logic [18:0] left_sum;
  logic [20:0] left_moment;
  logic        right_pending;
  logic        final_seen;

  logic        row_start;
  logic [3:0]  run_before;
  logic        left_before;
  logic        right_before;
  logic        left_event;
  logic        right_event;
  logic        row_end;

  assign row_start = column_col == 7'd0;
  assign run_before = row_start ? 4'd0 : run;
  assign left_before = row_start ? 1'b0 : left_found;
  assign right_before = row_start ? 1'b0 : right_found;
  assign left_event = column_valid & ~left_before & ~column_good & (run_before == 4'd8);
  assign right_event = column_valid & left_before & ~right_before & column_good & (run_before == 4'd7);
  assign row_end = column_valid & (column_col == 7'd127);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      run <= '0;
      left_found <= 1'b0;
      right_found <= 1'b0;
      left_edge <= '0;
      right_edge <= '0;
      right_row <= '0;
      left_sum <= '0;
      left_moment <= '0;
      right_pending <= 1'b0;
    end else if (soft_rst) begin
      run <= '0;
      left_found <= 1'b0;
      right_found <= 1'b0;
      left_edge <= '0;
      right_edge <= '0;
      right_row <= '0;
      left_sum <= '0;
      left_moment <= '0;
      right_pending <= 1'b0;
    end else begin
      right_pending <= right_event;
      if (column_valid) begin
        if (!column_good) begin
          run <= 4'd0;
        end else if (run_before == 4'd8) begin
          run <= 4'd8;
        end else begin
          run <= run_before + 4'd1;
        end
        left_found <= left_before | left_event;
        right_found <= right_before | right_event;
      end
      if (left_event) begin
        left_edge <= column_col - 7'd1;
        left_sum <= window_sum;
        left_moment <= window_moment;
      end
      if (right_event) begin
        right_edge <= column_col - 7'd7;
        right_row <= column_row;
      end
    end
  end

  // Row solver, started when the right window has settled
  logic        solver_busy;
  logic        solver_done;
  logic [4:0]  solver_row;
  logic [6:0]  solver_gap;
  logic [15:0] solver_flush;

  fit_row_solver row_solver (
    .clk          (gated_clk),
    .rst_n        (rst_n),
    .soft_rst     (soft_rst),
    .start        (right_pending),
    .row          (right_row),
    .left_edge    (left_edge),
    .right_edge   (right_edge),
    .left_sum     (left_sum),
    .left_moment  (left_moment),
    .right_sum    (window_sum),
    .right_moment (window_moment),
    .busy         (solver_busy),
    .done         (solver_done),
    .done_row     (solver_row),
    .gap          (solver_gap),
    .flush        (solver_flush)
  );

  // Row results: {flush, gap, right found, left found, measured}. Two entries are enough,
  // because a row's result is ready before the next row ends and every row leaves a free cycle.
  logic        unmeasured_push;
  logic        push;
  logic [4:0]  push_row;
  logic [25:0] push_word;
  logic        push_slot;

  assign unmeasured_push = row_end & ~(right_before | right_event);
  assign push = unmeasured_push | solver_done;
  assign push_row = solver_done ? solver_row : column_row;
  assign push_word = solver_done ? {solver_flush, solver_gap, 3'b111} : {24'd0, left_before | left_event, 1'b0};
  assign push_slot = (queue_count == 2'd2) | ((queue_count == 2'd1) & ~result_write);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_count <= '0;
      queue_row <= '0;
      queue_word <= '0;
    end else if (soft_rst) begin
      queue_count <= '0;
      queue_row <= '0;
      queue_word <= '0;
    end else begin
      if (result_write) begin
        queue_row[0] <= queue_row[1];
        queue_word[0] <= queue_word[1];
      end
      if (push) begin
        queue_row[push_slot] <= push_row;
        queue_word[push_slot] <= push_word;
      end
      queue_count <= queue_count + 2'(push) - 2'(result_write);
    end
  end

  // Totals of the measured rows
  logic [5:0]  measured_count;
  logic [11:0] gap_total;
  logic [20:0] flush_total;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      measured_count <= '0;
      gap_total <= '0;
      flush_total <= '0;
    end else if (soft_rst || result_done) begin
      measured_count <= '0;
      gap_total <= '0;
      flush_total <= '0;
    end else if (solver_done) begin
      measured_count <= measured_count + 6'd1;
      gap_total <= gap_total + {5'd0, solver_gap};
      flush_total <= flush_total + {{5{solver_flush[15]}}, solver_flush};
    end
  end

  // Means. Both dividers take the same twenty cycles, so one done serves for both.
  logic divide_start;
  logic gap_divided;

  mean_divider gap_divider (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .soft_rst (soft_rst),
    .start    (divide_start),
    .dividend ({1'b0, gap_total, 8'd0}),
    .divisor  (measured_count),
    .done     (gap_divided),
    .quotient (mean_gap)
  );

  mean_divider flush_divider (
    .clk      (gated_clk),
    .rst_n    (rst_n),
    .soft_rst (soft_rst),
    .start    (divide_start),
    .dividend (flush_total),
    .divisor  (measured_count),
    .done     (),
    .quotient (mean_flush)
  );

  // Measurement state
  logic rows_written;

  assign rows_written = final_seen & ~right_pending & ~solver_busy & ~push & (queue_count == 2'd0);
  assign divide_start = (state == FIT_PASS) & rows_written;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      state <= FIT_IDLE;
      final_seen <= 1'b0;
      write_buffer <= 1'b0;
      result_buf <= 1'b0;
      rows_measured <= '0;
      result_done <= 1'b0;
    end else if (soft_rst) begin
      state <= FIT_IDLE;
      final_seen <= 1'b0;
      write_buffer <= 1'b0;
      result_buf <= 1'b0;
      rows_measured <= '0;
      result_done <= 1'b0;
    end else begin
      result_done <= 1'b0;
      if (column_valid && column_last) begin
        final_seen <= 1'b1;
      end
      case (state)
        FIT_IDLE: begin
          if (fit_valid) begin
            state <= FIT_PASS;
          end
        end
        FIT_PASS: begin
          if (rows_written) begin
            state <= FIT_DIVIDE;
          end
        end
        default: begin
          if (gap_divided) begin
            state <= FIT_IDLE;
            final_seen <= 1'b0;
            write_buffer <= ~write_buffer;
            result_buf <= write_buffer;
            rows_measured <= measured_count;
            result_done <= 1'b1;
          end
        end
      endcase
    end
  end

  // Host port
  assign cal_free = ~soft_rst & ~fit_valid & (state != FIT_PASS);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_capture <= 1'b0;
      host_deliver <= 1'b0;
      cal_done <= 1'b0;
      cal_rdata <= '0;
    end else if (soft_rst) begin
      host_capture <= 1'b0;
      host_deliver <= 1'b0;
      cal_done <= 1'b0;
      cal_rdata <= '0;
    end else begin
      host_capture <= host_request;
      host_deliver <= host_capture;
      cal_done <= host_deliver;
      if (host_deliver) begin
        cal_rdata <= calibration;
      end
    end
  end

endmodule
