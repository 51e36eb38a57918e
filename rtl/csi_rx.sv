// Packet unit of the camera link.
// We merge the two lane bytes into one stream, check each packet header by its ECC and follow
// long packets by word count through payload and CRC, at up to two bytes per cycle. A burst end
// returns the unit to the header and cuts a packet that is still open. RAW10 lines
// of the selected virtual channel are unpacked, cropped to the 128 x 32 region and queued as
// groups of four pixels, while the line and frame counts decide the frame events and aborts.

module csi_rx (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       soft_rst,
  input  logic       test_mode,
  input  logic [7:0] rx_data0,
  input  logic [7:0] rx_data1,
  input  logic [1:0] rx_valid,
  input  logic [1:0] rx_sync_err,
  input  logic       lane_swap,
  input  logic [1:0] vc_sel,
  input  logic       meas_start,
  input  logic       meas_active,
  // Bits 1:0 of the column origin are ignored, so the region starts on a RAW10 group.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0] roi_col,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [9:0] roi_row,
  input  logic [9:0] frame_lines,
  output logic       pix_valid,
  output logic [9:0] pix_data,
  output logic [6:0] pix_col,
  output logic [4:0] pix_row,
  output logic       frame_start,
  output logic       frame_complete,
  output logic       frame_end,
  output logic       abort,
  output logic [3:0] abort_cause,
  output logic       ecc_corrected_pulse,
  output logic       ignored_packet_pulse,
  output logic       crc_error_pulse
);

  localparam logic [5:0] TYPE_FRAME_START = 6'h00;
  localparam logic [5:0] TYPE_FRAME_END = 6'h01;
  localparam logic [5:0] TYPE_LINE_START = 6'h02;
  localparam logic [5:0] TYPE_LINE_END = 6'h03;
  localparam logic [5:0] TYPE_RAW10 = 6'h2B;
  localparam logic [3:0] BURST_GAP = 4'd8;
  localparam logic [5:0] REGION_GROUPS = 6'd32;
  localparam logic [5:0] REGION_LINES = 6'd32;

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_PAYLOAD,
    PHASE_CRC_HIGH
  } phase_t;

  typedef enum logic [2:0] {
    KIND_NONE,
    KIND_HEADER,
    KIND_PAYLOAD,
    KIND_CRC_LOW,
    KIND_CRC_HIGH
  } kind_t;

  // Lane merge

  logic [7:0] first_lane;
  logic [7:0] second_lane;
  logic       first_valid;
  logic       second_valid;
  logic       sync_error;

  assign first_lane = lane_swap ? rx_data1 : rx_data0;
  assign second_lane = lane_swap ? rx_data0 : rx_data1;
  assign first_valid = lane_swap ? rx_valid[1] : rx_valid[0];
  assign second_valid = lane_swap ? rx_valid[0] : rx_valid[1];
  assign sync_error = |rx_sync_err;

  logic [1:0] merge_valid;
  logic [7:0] merge_byte [2];
  logic       merge_sync_error;
  logic [3:0] idle_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_valid <= '0;
      merge_sync_error <= 1'b0;
      idle_count <= '0;
    end else if (soft_rst) begin
      merge_valid <= '0;
      merge_sync_error <= 1'b0;
      idle_count <= '0;
    end else begin
      merge_valid[0] <= (first_valid | second_valid) & ~sync_error;
      merge_valid[1] <= first_valid & second_valid & ~sync_error;
      merge_sync_error <= sync_error;
      // A sync error restarts the gap count, so the drop that it causes lasts a full gap.
      if (|rx_valid || sync_error) begin
        idle_count <= '0;
      end else if (idle_count != BURST_GAP) begin
        idle_count <= idle_count + 4'd1;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      merge_byte[0] <= '0;
      merge_byte[1] <= '0;
    end else begin
      merge_byte[0] <= first_valid ? first_lane : second_lane;
      merge_byte[1] <= second_lane;
    end
  end

  // Header decode

  phase_t      phase;
  logic [1:0]  header_count;
  logic [23:0] header_data;
  logic [15:0] payload_left;
  logic        payload_taken;
  logic        dropping;

  logic [31:0] header_word;
  logic [23:0] header_fields;
  logic        header_corrected;
  logic        header_error;
  logic        header_long;
  logic [15:0] word_count;

  // The ECC byte is the first merged byte when three header bytes are held, else the second.
  assign header_word = (header_count == 2'd3) ? {merge_byte[0], header_data}
                                              : {merge_byte[1], merge_byte[0], header_data[15:0]};

  csi_ecc header_ecc (
    .header(header_word),
    .data(header_fields),
    .corrected(header_corrected),
    .error(header_error)
  );

  assign header_long = (header_fields[5:4] != 2'b00);
  assign word_count = header_fields[23:8];

  // Byte classification
  // A new word count is loaded as decoded and the byte that may follow the header in the same
  // cycle is noted in payload_taken, so no arithmetic sits behind the ECC correction. The
  // payload phase turns into the CRC low byte once the count is used up.

  logic        left_one;
  logic        left_two;
  phase_t      next_phase;
  logic [1:0]  next_count;
  logic [23:0] next_data;
  logic [15:0] next_left;
  logic        next_taken;
  logic        next_dropping;
  logic        header_done;
  logic        header_rejected;
  logic        count_loaded;
  logic [1:0]  payload_bytes;
  logic        more_payload;
  logic        running;
  logic [1:0]  running_bytes;
  kind_t       kind [2];

  // Burst end
  // Both valids have been low for a full gap, so the merge stage holds no byte. The packet unit
  // returns to the header here, and a long packet that is still open is cut.

  logic burst_end;
  logic packet_cut;

  assign burst_end = (idle_count == BURST_GAP);
  assign packet_cut = burst_end && (phase != PHASE_HEADER);

  // A cut-line abort (cause 8) comes at a burst end with no byte in flight, so it flushes and
  // drops nothing. The next burst may start in the cycle after the burst end.

  logic abort_flush;

  assign abort_flush = abort && !abort_cause[3];

  assign left_one = payload_taken ? (payload_left[15:1] != 15'd0) : (payload_left != 16'd0);
  assign left_two = payload_taken ? (payload_left > 16'd2) : (payload_left[15:1] != 15'd0);

  // Bytes taken from a running count, found from registers alone to keep the decode off this path
  assign running = (phase == PHASE_PAYLOAD) && merge_valid[0] && left_one && !dropping
                && !abort_flush;
  assign running_bytes = {1'b0, running} + {1'b0, running && merge_valid[1] && left_two};

  always_comb begin
    next_phase = burst_end ? PHASE_HEADER : phase;
    next_count = burst_end ? 2'd0 : header_count;
    next_data = header_data;
    header_done = 1'b0;
    header_rejected = 1'b0;
    count_loaded = 1'b0;
    payload_bytes = 2'd0;
    more_payload = 1'b0;

    for (int slot = 0; slot < 2; slot++) begin
      kind[slot] = KIND_NONE;
      if (merge_valid[slot] && !dropping && !abort_flush && !header_rejected) begin
        case (next_phase)
          PHASE_HEADER: begin
            kind[slot] = KIND_HEADER;
            if (next_count == 2'd3) begin
              header_done = 1'b1;
              next_count = 2'd0;
              if (header_error) begin
                header_rejected = 1'b1;
              end else if (header_long) begin
                next_phase = PHASE_PAYLOAD;
                count_loaded = 1'b1;
              end
            end else begin
              // The header byte is placed by a case. A variable part-select here is flattened into
              // a select with a negative base, which simulators do not read alike.
              case (next_count)
                2'd0: next_data[7:0] = merge_byte[slot];
                2'd1: next_data[15:8] = merge_byte[slot];
                default: next_data[23:16] = merge_byte[slot];
              endcase
              next_count = next_count + 2'd1;
            end
          end
          PHASE_PAYLOAD: begin
            if (count_loaded) begin
              more_payload = (word_count != 16'd0);
            end else if (payload_bytes == 2'd0) begin
              more_payload = left_one;
            end else begin
              more_payload = left_two;
            end
            if (more_payload) begin
              kind[slot] = KIND_PAYLOAD;
              payload_bytes = payload_bytes + 2'd1;
            end else begin
              kind[slot] = KIND_CRC_LOW;
              next_phase = PHASE_CRC_HIGH;
            end
          end
          default: begin
            kind[slot] = KIND_CRC_HIGH;
            next_phase = PHASE_HEADER;
          end
        endcase
      end
    end

    if (count_loaded) begin
      next_left = word_count;
      next_taken = (payload_bytes != 2'd0);
    end else begin
      next_left = payload_left - {15'd0, payload_taken} - {14'd0, running_bytes};
      next_taken = 1'b0;
    end

    // Burst-end drop
    if (abort_flush || merge_sync_error || header_rejected) begin
      next_dropping = 1'b1;
    end else if (idle_count == BURST_GAP) begin
      next_dropping = 1'b0;
    end else begin
      next_dropping = dropping;
    end
    if (next_dropping) begin
      next_phase = PHASE_HEADER;
      next_count = 2'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= PHASE_HEADER;
      header_count <= '0;
      header_data <= '0;
      payload_left <= '0;
      payload_taken <= 1'b0;
      dropping <= 1'b1;
    end else if (soft_rst) begin
      phase <= PHASE_HEADER;
      header_count <= '0;
      header_data <= '0;
      payload_left <= '0;
      payload_taken <= 1'b0;
      dropping <= 1'b1;
    end else begin
      phase <= next_phase;
      header_count <= next_count;
      header_data <= next_data;
      payload_left <= next_left;
      payload_taken <= next_taken;
      dropping <= next_dropping;
    end
  end

  // Parsed stream

  logic       parsed_header_valid;
  logic       parsed_header_error;
  logic [1:0] parsed_vc;
  logic [5:0] parsed_type;
  logic       parsed_corrected;
  logic [1:0] parsed_payload_count;
  logic [7:0] parsed_payload [2];
  logic       parsed_crc_low_valid;
  logic [7:0] parsed_crc_low;
  logic       parsed_crc_high_valid;
  logic [7:0] parsed_crc_high;
  logic       parsed_sync_error;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parsed_header_valid <= 1'b0;
      parsed_header_error <= 1'b0;
      parsed_payload_count <= '0;
      parsed_crc_low_valid <= 1'b0;
      parsed_crc_high_valid <= 1'b0;
      parsed_sync_error <= 1'b0;
    end else if (soft_rst) begin
      parsed_header_valid <= 1'b0;
      parsed_header_error <= 1'b0;
      parsed_payload_count <= '0;
      parsed_crc_low_valid <= 1'b0;
      parsed_crc_high_valid <= 1'b0;
      parsed_sync_error <= 1'b0;
    end else begin
      parsed_header_valid <= header_done && !header_error;
      parsed_header_error <= header_done && header_error;
      parsed_payload_count <= {1'b0, kind[0] == KIND_PAYLOAD} + {1'b0, kind[1] == KIND_PAYLOAD};
      parsed_crc_low_valid <= (kind[0] == KIND_CRC_LOW) || (kind[1] == KIND_CRC_LOW);
      parsed_crc_high_valid <= (kind[0] == KIND_CRC_HIGH) || (kind[1] == KIND_CRC_HIGH);
      parsed_sync_error <= merge_sync_error;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parsed_vc <= '0;
      parsed_type <= '0;
      parsed_corrected <= 1'b0;
      parsed_payload[0] <= '0;
      parsed_payload[1] <= '0;
      parsed_crc_low <= '0;
      parsed_crc_high <= '0;
    end else begin
      parsed_vc <= header_fields[7:6];
      parsed_type <= header_fields[5:0];
      parsed_corrected <= header_corrected;
      parsed_payload[0] <= (kind[0] == KIND_PAYLOAD) ? merge_byte[0] : merge_byte[1];
      parsed_payload[1] <= merge_byte[1];
      parsed_crc_low <= (kind[0] == KIND_CRC_LOW) ? merge_byte[0] : merge_byte[1];
      parsed_crc_high <= (kind[0] == KIND_CRC_HIGH) ? merge_byte[0] : merge_byte[1];
    end
  end

  // Frame and line state

  logic        in_frame;
  logic        aborted;
  logic [9:0]  line_count;
  logic [5:0]  complete_lines;
  logic        frame_end_waiting;
  logic        packet_is_line;
  logic        packet_in_region;
  logic [4:0]  packet_row;
  logic [10:0] row_offset;
  logic        region_row;
  logic        long_frame;

  assign row_offset = {1'b0, line_count} - {1'b0, roi_row};
  assign region_row = !row_offset[10] && (row_offset[9:5] == 5'd0);
  assign long_frame = (line_count >= frame_lines);

  // Packet events
  // The abort pulse also flushes the bytes that the parser passed on after the aborting one.

  logic       good_header;
  logic       selected;
  logic       is_frame_start;
  logic       is_frame_end;
  logic       is_line;
  logic       is_accepted_type;
  logic       active;
  logic [1:0] payload_count;
  logic       crc_check;

  assign good_header = parsed_header_valid && !abort;
  assign selected = (parsed_vc == vc_sel);
  assign is_frame_start = good_header && selected && (parsed_type == TYPE_FRAME_START);
  assign is_frame_end = good_header && selected && (parsed_type == TYPE_FRAME_END);
  assign is_line = good_header && selected && (parsed_type == TYPE_RAW10);
  assign is_accepted_type = (parsed_type == TYPE_FRAME_START) || (parsed_type == TYPE_FRAME_END)
                         || (parsed_type == TYPE_LINE_START) || (parsed_type == TYPE_LINE_END)
                         || (parsed_type == TYPE_RAW10);
  assign active = meas_active && !meas_start && !aborted;
  assign payload_count = abort ? 2'd0 : parsed_payload_count;
  assign crc_check = parsed_crc_high_valid && !abort;

  // CRC

  logic [15:0] crc;
  logic [15:0] crc_start;
  logic [15:0] crc_next;
  logic [7:0]  crc_low_byte;
  logic [15:0] crc_received;
  logic        crc_match;

  assign crc_start = good_header ? 16'hFFFF : crc;

  csi_crc16 payload_crc (
    .crc(crc_start),
    .first(parsed_payload[0]),
    .second(parsed_payload[1]),
    .count(payload_count),
    .next(crc_next)
  );

  assign crc_received = {parsed_crc_high, parsed_crc_low_valid ? parsed_crc_low : crc_low_byte};
  assign crc_match = (crc == crc_received);

  // Link CRC error count
  // The counter keeps its own record of the line in flight, because packet_is_line is also
  // cleared by a start and an abort. The pulse reaches the register bank in the compare cycle.

  logic crc_line;
  logic line_mismatch;
  logic line_cut;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc_line <= 1'b0;
    end else if (soft_rst) begin
      crc_line <= 1'b0;
    end else if (good_header) begin
      crc_line <= is_line;
    end
  end

  // A cut line of the selected channel cannot pass its CRC, so it counts at the burst end.
  assign line_mismatch = crc_check && crc_line && !crc_match;
  assign line_cut = packet_cut && crc_line;
  assign crc_error_pulse = line_mismatch || line_cut;

  // RAW10 unpack

  logic [2:0]  group_pos;
  logic [7:0]  group_bytes [4];
  logic [7:0]  skip_groups;
  logic [5:0]  region_groups;
  logic [2:0]  next_pos;
  logic [7:0]  next_bytes [4];
  logic        group_done;
  logic [39:0] group_pixels;
  logic        group_push;
  logic        fifo_full;
  logic        fifo_empty;

  always_comb begin
    next_pos = good_header ? 3'd0 : group_pos;
    next_bytes = group_bytes;
    group_done = 1'b0;
    group_pixels = '0;
    for (int slot = 0; slot < 2; slot++) begin
      if (slot < payload_count) begin
        if (next_pos == 3'd4) begin
          group_done = 1'b1;
          for (int pixel = 0; pixel < 4; pixel++) begin
            group_pixels[10 * pixel +: 10] = {next_bytes[pixel],
                                              parsed_payload[slot][2 * pixel +: 2]};
          end
          next_pos = 3'd0;
        end else begin
          next_bytes[next_pos[1:0]] = parsed_payload[slot];
          next_pos = next_pos + 3'd1;
        end
      end
    end
  end

  assign group_push = group_done && packet_in_region && (skip_groups == 8'd0)
                   && (region_groups != REGION_GROUPS);

  // Abort causes

  logic       abort_header;
  logic       abort_crc;
  logic       abort_short;
  logic       abort_start;
  logic       abort_sync;
  logic       abort_long;
  logic       abort_overflow;
  logic       abort_cut;
  logic       abort_now;
  logic [3:0] cause;
  logic       frame_start_now;
  logic       frame_end_now;

  assign abort_header = active && parsed_header_error && !abort;
  assign abort_crc = active && crc_check && packet_is_line && !crc_match;
  assign abort_short = active && is_frame_end && in_frame && (complete_lines != REGION_LINES);
  assign abort_start = active && is_frame_start && in_frame;
  assign abort_sync = active && parsed_sync_error && !abort;
  assign abort_long = active && is_line && in_frame && long_frame;
  assign abort_overflow = active && group_push && fifo_full;
  // The region record is set only inside a measurement and cleared by every start and abort.
  assign abort_cut = packet_cut && packet_in_region;
  assign abort_now = abort_header || abort_crc || abort_short || abort_start || abort_sync
                  || abort_long || abort_overflow || abort_cut;

  always_comb begin
    if (abort_header) begin
      cause = 4'd1;
    end else if (abort_crc) begin
      cause = 4'd2;
    end else if (abort_short) begin
      cause = 4'd3;
    end else if (abort_start) begin
      cause = 4'd4;
    end else if (abort_sync) begin
      cause = 4'd5;
    end else if (abort_long) begin
      cause = 4'd6;
    end else if (abort_overflow) begin
      cause = 4'd7;
    end else if (abort_cut) begin
      cause = 4'd8;
    end else begin
      cause = 4'd0;
    end
  end

  assign frame_start_now = active && is_frame_start && !in_frame;
  assign frame_end_now = active && is_frame_end && in_frame && (complete_lines == REGION_LINES);

  // Frame tracking

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_frame <= 1'b0;
      aborted <= 1'b0;
      line_count <= '0;
      complete_lines <= '0;
      frame_end_waiting <= 1'b0;
    end else if (soft_rst || meas_start) begin
      in_frame <= 1'b0;
      aborted <= 1'b0;
      line_count <= '0;
      complete_lines <= '0;
      frame_end_waiting <= 1'b0;
    end else if (abort_now) begin
      in_frame <= 1'b0;
      aborted <= 1'b1;
      frame_end_waiting <= 1'b0;
    end else begin
      if (frame_start_now) begin
        in_frame <= 1'b1;
        line_count <= '0;
        complete_lines <= '0;
      end else if (frame_end_now) begin
        in_frame <= 1'b0;
      end else if (active && is_line && in_frame) begin
        line_count <= line_count + 10'd1;
      end
      if (crc_check && packet_in_region && crc_match && (region_groups == REGION_GROUPS)) begin
        complete_lines <= complete_lines + 6'd1;
      end
      frame_end_waiting <= (frame_end_now || frame_end_waiting) && !fifo_empty;
    end
  end

  // Current packet

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_is_line <= 1'b0;
      packet_in_region <= 1'b0;
      packet_row <= '0;
    end else if (soft_rst || meas_start || abort_now) begin
      packet_is_line <= 1'b0;
      packet_in_region <= 1'b0;
      packet_row <= '0;
    end else if (good_header) begin
      packet_is_line <= is_line;
      packet_in_region <= active && is_line && in_frame && region_row;
      packet_row <= row_offset[4:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      crc <= 16'hFFFF;
      crc_low_byte <= '0;
      group_pos <= '0;
      skip_groups <= '0;
      region_groups <= '0;
    end else if (soft_rst) begin
      crc <= 16'hFFFF;
      crc_low_byte <= '0;
      group_pos <= '0;
      skip_groups <= '0;
      region_groups <= '0;
    end else begin
      crc <= crc_next;
      if (parsed_crc_low_valid) begin
        crc_low_byte <= parsed_crc_low;
      end
      group_pos <= next_pos;
      if (good_header) begin
        skip_groups <= roi_col[9:2];
        region_groups <= '0;
      end else if (group_done) begin
        if (skip_groups != 8'd0) begin
          skip_groups <= skip_groups - 8'd1;
        end else if (region_groups != REGION_GROUPS) begin
          region_groups <= region_groups + 6'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int index = 0; index < 4; index++) begin
        group_bytes[index] <= '0;
      end
    end else begin
      group_bytes <= next_bytes;
    end
  end

  // Event outputs

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_start <= 1'b0;
      frame_complete <= 1'b0;
      frame_end <= 1'b0;
      abort <= 1'b0;
      abort_cause <= '0;
      ecc_corrected_pulse <= 1'b0;
      ignored_packet_pulse <= 1'b0;
    end else if (soft_rst) begin
      frame_start <= 1'b0;
      frame_complete <= 1'b0;
      frame_end <= 1'b0;
      abort <= 1'b0;
      abort_cause <= '0;
      ecc_corrected_pulse <= 1'b0;
      ignored_packet_pulse <= 1'b0;
    end else begin
      frame_start <= frame_start_now;
      // The frame is complete when its frame end packet arrives, which the projector step
      // follows at once. frame_end waits until the FIFO has drained into the accumulator.
      frame_complete <= frame_end_now && !abort_now;
      frame_end <= (frame_end_now || frame_end_waiting) && fifo_empty && !abort_now;
      abort <= abort_now;
      abort_cause <= cause;
      ecc_corrected_pulse <= good_header && parsed_corrected;
      ignored_packet_pulse <= good_header && !(selected && is_accepted_type);
    end
  end

  // Pixel FIFO

  pixel_fifo region_fifo (
    .clk(clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .clear(soft_rst || abort),
    .push(group_push),
    .push_pixels(group_pixels),
    .push_group(region_groups[4:0]),
    .push_row(packet_row),
    .full(fifo_full),
    .empty(fifo_empty),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .pix_col(pix_col),
    .pix_row(pix_row)
  );

endmodule
