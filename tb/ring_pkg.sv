// Field layout of the 288-bit register ring
`timescale 1ns / 1ps

package ring_pkg;

  localparam int RING_BITS = 288;
  localparam logic [7:0] CMD_CODE = 8'h5a;

  // Bits 159:0, written by the host
  typedef struct packed {
    logic [31:0] mem_wdata;
    logic [2:0]  reserved_127;
    logic        mem_sel;
    logic [11:0] mem_addr;
    logic [15:0] resid_thr;
    logic [7:0]  reserved_95;
    logic [7:0]  mod_thr;
    logic [5:0]  reserved_79;
    logic [9:0]  frame_lines;
    logic [5:0]  reserved_63;
    logic [9:0]  roi_row;
    logic [5:0]  reserved_47;
    logic [9:0]  roi_col;
    logic [2:0]  reserved_31;
    logic [5:0]  settle;
    logic [2:0]  term_en;
    logic [1:0]  lane_en;
    logic        phy_en;
    logic        soft_reset;
    logic [3:0]  reserved_15;
    logic        cmd_clear;
    logic        cmd_mem_write;
    logic        cmd_mem_read;
    logic        cmd_start;
    logic [7:0]  cmd_code;
  } ring_config_t;

  // Bits 287:160, loaded from the core at the first edge of a transfer
  typedef struct packed {
    logic [15:0] mean_flush;
    logic [15:0] mean_gap;
    logic [4:0]  crc_errors;
    logic        lane_swap;
    logic [1:0]  vc;
    logic [7:0]  ignored_packets;
    logic [7:0]  ecc_corrected;
    logic [1:0]  reserved_231;
    logic [5:0]  rows_measured;
    logic [2:0]  reserved_223;
    logic        result_buf;
    logic [3:0]  frame_count;
    logic        pass_active;
    logic        measuring;
    logic        ready;
    logic        error;
    logic [3:0]  abort_cause;
    logic        start_dropped;
    logic        mem_dropped;
    logic        mem_done;
    logic        mem_served_sel;
    logic [11:0] mem_served_addr;
    logic [31:0] mem_rdata;
  } ring_status_t;

  typedef enum logic [3:0] {
    CAUSE_NONE        = 4'd0,
    CAUSE_HEADER_ECC  = 4'd1,
    CAUSE_PAYLOAD_CRC = 4'd2,
    CAUSE_SHORT_FRAME = 4'd3,
    CAUSE_FRAME_START = 4'd4,
    CAUSE_SYNC_ERROR  = 4'd5,
    CAUSE_LONG_FRAME  = 4'd6,
    CAUSE_OVERFLOW    = 4'd7,
    CAUSE_CUT_LINE    = 4'd8
  } abort_cause_t;

  function automatic ring_config_t reset_config();
    ring_config_t config_bits;
    config_bits = '0;
    config_bits.frame_lines = 10'd1023;
    config_bits.mod_thr = 8'd16;
    config_bits.resid_thr = 16'd4096;
    return config_bits;
  endfunction

  // Configuration fields only, with every command bit cleared
  function automatic ring_config_t without_commands(input ring_config_t config_bits);
    ring_config_t result;
    result = config_bits;
    result.cmd_start = 0;
    result.cmd_mem_read = 0;
    result.cmd_mem_write = 0;
    result.cmd_clear = 0;
    return result;
  endfunction

endpackage
