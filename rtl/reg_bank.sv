// The core side of the register ring. When the synchronized cs_n rises and the ring holds
// the command code 0x5A, the configuration is copied from the ring and the command bits act
// once. A memory request then waits here until its memory is free. The status snapshot that
// the ring loads follows the core every cycle and stands still while cs_n is low.
module reg_bank (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  // ring
  input  logic         cs_n,
  input  logic [159:0] ring_fields,
  output logic [127:0] snapshot,
  output logic         ring_armed,

  // configuration
  output logic         soft_rst,
  output logic         cfg_phy_en,
  output logic [1:0]   cfg_lane_en,
  output logic [2:0]   cfg_term_en,
  output logic [5:0]   cfg_settle,
  output logic [9:0]   cfg_roi_col,
  output logic [9:0]   cfg_roi_row,
  output logic [9:0]   cfg_frame_lines,
  output logic [7:0]   cfg_mod_thr,
  output logic [15:0]  cfg_resid_thr,

  // commands
  output logic         cmd_start,
  output logic         cmd_clear,

  // calibration memory port
  output logic         cal_req,
  output logic         cal_we,
  output logic [7:0]   cal_addr,
  output logic [31:0]  cal_wdata,
  input  logic         cal_done,
  input  logic [31:0]  cal_rdata,
  input  logic         cal_free,

  // phase map port
  output logic         map_req,
  output logic [11:0]  map_addr,
  input  logic         map_done,
  input  logic [31:0]  map_rdata,
  input  logic         map_free,

  // status sources
  input  logic         stat_ready,
  input  logic         stat_error,
  input  logic [3:0]   stat_abort_cause,
  input  logic         measuring,
  input  logic         pass_active,
  input  logic [3:0]   frame_count,
  input  logic         start_dropped_pulse,
  input  logic         ecc_corrected_pulse,
  input  logic         ignored_packet_pulse,
  input  logic         crc_error_pulse,
  input  logic         result_buf,
  input  logic [5:0]   rows_measured,
  input  logic [15:0]  mean_gap,
  input  logic [15:0]  mean_flush,
  input  logic [1:0]   vc,
  input  logic         lane_swap
);

  localparam logic [7:0] COMMAND_CODE = 8'h5A;

  // Ring field positions
  localparam int START_BIT       = 8;
  localparam int MEM_READ_BIT    = 9;
  localparam int MEM_WRITE_BIT   = 10;
  localparam int CLEAR_BIT       = 11;
  localparam int SOFT_RESET_BIT  = 16;
  localparam int MEM_SEL_BIT     = 124;

  logic        cs_n_sync;
  logic        cs_n_previous;
  logic        copy;
  logic        ring_soft_reset;
  logic        ring_start;
  logic        ring_clear;
  logic        ring_read;
  logic        ring_write;
  logic        ring_sel;
  logic        status_clear;
  logic        sticky_clear;
  logic        request_made;
  logic        request_refused;
  logic        request_accepted;

  logic [9:2]  roi_col_aligned;

  logic        request_pending;
  logic        request_issued;
  logic        request_write;
  logic        request_sel;
  logic [11:0] request_addr;
  logic [31:0] request_wdata;
  logic        request_served;

  logic [31:0] mem_rdata;
  logic [11:0] mem_served_addr;
  logic        mem_served_sel;
  logic        mem_done;
  logic        mem_dropped;
  logic        start_dropped;
  logic [7:0]  ecc_corrected;
  logic [7:0]  ignored_packets;
  logic [4:0]  crc_errors;

  logic [47:0] held_memory;
  logic [12:0] held_progress;
  logic [5:0]  held_rows;
  logic [15:0] held_counters;
  logic [4:0]  held_crc_errors;
  logic [31:0] held_means;

  logic        config_clk;
  logic        served_clk;
  logic        counter_clk;

  // cs_n rising edge
  sync_2ff cs_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cs_n),
    .q     (cs_n_sync)
  );

  // The ring stands still while cs_n is high, so its fields are read here without a
  // synchronizer of their own. The copy is registered once more to keep the decode of the
  // command bits out of the same cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cs_n_previous <= 1'b0;
      copy          <= 1'b0;
    end else begin
      cs_n_previous <= cs_n_sync;
      copy          <= cs_n_sync & ~cs_n_previous & (ring_fields[7:0] == COMMAND_CODE);
    end
  end

  // The ring takes sck edges only once cs_n has been high after reset. armed reaches the
  // ring as a level that settles long before the first edge that the host may send.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_armed <= 1'b0;
    end else if (cs_n_sync) begin
      ring_armed <= 1'b1;
    end
  end

  assign ring_soft_reset = ring_fields[SOFT_RESET_BIT];
  assign ring_start      = ring_fields[START_BIT];
  assign ring_clear      = ring_fields[CLEAR_BIT];
  assign ring_read       = ring_fields[MEM_READ_BIT];
  assign ring_write      = ring_fields[MEM_WRITE_BIT];
  assign ring_sel        = ring_fields[MEM_SEL_BIT];

  // Configuration
  // Clocked only by a copy. Ungated, these 65 registers took 0.28 mW in the workload's power
  // breakdown.
  clock_gate config_gate (
    .clk         (clk),
    .enable      (copy),
    .test_enable (test_mode),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk or negedge rst_n) begin
    if (!rst_n) begin
      soft_rst        <= 1'b0;
      cfg_phy_en      <= 1'b0;
      cfg_lane_en     <= '0;
      cfg_term_en     <= '0;
      cfg_settle      <= '0;
      roi_col_aligned <= '0;
      cfg_roi_row     <= '0;
      cfg_frame_lines <= 10'd1023;
      cfg_mod_thr     <= 8'd16;
      cfg_resid_thr   <= 16'd4096;
    end else if (copy) begin
      soft_rst        <= ring_soft_reset;
      cfg_phy_en      <= ring_fields[17];
      cfg_lane_en     <= ring_fields[19:18];
      cfg_term_en     <= ring_fields[22:20];
      cfg_settle      <= ring_fields[28:23];
      roi_col_aligned <= ring_fields[41:34];
      cfg_roi_row     <= ring_fields[57:48];
      cfg_frame_lines <= ring_fields[73:64];
      cfg_mod_thr     <= ring_fields[87:80];
      cfg_resid_thr   <= ring_fields[111:96];
    end
  end

  assign cfg_roi_col = {roi_col_aligned, 2'b00};

  // Command pulses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_start <= 1'b0;
      cmd_clear <= 1'b0;
    end else begin
      cmd_start <= copy & ring_start & ~ring_soft_reset;
      cmd_clear <= copy & ring_clear;
    end
  end

  // A transfer that holds soft_reset clears the status here once, at its copy, and any
  // request in it is refused. Refusals set their sticky bits after that clear, so the host
  // can read them in the next transfer although soft_reset is still 1.
  assign status_clear     = copy & ring_soft_reset;
  assign sticky_clear     = status_clear | (copy & ring_clear);
  assign request_made     = copy & (ring_read | ring_write);
  assign request_refused  = ring_soft_reset | (ring_write & ring_sel) | request_pending;
  assign request_accepted = request_made & ~request_refused;

  // Pending request
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_write <= 1'b0;
      request_sel   <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
    end else if (request_accepted) begin
      request_write <= ring_write;
      request_sel   <= ring_sel;
      request_addr  <= ring_fields[123:112];
      request_wdata <= ring_fields[159:128];
    end
  end

  // Served in the first cycle that its memory is free. The request goes out in the same
  // cycle as the free signal that allows it.
  assign cal_req   = request_pending & ~request_issued & ~request_sel & cal_free;
  assign map_req   = request_pending & ~request_issued & request_sel & map_free;
  assign cal_we    = request_write;
  assign cal_addr  = request_addr[7:0];
  assign cal_wdata = request_wdata;
  assign map_addr  = request_addr;

  assign request_served = request_issued & (request_sel ? map_done : cal_done);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pending <= 1'b0;
      request_issued  <= 1'b0;
    end else if (status_clear) begin
      request_pending <= 1'b0;
      request_issued  <= 1'b0;
    end else if (request_accepted) begin
      request_pending <= 1'b1;
      request_issued  <= 1'b0;
    end else if (request_served) begin
      request_pending <= 1'b0;
      request_issued  <= 1'b0;
    end else if (cal_req | map_req) begin
      request_issued  <= 1'b1;
    end
  end

  // Served request
  // Ungated, 0.17 mW in the workload's power breakdown
  clock_gate served_gate (
    .clk         (clk),
    .enable      (status_clear | request_accepted | request_served),
    .test_enable (test_mode),
    .gclk        (served_clk)
  );

  always_ff @(posedge served_clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_rdata       <= '0;
      mem_served_addr <= '0;
      mem_served_sel  <= 1'b0;
      mem_done        <= 1'b0;
    end else if (status_clear) begin
      mem_rdata       <= '0;
      mem_served_addr <= '0;
      mem_served_sel  <= 1'b0;
      mem_done        <= 1'b0;
    end else if (request_accepted) begin
      mem_done        <= 1'b0;
    end else if (request_served) begin
      mem_done        <= 1'b1;
      mem_served_addr <= request_addr;
      mem_served_sel  <= request_sel;
      if (request_write) begin
        mem_rdata <= request_wdata;
      end else if (request_sel) begin
        mem_rdata <= map_rdata;
      end else begin
        mem_rdata <= cal_rdata;
      end
    end
  end

  // Sticky bits
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_dropped   <= 1'b0;
      start_dropped <= 1'b0;
    end else begin
      if (request_made & request_refused) begin
        mem_dropped <= 1'b1;
      end else if (sticky_clear) begin
        mem_dropped <= 1'b0;
      end
      if (start_dropped_pulse | (copy & ring_start & ring_soft_reset)) begin
        start_dropped <= 1'b1;
      end else if (sticky_clear) begin
        start_dropped <= 1'b0;
      end
    end
  end

  // Saturating counters
  // Clocked only by a clear or a count. Ungated, 0.09 mW in the workload's power breakdown,
  // where the link counted no event. A count in the clearing cycle is kept, so the counter
  // reads 1 after that clear.
  clock_gate counter_gate (
    .clk         (clk),
    .enable      (sticky_clear | ecc_corrected_pulse | ignored_packet_pulse | crc_error_pulse),
    .test_enable (test_mode),
    .gclk        (counter_clk)
  );

  always_ff @(posedge counter_clk or negedge rst_n) begin
    if (!rst_n) begin
      ecc_corrected   <= '0;
      ignored_packets <= '0;
      crc_errors      <= '0;
    end else if (sticky_clear) begin
      ecc_corrected   <= {7'b0, ecc_corrected_pulse};
      ignored_packets <= {7'b0, ignored_packet_pulse};
      crc_errors      <= {4'b0, crc_error_pulse};
    end else begin
      if (ecc_corrected_pulse && ecc_corrected != 8'd255) begin
        ecc_corrected <= ecc_corrected + 8'd1;
      end
      if (ignored_packet_pulse && ignored_packets != 8'd255) begin
        ignored_packets <= ignored_packets + 8'd1;
      end
      if (crc_error_pulse && crc_errors != 5'd31) begin
        crc_errors <= crc_errors + 5'd1;
      end
    end
  end

  // Status snapshot, still while cs_n is low. The sampled straps settle before the host
  // may start a transfer and never change after, so they are passed on directly.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_memory     <= '0;
      held_progress   <= '0;
      held_rows       <= '0;
      held_counters   <= '0;
      held_crc_errors <= '0;
      held_means      <= '0;
    end else if (cs_n_sync) begin
      held_memory     <= {start_dropped, mem_dropped, mem_done, mem_served_sel, mem_served_addr, mem_rdata};
      held_progress   <= {result_buf, frame_count, pass_active, measuring, stat_ready, stat_error, stat_abort_cause};
      held_rows       <= rows_measured;
      held_counters   <= {ignored_packets, ecc_corrected};
      held_crc_errors <= crc_errors;
      held_means      <= {mean_flush, mean_gap};
    end
  end

  assign snapshot = {held_means, held_crc_errors, lane_swap, vc, held_counters, 2'b0, held_rows, 3'b0, held_progress, held_memory};

endmodule
