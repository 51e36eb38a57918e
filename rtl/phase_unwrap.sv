// Unwraps the CORDIC phase against the previous frequency's phase map and writes the new entry
// to the other bank (frequency 0 writes bank 0, 1 reads 0 and writes 1, 2 reads 1 and writes 0).
// We read each map word from the input register, so it meets its even pixel in the capture
// registers two stages later, and write a word back once its odd pixel is done. The host reads
// bank 0 only while no pixel is in flight, so a macro never sees two accesses in one cycle.
module phase_unwrap (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        soft_rst,
  input  logic        test_mode,
  input  logic        in_valid,
  input  logic [15:0] in_phase,
  input  logic [15:0] in_mag,
  input  logic [13:0] in_tag,
  input  logic [7:0]  mod_thr,
  input  logic [15:0] resid_thr,
  output logic        fit_valid,
  output logic [4:0]  fit_row,
  output logic [6:0]  fit_col,
  output logic [21:0] fit_phase,
  output logic [1:0]  fit_flags,
  output logic        fit_last,
  input  logic        map_req,
  input  logic [11:0] map_addr,
  output logic        map_done,
  output logic [31:0] map_rdata,
  output logic        map_free,
  output logic        busy
);

  logic gated_clk;
  logic clock_enable;

  logic        input_valid;
  logic [15:0] input_phase;
  logic [12:0] input_mag_shifted;
  logic [1:0]  input_freq;
  logic [4:0]  input_row;
  logic [6:0]  input_col;

  logic [7:0]  mod_threshold;
  logic [15:0] resid_threshold;

  logic        delay_valid;
  logic [15:0] delay_phase;
  logic [7:0]  delay_mod8;
  logic [1:0]  delay_freq;
  logic [4:0]  delay_row;
  logic [6:0]  delay_col;

  logic        align_valid;
  logic [15:0] align_phase;
  logic [7:0]  align_mod8;
  logic        align_low_mod;
  logic [1:0]  align_freq;
  logic [4:0]  align_row;
  logic [6:0]  align_col;

  logic        unwrap_valid;
  logic [15:0] unwrap_phase;
  logic [5:0]  unwrap_order;
  logic [15:0] unwrap_remainder;
  logic [7:0]  unwrap_mod8;
  logic        unwrap_low_mod;
  logic        unwrap_previous_resid;
  logic [1:0]  unwrap_freq;
  logic [4:0]  unwrap_row;
  logic [6:0]  unwrap_col;

  logic        result_valid;
  logic [31:0] result_entry;
  logic [1:0]  result_freq;
  logic [4:0]  result_row;
  logic [6:0]  result_col;
  logic [31:0] even_entry;

  logic        host_capture;
  logic        host_deliver;
  logic [1:0]  host_column;

  // Tag fields
  logic [1:0] tag_freq;
  logic [4:0] tag_row;
  logic [6:0] tag_col;

  assign tag_freq = in_tag[13:12];
  assign tag_row = in_tag[11:7];
  assign tag_col = in_tag[6:0];

  // Datapath clock. map_done is in the enable because it must be clocked to fall.
  assign busy = input_valid | delay_valid | align_valid | unwrap_valid | result_valid;
  assign clock_enable = in_valid | busy | map_req | host_capture | host_deliver | map_done | soft_rst;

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
      input_phase <= '0;
      input_mag_shifted <= '0;
      input_freq <= '0;
      input_row <= '0;
      input_col <= '0;
    end else if (soft_rst) begin
      input_valid <= 1'b0;
      input_phase <= '0;
      input_mag_shifted <= '0;
      input_freq <= '0;
      input_row <= '0;
      input_col <= '0;
    end else begin
      input_valid <= in_valid;
      input_phase <= in_phase;
      input_mag_shifted <= in_mag[15:3];
      input_freq <= tag_freq;
      input_row <= tag_row;
      input_col <= tag_col;
    end
  end

  // The thresholds are held from the first pixel of a pass to the next one, because a start
  // accepted during the final pass loads the next measurement's values into the sequencer.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      mod_threshold <= '0;
      resid_threshold <= '0;
    end else if (soft_rst) begin
      mod_threshold <= '0;
      resid_threshold <= '0;
    end else if (in_valid && tag_row == 5'd0 && tag_col == 7'd0) begin
      mod_threshold <= mod_thr;
      resid_threshold <= resid_thr;
    end
  end

  // Modulation
  logic [7:0] input_mod8;

  assign input_mod8 = (input_mag_shifted[12:8] != 5'd0) ? 8'hff : input_mag_shifted[7:0];

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_valid <= 1'b0;
      delay_phase <= '0;
      delay_mod8 <= '0;
      delay_freq <= '0;
      delay_row <= '0;
      delay_col <= '0;
    end else if (soft_rst) begin
      delay_valid <= 1'b0;
      delay_phase <= '0;
      delay_mod8 <= '0;
      delay_freq <= '0;
      delay_row <= '0;
      delay_col <= '0;
    end else begin
      delay_valid <= input_valid;
      delay_phase <= input_phase;
      delay_mod8 <= input_mod8;
      delay_freq <= input_freq;
      delay_row <= input_row;
      delay_col <= input_col;
    end
  end

  // Aligned with the capture registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid <= 1'b0;
      align_phase <= '0;
      align_mod8 <= '0;
      align_low_mod <= 1'b0;
      align_freq <= '0;
      align_row <= '0;
      align_col <= '0;
    end else if (soft_rst) begin
      align_valid <= 1'b0;
      align_phase <= '0;
      align_mod8 <= '0;
      align_low_mod <= 1'b0;
      align_freq <= '0;
      align_row <= '0;
      align_col <= '0;
    end else begin
      align_valid <= delay_valid;
      align_phase <= delay_phase;
      align_mod8 <= delay_mod8;
      align_low_mod <= delay_mod8 < mod_threshold;
      align_freq <= delay_freq;
      align_row <= delay_row;
      align_col <= delay_col;
    end
  end

  // Map macros
  logic [63:0] bank0_even_dout;
  logic [63:0] bank0_odd_dout;
  logic [63:0] bank1_even_dout;
  logic [63:0] bank1_odd_dout;

  logic        read_request;
  logic        read_bank;
  logic [9:0]  read_address;
  logic        write_request;
  logic        write_bank;
  logic [9:0]  write_address;
  logic [63:0] write_data;
  logic        host_request;
  logic [9:0]  host_address;
  logic [3:0]  macro_read;
  logic [3:0]  macro_write;
  logic [1:0]  bank0_host;
  logic [9:0]  bank0_address;
  logic [9:0]  bank1_address;

  assign read_request = input_valid & (input_freq != 2'd0) & ~input_col[0];
  assign read_bank = input_freq[1];
  assign read_address = {input_row, input_col[6:2]};

  assign write_request = result_valid & result_col[0];
  assign write_bank = result_freq[0];
  assign write_address = {result_row, result_col[6:2]};
  assign write_data = {result_entry, even_entry};

  assign host_request = map_req & ~soft_rst;
  assign host_address = {map_addr[11:7], map_addr[6:2]};

  // Macro index is {bank, word bit 0}
  always_comb begin
    for (int macro = 0; macro < 4; macro++) begin
      macro_read[macro] = read_request & (read_bank == macro[1]) & (input_col[1] == macro[0]);
      macro_write[macro] = write_request & (write_bank == macro[1]) & (result_col[1] == macro[0]);
    end
  end

  assign bank0_host[0] = host_request & ~map_addr[1];
  assign bank0_host[1] = host_request & map_addr[1];

  assign bank0_address = (write_request & ~write_bank) ? write_address : (host_request ? host_address : read_address);
  assign bank1_address = (write_request & write_bank) ? write_address : read_address;

  sram_1024x64 PHM0 (
    .clk  (gated_clk),
    .men  (macro_read[0] | macro_write[0] | bank0_host[0]),
    .wen  (macro_write[0]),
    .ren  (macro_read[0] | bank0_host[0]),
    .addr (bank0_address),
    .din  (write_data),
    .dout (bank0_even_dout)
  );

  sram_1024x64 PHM1 (
    .clk  (gated_clk),
    .men  (macro_read[1] | macro_write[1] | bank0_host[1]),
    .wen  (macro_write[1]),
    .ren  (macro_read[1] | bank0_host[1]),
    .addr (bank0_address),
    .din  (write_data),
    .dout (bank0_odd_dout)
  );

  sram_1024x64 PHM2 (
    .clk  (gated_clk),
    .men  (macro_read[2] | macro_write[2]),
    .wen  (macro_write[2]),
    .ren  (macro_read[2]),
    .addr (bank1_address),
    .din  (write_data),
    .dout (bank1_even_dout)
  );

  sram_1024x64 PHM3 (
    .clk  (gated_clk),
    .men  (macro_read[3] | macro_write[3]),
    .wen  (macro_write[3]),
    .ren  (macro_read[3]),
    .addr (bank1_address),
    .din  (write_data),
    .dout (bank1_odd_dout)
  );

  // Capture registers
  logic [63:0] capture_bank0_even;
  logic [63:0] capture_bank0_odd;
  logic [41:0] capture_bank1_even;
  logic [41:0] capture_bank1_odd;

  // No soft_rst clear here, because A_DOUT must reach these registers with nothing in front.
  // Bank 1 is only read for unwrapping, and we keep just its flags and bits 18:0 of U, which is
  // all that (U << 3) modulo 2^22 needs.
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      capture_bank0_even <= '0;
      capture_bank0_odd <= '0;
      capture_bank1_even <= '0;
      capture_bank1_odd <= '0;
    end else begin
      capture_bank0_even <= bank0_even_dout;
      capture_bank0_odd <= bank0_odd_dout;
      capture_bank1_even <= {bank1_even_dout[63:62], bank1_even_dout[50:32], bank1_even_dout[31:30], bank1_even_dout[18:0]};
      capture_bank1_odd <= {bank1_odd_dout[63:62], bank1_odd_dout[50:32], bank1_odd_dout[31:30], bank1_odd_dout[18:0]};
    end
  end

  // Previous entry
  logic [41:0] previous_word;
  logic [20:0] previous_entry;
  logic [18:0] previous_phase;
  logic        previous_resid;
  logic        previous_low_mod;
  logic        unwrapping;

  always_comb begin
    case ({align_freq[1], align_col[1]})
      2'b00:   previous_word = {capture_bank0_even[63:62], capture_bank0_even[50:32], capture_bank0_even[31:30], capture_bank0_even[18:0]};
      2'b01:   previous_word = {capture_bank0_odd[63:62], capture_bank0_odd[50:32], capture_bank0_odd[31:30], capture_bank0_odd[18:0]};
      2'b10:   previous_word = capture_bank1_even;
      default: previous_word = capture_bank1_odd;
    endcase
  end

  assign previous_entry = align_col[0] ? previous_word[41:21] : previous_word[20:0];
  assign unwrapping = align_freq != 2'd0;
  assign previous_resid = unwrapping & previous_entry[20];
  assign previous_low_mod = unwrapping & previous_entry[19];
  assign previous_phase = previous_entry[18:0];

  // Fringe order: t = (P << 3) - phi + 0x8000, k = t >> 16, and the residual is 0x8000 minus
  // the low half of t. Only bits 21:0 of t are kept because U is taken modulo 2^22.
  logic [21:0] order_sum;

  assign order_sum = {previous_phase, 3'b000} - {6'd0, align_phase} + 22'h008000;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      unwrap_valid <= 1'b0;
      unwrap_phase <= '0;
      unwrap_order <= '0;
      unwrap_remainder <= '0;
      unwrap_mod8 <= '0;
      unwrap_low_mod <= 1'b0;
      unwrap_previous_resid <= 1'b0;
      unwrap_freq <= '0;
      unwrap_row <= '0;
      unwrap_col <= '0;
    end else if (soft_rst) begin
      unwrap_valid <= 1'b0;
      unwrap_phase <= '0;
      unwrap_order <= '0;
      unwrap_remainder <= '0;
      unwrap_mod8 <= '0;
      unwrap_low_mod <= 1'b0;
      unwrap_previous_resid <= 1'b0;
      unwrap_freq <= '0;
      unwrap_row <= '0;
      unwrap_col <= '0;
    end else begin
      unwrap_valid <= align_valid;
      unwrap_phase <= align_phase;
      unwrap_order <= unwrapping ? order_sum[21:16] : 6'd0;
      // Frequency 0 has no residual, and 0x8000 makes it zero
      unwrap_remainder <= unwrapping ? order_sum[15:0] : 16'h8000;
      unwrap_mod8 <= align_mod8;
      unwrap_low_mod <= align_low_mod | previous_low_mod;
      unwrap_previous_resid <= previous_resid;
      unwrap_freq <= align_freq;
      unwrap_row <= align_row;
      unwrap_col <= align_col;
    end
  end

  // Residual flag
  logic [15:0] residual_magnitude;
  logic        resid_flag;

  assign residual_magnitude = unwrap_remainder[15] ? {1'b0, unwrap_remainder[14:0]} : 16'h8000 - {1'b0, unwrap_remainder[14:0]};
  assign resid_flag = unwrap_previous_resid | (residual_magnitude > resid_threshold);

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      result_entry <= '0;
      result_freq <= '0;
      result_row <= '0;
      result_col <= '0;
    end else if (soft_rst) begin
      result_valid <= 1'b0;
      result_entry <= '0;
      result_freq <= '0;
      result_row <= '0;
      result_col <= '0;
    end else begin
      result_valid <= unwrap_valid;
      result_entry <= {resid_flag, unwrap_low_mod, unwrap_mod8, unwrap_order, unwrap_phase};
      result_freq <= unwrap_freq;
      result_row <= unwrap_row;
      result_col <= unwrap_col;
    end
  end

  // Even half of the next write
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      even_entry <= '0;
    end else if (soft_rst) begin
      even_entry <= '0;
    end else if (result_valid && !result_col[0]) begin
      even_entry <= result_entry;
    end
  end

  // Fitter stream
  assign fit_valid = result_valid & result_freq[1];
  assign fit_row = result_row;
  assign fit_col = result_col;
  assign fit_phase = result_entry[21:0];
  assign fit_flags = result_entry[31:30];
  // The tag has no last bit, so the final pixel is recognized by its place
  assign fit_last = result_valid & result_freq[1] & (result_row == 5'd31) & (result_col == 7'd127);

  // Host read of bank 0
  assign map_free = ~soft_rst & ~in_valid & ~busy;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      host_capture <= 1'b0;
      host_deliver <= 1'b0;
      host_column <= '0;
      map_done <= 1'b0;
      map_rdata <= '0;
    end else if (soft_rst) begin
      host_capture <= 1'b0;
      host_deliver <= 1'b0;
      host_column <= '0;
      map_done <= 1'b0;
      map_rdata <= '0;
    end else begin
      host_capture <= host_request;
      host_deliver <= host_capture;
      map_done <= host_deliver;
      if (host_request) begin
        host_column <= map_addr[1:0];
      end
      if (host_deliver) begin
        case (host_column)
          2'd0:    map_rdata <= capture_bank0_even[31:0];
          2'd1:    map_rdata <= capture_bank0_even[63:32];
          2'd2:    map_rdata <= capture_bank0_odd[31:0];
          default: map_rdata <= capture_bank0_odd[63:32];
        endcase
      end
    end
  end

endmodule
