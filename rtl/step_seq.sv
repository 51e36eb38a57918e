// Measurement sequencer.
// An accepted start latches the configuration, picks the accumulator bank and triggers the camera
// for frame 0. A start is dropped while a measurement accumulates and while an abort's return
// step is still to come. Every frame end steps the projector and, up to frame 10, triggers the camera again,
// and after frames 3, 7 and 11 a phase pass of that frequency is requested. An abort ends the
// accumulation and brings the projector back to pattern 0 with one extra step.

module step_seq (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        cmd_start,
  input  logic        cmd_clear,
  input  logic [9:0]  cfg_roi_col,
  input  logic [9:0]  cfg_roi_row,
  input  logic [9:0]  cfg_frame_lines,
  input  logic [7:0]  cfg_mod_thr,
  input  logic [15:0] cfg_resid_thr,
  output logic [9:0]  run_roi_col,
  output logic [9:0]  run_roi_row,
  output logic [9:0]  run_frame_lines,
  output logic [7:0]  run_mod_thr,
  output logic [15:0] run_resid_thr,
  // Frames are counted at their end, so the frame start event is not needed here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        frame_start,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        frame_complete,
  input  logic        frame_end,
  input  logic        abort,
  input  logic [3:0]  abort_cause,
  output logic        meas_start,
  output logic        meas_active,
  output logic        acc_enable,
  output logic        acc_bank,
  output logic [1:0]  acc_step,
  input  logic        acc_busy,
  output logic        pass_start,
  output logic        pass_bank,
  output logic [1:0]  pass_freq,
  input  logic        pass_busy,
  input  logic        fit_busy,
  input  logic        result_done,
  output logic        out_step,
  output logic [1:0]  proj_freq,
  output logic [1:0]  proj_phase,
  output logic        out_trig,
  output logic        out_ready,
  output logic        out_error,
  output logic        stat_ready,
  output logic        stat_error,
  output logic [3:0]  stat_abort_cause,
  output logic [3:0]  frame_count,
  output logic        measuring,
  output logic        start_dropped_pulse
);

  localparam logic [6:0] PULSE_LAST = 7'd99;
  localparam logic [3:0] LAST_FRAME = 4'd11;
  localparam logic [3:0] LAST_PATTERN = 4'd11;
  localparam logic [1:0] FINAL_FREQ = 2'd2;

  logic start_accepted;
  logic return_busy;
  logic frame_done;
  logic frame_step;
  logic last_frame;
  logic abort_taken;
  logic start_bank;
  logic final_bank;

  // From the abort until the return step rises the projector still shows the aborted
  // measurement's pattern, so a start in that window is dropped like one during accumulation.
  assign start_accepted = cmd_start && !meas_active && !return_busy;
  assign frame_done = frame_end && meas_active;
  assign frame_step = frame_complete && meas_active;
  assign last_frame = (frame_count == LAST_FRAME);
  assign abort_taken = abort && meas_active;

  // Measurement

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meas_start <= 1'b0;
      meas_active <= 1'b0;
      frame_count <= '0;
      start_bank <= 1'b0;
      final_bank <= 1'b1;
      start_dropped_pulse <= 1'b0;
    end else if (soft_rst) begin
      meas_start <= 1'b0;
      meas_active <= 1'b0;
      frame_count <= '0;
      start_bank <= 1'b0;
      final_bank <= 1'b1;
      start_dropped_pulse <= 1'b0;
    end else begin
      meas_start <= start_accepted;
      start_dropped_pulse <= cmd_start && (meas_active || return_busy);
      if (start_accepted) begin
        meas_active <= 1'b1;
        frame_count <= '0;
        start_bank <= !final_bank;
      end else if (abort_taken) begin
        meas_active <= 1'b0;
      end else if (frame_done) begin
        frame_count <= frame_count + 4'd1;
        if (last_frame) begin
          meas_active <= 1'b0;
          final_bank <= start_bank;
        end
      end
    end
  end

  // Configuration of the run
  // Clocked only by a start or a soft reset. Ungated, these 52 registers took 0.22 mW in the
  // workload's power breakdown.
  logic [7:0]  start_mod_thr;
  logic [15:0] start_resid_thr;
  logic        start_clk;

  clock_gate start_gate (
    .clk         (clk),
    .enable      (soft_rst | start_accepted),
    .test_enable (test_mode),
    .gclk        (start_clk)
  );

  always_ff @(posedge start_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_roi_col <= '0;
      run_roi_row <= '0;
      run_frame_lines <= '0;
      start_mod_thr <= '0;
      start_resid_thr <= '0;
    end else if (soft_rst) begin
      run_roi_col <= '0;
      run_roi_row <= '0;
      run_frame_lines <= '0;
      start_mod_thr <= '0;
      start_resid_thr <= '0;
    end else if (start_accepted) begin
      run_roi_col <= cfg_roi_col;
      run_roi_row <= cfg_roi_row;
      run_frame_lines <= cfg_frame_lines;
      start_mod_thr <= cfg_mod_thr;
      start_resid_thr <= cfg_resid_thr;
    end
  end

  // Pass thresholds
  // The unwrap unit reads the thresholds with the first pixel of a pass, which can come after
  // the next measurement has been started. They are therefore taken when the pass is
  // requested, while the measurement that owns the pass still accumulates. Their clock is
  // gated to the same cycles (0.10 mW ungated in the workload's power breakdown).

  logic threshold_clk;

  clock_gate threshold_gate (
    .clk         (clk),
    .enable      (soft_rst | (frame_done && (frame_count[1:0] == 2'd3))),
    .test_enable (test_mode),
    .gclk        (threshold_clk)
  );

  always_ff @(posedge threshold_clk or negedge rst_n) begin
    if (!rst_n) begin
      run_mod_thr <= '0;
      run_resid_thr <= '0;
    end else if (soft_rst) begin
      run_mod_thr <= '0;
      run_resid_thr <= '0;
    end else if (frame_done && (frame_count[1:0] == 2'd3)) begin
      run_mod_thr <= start_mod_thr;
      run_resid_thr <= start_resid_thr;
    end
  end

  // Accumulator
  // Frequencies 0 and 2 use the start bank and frequency 1 the other one.

  assign acc_enable = meas_active;
  assign acc_bank = start_bank ^ (frame_count[3:2] == 2'd1);
  assign acc_step = frame_count[1:0];
  assign measuring = meas_active;

  // Pass requests
  // An abort cancels a waiting pass of its own measurement, never the final pass of the last one.

  logic       pass_waiting;
  logic       waiting_bank;
  logic [1:0] waiting_freq;
  logic       pass_ready;

  assign pass_ready = !acc_busy && !pass_busy
                   && ((waiting_freq != FINAL_FREQ) || !fit_busy);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_waiting <= 1'b0;
      waiting_bank <= 1'b0;
      waiting_freq <= '0;
      pass_start <= 1'b0;
      pass_bank <= 1'b0;
      pass_freq <= '0;
    end else if (soft_rst) begin
      pass_waiting <= 1'b0;
      waiting_bank <= 1'b0;
      waiting_freq <= '0;
      pass_start <= 1'b0;
      pass_bank <= 1'b0;
      pass_freq <= '0;
    end else begin
      pass_start <= 1'b0;
      if (frame_done && (frame_count[1:0] == 2'd3)) begin
        pass_waiting <= 1'b1;
        waiting_bank <= acc_bank;
        waiting_freq <= frame_count[3:2];
      end else if (abort_taken && (waiting_freq != FINAL_FREQ)) begin
        pass_waiting <= 1'b0;
      end else if (pass_waiting && pass_ready) begin
        pass_waiting <= 1'b0;
        pass_start <= 1'b1;
        pass_bank <= waiting_bank;
        pass_freq <= waiting_freq;
      end
    end
  end

  // Status

  logic stat_ready_next;
  logic stat_error_next;

  assign stat_ready_next = result_done || (stat_ready && !start_accepted);
  assign stat_error_next = abort_taken || (stat_error && !start_accepted && !cmd_clear);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_ready <= 1'b0;
      stat_error <= 1'b0;
      stat_abort_cause <= '0;
    end else if (soft_rst) begin
      stat_ready <= 1'b0;
      stat_error <= 1'b0;
      stat_abort_cause <= '0;
    end else begin
      stat_ready <= stat_ready_next;
      stat_error <= stat_error_next;
      if (abort_taken) begin
        stat_abort_cause <= abort_cause;
      end else if (start_accepted || cmd_clear) begin
        stat_abort_cause <= '0;
      end
    end
  end

  // Projector step
  // The return step after an abort follows 100 low cycles with pattern 0 named, so the board sees
  // two separate pulses and the new pattern settles before the step.

  logic       proj_step;
  logic [6:0] step_count;
  logic       step_gap;
  logic       return_waiting;
  logic       trigger_after_step;
  logic [3:0] pattern;
  logic       trigger_start;
  logic [3:0] pattern_after;

  logic       proj_step_next;
  logic [6:0] step_count_next;
  logic       step_gap_next;
  logic       return_waiting_next;
  logic       trigger_after_step_next;
  logic [3:0] pattern_next;

  assign pattern_after = (pattern == LAST_PATTERN) ? 4'd0 : pattern + 4'd1;
  // The return sequence: a pulse in progress at the abort, then the 100 cycles with pattern 0
  // named. It ends on the edge on which the return step rises.
  assign return_busy = return_waiting || step_gap;

  always_comb begin
    proj_step_next = proj_step;
    step_count_next = step_count;
    step_gap_next = step_gap;
    return_waiting_next = return_waiting;
    trigger_after_step_next = trigger_after_step;
    pattern_next = pattern;

    if (abort_taken) begin
      return_waiting_next = 1'b1;
    end
    if (proj_step || step_gap) begin
      step_count_next = step_count + 7'd1;
    end

    if (proj_step) begin
      if (step_count == PULSE_LAST) begin
        proj_step_next = 1'b0;
        if (return_waiting || abort_taken) begin
          pattern_next = 4'd0;
          step_gap_next = 1'b1;
          step_count_next = '0;
        end else begin
          pattern_next = pattern_after;
        end
      end
    end else if (step_gap) begin
      if (step_count == PULSE_LAST) begin
        step_gap_next = 1'b0;
        proj_step_next = 1'b1;
        step_count_next = '0;
        trigger_after_step_next = 1'b0;
        return_waiting_next = 1'b0;
      end
    end else if (return_waiting || abort_taken) begin
      pattern_next = 4'd0;
      step_gap_next = 1'b1;
      step_count_next = '0;
    end else if (frame_step) begin
      proj_step_next = 1'b1;
      step_count_next = '0;
      trigger_after_step_next = !last_frame;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proj_step <= 1'b0;
      step_gap <= 1'b0;
      step_count <= '0;
      return_waiting <= 1'b0;
      trigger_after_step <= 1'b0;
      pattern <= 4'd1;
    end else if (soft_rst) begin
      proj_step <= 1'b0;
      step_gap <= 1'b0;
      step_count <= '0;
      return_waiting <= 1'b0;
      trigger_after_step <= 1'b0;
      pattern <= 4'd1;
    end else begin
      proj_step <= proj_step_next;
      step_gap <= step_gap_next;
      step_count <= step_count_next;
      return_waiting <= return_waiting_next;
      trigger_after_step <= trigger_after_step_next;
      pattern <= pattern_next;
    end
  end

  // Camera trigger

  logic       cam_trig;
  logic       cam_trig_next;
  logic [6:0] trigger_count;

  assign trigger_start = start_accepted
                      || (proj_step && (step_count == PULSE_LAST) && trigger_after_step
                          && !return_waiting && !abort_taken);
  assign cam_trig_next = trigger_start || (cam_trig && (trigger_count != PULSE_LAST));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cam_trig <= 1'b0;
      trigger_count <= '0;
    end else if (soft_rst) begin
      cam_trig <= 1'b0;
      trigger_count <= '0;
    end else begin
      cam_trig <= cam_trig_next;
      if (trigger_start) begin
        trigger_count <= '0;
      end else if (cam_trig) begin
        trigger_count <= trigger_count + 7'd1;
      end
    end
  end

  // East pad registers
  // Each east pad gets a register that drives nothing but the pad, so that the layout can place
  // it beside the pad. It loads its source's next value, so the pad changes on the same edge as
  // the source, and it resets to the source's value.

  logic [3:0] out_pattern;

  assign proj_freq = out_pattern[3:2];
  assign proj_phase = out_pattern[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_step <= 1'b0;
      out_pattern <= 4'd1;
      out_trig <= 1'b0;
      out_ready <= 1'b0;
      out_error <= 1'b0;
    end else if (soft_rst) begin
      out_step <= 1'b0;
      out_pattern <= 4'd1;
      out_trig <= 1'b0;
      out_ready <= 1'b0;
      out_error <= 1'b0;
    end else begin
      out_step <= proj_step_next;
      out_pattern <= pattern_next;
      out_trig <= cam_trig_next;
      out_ready <= stat_ready_next;
      out_error <= stat_error_next;
    end
  end

endmodule
