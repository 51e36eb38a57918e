// Lane byte queue of the PHY model and CSI-2 packet building
`timescale 1ns / 1ps

package phy_stim_pkg;

  typedef struct packed {
    logic [7:0]  data0;
    logic [7:0]  data1;
    logic [1:0]  valid;
    logic [1:0]  sync_err;
    logic [15:0] mark;
  } lane_slot_t;

  typedef struct packed {
    logic [7:0]  value;
    logic [15:0] mark;
  } stream_byte_t;

  localparam int MARKS = 4096;

  // Filled by the bench, emptied by the model
  lane_slot_t lane_queue[$];
  bit swap_lanes;
  bit burst_gaps;

  // Slots queued so far, and the slot of each byte of the last burst
  longint unsigned slots_queued;
  longint unsigned burst_slot[$];

  // Written by the model in every clk cycle
  longint unsigned cycle;
  logic phy_en;
  logic [1:0] phy_lane_en;
  logic [2:0] phy_term_en;
  logic [5:0] phy_settle;
  logic [5:0] lane_levels;
  longint unsigned mark_cycle[MARKS];

  // Private generator, so that stimulus does not depend on the simulator's seed
  logic [31:0] random_state;

  function automatic void clear_state();
    lane_queue.delete();
    swap_lanes = 0;
    burst_gaps = 0;
    slots_queued = 0;
    burst_slot.delete();
    cycle = 0;
    phy_en = 0;
    phy_lane_en = 0;
    phy_term_en = 0;
    phy_settle = 0;
    lane_levels = 6'b101010;
    random_state = 32'h1d2c_3b4a;
    foreach (mark_cycle[i]) mark_cycle[i] = 0;
  endfunction

  function automatic void seed(input logic [31:0] value);
    random_state = (value == 0) ? 32'h1d2c_3b4a : value;
  endfunction

  function automatic int unsigned random_below(input int unsigned limit);
    logic [31:0] x;
    x = random_state;
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state = x;
    return (limit == 0) ? 0 : x % limit;
  endfunction

  // Header ECC and payload CRC

  localparam logic [23:0] ECC_MASK [6] = '{
    24'hf12cb7, 24'hf2555b, 24'h749a6d, 24'hb8e38e, 24'hdf03f0, 24'heffc00
  };

  function automatic logic [7:0] header_ecc(input logic [23:0] data);
    logic [7:0] ecc;
    ecc = 0;
    for (int bit_index = 0; bit_index < 6; bit_index++)
      ecc[bit_index] = ^(data & ECC_MASK[bit_index]);
    return ecc;
  endfunction

  // Syndrome of a flip of one data bit
  function automatic logic [7:0] ecc_column(input int data_bit);
    return header_ecc(24'd1 << data_bit);
  endfunction

  // Class of a received header (0 clean, 1 corrected, 2 uncorrectable)
  function automatic int ecc_class(input logic [23:0] data, input logic [7:0] ecc);
    logic [7:0] syndrome;
    syndrome = ecc ^ header_ecc(data);
    if (syndrome == 0)
      return 0;
    if (syndrome[7:6] != 0)
      return 2;
    if ($countones(syndrome) == 1)
      return 1;
    for (int data_bit = 0; data_bit < 24; data_bit++)
      if (syndrome == ecc_column(data_bit))
        return 1;
    return 2;
  endfunction

  function automatic logic [15:0] crc16(input logic [7:0] bytes[$]);
    logic [15:0] crc;
    crc = 16'hffff;
    foreach (bytes[i]) begin
      crc ^= {8'h00, bytes[i]};
      for (int step = 0; step < 8; step++)
        crc = crc[0] ? ((crc >> 1) ^ 16'h8408) : (crc >> 1);
    end
    return crc;
  endfunction

  // Packet bytes. The header flip masks the 24 data bits and the ECC byte after encoding.

  function automatic void add_header(ref stream_byte_t burst[$], input logic [1:0] vc,
                                     input logic [5:0] data_type, input logic [15:0] word_count,
                                     input logic [23:0] data_flip, input logic [7:0] ecc_flip);
    logic [23:0] data;
    logic [7:0] ecc;
    data = {word_count, vc, data_type};
    ecc = header_ecc(data) ^ ecc_flip;
    data ^= data_flip;
    burst.push_back({data[7:0], 16'd0});
    burst.push_back({data[15:8], 16'd0});
    burst.push_back({data[23:16], 16'd0});
    burst.push_back({ecc, 16'd0});
  endfunction

  function automatic void raw10_pack(input logic [9:0] pixels[$], ref logic [7:0] payload[$]);
    for (int group = 0; group < pixels.size() / 4; group++) begin
      logic [9:0] p0, p1, p2, p3;
      p0 = pixels[4 * group];
      p1 = pixels[4 * group + 1];
      p2 = pixels[4 * group + 2];
      p3 = pixels[4 * group + 3];
      payload.push_back(p0[9:2]);
      payload.push_back(p1[9:2]);
      payload.push_back(p2[9:2]);
      payload.push_back(p3[9:2]);
      payload.push_back({p3[1:0], p2[1:0], p1[1:0], p0[1:0]});
    end
  endfunction

  // Lane slots

  function automatic void push_slot(input logic [7:0] byte0, input logic valid0,
                                    input logic [7:0] byte1, input logic valid1,
                                    input logic [1:0] sync_err, input logic [15:0] mark);
    lane_slot_t slot;
    if (swap_lanes)
      slot = '{data0: byte1, data1: byte0, valid: {valid0, valid1}, sync_err: {sync_err[0], sync_err[1]}, mark: mark};
    else
      slot = '{data0: byte0, data1: byte1, valid: {valid1, valid0}, sync_err: sync_err, mark: mark};
    lane_queue.push_back(slot);
    slots_queued++;
  endfunction

  function automatic void push_idle(input int count);
    for (int i = 0; i < count; i++)
      push_slot(8'h00, 1'b0, 8'h00, 1'b0, 2'b00, 16'd0);
  endfunction

  function automatic void push_sync_error(input logic [1:0] lanes);
    push_slot(8'h00, 1'b0, 8'h00, 1'b0, lanes, 16'd0);
  endfunction

  // Sends one burst. Bytes inside [payload_first, payload_first + payload_count) go at five bytes
  // every four cycles (two, then one on lane 0, lane 1, lane 0), the rest two per cycle. A fast
  // stretch of that window, counted from payload_first, goes at two per cycle as well.
  function automatic void push_burst(input stream_byte_t burst[$], input int payload_first,
                                     input int payload_count, input int fast_first = 0,
                                     input int fast_count = 0);
    int index;
    index = 0;
    burst_slot.delete();
    while (index < burst.size()) begin
      int take;
      int single_lane;
      int offset;
      logic [15:0] mark;
      offset = index - payload_first;
      single_lane = 0;
      if (offset >= fast_first && offset < fast_first + fast_count && offset < payload_count) begin
        take = (offset + 1 < fast_first + fast_count && offset + 1 < payload_count) ? 2 : 1;
      end else if (offset >= 0 && offset < payload_count) begin
        take = (offset % 5 == 0) ? 2 : 1;
        if (take == 2 && offset + 1 >= payload_count)
          take = 1;
        single_lane = (offset % 5 == 3) ? 1 : 0;
      end else begin
        take = 2;
        if (offset < 0 && index + 1 == payload_first)
          take = 1;
      end
      if (index + take > burst.size())
        take = 1;

      for (int i = 0; i < take; i++)
        burst_slot.push_back(slots_queued);
      mark = burst[index].mark;
      if (take == 2) begin
        if (burst[index + 1].mark != 0)
          mark = burst[index + 1].mark;
        push_slot(burst[index].value, 1'b1, burst[index + 1].value, 1'b1, 2'b00, mark);
      end else if (single_lane == 0) begin
        push_slot(burst[index].value, 1'b1, 8'h00, 1'b0, 2'b00, mark);
      end else begin
        push_slot(8'h00, 1'b0, burst[index].value, 1'b1, 2'b00, mark);
      end
      index += take;

      if (burst_gaps && index < burst.size() && random_below(6) == 0)
        push_idle(1 + random_below(3));
    end
  endfunction

endpackage
