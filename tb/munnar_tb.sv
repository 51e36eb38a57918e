// Chip-level testbench of munnar_chip
`timescale 1ns / 1ps

module munnar_tb;
  import phy_stim_pkg::*;
  import ring_pkg::*;

  localparam real SCK_HALF_NS = 20.0;
  localparam real CS_LEAD_NS = 50.0;
  localparam real CS_HIGH_MIN_NS = 100.0;
  localparam real RESET_TO_CS_NS = 100.0;
  localparam real RESET_MIN_NS = 50.0;
  localparam real CHAIN_DELAY_NS = 12.0;
  localparam real TIMED_TRANSFER_NS = CS_LEAD_NS - SCK_HALF_NS + 2.0 * SCK_HALF_NS * RING_BITS;
  localparam real TIMED_MARGIN_NS = 1450.0;
  localparam int PULSE_CYCLES = 100;
  localparam int STEP_LIMIT = 12;
  localparam int RESULT_LIMIT = 10000;
  localparam int COPY_CYCLES = 6;
  localparam int LP_GAP = 10;
  localparam int MAX_PIXELS = 12 * 40 * 160;
  localparam int SAMPLE = 20;
  localparam int CHAIN_BITS = 2 * RING_BITS;

  // Dating of counts, in rising clk_ref edges. We read the clearing edge as the third edge
  // after the first one that follows the rise of spi_cs_n, so that a copy lands two cycles after
  // the synchronized spi_cs_n rises.
  localparam int CLEAR_EDGE = 3;
  localparam int CRC_COUNT_EDGE = 3;
  localparam int HEADER_COUNT_EDGE = 4;
  localparam int CUT_COUNT_EDGE = 10;
  localparam int HEADER_MARK = 3001;
  localparam int CRC_MARK = 3002;
  localparam int TIMED_SLACK = 100;
  localparam int TAIL_MARK = 3003;

  // Pins

  logic clk_ref;
  logic rst_n;
  logic spi_sck;
  logic spi_cs_n;
  logic host_mosi;
  logic [3:0] strap;
  logic [3:0] scan_in;
  logic scan_en;
  logic test_mode;

  wire spi_mosi;
  wire spi_miso;
  wire proj_step;
  wire [1:0] proj_freq;
  wire [1:0] proj_phase;
  wire cam_trig;
  wire stat_ready;
  wire stat_error;
  wire [3:0] scan_out;

  // Lane pads carry slow test levels from the package, which the PHY model compares with its
  // own lane pins, so a lane that is swapped or inverted on its way to the PHY shows up.
  wire csi_clk_p = phy_stim_pkg::lane_levels[5];
  wire csi_clk_n = phy_stim_pkg::lane_levels[4];
  wire csi_d0_p = phy_stim_pkg::lane_levels[3];
  wire csi_d0_n = phy_stim_pkg::lane_levels[2];
  wire csi_d1_p = phy_stim_pkg::lane_levels[1];
  wire csi_d1_n = phy_stim_pkg::lane_levels[0];

  always @(negedge clk_ref) begin
    if (phy_stim_pkg::cycle % 256 == 0)
      phy_stim_pkg::lane_levels = phy_stim_pkg::lane_levels + 6'd1;
  end
  wire vdda = 1'b1;
  wire vssa = 1'b0;

  munnar_chip dut (
    .clk_ref(clk_ref),
    .rst_n(rst_n),
    .spi_sck(spi_sck),
    .spi_cs_n(spi_cs_n),
    .spi_mosi(spi_mosi),
    .spi_miso(spi_miso),
    .strap(strap),
    .csi_d0_p(csi_d0_p),
    .csi_d0_n(csi_d0_n),
    .csi_clk_p(csi_clk_p),
    .csi_clk_n(csi_clk_n),
    .csi_d1_p(csi_d1_p),
    .csi_d1_n(csi_d1_n),
    .VDDA(vdda),
    .VSSA(vssa),
    .proj_step(proj_step),
    .proj_freq(proj_freq),
    .proj_phase(proj_phase),
    .cam_trig(cam_trig),
    .stat_ready(stat_ready),
    .stat_error(stat_error),
    .scan_in(scan_in),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_out(scan_out)
  );

  // Second ring of the daisy chain, in front of the chip

  bit chain_on;
  logic [RING_BITS-1:0] partner_ring;

  always @(posedge spi_sck) begin
    if (chain_on && spi_cs_n === 1'b0) begin
      logic incoming;
      incoming = host_mosi;
      #(CHAIN_DELAY_NS);
      partner_ring = {incoming, partner_ring[RING_BITS-1:1]};
    end
  end

  assign spi_mosi = chain_on ? partner_ring[0] : host_mosi;

  // Clock

  real period_ns;

  initial begin
    period_ns = 10.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_ref = 1'b0;
    forever #(period_ns / 2.0) clk_ref = ~clk_ref;
  end

  // A timed ring transfer starts this many cycles ahead of its release, enough for its length
  // and a margin at the run's period (1,300 cycles at 10 ns).
  function automatic int transfer_lead();
    return int'($ceil((TIMED_TRANSFER_NS + TIMED_MARGIN_NS) / period_ns));
  endfunction

  task automatic cycles(input int count);
    repeat (count) @(negedge clk_ref);
  endtask

  // Reporting

  int errors;
  string test_name;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 60)
      $display("[%t] ERROR %s: %s", $realtime, test_name, message);
  endfunction

  function automatic void expect_equal(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen !== wanted)
      fail($sformatf("%s is 0x%0h, expected 0x%0h", what, seen, wanted));
  endfunction

  task automatic finish_run();
    cycles(4);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $fatal(1, "%0d checks failed in %s", errors, test_name);
    end
  endtask

  // Projector and camera as seen at the pins

  bit monitor_on;
  int reset_epoch;
  longint unsigned excuse_until;
  bit unknown_seen;
  logic reset_seen;
  logic step_seen;
  logic trig_seen;
  logic ready_seen;
  logic error_seen;
  int step_count;
  int trig_count;
  int ready_rises;
  int step_epoch;
  int trig_epoch;
  longint unsigned step_rise_cycle;
  longint unsigned step_fall_cycle;
  longint unsigned trig_rise_cycle;
  longint unsigned ready_rise_cycle;
  longint unsigned error_rise_cycle;
  bit error_in_pulse;
  logic [3:0] named_after_error;
  bit return_due;
  bit return_pending;
  bit return_seen;
  longint unsigned return_rise_cycle;
  longint unsigned return_fall_cycle;
  longint unsigned return_low_from;
  logic [3:0] return_named;
  logic [3:0] named_after_return;
  int return_triggers;
  logic [1:0] step_freq;
  logic [1:0] step_phase;
  int projector_pattern;

  function automatic bit pulse_excused(input int epoch_at_rise);
    return epoch_at_rise != reset_epoch || cycle <= excuse_until;
  endfunction

  // Case files

  string case_name;
  logic [31:0] setup_words [0:7];
  logic [9:0] frame_pixels [0:MAX_PIXELS-1];
  logic [31:0] case_cal [0:127];
  logic [31:0] case_rows [0:31];
  logic [31:0] case_means [0:2];
  logic [31:0] case_map [0:4095];
  int sensor_width;
  int sensor_lines;
  int roi_col;
  int roi_row;
  int region_col;
  int frame_lines;
  int mod_thr;
  int resid_thr;
  logic [1:0] case_vc;

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      $display("BENCH FAIL: cannot read %s", path);
      $fatal(1, "missing case file %s", path);
    end
    $fclose(handle);
  endtask

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    foreach (setup_words[i]) setup_words[i] = '1;
    foreach (case_means[i]) case_means[i] = '1;
    require_file({folder, "setup.hex"});
    require_file({folder, "frames.hex"});
    require_file({folder, "cal.hex"});
    require_file({folder, "rows.hex"});
    require_file({folder, "means.hex"});
    require_file({folder, "map.hex"});
    $readmemh({folder, "setup.hex"}, setup_words);
    $readmemh({folder, "frames.hex"}, frame_pixels);
    $readmemh({folder, "cal.hex"}, case_cal);
    $readmemh({folder, "rows.hex"}, case_rows);
    $readmemh({folder, "means.hex"}, case_means);
    $readmemh({folder, "map.hex"}, case_map);
    case_name = name;
    sensor_width = setup_words[0];
    sensor_lines = setup_words[1];
    roi_col = setup_words[2];
    roi_row = setup_words[3];
    frame_lines = setup_words[4];
    mod_thr = setup_words[5];
    resid_thr = setup_words[6];
    case_vc = setup_words[7][1:0];
    region_col = roi_col & ~3;
    if (sensor_width % 4 != 0 || sensor_width > 160 || sensor_lines > 40 || sensor_lines < 32
        || region_col + 128 > sensor_width || roi_row + 32 > sensor_lines || case_means[2] === '1) begin
      $display("BENCH FAIL: case %s has an unusable setup", name);
      $fatal(1, "bad case %s", name);
    end
    $display("case %s: %0d x %0d pixels, region at column %0d, line %0d, vc %0d", name,
             sensor_width, sensor_lines, region_col, roi_row, case_vc);
  endtask

  // Expected results of up to two measurements

  string expected_name [2];
  logic [31:0] expected_rows [2][32];
  logic [15:0] expected_mean_gap [2];
  logic [15:0] expected_mean_flush [2];
  logic [5:0] expected_rows_measured [2];
  logic [11:0] sample_addr [2][SAMPLE];
  logic [31:0] sample_word [2][SAMPLE];

  // Results of the case with one CAL word retuned, as {rows_measured, mean_gap, mean_flush}
  logic [31:0] retuned_cal [0:127];
  logic [31:0] retuned_rows [0:31];
  logic [31:0] retuned_means [0:2];
  logic [47:0] plain_result;
  logic [47:0] retuned_result;

  // Register ring, as the host drives it

  realtime last_cs_rise;
  realtime last_reset_rise;
  longint unsigned snapshot_cycle;
  realtime cs_gap_ns;
  int chip_resets;
  longint unsigned phy_check_due;
  int phy_check_resets;
  logic [11:0] phy_check_value;
  logic [159:0] ring_expect;
  bit ring_expect_known;
  ring_config_t shadow;
  logic [1:0] expected_vc;
  logic expected_swap;
  int expected_ecc;
  int expected_ignored;
  int expected_crc;

  typedef struct packed {
    logic        sel;
    logic        write;
    logic [11:0] addr;
    logic [31:0] wdata;
  } mem_request_t;

  // Calibration in CAL, as far as the bench has written it
  logic [31:0] cal_image [0:255];
  bit cal_known [0:255];

  // Frames, and what to break in them

  typedef struct {
    int frame;
    logic [1:0] vc;
    int lines;
    int region_limit;
    bit frame_end;
    bit line_packets;
    bit mark_spans;
    int ecc_fix_every;
    int bad_ecc_line;
    int bad_crc_line;
    int sync_err_line;
    logic [1:0] sync_err_lanes;
    int decoys;
    int short_decoys;
    int glued_line;
    bit zero_pixels;
    bit full_rate;
    int fast_line;
    int fast_group;
    int fast_groups;
    bit tight_end;
  } frame_plan_t;

  frame_plan_t plans [12];
  bit frame_gate [12];
  int camera_delay;
  int planned_fifo_peak;
  int lp_gap_min;
  int lp_gap_max;
  bit full_rate;

  // Counts at the start of a measurement

  int trig_base;
  int step_base;
  int ready_base;
  int worst_step_latency;
  int result_latency;
  bit result_buffer;
  bit result_matched;

  // Cycles from the slot of a sync error to the rise of stat_error, taken from the first abort
  int abort_latency;

  // Checks at every clock

  always @(negedge clk_ref) begin
    logic step_now;
    step_now = proj_step ^ strap[3];
    if (monitor_on) begin
      // spi_miso is left out, as it carries whatever a memory read returned.
      if ($isunknown({proj_step, proj_freq, proj_phase, cam_trig, stat_ready, stat_error}) && !unknown_seen)
        fail($sformatf("control outputs unknown after reset: step %b freq %b phase %b trig %b ready %b error %b",
                       proj_step, proj_freq, proj_phase, cam_trig, stat_ready, stat_error));
      unknown_seen = $isunknown({proj_step, proj_freq, proj_phase, cam_trig, stat_ready, stat_error});
      if (rst_n === 1'b0 && reset_seen === 1'b0 && step_now !== 1'b0)
        fail("proj_step shows a step while rst_n is low");

      // proj_step
      if (step_now === 1'b1 && step_seen !== 1'b1) begin
        step_count++;
        step_rise_cycle = cycle;
        step_epoch = reset_epoch;
        step_freq = proj_freq;
        step_phase = proj_phase;
        if (proj_freq > 2)
          fail($sformatf("proj_step names frequency %0d", proj_freq));
        projector_pattern = 4 * int'(proj_freq) + int'(proj_phase);
      end
      if (step_now === 1'b1 && step_seen === 1'b1 && {proj_freq, proj_phase} !== {step_freq, step_phase})
        fail("proj_freq or proj_phase changed while proj_step was high");
      if (step_now === 1'b0 && step_seen === 1'b1) begin
        step_fall_cycle = cycle;
        if (cycle - step_rise_cycle != PULSE_CYCLES && !pulse_excused(step_epoch))
          fail($sformatf("proj_step was high for %0d cycles", cycle - step_rise_cycle));
      end

      // cam_trig
      if (cam_trig === 1'b1 && trig_seen !== 1'b1) begin
        trig_count++;
        trig_rise_cycle = cycle;
        trig_epoch = reset_epoch;
      end
      if (cam_trig === 1'b0 && trig_seen === 1'b1) begin
        if (cycle - trig_rise_cycle != PULSE_CYCLES && !pulse_excused(trig_epoch))
          fail($sformatf("cam_trig was high for %0d cycles", cycle - trig_rise_cycle));
      end

      // PHY controls after a copy
      if (cycle == phy_check_due && phy_check_resets == chip_resets)
        expect_equal("PHY controls", {phy_en, phy_lane_en, phy_term_en, phy_settle}, phy_check_value);

      // status pins
      if (stat_ready === 1'b1 && ready_seen !== 1'b1) begin
        ready_rises++;
        ready_rise_cycle = cycle;
      end
      if (stat_error === 1'b1 && error_seen !== 1'b1) begin
        error_rise_cycle = cycle;
        error_in_pulse = step_seen === 1'b1;
        return_seen = 0;
        return_due = 1;
      end
      if (cycle == error_rise_cycle + 2)
        named_after_error = {proj_freq, proj_phase};

      // return step after an abort
      if (return_due && step_now === 1'b1 && step_seen !== 1'b1) begin
        return_due = 0;
        return_pending = 1;
        return_rise_cycle = cycle;
        return_low_from = step_fall_cycle;
        return_named = {proj_freq, proj_phase};
        return_triggers = trig_count;
      end
      if (return_pending && step_now === 1'b0 && step_seen === 1'b1) begin
        return_pending = 0;
        return_seen = 1;
        return_fall_cycle = cycle;
      end
      if (return_seen && cycle == return_fall_cycle + 1)
        named_after_return = {proj_freq, proj_phase};
    end
    reset_seen = rst_n;
    step_seen = step_now;
    trig_seen = cam_trig;
    ready_seen = stat_ready;
    error_seen = stat_error;
  end

  // Procedures of the bench, kept in a class so that the simulator does not copy them into every caller
  class bench_procedures;

    // Expected results. The map sample takes row ends, flagged pixels and a spread of the rest.

    task automatic capture_expectation(input int slot);
      int count;
      int flagged;
      expected_name[slot] = case_name;
      foreach (case_rows[row]) expected_rows[slot][row] = case_rows[row];
      expected_mean_gap[slot] = case_means[0][15:0];
      expected_mean_flush[slot] = case_means[1][15:0];
      expected_rows_measured[slot] = case_means[2][5:0];
      count = 0;
      for (int row = 0; row < 32; row += 31) begin
        sample_addr[slot][count++] = 12'(128 * row);
        sample_addr[slot][count++] = 12'(128 * row + 127);
      end
      sample_addr[slot][count++] = 12'(128 * 13);
      sample_addr[slot][count++] = 12'(128 * 18 + 127);
      flagged = 0;
      for (int pixel = 7; pixel < 4096 && flagged < 4; pixel += 61) begin
        if (case_map[pixel][31:30] != 0) begin
          sample_addr[slot][count++] = 12'(pixel);
          flagged++;
        end
      end
      while (count < SAMPLE)
        sample_addr[slot][count++] = 12'(random_below(4096));
      for (int i = 0; i < SAMPLE; i++)
        sample_word[slot][i] = case_map[sample_addr[slot][i]];
    endtask

    // Ring transfers

    task automatic ring_shift(input int length, input logic [CHAIN_BITS-1:0] bits,
                              output logic [CHAIN_BITS-1:0] seen);
      realtime earliest;
      earliest = last_cs_rise + cs_gap_ns;
      if (last_reset_rise + RESET_TO_CS_NS > earliest)
        earliest = last_reset_rise + RESET_TO_CS_NS;
      if ($realtime < earliest)
        #(earliest - $realtime);
      seen = '0;
      spi_cs_n = 1'b0;
      snapshot_cycle = cycle;
      host_mosi = bits[0];
      #(CS_LEAD_NS - SCK_HALF_NS);
      for (int i = 0; i < length; i++) begin
        host_mosi = bits[i];
        #(SCK_HALF_NS);
        seen[i] = spi_miso;
        spi_sck = 1'b1;
        #(SCK_HALF_NS);
        spi_sck = 1'b0;
      end
    endtask

    task automatic ring_release();
      spi_cs_n = 1'b1;
      last_cs_rise = $realtime;
    endtask

    // PHY controls are checked a few cycles after every copy, and not across a chip reset.
    function automatic void check_phy_later(input ring_config_t sent);
      phy_check_due = cycle + COPY_CYCLES + 2;
      phy_check_resets = chip_resets;
      phy_check_value = {sent.phy_en, sent.lane_en, sent.term_en, sent.settle};
    endfunction

    function automatic void check_snapshot(input ring_status_t snapshot);
      if (snapshot.reserved_231 != 0 || snapshot.reserved_223 != 0)
        fail("reserved status bits are set");
      expect_equal("status vc", snapshot.vc, expected_vc);
      expect_equal("status lane_swap", snapshot.lane_swap, expected_swap);
      if (snapshot.frame_count > 12)
        fail($sformatf("frame_count is %0d", snapshot.frame_count));
      if (snapshot.abort_cause > 8)
        fail($sformatf("abort_cause is %0d", snapshot.abort_cause));
      if (snapshot.error != (snapshot.abort_cause != 0))
        fail($sformatf("status error %0d with abort_cause %0d", snapshot.error, snapshot.abort_cause));
    endfunction

    // A full-length transfer, with spi_cs_n left low. Status bits carry junk, which the core must ignore.
    task automatic transfer_shift(input ring_config_t sent, output ring_status_t snapshot);
      logic [CHAIN_BITS-1:0] bits;
      logic [CHAIN_BITS-1:0] seen;
      bits = '0;
      bits[159:0] = sent;
      for (int i = 160; i < RING_BITS; i++)
        bits[i] = random_below(2);
      ring_shift(RING_BITS, bits, seen);
      snapshot = seen[RING_BITS-1:160];
      if (ring_expect_known && seen[159:0] !== ring_expect)
        fail($sformatf("ring read back 0x%0h, expected 0x%0h", seen[159:0], ring_expect));
      ring_expect = sent;
      ring_expect_known = 1;
      check_snapshot(snapshot);
    endtask

    task automatic transfer_release(input ring_config_t sent);
      ring_release();
      if (sent.cmd_code == CMD_CODE && sent.soft_reset) begin
        reset_epoch++;
        excuse_until = cycle + 8;
      end
      if (sent.cmd_code == CMD_CODE) begin
        if (sent.cmd_clear || sent.soft_reset) begin
          expected_ecc = 0;
          expected_ignored = 0;
          expected_crc = 0;
        end
        check_phy_later(sent);
      end
    endtask

    task automatic transfer(input ring_config_t sent, output ring_status_t snapshot);
      transfer_shift(sent, snapshot);
      #(SCK_HALF_NS / 2.0);
      transfer_release(sent);
    endtask

    task automatic status(output ring_status_t snapshot);
      transfer(without_commands(shadow), snapshot);
    endtask

    task automatic command(input bit start, input bit clear, output ring_status_t snapshot);
      ring_config_t sent;
      sent = without_commands(shadow);
      sent.cmd_start = start;
      sent.cmd_clear = clear;
      transfer(sent, snapshot);
    endtask

    function automatic void expect_reset_status(input ring_status_t snapshot, input string when);
      ring_status_t wanted;
      wanted = '0;
      wanted.vc = expected_vc;
      wanted.lane_swap = expected_swap;
      if (snapshot !== wanted)
        fail($sformatf("status %s is 0x%0h, expected 0x%0h", when, snapshot, wanted));
    endfunction

    // Memory requests

    function automatic ring_config_t with_request(input mem_request_t request);
      ring_config_t sent;
      sent = without_commands(shadow);
      sent.mem_sel = request.sel;
      sent.mem_addr = request.addr;
      sent.mem_wdata = request.wdata;
      sent.cmd_mem_read = !request.write;
      sent.cmd_mem_write = request.write;
      return sent;
    endfunction

    function automatic bit served(input ring_status_t snapshot, input mem_request_t request);
      return snapshot.mem_done && snapshot.mem_served_addr == request.addr && snapshot.mem_served_sel == request.sel;
    endfunction

    // Each transfer makes the next request and reads the answer to the one before. Only for a
    // memory that is free, so that every request is served long before the next snapshot.
    task automatic mem_batch(input mem_request_t requests[$], output logic [31:0] answers[$]);
      ring_status_t snapshot;
      mem_request_t previous;
      bit waiting;
      bit dropped_before;
      int next;
      answers.delete();
      dropped_before = 1;
      waiting = 0;
      next = 0;
      while (next < requests.size() || waiting) begin
        ring_config_t sent;
        if (next < requests.size()) begin
          sent = with_request(requests[next]);
          shadow.mem_sel = requests[next].sel;
          shadow.mem_addr = requests[next].addr;
          shadow.mem_wdata = requests[next].wdata;
        end else begin
          sent = without_commands(shadow);
        end
        transfer(sent, snapshot);
        if (next == 0)
          dropped_before = snapshot.mem_dropped;
        if (waiting) begin
          if (!served(snapshot, previous))
            fail($sformatf("request for %0s word %0d not served before the next transfer",
                           previous.sel ? "map" : "CAL", previous.addr));
          if (snapshot.mem_dropped && !dropped_before)
            fail($sformatf("a request was dropped while the memory was free, before word %0d", previous.addr));
          if (previous.write && snapshot.mem_rdata !== previous.wdata)
            fail($sformatf("write of CAL word %0d returned 0x%0h", previous.addr, snapshot.mem_rdata));
          answers.push_back(served(snapshot, previous) ? snapshot.mem_rdata : 32'hxxxxxxxx);
        end
        waiting = next < requests.size();
        if (waiting)
          previous = requests[next];
        next++;
      end
    endtask

    // One request, then status transfers until it is served
    task automatic mem_wait(input mem_request_t request, input int polls, output logic [31:0] data,
                            output int used);
      ring_status_t snapshot;
      transfer(with_request(request), snapshot);
      used = 0;
      data = 32'hxxxxxxxx;
      do begin
        status(snapshot);
        used++;
      end while (!served(snapshot, request) && used < polls);
      if (!served(snapshot, request))
        fail($sformatf("request for word %0d still not served after %0d transfers", request.addr, used));
      else
        data = snapshot.mem_rdata;
    endtask

    function automatic mem_request_t cal_read(input int address);
      return '{sel: 1'b0, write: 1'b0, addr: 12'(address), wdata: 32'd0};
    endfunction

    function automatic mem_request_t cal_write(input int address, input logic [31:0] data);
      return '{sel: 1'b0, write: 1'b1, addr: 12'(address), wdata: data};
    endfunction

    function automatic mem_request_t map_read(input int pixel);
      return '{sel: 1'b1, write: 1'b0, addr: 12'(pixel), wdata: 32'd0};
    endfunction

    task automatic load_cal();
      mem_request_t requests[$];
      logic [31:0] answers[$];
      for (int word = 0; word < 128; word++) begin
        if (!cal_known[word] || cal_image[word] !== case_cal[word])
          requests.push_back(cal_write(word, case_cal[word]));
      end
      mem_batch(requests, answers);
      for (int word = 0; word < 128; word++) begin
        cal_image[word] = case_cal[word];
        cal_known[word] = 1;
      end
      $display("[%t] CAL loaded for %s, %0d words written", $realtime, case_name, requests.size());
    endtask

    // Resets and bring-up

    task automatic chip_reset(input realtime low_ns);
      rst_n = 1'b0;
      reset_epoch++;
      chip_resets++;
      #(low_ns);
      rst_n = 1'b1;
      last_reset_rise = $realtime;
      ring_expect = '0;
      ring_expect_known = 1;
      expected_vc = strap[1:0];
      expected_swap = strap[2];
      expected_ecc = 0;
      expected_ignored = 0;
      expected_crc = 0;
      projector_pattern = 0;
      foreach (cal_known[i]) cal_known[i] = 0;
    endtask

    task automatic check_after_reset();
      cycles(6);
      expect_equal("PHY controls after reset", {phy_en, phy_lane_en, phy_term_en, phy_settle}, 12'd0);
      expect_equal("pattern named after reset", {proj_freq, proj_phase}, 4'b0001);
      expect_equal("stat_ready and stat_error after reset", {stat_ready, stat_error}, 2'b00);
    endtask

    task automatic bring_up(input logic [3:0] straps);
      strap = straps;
      cycles(3);
      #(period_ns / 3.0);
      chip_reset(2.0 * RESET_MIN_NS);
      monitor_on = 1;
      check_after_reset();
      shadow = reset_config();
      shadow.cmd_code = CMD_CODE;
      shadow.phy_en = 1'b1;
      shadow.lane_en = 2'b11;
      shadow.term_en = 3'b011;
      shadow.settle = 6'd20;
    endtask

    task automatic configure_region();
      ring_status_t snapshot;
      shadow.roi_col = 10'(roi_col);
      shadow.roi_row = 10'(roi_row);
      shadow.frame_lines = 10'(frame_lines);
      shadow.mod_thr = 8'(mod_thr);
      shadow.resid_thr = 16'(resid_thr);
      command(0, 1, snapshot);
    endtask

    // Packets and frames

    function automatic frame_plan_t plain_frame(input int frame);
      frame_plan_t plan;
      plan.frame = frame;
      plan.vc = case_vc;
      plan.lines = sensor_lines;
      plan.region_limit = -1;
      plan.frame_end = 1;
      plan.line_packets = 0;
      plan.mark_spans = 0;
      plan.ecc_fix_every = 0;
      plan.bad_ecc_line = -1;
      plan.bad_crc_line = -1;
      plan.sync_err_line = -1;
      plan.sync_err_lanes = 2'b00;
      plan.decoys = 0;
      plan.short_decoys = 0;
      plan.glued_line = -1;
      plan.zero_pixels = 0;
      plan.full_rate = 0;
      plan.fast_line = -1;
      plan.fast_group = 0;
      plan.fast_groups = 0;
      plan.tight_end = 0;
      return plan;
    endfunction

    task automatic plain_plans();
      for (int k = 0; k < 12; k++) begin
        plans[k] = plain_frame(k);
        frame_gate[k] = 1;
      end
    endtask

    function automatic int end_mark(input int frame);
      return 1 + frame % 12;
    endfunction

    function automatic int span_mark(input int frame, input int region_line);
      return 16 + 64 * (frame % 12) + 2 * region_line;
    endfunction

    function automatic int lp_gap();
      return lp_gap_min + random_below(lp_gap_max - lp_gap_min + 1);
    endfunction

    // One flipped data or parity bit, which the ECC corrects
    function automatic void correctable_flip(output logic [23:0] data_flip, output logic [7:0] ecc_flip);
      data_flip = 0;
      ecc_flip = 0;
      if (random_below(4) == 0)
        ecc_flip[random_below(6)] = 1'b1;
      else
        data_flip[random_below(24)] = 1'b1;
    endfunction

    // Two data bits, or a parity bit 6 or 7, which it must not correct
    function automatic void uncorrectable_flip(input logic [23:0] data, output logic [23:0] data_flip,
                                               output logic [7:0] ecc_flip);
      int first;
      int second;
      data_flip = 0;
      ecc_flip = 0;
      if (random_below(3) == 0) begin
        ecc_flip[6 + random_below(2)] = 1'b1;
      end else begin
        first = random_below(24);
        second = (first + 1 + random_below(23)) % 24;
        data_flip[first] = 1'b1;
        data_flip[second] = 1'b1;
      end
      if (ecc_class(data ^ data_flip, header_ecc(data) ^ ecc_flip) != 2)
        fail("bench error: header flip is not uncorrectable");
    endfunction

    function automatic void push_short(input logic [1:0] vc, input logic [5:0] data_type,
                                       input logic [15:0] data, input bit fix, input int mark);
      stream_byte_t burst[$];
      logic [23:0] data_flip;
      logic [7:0] ecc_flip;
      data_flip = 0;
      ecc_flip = 0;
      if (fix) begin
        correctable_flip(data_flip, ecc_flip);
        expected_ecc++;
      end
      add_header(burst, vc, data_type, data, data_flip, ecc_flip);
      burst[3].mark = 16'(mark);
      push_burst(burst, 4, 0);
      push_idle(lp_gap());
    endfunction

    function automatic void long_burst(ref stream_byte_t burst[$], input logic [1:0] vc,
                                       input logic [5:0] data_type, input logic [7:0] payload[$],
                                       input bit fix, input bit bad_ecc, input bit bad_crc,
                                       input int first_mark, input int mark_offset);
      logic [23:0] data_flip;
      logic [7:0] ecc_flip;
      logic [15:0] crc;
      data_flip = 0;
      ecc_flip = 0;
      if (bad_ecc) begin
        uncorrectable_flip({16'(payload.size()), vc, data_type}, data_flip, ecc_flip);
      end else if (fix) begin
        correctable_flip(data_flip, ecc_flip);
        expected_ecc++;
      end
      add_header(burst, vc, data_type, 16'(payload.size()), data_flip, ecc_flip);
      foreach (payload[i]) burst.push_back({payload[i], 16'd0});
      crc = crc16(payload);
      if (bad_crc)
        crc ^= 16'd1 << random_below(16);
      burst.push_back({crc[7:0], 16'd0});
      burst.push_back({crc[15:8], 16'd0});
      if (first_mark != 0) begin
        burst[4 + mark_offset].mark = 16'(first_mark);
        burst[4 + mark_offset + 159].mark = 16'(first_mark + 1);
      end
    endfunction

    function automatic void push_long(input logic [1:0] vc, input logic [5:0] data_type,
                                      input logic [7:0] payload[$], input bit fix, input bit bad_ecc,
                                      input bit bad_crc, input int first_mark, input int mark_offset);
      stream_byte_t burst[$];
      long_burst(burst, vc, data_type, payload, fix, bad_ecc, bad_crc, first_mark, mark_offset);
      push_burst(burst, 4, full_rate ? 0 : payload.size());
      push_idle(lp_gap());
    endfunction

    // A region line with an optional stretch of region groups at two bytes per cycle, and
    // optionally the frame end packet in the same burst, right after the line's CRC
    function automatic void push_region_line(input frame_plan_t plan, input logic [7:0] payload[$],
                                             input bit fix, input int first_mark, input bit glue_end,
                                             input bit end_fix, output int peak);
      stream_byte_t burst[$];
      int region_first;
      region_first = 5 * (region_col / 4);
      long_burst(burst, plan.vc, 6'h2b, payload, fix, 0, 0, first_mark, region_first);
      if (glue_end) begin
        logic [23:0] data_flip;
        logic [7:0] ecc_flip;
        data_flip = 0;
        ecc_flip = 0;
        if (end_fix) begin
          correctable_flip(data_flip, ecc_flip);
          expected_ecc++;
        end
        add_header(burst, plan.vc, 6'h01, 16'(plan.frame + 1), data_flip, ecc_flip);
        burst[burst.size() - 1].mark = 16'(end_mark(plan.frame));
      end
      push_burst(burst, 4, full_rate ? 0 : payload.size(), region_first + 5 * plan.fast_group,
                 5 * plan.fast_groups);
      peak = fifo_peak(4 + region_first);
      push_idle(lp_gap());
    endfunction

    // Peak fill of a 16-pixel FIFO behind the last burst, in pixels at a clock edge. A group
    // enters in the slot of its fifth byte (plus the fixed parser delay), and one pixel leaves
    // in every cycle that starts with the FIFO not empty.
    function automatic int fifo_peak(input int region_byte);
      int fill;
      int peak;
      longint unsigned arrival;
      longint unsigned previous;
      fill = 0;
      peak = 0;
      for (int group = 0; group < 32; group++) begin
        arrival = burst_slot[region_byte + 5 * group + 4];
        if (group > 0)
          fill = (fill > int'(arrival - previous - 1)) ? fill - int'(arrival - previous - 1) : 0;
        fill = fill - (fill > 0 ? 1 : 0) + 4;
        if (fill > peak)
          peak = fill;
        previous = arrival;
      end
      return peak;
    endfunction

    // Three one-byte packets of another data type in front of a line, in the same burst. The
    // second one starts in the second byte of a cycle, so its ECC byte and its payload byte
    // arrive together.
    function automatic void push_glued_line(input logic [1:0] vc, input logic [7:0] payload[$], input bit fix);
      stream_byte_t burst[$];
      logic [23:0] data_flip;
      logic [7:0] ecc_flip;
      logic [15:0] crc;
      for (int packet = 0; packet < 3; packet++) begin
        logic [7:0] filler[$];
        filler.push_back(8'(random_below(256)));
        add_header(burst, vc, 6'h12, 16'd1, 24'd0, 8'd0);
        burst.push_back({filler[0], 16'd0});
        crc = crc16(filler);
        burst.push_back({crc[7:0], 16'd0});
        burst.push_back({crc[15:8], 16'd0});
        expected_ignored++;
      end

      data_flip = 0;
      ecc_flip = 0;
      if (fix) begin
        correctable_flip(data_flip, ecc_flip);
        expected_ecc++;
      end
      add_header(burst, vc, 6'h2b, 16'(payload.size()), data_flip, ecc_flip);
      foreach (payload[i]) burst.push_back({payload[i], 16'd0});
      crc = crc16(payload);
      burst.push_back({crc[7:0], 16'd0});
      burst.push_back({crc[15:8], 16'd0});
      push_burst(burst, burst.size() - payload.size() - 2, full_rate ? 0 : payload.size());
      push_idle(lp_gap());
    endfunction

    function automatic void line_payload(input frame_plan_t plan, input int line, ref logic [7:0] payload[$]);
      logic [9:0] pixels[$];
      int base;
      base = ((plan.frame % 12) * sensor_lines + ((line < sensor_lines) ? line : sensor_lines - 1)) * sensor_width;
      for (int column = 0; column < (plan.tight_end ? region_col + 128 : sensor_width); column++)
        pixels.push_back(plan.zero_pixels ? 10'd0 : frame_pixels[base + column]);
      payload.delete();
      raw10_pack(pixels, payload);
    endfunction

    // Packets of other channels or types and generic short packets, which the chip skips and counts
    function automatic void push_decoy(input frame_plan_t plan, input int line, input int kind);
      logic [7:0] payload[$];
      logic [1:0] other_vc;
      other_vc = plan.vc + 2'(1 + kind % 3);
      case (kind % 5)
        0: begin
          line_payload(plan, line, payload);
          push_long(other_vc, 6'h2b, payload, 0, 0, kind % 2, 0, 0);
        end
        1: push_short(other_vc, 6'h00, 16'(line), 0, 0);
        2: begin
          for (int i = 0; i < 24; i++) payload.push_back(8'(random_below(256)));
          push_long(plan.vc, 6'h12, payload, 0, 0, kind % 2, 0, 0);
        end
        3: push_short(plan.vc, 6'h08, 16'h1234, 0, 0);
        default: begin
          line_payload(plan, line, payload);
          payload = payload[0:99];
          push_long(plan.vc, 6'h2a, payload, 0, 0, kind % 2, 0, 0);
        end
      endcase
      expected_ignored++;
    endfunction

    function automatic void queue_frame(input frame_plan_t plan);
      logic [7:0] payload[$];
      int packet;
      int region_sent;
      int lines;
      bit end_glued;
      packet = 0;
      region_sent = 0;
      end_glued = 0;
      lines = plan.tight_end ? roi_row + 32 : plan.lines;
      full_rate = plan.full_rate;
      push_idle(lp_gap());
      push_short(plan.vc, 6'h00, 16'(plan.frame + 1),
                 plan.ecc_fix_every > 0 && packet % plan.ecc_fix_every == 0, 0);
      packet++;
      for (int line = 0; line < lines; line++) begin
        bit region_line;
        bit glue;
        int mark;
        int peak;
        region_line = line >= roi_row && line < roi_row + 32;
        glue = plan.tight_end && plan.frame_end && !plan.line_packets && line == lines - 1;
        if (line == plan.sync_err_line) begin
          push_sync_error(plan.sync_err_lanes);
          push_idle(lp_gap());
        end
        if (plan.line_packets)
          push_short(plan.vc, 6'h02, 16'(line + 1), 0, 0);
        line_payload(plan, line, payload);
        mark = (plan.mark_spans && region_line) ? span_mark(plan.frame, line - roi_row) : 0;
        if (line == plan.glued_line) begin
          push_glued_line(plan.vc, payload, plan.ecc_fix_every > 0 && packet % plan.ecc_fix_every == 0);
        end else if (glue || (region_line && line - roi_row == plan.fast_line)) begin
          push_region_line(plan, payload, plan.ecc_fix_every > 0 && packet % plan.ecc_fix_every == 0, mark,
                           glue, glue && plan.ecc_fix_every > 0 && (packet + 1) % plan.ecc_fix_every == 0, peak);
          if (peak > planned_fifo_peak)
            planned_fifo_peak = peak;
          end_glued = glue;
        end else begin
          push_long(plan.vc, 6'h2b, payload,
                    plan.ecc_fix_every > 0 && packet % plan.ecc_fix_every == 0,
                    line == plan.bad_ecc_line, line == plan.bad_crc_line, mark, 5 * (region_col / 4));
        end
        packet++;
        if (plan.line_packets)
          push_short(plan.vc, 6'h03, 16'(line + 1), 0, 0);
        if (plan.decoys > 0 && line % (plan.lines / plan.decoys + 1) == 1)
          push_decoy(plan, line, line + plan.frame);
        if (line == 1)
          for (int i = 0; i < plan.short_decoys; i++)
            push_decoy(plan, line, 1 + 2 * (i % 2));
        if (region_line)
          region_sent++;
        if (region_sent == plan.region_limit)
          break;
      end
      if (plan.frame_end && !end_glued)
        push_short(plan.vc, 6'h01, 16'(plan.frame + 1),
                   plan.ecc_fix_every > 0 && packet % plan.ecc_fix_every == 0, end_mark(plan.frame));
      full_rate = 0;
    endfunction

    task automatic drain();
      while (lane_queue.size() != 0)
        @(negedge clk_ref);
    endtask

    task automatic send_frame(input frame_plan_t plan);
      mark_cycle[end_mark(plan.frame)] = 0;
      queue_frame(plan);
      drain();
    endtask

    // Measurement

    task automatic wait_trigger(input int target, input int limit, input string what);
      int waited;
      waited = 0;
      while (trig_count < target && waited < limit) begin
        @(negedge clk_ref);
        waited++;
      end
      if (trig_count < target)
        fail($sformatf("no cam_trig for %s within %0d cycles", what, limit));
    endtask

    task automatic wait_step(input int target, input int limit, output bit seen);
      int waited;
      waited = 0;
      while (step_count < target && waited < limit) begin
        @(negedge clk_ref);
        waited++;
      end
      seen = step_count >= target;
    endtask

    task automatic start_measurement(output ring_status_t snapshot);
      longint unsigned released;
      trig_base = trig_count;
      step_base = step_count;
      ready_base = ready_rises;
      for (int i = 1; i < MARKS; i++) mark_cycle[i] = 0;
      command(1, 0, snapshot);
      released = cycle;
      cycles(8);
      expect_equal("stat_ready after a start", stat_ready, 0);
      wait_trigger(trig_base + 1, 4 * COPY_CYCLES, "the start");
      if (trig_count > trig_base && trig_rise_cycle - released > COPY_CYCLES + 2)
        fail($sformatf("cam_trig came %0d cycles after spi_cs_n rose on the start", trig_rise_cycle - released));
    endtask

    task automatic expect_frame_step(input int frame);
      bit seen;
      int latency;
      int named;
      wait_step(step_base + frame + 1, 4 * STEP_LIMIT, seen);
      if (!seen) begin
        fail($sformatf("no proj_step after frame %0d", frame));
        return;
      end
      latency = int'(step_rise_cycle - mark_cycle[end_mark(frame)]);
      if (latency > worst_step_latency)
        worst_step_latency = latency;
      if (latency > STEP_LIMIT || latency < 1)
        fail($sformatf("proj_step rose %0d cycles after the end of frame %0d", latency, frame));
      named = (frame + 1) % 12;
      expect_equal($sformatf("pattern named at the step of frame %0d", frame), {step_freq, step_phase},
                   named[3:0]);
    endtask

    task automatic camera_ready(input int k);
      wait_trigger(trig_base + k + 1, 4 * PULSE_CYCLES, $sformatf("frame %0d", k));
      if (k > 0 && trig_rise_cycle != step_fall_cycle)
        fail($sformatf("cam_trig for frame %0d did not rise as proj_step fell", k));
      if (projector_pattern != k)
        fail($sformatf("projector shows pattern %0d when frame %0d is taken", projector_pattern, k));
      while (!frame_gate[k])
        @(negedge clk_ref);
      cycles(camera_delay);
    endtask

    task automatic camera(input int frames);
      for (int k = 0; k < frames; k++) begin
        camera_ready(k);
        send_frame(plans[k]);
        expect_frame_step(k);
      end
    endtask

    task automatic await_result(output int latency);
      int waited;
      waited = 0;
      while (ready_rises == ready_base && waited < RESULT_LIMIT + 4000) begin
        @(negedge clk_ref);
        waited++;
      end
      latency = -1;
      if (ready_rises == ready_base) begin
        fail("stat_ready did not rise after frame 11");
        return;
      end
      latency = int'(ready_rise_cycle - mark_cycle[end_mark(11)]);
      if (latency > RESULT_LIMIT)
        fail($sformatf("stat_ready rose %0d cycles after the end of frame 11", latency));
      if (step_count != step_base + 12)
        fail($sformatf("%0d steps in a measurement of 12 frames", step_count - step_base));
      if (trig_count != trig_base + 12)
        fail($sformatf("%0d triggers in a measurement of 12 frames", trig_count - trig_base));
    endtask

    function automatic longint unsigned span_total();
      longint unsigned total;
      total = 0;
      for (int frame = 0; frame < 12; frame++)
        for (int line = 0; line < 32; line++)
          total += mark_cycle[span_mark(frame, line) + 1] - mark_cycle[span_mark(frame, line)] + 1;
      return total;
    endfunction

    // Result checks

    task automatic check_rows(input int slot, input bit buffer, input int rows);
      mem_request_t requests[$];
      logic [31:0] answers[$];
      for (int row = 0; row < rows; row++)
        requests.push_back(cal_read(128 + 32 * buffer + row));
      mem_batch(requests, answers);
      foreach (answers[row])
        if (answers[row] !== expected_rows[slot][row])
          fail($sformatf("%s row %0d is 0x%08h, expected 0x%08h", expected_name[slot], row, answers[row],
                         expected_rows[slot][row]));
    endtask

    task automatic check_map(input int slot, input int count);
      mem_request_t requests[$];
      logic [31:0] answers[$];
      for (int i = 0; i < count; i++)
        requests.push_back(map_read(sample_addr[slot][i]));
      mem_batch(requests, answers);
      foreach (answers[i])
        if (answers[i] !== sample_word[slot][i])
          fail($sformatf("%s phase map pixel %0d is 0x%08h, expected 0x%08h", expected_name[slot],
                         sample_addr[slot][i], answers[i], sample_word[slot][i]));
    endtask

    function automatic void check_means(input int slot, input ring_status_t snapshot);
      expect_equal({expected_name[slot], " rows_measured"}, snapshot.rows_measured, expected_rows_measured[slot]);
      expect_equal({expected_name[slot], " mean_gap"}, snapshot.mean_gap, expected_mean_gap[slot]);
      expect_equal({expected_name[slot], " mean_flush"}, snapshot.mean_flush, expected_mean_flush[slot]);
    endfunction

    function automatic logic [7:0] saturated(input int count);
      return (count > 255) ? 8'd255 : count[7:0];
    endfunction

    function automatic logic [4:0] crc_saturated(input int count);
      return (count > 31) ? 5'd31 : count[4:0];
    endfunction

    task automatic check_result(input int slot, output bit buffer);
      ring_status_t snapshot;
      status(snapshot);
      buffer = snapshot.result_buf;
      expect_equal("status ready", snapshot.ready, 1);
      expect_equal("status error", snapshot.error, 0);
      expect_equal("frame_count", snapshot.frame_count, 12);
      expect_equal("measuring", snapshot.measuring, 0);
      expect_equal("pass_active", snapshot.pass_active, 0);
      expect_equal("ecc_corrected", snapshot.ecc_corrected, saturated(expected_ecc));
      expect_equal("ignored_packets", snapshot.ignored_packets, saturated(expected_ignored));
      expect_equal("crc_errors", snapshot.crc_errors, crc_saturated(expected_crc));
      expect_equal("stat_ready pin", stat_ready, 1);
      check_means(slot, snapshot);
      check_rows(slot, buffer, 32);
      check_map(slot, SAMPLE);
    endtask

    // A whole measurement of the loaded case, compared with its files. Runs that do more during
    // the measurement call the two halves around their own camera.
    task automatic measure(input int slot);
      ring_status_t snapshot;
      int errors_before;
      errors_before = errors;
      capture_expectation(slot);
      start_measurement(snapshot);
      camera(12);
      finish_measurement(slot, errors_before);
    endtask

    task automatic finish_measurement(input int slot, input int errors_before);
      bit buffer;
      int latency;
      await_result(latency);
      result_latency = latency;
      cycles(2);
      expect_equal("pattern named after the measurement", {proj_freq, proj_phase}, 4'b0001);
      check_result(slot, buffer);
      result_buffer = buffer;
      result_matched = errors == errors_before;
      $display("[%t] measurement of %s: result latency %0d, worst step latency %0d, %s", $realtime, case_name,
               latency, worst_step_latency, result_matched ? "matches" : "does not match");
    endtask

    // Aborts

    // The return step rises after 100 cycles low, counted from the abort or from the end of a
    // pulse in progress, and the whole return takes at most 300 cycles.
    task automatic expect_abort(input abort_cause_t cause, input int steps_before);
      ring_status_t snapshot;
      longint unsigned low_from;
      int waited;
      waited = 0;
      while (!(return_seen && cycle > return_fall_cycle + 2 * PULSE_CYCLES) && waited < 20 * PULSE_CYCLES) begin
        @(negedge clk_ref);
        waited++;
      end
      if (error_rise_cycle == 0 || stat_error !== 1'b1)
        fail($sformatf("stat_error did not rise for %s", cause.name()));
      if (!return_seen) begin
        fail($sformatf("no return step after %s", cause.name()));
      end else begin
        if (!error_in_pulse)
          expect_equal("pattern named after an abort", named_after_error, 4'b0000);
        low_from = error_in_pulse ? return_low_from : error_rise_cycle;
        if (return_rise_cycle < low_from + PULSE_CYCLES || return_rise_cycle > low_from + PULSE_CYCLES + 2)
          fail($sformatf("return step rose %0d cycles after proj_step went low", return_rise_cycle - low_from));
        if (return_fall_cycle > error_rise_cycle + 3 * PULSE_CYCLES)
          fail($sformatf("the return took %0d cycles", return_fall_cycle - error_rise_cycle));
        expect_equal("pattern named by the return step", return_named, 4'b0000);
        expect_equal("pattern named after the return step", named_after_return, 4'b0001);
        if (trig_count != return_triggers)
          fail("cam_trig after the return step");
      end
      if (step_count != steps_before + 1)
        fail($sformatf("%0d steps after %s", step_count - steps_before, cause.name()));

      status(snapshot);
      expect_equal({"abort_cause for ", cause.name()}, snapshot.abort_cause, cause);
      expect_equal("status error", snapshot.error, 1);
      expect_equal("measuring after an abort", snapshot.measuring, 0);
      expect_equal("ready after an aborted start", snapshot.ready, 0);
      expect_equal({"crc_errors after ", cause.name()}, snapshot.crc_errors, crc_saturated(expected_crc));

      command(0, 1, snapshot);
      status(snapshot);
      expect_equal("crc_errors after clear", snapshot.crc_errors, 0);
      expect_equal("abort_cause after clear", snapshot.abort_cause, 0);
      expect_equal("error after clear", snapshot.error, 0);
      expect_equal("stat_error after clear", stat_error, 0);
      return_seen = 0;
      error_rise_cycle = 0;
    endtask

    // Runs

    task automatic run_workload();
      longint unsigned spans;
      load_case("workload");
      bring_up({2'b00, case_vc});
      configure_region();
      load_cal();
      plain_plans();
      for (int k = 0; k < 12; k++) plans[k].mark_spans = 1;
      camera_delay = 20;
      measure(0);
      spans = span_total();
      if (result_matched && stat_error === 1'b0 && spans != 0)
        $display("FIGURE pixels_per_kcycle %0d", (1000 * 128 * 32 * 12) / spans);
      else
        $display("no throughput figure: the results did not match");
      $display("FIGURE result_latency_cycles %0d", result_latency);
      $display("FIGURE step_latency_cycles %0d", worst_step_latency);
    endtask

    task automatic run_back_to_back();
      ring_status_t snapshot;
      int latency;
      bit first_buffer;
      bit second_buffer;
      logic [31:0] data;
      int polls;
      mem_request_t first_write;
      mem_request_t second_write;
      logic [31:0] answers[$];
      mem_request_t requests[$];
      bit pending_seen;
      longint unsigned first_end;

      load_case("workload");
      bring_up({2'b00, case_vc});
      configure_region();
      load_cal();
      plain_plans();
      camera_delay = 8;
      capture_expectation(0);
      start_measurement(snapshot);
      camera(12);

      // Start and CAL write right after the last step
      load_case("second");
      capture_expectation(1);
      shadow.roi_col = 10'(roi_col);
      shadow.roi_row = 10'(roi_row);
      shadow.frame_lines = 10'(frame_lines);
      shadow.mod_thr = 8'(mod_thr);
      shadow.resid_thr = 16'(resid_thr);
      first_write = cal_write(0, case_cal[0]);
      second_write = cal_write(1, case_cal[1]);
      ready_base = ready_rises;
      first_end = mark_cycle[end_mark(11)];
      begin
        ring_config_t sent;
        sent = with_request(first_write);
        sent.cmd_start = 1;
        trig_base = trig_count;
        step_base = step_count;
        for (int i = 1; i < MARKS; i++) mark_cycle[i] = 0;
        transfer(sent, snapshot);
        wait_trigger(trig_base + 1, 4 * COPY_CYCLES, "the second start");
      end
      plain_plans();
      frame_gate[3] = 0;
      frame_gate[11] = 0;

      fork
        camera(12);
        begin
          // Second request dropped
          transfer(with_request(second_write), snapshot);
          if (!snapshot.ready && snapshot.pass_active && snapshot.mem_done)
            fail("a CAL write was served during the final pass");
          status(snapshot);
          pending_seen = !snapshot.ready && snapshot.pass_active && !snapshot.mem_done;
          if (!pending_seen)
            fail("the final pass ended before the drop rule could be shown");
          expect_equal("mem_dropped after a second request", snapshot.mem_dropped, 1);

          // First write after the pass
          polls = 0;
          while (!served(snapshot, first_write) && polls < 8) begin
            if (!snapshot.ready && snapshot.pass_active && snapshot.mem_done)
              fail("a CAL request was served during the final pass");
            status(snapshot);
            polls++;
          end
          if (!served(snapshot, first_write))
            fail("the waiting CAL write was never served");
          expect_equal("read data of the waiting write", snapshot.mem_rdata, first_write.wdata);
          while (ready_rises == ready_base)
            @(negedge clk_ref);
          latency = int'(ready_rise_cycle - first_end);
          if (latency > RESULT_LIMIT)
            fail($sformatf("first stat_ready rose %0d cycles after the end of frame 11", latency));
          $display("[%t] first result after %0d cycles, during the second measurement", $realtime, latency);
          cal_image[0] = first_write.wdata;

          // First result during the second
          command(0, 1, snapshot);
          status(snapshot);
          first_buffer = snapshot.result_buf;
          expect_equal("status ready for the first result", snapshot.ready, 1);
          expect_equal("mem_dropped after clear", snapshot.mem_dropped, 0);
          check_means(0, snapshot);
          check_map(0, SAMPLE);
          frame_gate[3] = 1;
          check_rows(0, first_buffer, 32);

          // Dropped write left no trace
          requests = {cal_read(1)};
          mem_batch(requests, answers);
          expect_equal("CAL word 1 after a dropped write", answers[0], cal_image[1]);

          // Start dropped while measuring
          command(1, 0, snapshot);
          status(snapshot);
          expect_equal("start_dropped", snapshot.start_dropped, 1);
          expect_equal("measuring", snapshot.measuring, 1);
          command(0, 1, snapshot);

          load_cal();
          frame_gate[11] = 1;
        end
      join

      // Map read across the final pass
      mem_wait(map_read(sample_addr[1][0]), 12, data, polls);
      if (polls < 2)
        fail("a map read was served during the final pass");
      expect_equal("map pixel read across the final pass", data, sample_word[1][0]);

      // stat_ready is still high from the first result, so the second one shows only in result_buf.
      polls = 0;
      do begin
        status(snapshot);
        polls++;
      end while (snapshot.result_buf == first_buffer && polls < 12);
      expect_equal("stat_ready through the second measurement", stat_ready, 1);
      if (step_count != step_base + 12 || trig_count != trig_base + 12)
        fail($sformatf("%0d steps and %0d triggers in the second measurement", step_count - step_base,
                       trig_count - trig_base));
      check_result(1, second_buffer);
      if (second_buffer == first_buffer)
        fail("both results are in the same row buffer");
      check_rows(0, first_buffer, 8);

      cal_write_race();
    endtask

    // One measurement with a CAL write released a given number of cycles from the frame end of
    // frame 11, where the final pass begins. The means show whether the pass used the written
    // word. CAL is not free during the pass, which takes at least 4,096 cycles, so a write that
    // the pass used must show mem_done in a snapshot taken within 4,096 cycles of that frame end,
    // and one that it did not use must not.
    task automatic race_probe(input int offset, input int column, input logic [31:0] written,
                              input logic [31:0] held, output bit used, output int latency);
      ring_status_t snapshot;
      ring_config_t sent;
      mem_request_t request;
      mem_request_t requests[$];
      logic [31:0] answers[$];
      logic [47:0] with_written;
      logic [47:0] with_held;
      logic [47:0] seen_means;
      longint unsigned frame_end;
      longint unsigned release_cycle;
      bit early_done;
      bit late_done;
      bit retuned_used;
      int polls;

      request = cal_write(column, written);
      plain_plans();
      start_measurement(snapshot);
      camera(11);
      camera_ready(11);
      mark_cycle[end_mark(11)] = 0;
      queue_frame(plans[11]);
      frame_end = 0;
      foreach (lane_queue[i])
        if (lane_queue[i].mark == end_mark(11))
          frame_end = cycle + i + 1;
      release_cycle = longint'(frame_end) + offset;

      fork
        begin
          drain();
          expect_frame_step(11);
          if (mark_cycle[end_mark(11)] != frame_end)
            fail("bench error: the frame end left the PHY in another cycle than planned");
        end
        begin
          sent = with_request(request);
          while (cycle + transfer_lead() < release_cycle)
            @(negedge clk_ref);
          transfer_shift(sent, snapshot);
          if (cycle >= release_cycle)
            fail("bench error: the timed transfer ended after its release cycle");
          while (cycle < release_cycle)
            @(negedge clk_ref);
          #(period_ns / 4.0);
          transfer_release(sent);
        end
      join

      // Snapshots until the result is complete and the write has been served
      early_done = 0;
      late_done = 0;
      polls = 0;
      do begin
        status(snapshot);
        polls++;
        if (served(snapshot, request)) begin
          if (snapshot_cycle + 4 < frame_end + 4096)
            early_done = 1;
          else
            late_done = 1;
        end
      end while (!(snapshot.ready && (early_done || late_done)) && polls < 12);
      latency = int'(ready_rise_cycle - frame_end);
      if (!snapshot.ready || ready_rises == ready_base)
        fail("stat_ready did not rise after the timed write");
      if (!(early_done || late_done))
        fail($sformatf("the write of CAL word %0d was never served", column));
      expect_equal("mem_dropped after the timed write", snapshot.mem_dropped, 0);
      expect_equal("read data of the timed write", snapshot.mem_rdata, written);

      // Which calibration the pass used
      with_written = (written == retuned_cal[column]) ? retuned_result : plain_result;
      with_held = (held == retuned_cal[column]) ? retuned_result : plain_result;
      seen_means = {10'd0, snapshot.rows_measured, snapshot.mean_gap, snapshot.mean_flush};
      if ((seen_means == with_written) == (seen_means == with_held))
        fail($sformatf("means 0x%0h match neither calibration of CAL word %0d", seen_means, column));
      used = seen_means == with_written;
      if (used && !early_done)
        fail($sformatf("the final pass used CAL word %0d written at %0d cycles, but mem_done came after the pass",
                       column, offset));
      if (!used && early_done)
        fail($sformatf("CAL word %0d written at %0d cycles was served before the final pass, which did not use it",
                       column, offset));

      // Two rows of the result, and the word itself
      retuned_used = used == (written == retuned_cal[column]);
      requests = {cal_read(128 + 32 * snapshot.result_buf), cal_read(128 + 32 * snapshot.result_buf + 31),
                  cal_read(column)};
      mem_batch(requests, answers);
      expect_equal("row 0 after the timed write", answers[0], retuned_used ? retuned_rows[0] : case_rows[0]);
      expect_equal("row 31 after the timed write", answers[1], retuned_used ? retuned_rows[31] : case_rows[31]);
      expect_equal("CAL word after the timed write", answers[2], written);
      cal_image[column] = written;
      $display("[%t] CAL write at %0d cycles from the frame end: %0s by the final pass", $realtime, offset,
               used ? "used" : "not used");
    endtask

    // Bisection for the last release cycle whose write the final pass still uses. A write
    // released 8 cycles before frame 11 ends is copied before it and must be used. One released
    // later than the result latency less the pass's 4,096 cycles cannot be. The probes next to
    // the boundary check the writes that CAL takes in its last free cycles.
    task automatic cal_write_race();
      int column;
      int early;
      int late;
      int latency;
      bit used;
      bit retuned_held;

      $readmemh({"tests/cases/", case_name, "/cal_retuned.hex"}, retuned_cal);
      $readmemh({"tests/cases/", case_name, "/rows_retuned.hex"}, retuned_rows);
      $readmemh({"tests/cases/", case_name, "/means_retuned.hex"}, retuned_means);
      column = -1;
      for (int word = 0; word < 128; word++)
        if (retuned_cal[word] !== case_cal[word])
          column = word;
      if (column < 0 || cal_image[column] !== case_cal[column]) begin
        fail("bench error: no retuned CAL word, or CAL does not hold the case's calibration");
        return;
      end
      plain_result = {10'd0, case_means[2][5:0], case_means[0][15:0], case_means[1][15:0]};
      retuned_result = {10'd0, retuned_means[2][5:0], retuned_means[0][15:0], retuned_means[1][15:0]};
      camera_delay = 4;

      early = -8;
      race_probe(early, column, retuned_cal[column], case_cal[column], used, latency);
      retuned_held = 1;
      if (!used)
        fail("a CAL write that reached the core before the frame end missed the final pass");
      late = latency - 4096;
      while (late - early > 1) begin
        int middle;
        middle = (early + late) / 2;
        race_probe(middle, column, retuned_held ? case_cal[column] : retuned_cal[column],
                   retuned_held ? retuned_cal[column] : case_cal[column], used, latency);
        retuned_held = !retuned_held;
        if (used)
          early = middle;
        else
          late = middle;
      end
      $display("[%t] the last CAL write that the final pass uses is released %0d cycles after the frame end",
               $realtime, early);
    endtask

    task automatic run_ecc_crc();
      ring_status_t snapshot;
      int errors_before;
      int steps_before;

      load_case("second");
      bring_up({2'b00, case_vc});
      configure_region();
      load_cal();
      plain_plans();
      for (int k = 0; k < 12; k++) begin
        plans[k].ecc_fix_every = (k < 6) ? 1 : 3 + k % 4;
        plans[k].line_packets = k % 3 == 0;
        plans[k].glued_line = (k % 4 == 1) ? roi_row + 5 + k : -1;
      end
      camera_delay = 5;
      burst_gaps = 1;
      lp_gap_min = 9;
      lp_gap_max = 16;

      // Counts outside a measurement
      begin
        frame_plan_t outside;
        logic [7:0] payload[$];
        outside = plain_frame(0);
        push_short(case_vc, 6'h08, 16'h0042, 1, 0);
        push_short(case_vc, 6'h02, 16'h0001, 1, 0);
        line_payload(outside, 3, payload);
        push_long(case_vc + 2'd1, 6'h2b, payload, 0, 0, 0, 0, 0);
        drain();
        status(snapshot);
        expect_equal("ecc_corrected outside a measurement", snapshot.ecc_corrected, 2);
        expect_equal("ignored_packets outside a measurement", snapshot.ignored_packets, 2);
        command(0, 1, snapshot);
      end

      // Every header of the first frames is corrected, so the count saturates before the end.
      errors_before = errors;
      capture_expectation(0);
      start_measurement(snapshot);
      fork
        camera(12);
        begin
          int counted;
          while (step_count < step_base + 4)
            @(negedge clk_ref);
          counted = expected_ecc;
          status(snapshot);
          expect_equal("ecc_corrected after four frames", snapshot.ecc_corrected, counted);
          $display("[%t] %0d headers corrected in four frames", $realtime, counted);
        end
      join
      finish_measurement(0, errors_before);
      if (expected_ecc <= 255)
        fail("bench error: the corrected headers do not saturate the count");
      burst_gaps = 0;

      // Uncorrectable header in frame 1
      plain_plans();
      plans[1].bad_ecc_line = roi_row + 6;
      start_measurement(snapshot);
      camera(1);
      wait_trigger(trig_base + 2, 4 * PULSE_CYCLES, "frame 1");
      steps_before = step_count;
      send_frame(plans[1]);
      expect_abort(CAUSE_HEADER_ECC, steps_before);

      // Payload CRC in frame 0
      plain_plans();
      plans[0].bad_crc_line = roi_row + 20;
      start_measurement(snapshot);
      steps_before = step_count;
      send_frame(plans[0]);
      expected_crc++;
      expect_abort(CAUSE_PAYLOAD_CRC, steps_before);

      // CRC error before the frame start
      start_measurement(snapshot);
      steps_before = step_count;
      begin
        logic [7:0] payload[$];
        line_payload(plans[1], 4, payload);
        push_long(case_vc, 6'h2b, payload, 0, 0, 1, 0, 0);
        drain();
      end
      expected_crc++;
      expect_abort(CAUSE_PAYLOAD_CRC, steps_before);
    endtask

    task automatic abort_in_frame(input int frame, input frame_plan_t bad, input bit extra_start,
                                  input abort_cause_t cause);
      ring_status_t snapshot;
      int steps_before;
      plain_plans();
      start_measurement(snapshot);
      camera(frame);
      wait_trigger(trig_base + frame + 1, 4 * PULSE_CYCLES, "the faulty frame");
      steps_before = step_count;
      send_frame(bad);
      if (extra_start)
        send_frame(plain_frame(frame + 1));
      expect_abort(cause, steps_before);
    endtask

    // Starts during an abort's return

    // A measurement aborted by a sync error on both lanes after `frames` frames and the end of
    // one more, either while that frame's step is high or 130 cycles after the trigger behind it
    // has ended. A start can be timed so that its copy comes `offset` edges from the abort, from
    // the fall of the step in progress or from the return step. An accepted start leaves its
    // measurement running for the caller.
    task automatic return_probe(input int frames, input bit in_pulse, input string reference, input int offset);
      ring_status_t snapshot;
      ring_config_t sent;
      longint frame_end;
      longint sync_slot;
      longint abort_edge;
      longint fall_edge;
      longint return_edge;
      longint copy_edge;
      int triggers_before;
      int steps_before;
      int waited;
      bit timed;
      bit seen;
      bit accepted;
      string what;

      timed = reference != "";
      plain_plans();
      start_measurement(snapshot);
      camera(frames);
      camera_ready(frames);
      // Without a pulse in progress the abort comes after the trigger that follows the frame's step.
      steps_before = step_base + frames + 1;
      triggers_before = trig_count + !in_pulse;
      error_rise_cycle = 0;
      return_seen = 0;

      // Last frame, then the sync error at a known slot
      queue_frame(plans[frames]);
      frame_end = slot_cycle(end_mark(frames));
      sync_slot = frame_end + (in_pulse ? 40 : 2 * PULSE_CYCLES + STEP_LIMIT + 130);
      push_idle(int'(sync_slot - longint'(cycle)) - 1 - lane_queue.size());
      push_sync_error(2'b11);
      push_idle(LP_GAP);
      abort_edge = sync_slot + abort_latency;
      fall_edge = 0;
      copy_edge = 0;

      // The start is shifted in ahead and released once its copy edge is known. The copy acts on
      // the 4th edge after spi_cs_n rises, which timed_transfer counts as 1 + CLEAR_EDGE.
      fork
        drain();
        if (timed) begin
          sent = without_commands(shadow);
          sent.cmd_start = 1;
          while (cycle + transfer_lead() < abort_edge - 1 - CLEAR_EDGE)
            @(negedge clk_ref);
          transfer_shift(sent, snapshot);
          if (in_pulse) begin
            wait_step(steps_before, 2 * transfer_lead(), seen);
            if (!seen)
              fail($sformatf("no proj_step after frame %0d", frames));
            fall_edge = step_rise_cycle + PULSE_CYCLES;
          end
          if (reference == "abort")
            copy_edge = abort_edge + offset;
          else if (reference == "step fall")
            copy_edge = fall_edge + offset;
          else
            copy_edge = (in_pulse ? fall_edge : abort_edge) + PULSE_CYCLES + offset;
          if (cycle >= copy_edge - 1 - CLEAR_EDGE)
            fail("bench error: the timed start was shifted in after its release cycle");
          while (cycle < copy_edge - 1 - CLEAR_EDGE)
            @(negedge clk_ref);
          transfer_release(sent);
        end
      join

      // Through the return step's pulse
      waited = 0;
      while (!(error_rise_cycle != 0 && return_seen) && waited < 4 * PULSE_CYCLES) begin
        @(negedge clk_ref);
        waited++;
      end
      cycles(4);
      if (error_rise_cycle == 0 || !return_seen) begin
        fail($sformatf("no abort or no return step after the sync error %0d cycles after frame %0d ended",
                       sync_slot - frame_end, frames));
        return;
      end
      if (abort_latency < 0)
        abort_latency = int'(error_rise_cycle - sync_slot);
      else if (error_rise_cycle != abort_edge)
        fail($sformatf("bench error: stat_error rose %0d cycles after the sync error, not %0d",
                       longint'(error_rise_cycle) - sync_slot, abort_latency));
      if (error_in_pulse != in_pulse)
        fail($sformatf("bench error: the abort came %0s a step pulse", in_pulse ? "outside" : "during"));
      if (timed && in_pulse && fall_edge != return_low_from)
        fail("bench error: the step in progress fell on another edge than planned");

      // The interface counts the 101 cycles from the abort itself, whose first edge is the one on
      // which stat_error rises, so the return step rises 100 edges after that one.
      abort_edge = error_rise_cycle;
      return_edge = (in_pulse ? return_low_from : abort_edge) + PULSE_CYCLES;
      if (return_rise_cycle != return_edge)
        fail($sformatf("return step rose %0d edges after %0s, expected %0d",
                       longint'(return_rise_cycle) - (return_edge - PULSE_CYCLES),
                       in_pulse ? "the step in progress fell" : "stat_error rose", PULSE_CYCLES));

      // Pins
      accepted = timed && copy_edge >= return_edge;
      if (timed)
        what = $sformatf("a start copied %0d edges after the abort, the return step at %0d", copy_edge - abort_edge,
                         return_edge - abort_edge);
      else
        what = "an abort with no start in its return";
      if (trig_count != triggers_before + accepted) begin
        if (trig_count > triggers_before && trig_rise_cycle <= return_edge)
          fail($sformatf("cam_trig rose during the return, %0d edges after the abort, with %0s",
                         longint'(trig_rise_cycle) - abort_edge, what));
        else
          fail($sformatf("%0d cam_trig pulses after the abort with %0s", trig_count - triggers_before, what));
      end else if (accepted && trig_rise_cycle != copy_edge + 1) begin
        fail($sformatf("cam_trig rose %0d edges after the copy of %0s", longint'(trig_rise_cycle) - copy_edge, what));
      end
      expect_equal({"stat_error pin after ", what}, stat_error, !accepted);

      // Status
      status(snapshot);
      expect_equal({"start_dropped after ", what}, snapshot.start_dropped, timed && !accepted);
      expect_equal({"measuring after ", what}, snapshot.measuring, accepted);
      expect_equal({"error after ", what}, snapshot.error, !accepted);
      expect_equal({"abort_cause after ", what}, snapshot.abort_cause, accepted ? CAUSE_NONE : CAUSE_SYNC_ERROR);
      expect_equal({"frame_count after ", what}, snapshot.frame_count, accepted ? 0 : frames + 1);
      if (timed)
        $display("[%t] %0s: %0s", $realtime, what, snapshot.measuring ? "accepted" : "dropped");
      else
        $display("[%t] stat_error rose %0d cycles after the sync error, the return step %0d edges later", $realtime,
                 abort_latency, return_edge - abort_edge);

      if (accepted) begin
        expect_equal("pattern named by the return step", return_named, 4'b0000);
        expect_equal("pattern named after the return step", named_after_return, 4'b0001);
        trig_base = triggers_before;
        step_base = step_count;
        ready_base = ready_rises;
        for (int i = 1; i < MARKS; i++) mark_cycle[i] = 0;
      end else if (snapshot.measuring) begin
        // A start taken in the return leaves its measurement running. A soft reset ends it, so
        // that the next probe starts from a known state.
        shadow.soft_reset = 1;
        status(snapshot);
        shadow.soft_reset = 0;
        status(snapshot);
        projector_pattern = 0;
      end else begin
        expect_abort(CAUSE_SYNC_ERROR, steps_before);
      end
    endtask

    task automatic return_starts();
      int errors_before;
      int steps_before;

      // Abort latency, from an abort with no start in its return
      abort_latency = -1;
      return_probe(0, 0, "", 0);

      // No pulse in progress, the first abort after frame 9. One edge before the abort the
      // measurement still accumulates.
      return_probe(9, 0, "abort", 0);
      return_probe(1, 0, "abort", -1);
      return_probe(0, 0, "abort", 1);
      return_probe(0, 0, "abort", 50);
      return_probe(1, 0, "return step", -1);

      // Start on the return step's edge, and its measurement to the end
      errors_before = errors;
      return_probe(0, 0, "return step", 0);
      capture_expectation(0);
      camera(12);
      finish_measurement(0, errors_before);

      // Pulse in progress
      return_probe(0, 1, "abort", 0);
      return_probe(2, 1, "step fall", -1);
      return_probe(0, 1, "step fall", 0);
      return_probe(0, 1, "step fall", 50);
      return_probe(0, 1, "return step", -1);

      // Start on the return step's edge, then an abort of its measurement after frame 0
      return_probe(1, 1, "return step", 0);
      camera(1);
      camera_ready(1);
      cycles(PULSE_CYCLES + 30);
      steps_before = step_count;
      push_sync_error(2'b11);
      push_idle(LP_GAP);
      drain();
      expect_abort(CAUSE_SYNC_ERROR, steps_before);
    endtask

    task automatic run_abort_return();
      load_case("workload");
      bring_up({2'b00, case_vc});
      configure_region();
      load_cal();
      camera_delay = 4;
      return_starts();
    endtask

    task automatic run_frame_errors();
      int steps_before;
      bit buffer;
      frame_plan_t bad;
      ring_status_t snapshot;

      load_case("workload");
      bring_up({2'b00, case_vc});
      configure_region();
      load_cal();
      plain_plans();
      camera_delay = 3;

      // Frames cut at the region's last line and column, with the frame end in the same burst,
      // so that it arrives while the last pixels of the region still wait in the FIFO
      for (int k = 2; k < 12; k += 4)
        plans[k].tight_end = 1;

      // Eight region groups at two bytes per cycle fill the FIFO to its 16 pixels and hold it
      // there to the end of the line.
      plans[4].fast_line = 9;
      plans[4].fast_group = 3;
      plans[4].fast_groups = 8;
      plans[9].fast_line = 30;
      plans[9].fast_group = 21;
      plans[9].fast_groups = 8;

      // The last line of frame 6 ends at two bytes per cycle, so that its frame end arrives
      // while ten pixels still wait in the FIFO. Its step must still come within the limit.
      plans[6].fast_line = 31;
      plans[6].fast_group = 28;
      plans[6].fast_groups = 4;
      planned_fifo_peak = 0;
      measure(0);
      if (planned_fifo_peak != 16)
        fail($sformatf("bench error: the fast lines fill the FIFO to %0d pixels, not 16", planned_fifo_peak));

      // One group more than the FIFO holds
      bad = plain_frame(1);
      bad.fast_line = 14;
      bad.fast_group = 6;
      bad.fast_groups = 9;
      planned_fifo_peak = 0;
      abort_in_frame(1, bad, 0, CAUSE_OVERFLOW);
      if (planned_fifo_peak != 17)
        fail($sformatf("bench error: the overfull line fills the FIFO to %0d pixels, not 17", planned_fifo_peak));

      bad = plain_frame(0);
      bad.region_limit = 20;
      abort_in_frame(0, bad, 0, CAUSE_SHORT_FRAME);

      bad = plain_frame(1);
      bad.frame_end = 0;
      abort_in_frame(1, bad, 1, CAUSE_FRAME_START);

      bad = plain_frame(0);
      bad.sync_err_line = roi_row;
      bad.sync_err_lanes = 2'b01;
      abort_in_frame(0, bad, 0, CAUSE_SYNC_ERROR);

      bad = plain_frame(2);
      bad.sync_err_line = roi_row + 31;
      bad.sync_err_lanes = 2'b10;
      abort_in_frame(2, bad, 0, CAUSE_SYNC_ERROR);

      bad = plain_frame(0);
      bad.lines = frame_lines + 1;
      abort_in_frame(0, bad, 0, CAUSE_LONG_FRAME);

      // Lines at two bytes per cycle bring 1.6 pixels per cycle, more than the pipeline takes.
      bad = plain_frame(1);
      bad.full_rate = 1;
      abort_in_frame(1, bad, 0, CAUSE_OVERFLOW);

      // A sync error while the step of frame 0 is high. That pulse runs to its end first.
      plain_plans();
      start_measurement(snapshot);
      steps_before = step_count;
      send_frame(plans[0]);
      while (step_count == steps_before)
        @(negedge clk_ref);
      cycles(30);
      push_sync_error(2'b11);
      push_idle(LP_GAP);
      drain();
      expect_abort(CAUSE_SYNC_ERROR, steps_before + 1);

      // No pass ran since, so the complete result and its map are still there.
      status(snapshot);
      buffer = snapshot.result_buf;
      check_means(0, snapshot);
      check_rows(0, buffer, 8);
      check_map(0, 8);

      // The sign-off command takes at most twelve runs, so the starts in an abort's return run
      // here as well as alone in abort_return.
      return_starts();
    endtask

    // Soft reset released inside a long packet of zero pixels, at a fraction (per mille) of its slots
    task automatic release_in_packet(input int per_mille, input bit gaps, input bit start);
      ring_config_t sent;
      logic [CHAIN_BITS-1:0] bits;
      logic [CHAIN_BITS-1:0] seen;
      ring_status_t snapshot;
      logic [7:0] payload[$];
      longint unsigned first;
      int slots;

      shadow.soft_reset = 0;
      sent = without_commands(shadow);
      sent.cmd_start = start;
      bits = '0;
      bits[159:0] = sent;
      ring_shift(RING_BITS, bits, seen);
      snapshot = seen[RING_BITS-1:160];
      expect_reset_status(snapshot, "while soft_reset is held");
      if (seen[159:0] !== ring_expect)
        fail("ring read back differs while soft_reset is held");

      for (int i = 0; i < 3000; i++) payload.push_back(8'h00);
      burst_gaps = gaps;
      @(negedge clk_ref);
      first = cycle + lane_queue.size() + 1;
      slots = lane_queue.size();
      push_long(case_vc, 6'h2b, payload, 0, 0, 0, 0, 0);
      slots = lane_queue.size() - slots - lp_gap_min;
      burst_gaps = 0;
      while (cycle + 3 < first + (slots * per_mille) / 1000)
        @(negedge clk_ref);
      #(period_ns / 4.0);
      trig_base = trig_count;
      step_base = step_count;
      ready_base = ready_rises;
      ring_release();
      ring_expect = sent;
      check_phy_later(sent);
      if (start)
        wait_trigger(trig_base + 1, 4 * COPY_CYCLES, "a start in the release of soft_reset");
    endtask

    task automatic soft_reset_in_line(input int frame);
      ring_status_t snapshot;
      shadow.soft_reset = 1;
      wait_trigger(trig_base + frame + 1, 4 * PULSE_CYCLES, "the interrupted frame");
      queue_frame(plans[frame]);
      cycles(sensor_width * 5);
      status(snapshot);
      if (!snapshot.measuring)
        fail("measurement not running before the soft reset");
      drain();
      projector_pattern = 0;
    endtask

    // Soft reset while the step of frame 0 is high. The pulse ends at once and no step follows.
    task automatic soft_reset_in_step();
      ring_status_t snapshot;
      ring_config_t sent;
      int steps_before;
      int triggers_before;
      int waited;
      shadow.soft_reset = 1;
      sent = without_commands(shadow);
      fork
        camera(1);
        transfer_shift(sent, snapshot);
      join
      cycles(20);
      transfer_release(sent);
      waited = 0;
      while ((proj_step ^ strap[3]) === 1'b1 && waited < 20) begin
        @(negedge clk_ref);
        waited++;
      end
      if (waited > 6)
        fail($sformatf("proj_step still high %0d cycles after the soft reset", waited));
      steps_before = step_count;
      triggers_before = trig_count;
      cycles(3 * PULSE_CYCLES);
      if (step_count != steps_before || trig_count != triggers_before)
        fail("a step or trigger followed the soft reset");
      projector_pattern = 0;
    endtask

    task automatic run_soft_reset();
      ring_status_t snapshot;
      int places [4];
      bit gaps [4];

      load_case("workload");
      bring_up({2'b00, case_vc});
      configure_region();
      load_cal();
      camera_delay = 1;
      cs_gap_ns = CS_HIGH_MIN_NS;

      // A complete result first, so that the soft reset has a row buffer to return to 0
      plain_plans();
      measure(0);
      expect_equal("row buffer of the first result", result_buffer, 0);

      // Asserted while a long packet streams
      shadow.soft_reset = 1;
      begin
        logic [7:0] payload[$];
        for (int i = 0; i < 3000; i++) payload.push_back(8'h00);
        push_long(case_vc, 6'h2b, payload, 0, 0, 0, 0, 0);
        status(snapshot);
      end

      places = '{0, 230, 555, 996};
      gaps = '{0, 1, 0, 1};
      for (int variant = 0; variant < 4; variant++) begin
        // Release and start in one transfer
        release_in_packet(places[variant], gaps[variant], variant == 1);
        plain_plans();
        if (variant < 2) begin
          // One frame, then soft reset in frame 1
          if (variant == 0)
            start_measurement(snapshot);
          camera(1);
          status(snapshot);
          expect_equal("frame_count after one frame", snapshot.frame_count, 1);
          expect_equal("error after one frame", snapshot.error, 0);
          soft_reset_in_line(1);
        end else if (variant == 2) begin
          start_measurement(snapshot);
          soft_reset_in_step();
        end else begin
          measure(0);
          expect_equal("row buffer after a soft reset", result_buffer, 0);
        end
      end
    endtask

    task automatic run_resets();
      ring_status_t snapshot;
      ring_config_t sent;
      logic [CHAIN_BITS-1:0] bits;
      logic [CHAIN_BITS-1:0] seen;

      load_case("workload");
      bring_up({2'b00, case_vc});
      cs_gap_ns = CS_HIGH_MIN_NS;
      configure_region();

      // Chip reset inside a transfer
      sent = without_commands(shadow);
      sent.settle = 6'd45;
      bits = '0;
      bits[159:0] = sent;
      fork
        ring_shift(RING_BITS, bits, seen);
        begin
          #(CS_LEAD_NS + 150 * 2 * SCK_HALF_NS);
          chip_reset(RESET_MIN_NS);
        end
      join
      ring_release();
      cycles(10);
      expect_equal("PHY controls after a cut transfer", {phy_en, phy_lane_en, phy_term_en, phy_settle}, 12'd0);
      status(snapshot);
      expect_reset_status(snapshot, "after a cut transfer");
      status(snapshot);

      // rst_n released in each copy cycle
      for (int offset = 0; offset < 6; offset++) begin
        sent = without_commands(shadow);
        sent.settle = 6'(offset + 1);
        bits = '0;
        bits[159:0] = sent;
        ring_shift(RING_BITS, bits, seen);
        @(negedge clk_ref);
        fork
          begin
            #(RESET_MIN_NS + 1.0);
            ring_release();
          end
          begin
            #(1.0 + offset * period_ns + period_ns / 2.0);
            chip_reset(RESET_MIN_NS);
          end
        join
        check_after_reset();
        status(snapshot);
        expect_reset_status(snapshot, $sformatf("after rst_n in copy cycle %0d", offset));
      end
      status(snapshot);

      // Shortest resets, alone and together
      chip_reset(RESET_MIN_NS);
      check_after_reset();
      status(snapshot);
      expect_reset_status(snapshot, "after the shortest rst_n");
      shadow.soft_reset = 1;
      status(snapshot);
      shadow.soft_reset = 0;
      status(snapshot);
      expect_reset_status(snapshot, "while soft_reset is held");
      status(snapshot);
      shadow.soft_reset = 1;
      status(snapshot);
      #(20.0);
      chip_reset(RESET_MIN_NS);
      shadow.soft_reset = 0;
      status(snapshot);
      expect_reset_status(snapshot, "after soft_reset and rst_n together");
      command(0, 1, snapshot);

      // rst_n in mid traffic
      plain_plans();
      camera_delay = 2;
      start_measurement(snapshot);
      camera(1);
      wait_trigger(trig_base + 2, 4 * PULSE_CYCLES, "frame 1");
      queue_frame(plans[1]);
      cycles(7 * sensor_width + 33);
      chip_reset(RESET_MIN_NS);
      check_after_reset();

      // The rest of the frame drains before the PHY is enabled again. The PHY model would otherwise
      // hand the core a burst from its middle, at a place that moves with the clk_ref period.
      drain();
      configure_region();
      load_cal();
      plain_plans();
      measure(0);

      // Test mode
      test_mode_start();
    endtask

    // In test mode rst_n reaches the core without the synchronizer and the ring shifts on
    // clk_ref, so a start shifted in on clk_ref right after a reset must trigger the camera.
    task automatic test_mode_start();
      ring_config_t sent;
      logic [RING_BITS-1:0] bits;
      logic [RING_BITS-1:0] seen;
      longint unsigned released;

      test_mode = 1'b1;
      chip_reset(RESET_MIN_NS);
      #(RESET_TO_CS_NS);
      sent = without_commands(shadow);
      sent.cmd_start = 1;
      bits = '0;
      bits[159:0] = sent;
      trig_base = trig_count;

      @(negedge clk_ref);
      spi_cs_n = 1'b0;
      for (int i = 0; i < RING_BITS; i++) begin
        host_mosi = bits[i];
        seen[i] = spi_miso;
        @(negedge clk_ref);
      end
      spi_cs_n = 1'b1;
      released = cycle;
      check_phy_later(sent);
      expect_reset_status(seen[RING_BITS-1:160], "in test mode");

      wait_trigger(trig_base + 1, 4 * COPY_CYCLES, "a start in test mode");
      if (trig_count > trig_base && trig_rise_cycle - released > COPY_CYCLES + 2)
        fail($sformatf("cam_trig came %0d cycles after spi_cs_n rose in test mode", trig_rise_cycle - released));
      cycles(PULSE_CYCLES + 4);
    endtask

    task automatic run_straps();
      ring_status_t snapshot;
      int errors_before;
      int steps_before;

      load_case("workload");
      bring_up(4'b1110);
      swap_lanes = 1;
      expect_equal("proj_step pin while idle with strap[3]", proj_step, 1);
      configure_region();
      load_cal();
      plain_plans();
      for (int k = 0; k < 12; k++) begin
        plans[k].vc = 2'd2;
        plans[k].decoys = 4 + k % 3;
      end
      plans[6].short_decoys = 200;
      camera_delay = 10;

      // Neither a strap change nor a new region during the measurement has any effect on it.
      errors_before = errors;
      capture_expectation(0);
      start_measurement(snapshot);
      strap[1:0] = 2'd1;
      strap[2] = 1'b0;
      fork
        camera(12);
        begin
          ring_config_t saved;
          while (step_count < step_base + 3)
            @(negedge clk_ref);
          saved = shadow;
          shadow.roi_col = shadow.roi_col + 10'd8;
          shadow.roi_row = shadow.roi_row + 10'd3;
          shadow.frame_lines = 10'd20;
          shadow.mod_thr = 8'd200;
          shadow.resid_thr = 16'd5;
          status(snapshot);
          expect_equal("measuring", snapshot.measuring, 1);
          shadow = saved;
        end
      join
      finish_measurement(0, errors_before);
      if (expected_ignored <= 255)
        fail("bench error: the skipped packets do not saturate the count");
      strap[1:0] = 2'd2;
      strap[2] = 1'b1;

      // rst_n during a step pulse ends it without a false step at the pin.
      plain_plans();
      for (int k = 0; k < 12; k++) plans[k].vc = 2'd2;
      start_measurement(snapshot);
      steps_before = step_count;
      send_frame(plans[0]);
      while (step_count == steps_before)
        @(negedge clk_ref);
      cycles(40);
      chip_reset(RESET_MIN_NS);
      cycles(PULSE_CYCLES);
      expect_equal("proj_step pin after rst_n", proj_step, 1);
      status(snapshot);
      expect_reset_status(snapshot, "after rst_n with straps");
    endtask

    task automatic run_ring();
      ring_status_t snapshot;
      ring_config_t sent;
      logic [CHAIN_BITS-1:0] bits;
      logic [CHAIN_BITS-1:0] seen;
      logic [CHAIN_BITS-1:0] partner_start;
      mem_request_t requests[$];
      logic [31:0] answers[$];
      logic [31:0] data;
      int polls;
      logic [11:0] settle_before;

      bring_up(4'b0000);
      status(snapshot);
      expect_reset_status(snapshot, "after rst_n");

      // Readback of every R/W bit
      for (int pattern = 0; pattern < 4; pattern++) begin
        for (int i = 0; i < 160; i += 32) begin
          if (pattern < 2)
            sent[i +: 32] = (pattern == 0) ? 32'hffff_ffff : 32'h0;
          else
            sent[i +: 32] = {random_below(2) == 1, 31'(random_below(32'h7fff_ffff))};
        end
        sent.cmd_code = 8'ha5 ^ 8'(pattern);
        transfer(sent, snapshot);
      end
      shadow.phy_en = 1'b1;
      shadow.lane_en = 2'b10;
      shadow.term_en = 3'b101;
      shadow.settle = 6'd37;
      shadow.roi_col = 10'd515;
      shadow.roi_row = 10'd258;
      shadow.frame_lines = 10'd700;
      shadow.mod_thr = 8'd201;
      shadow.resid_thr = 16'hbeef;
      shadow.reserved_15 = 4'ha;
      shadow.reserved_31 = 3'b101;
      shadow.reserved_47 = 6'h2a;
      shadow.reserved_63 = 6'h15;
      shadow.reserved_79 = 6'h33;
      shadow.reserved_95 = 8'h5c;
      shadow.reserved_127 = 3'b011;
      status(snapshot);
      status(snapshot);
      expect_equal("PHY term_en", phy_term_en, 3'b101);

      // One bit short, one bit long
      sent = without_commands(shadow);
      sent.settle = 6'd11;
      sent.lane_en = 2'b01;
      bits = '0;
      bits[159:0] = sent;
      ring_shift(RING_BITS - 1, bits, seen);
      ring_release();
      ring_expect = {bits[158:0], 1'b0};
      cycles(10);
      expect_equal("PHY settle after a short transfer", phy_settle, shadow.settle);
      status(snapshot);
      ring_shift(RING_BITS + 1, bits, seen);
      ring_release();
      ring_expect = bits[160:1];
      cycles(10);
      expect_equal("PHY settle after a long transfer", phy_settle, shadow.settle);
      status(snapshot);

      // Daisy chain of two rings
      for (int i = 0; i < RING_BITS; i += 32)
        partner_ring[i +: 32] = random_below(32'hffff_ffff);
      partner_start = '0;
      partner_start[RING_BITS-1:0] = partner_ring;
      chain_on = 1;
      for (int round = 0; round < 3; round++) begin
        logic [CHAIN_BITS-1:0] partner_next;
        sent = without_commands(shadow);
        sent.settle = 6'(50 + round);
        bits = '0;
        bits[159:0] = sent;
        for (int i = RING_BITS; i < CHAIN_BITS; i++)
          bits[i] = random_below(2);
        ring_shift(round == 2 ? CHAIN_BITS - 1 : CHAIN_BITS, bits, seen);
        ring_release();
        if (seen[159:0] !== ring_expect)
          fail($sformatf("chip ring read back wrong in chain round %0d", round));
        if (seen[CHAIN_BITS-1:RING_BITS] !== partner_start[RING_BITS-1:0])
          fail($sformatf("second ring read back wrong in chain round %0d", round));
        check_snapshot(seen[RING_BITS-1:160]);
        cycles(10);
        if (round < 2) begin
          expect_equal("PHY settle through the chain", phy_settle, sent.settle);
          shadow.settle = sent.settle;
          ring_expect = sent;
          partner_start[RING_BITS-1:0] = bits[CHAIN_BITS-1:RING_BITS];
        end else begin
          expect_equal("PHY settle after a short chain transfer", phy_settle, shadow.settle);
          ring_expect = {bits[158:0], partner_start[RING_BITS-1]};
        end
      end
      #(CHAIN_DELAY_NS);
      chain_on = 0;
      status(snapshot);

      // CAL words written and read back
      shadow.lane_en = 2'b11;
      for (int word = 0; word < 128; word++)
        requests.push_back(cal_write(word, random_below(32'hffff_ffff)));
      for (int word = 192; word < 256; word += 9)
        requests.push_back(cal_write(word, random_below(32'hffff_ffff)));
      mem_batch(requests, answers);
      foreach (requests[i]) begin
        cal_image[requests[i].addr] = requests[i].wdata;
        cal_known[requests[i].addr] = 1;
      end
      requests.delete();
      for (int word = 0; word < 256; word++)
        if (cal_known[word])
          requests.push_back(cal_read(word));
      mem_batch(requests, answers);
      foreach (requests[i])
        expect_equal($sformatf("CAL word %0d", requests[i].addr), answers[i], cal_image[requests[i].addr]);

      // Phase map reads
      requests = {map_read(0), map_read(127), map_read(4095), map_read(1234)};
      mem_batch(requests, answers);

      // Drop rules
      begin
        ring_config_t both;
        both = with_request(cal_write(200, 32'h1357_9bdf));
        both.cmd_mem_read = 1;
        transfer(both, snapshot);
        status(snapshot);
        expect_equal("read data when read and write are both set", snapshot.mem_rdata, 32'h1357_9bdf);
        expect_equal("mem_done when read and write are both set", snapshot.mem_done, 1);
        cal_image[200] = 32'h1357_9bdf;
        cal_known[200] = 1;
      end
      transfer(with_request('{sel: 1'b1, write: 1'b1, addr: 12'd5, wdata: 32'hdead_beef}), snapshot);
      status(snapshot);
      expect_equal("mem_dropped after a map write", snapshot.mem_dropped, 1);
      requests = {cal_read(200)};
      mem_batch(requests, answers);
      expect_equal("CAL word 200", answers[0], 32'h1357_9bdf);
      command(0, 1, snapshot);
      status(snapshot);
      expect_equal("mem_dropped after clear", snapshot.mem_dropped, 0);
      shadow.soft_reset = 1;
      begin
        ring_config_t held;
        held = with_request(cal_read(3));
        held.cmd_start = 1;
        transfer(held, snapshot);
      end
      status(snapshot);
      expect_equal("mem_dropped for a request with soft_reset", snapshot.mem_dropped, 1);
      expect_equal("start_dropped for a start with soft_reset", snapshot.start_dropped, 1);
      command(0, 1, snapshot);
      command(1, 0, snapshot);
      status(snapshot);
      expect_equal("start_dropped during soft_reset", snapshot.start_dropped, 1);
      expect_equal("measuring during soft_reset", snapshot.measuring, 0);
      expect_equal("cam_trig count during soft_reset", trig_count, 0);
      shadow.soft_reset = 0;
      status(snapshot);
      command(0, 1, snapshot);
      status(snapshot);
      expect_equal("start_dropped after clear", snapshot.start_dropped, 0);

      // CAL kept through soft reset
      requests.delete();
      for (int word = 0; word < 128; word += 17)
        requests.push_back(cal_read(word));
      mem_batch(requests, answers);
      foreach (requests[i])
        expect_equal($sformatf("CAL word %0d after soft_reset", requests[i].addr), answers[i],
                     cal_image[requests[i].addr]);
    endtask

    task automatic run_region();
      string names [3];
      names = '{"unaligned", "thresholds", "flat"};
      foreach (names[i]) begin
        load_case(names[i]);
        bring_up({2'b00, case_vc});
        configure_region();

        // No row of the flat case has both edges, so its results do not depend on CAL.
        if (names[i] != "flat")
          load_cal();
        plain_plans();
        camera_delay = 4 + i;
        burst_gaps = i > 0;
        lp_gap_min = 9;
        lp_gap_max = 9 + 4 * i;
        measure(0);
      end
    endtask

    // CRC error counter

    // A line of random pixels. Bad CRC, corrected or uncorrectable header on request.
    function automatic void add_line(ref stream_byte_t burst[$], input logic [1:0] vc, input logic [5:0] data_type,
                                     input int groups, input bit bad_crc, input bit fix, input bit bad_ecc);
      logic [9:0] pixels[$];
      logic [7:0] payload[$];
      for (int i = 0; i < 4 * groups; i++)
        pixels.push_back(10'(random_below(1024)));
      raw10_pack(pixels, payload);
      long_burst(burst, vc, data_type, payload, fix, bad_ecc, bad_crc, 0, 0);
    endfunction

    function automatic void push_lines(input int count, input logic [1:0] vc, input logic [5:0] data_type,
                                       input int groups, input bit bad_crc);
      for (int i = 0; i < count; i++) begin
        stream_byte_t burst[$];
        add_line(burst, vc, data_type, groups, bad_crc, 0, 0);
        push_burst(burst, 0, 0);
        push_idle(lp_gap());
      end
    endfunction

    // Cycle in which the PHY model puts out the slot with this mark, called on a falling edge.
    // The core captures the slot on the next rising edge.
    function automatic longint unsigned slot_cycle(input int mark);
      foreach (lane_queue[i])
        if (lane_queue[i].mark == 16'(mark))
          return cycle + i + 1;
      fail($sformatf("bench error: mark %0d is not queued", mark));
      return 0;
    endfunction

    // A bad line of the selected channel behind an idle lead, and the edge of its count
    task automatic queue_counted_line(input int groups, output longint unsigned count_edge);
      stream_byte_t burst[$];
      @(negedge clk_ref);
      push_idle(transfer_lead() + TIMED_SLACK);
      add_line(burst, case_vc, 6'h2b, groups, 1, 0, 0);
      burst[burst.size() - 1].mark = 16'(CRC_MARK);
      push_burst(burst, 0, 0);
      push_idle(LP_GAP);
      mark_cycle[CRC_MARK] = 0;
      count_edge = slot_cycle(CRC_MARK) + 1 + CRC_COUNT_EDGE;
    endtask

    // spi_cs_n rises on the falling edge of release_cycle, so the first rising edge after the
    // rise is that of release_cycle + 1. It changes together with that edge and not between two
    // edges, because in Verilator on the flattened netlist of the mutant runs a change with no
    // clock event beside it reached the synchronizer one edge late.
    task automatic timed_transfer(input ring_config_t sent, input longint unsigned release_cycle);
      ring_status_t snapshot;
      while (cycle + transfer_lead() < release_cycle)
        @(negedge clk_ref);
      transfer_shift(sent, snapshot);
      if (cycle >= release_cycle)
        fail("bench error: the timed transfer ended after its release cycle");
      while (cycle < release_cycle)
        @(negedge clk_ref);
      transfer_release(sent);
    endtask

    task automatic check_counters(input string when);
      ring_status_t snapshot;
      drain();
      cycles(8);
      status(snapshot);
      expect_equal({"crc_errors ", when}, snapshot.crc_errors, crc_saturated(expected_crc));
      expect_equal({"ignored_packets ", when}, snapshot.ignored_packets, saturated(expected_ignored));
      expect_equal({"ecc_corrected ", when}, snapshot.ecc_corrected, saturated(expected_ecc));
    endtask

    // Two counted lines, then a clearing transfer and a third line whose count reaches the
    // counter offset edges after the clearing edge
    task automatic clear_probe(input bit soft_reset, input int offset, input int expected);
      ring_config_t sent;
      ring_status_t snapshot;
      longint unsigned count_edge;
      string what;
      what = $sformatf("%0s with a count %0d edges after its clearing edge", soft_reset ? "soft reset" : "cmd_clear", offset);
      push_lines(2, case_vc, 6'h2b, 2, 1);
      queue_counted_line(4, count_edge);
      sent = without_commands(shadow);
      sent.cmd_clear = !soft_reset;
      sent.soft_reset = soft_reset;
      timed_transfer(sent, longint'(count_edge) - 1 - CLEAR_EDGE - offset);
      drain();
      if (mark_cycle[CRC_MARK] + 1 + CRC_COUNT_EDGE != count_edge)
        fail("bench error: the timed line left the PHY in another cycle than planned");
      cycles(8);

      // soft_reset is released in the reading transfer
      status(snapshot);
      expect_equal({"crc_errors after a ", what}, snapshot.crc_errors, expected);
      command(0, 1, snapshot);
    endtask

    // A count on the clearing edge or after it is kept. With soft_reset the packet unit's reset
    // at the 5th edge drops the line whose count would come two edges after the clear.
    function automatic int kept_after_clear(input bit soft_reset, input int offset);
      return (offset >= 0 && !(soft_reset && offset >= 2)) ? 1 : 0;
    endfunction

    // A line whose header counts: of another channel for ignored_packets, or of the selected
    // channel with a corrected header and a good CRC for ecc_corrected
    function automatic void add_counted_header(ref stream_byte_t burst[$], input bit ignored);
      if (ignored) begin
        add_line(burst, case_vc + 2'd1, 6'h2b, 1, 0, 0, 0);
        expected_ignored++;
      end else begin
        add_line(burst, case_vc, 6'h2b, 1, 0, 1, 0);
      end
    endfunction

    function automatic void push_counted_headers(input int count, input bit ignored);
      for (int i = 0; i < count; i++) begin
        stream_byte_t burst[$];
        add_counted_header(burst, ignored);
        push_burst(burst, 0, 0);
        push_idle(lp_gap());
      end
    endfunction

    // A counted header behind an idle lead, and the edge of its count
    task automatic queue_counted_header(input bit ignored, output longint unsigned count_edge);
      stream_byte_t burst[$];
      @(negedge clk_ref);
      push_idle(transfer_lead() + TIMED_SLACK);
      add_counted_header(burst, ignored);
      burst[3].mark = 16'(HEADER_MARK);
      push_burst(burst, 0, 0);
      push_idle(LP_GAP);
      mark_cycle[HEADER_MARK] = 0;
      count_edge = slot_cycle(HEADER_MARK) + 1 + HEADER_COUNT_EDGE;
    endtask

    // As clear_probe, for ecc_corrected or ignored_packets, with the counter brought to a given
    // count first. The other two counters must read 0, so a count that lands in the wrong
    // counter shows.
    task automatic header_clear_probe(input bit ignored, input bit soft_reset, input int offset,
                                      input int count, input int expected);
      ring_config_t sent;
      ring_status_t snapshot;
      longint unsigned count_edge;
      string what;
      what = $sformatf("%0s of %0s at %0d with a count %0d edges after its clearing edge",
                       soft_reset ? "soft reset" : "cmd_clear", ignored ? "ignored_packets" : "ecc_corrected",
                       saturated(count), offset);
      push_counted_headers(count, ignored);
      check_counters($sformatf("after %0d counted headers", count));
      queue_counted_header(ignored, count_edge);
      sent = without_commands(shadow);
      sent.cmd_clear = !soft_reset;
      sent.soft_reset = soft_reset;
      timed_transfer(sent, longint'(count_edge) - 1 - CLEAR_EDGE - offset);
      drain();
      if (mark_cycle[HEADER_MARK] + 1 + HEADER_COUNT_EDGE != count_edge)
        fail("bench error: the timed header left the PHY in another cycle than planned");
      cycles(8);

      status(snapshot);
      expect_equal({"ecc_corrected after a ", what}, snapshot.ecc_corrected, ignored ? 0 : expected);
      expect_equal({"ignored_packets after a ", what}, snapshot.ignored_packets, ignored ? expected : 0);
      expect_equal({"crc_errors after a ", what}, snapshot.crc_errors, 0);
      command(0, 1, snapshot);
    endtask

    // Counts that land after the synchronized spi_cs_n has fallen and before the first sck edge
    // of a transfer belong to the next snapshot.
    task automatic snapshot_probe();
      ring_status_t snapshot;
      longint unsigned count_edge;
      for (int edge_after = 2; edge_after < 4; edge_after++) begin
        queue_counted_line(2, count_edge);
        while (cycle + 1 + edge_after < count_edge)
          @(negedge clk_ref);
        status(snapshot);
        if (snapshot_cycle + 1 + edge_after != count_edge)
          fail("bench error: spi_cs_n fell in another cycle than planned");
        expect_equal($sformatf("crc_errors of a transfer with a count %0d edges after spi_cs_n fell", edge_after),
                     snapshot.crc_errors, crc_saturated(expected_crc));
        expected_crc++;
        status(snapshot);
        expect_equal("crc_errors in the next transfer", snapshot.crc_errors, crc_saturated(expected_crc));
      end

      queue_counted_line(2, count_edge);
      while (cycle < count_edge + 10)
        @(negedge clk_ref);
      expected_crc++;
      status(snapshot);
      expect_equal("crc_errors of a count ten edges before spi_cs_n fell", snapshot.crc_errors,
                   crc_saturated(expected_crc));
    endtask

    // A start accepted in the middle of a bad line. The line still counts and does not abort the
    // new measurement, and the next bad line does.
    task automatic start_in_line();
      stream_byte_t burst[$];
      ring_config_t sent;
      ring_status_t snapshot;
      longint unsigned header_slot;
      longint unsigned crc_slot;
      int steps_before;
      @(negedge clk_ref);
      push_idle(transfer_lead() + TIMED_SLACK);
      add_line(burst, case_vc, 6'h2b, 200, 1, 0, 0);
      burst[3].mark = 16'(HEADER_MARK);
      burst[burst.size() - 1].mark = 16'(CRC_MARK);
      push_burst(burst, 0, 0);
      push_idle(LP_GAP);
      header_slot = slot_cycle(HEADER_MARK);
      crc_slot = slot_cycle(CRC_MARK);
      sent = without_commands(shadow);
      sent.cmd_start = 1;
      trig_base = trig_count;
      step_base = step_count;
      ready_base = ready_rises;
      timed_transfer(sent, (header_slot + crc_slot) / 2);
      wait_trigger(trig_base + 1, 4 * COPY_CYCLES, "a start inside a line");
      drain();
      cycles(8);
      expected_crc++;
      status(snapshot);
      expect_equal("crc_errors of a bad line in flight at a start", snapshot.crc_errors, crc_saturated(expected_crc));
      expect_equal("measuring after a bad line in flight at the start", snapshot.measuring, 1);
      expect_equal("error after a bad line in flight at the start", snapshot.error, 0);

      steps_before = step_count;
      push_lines(1, case_vc, 6'h2b, 8, 1);
      drain();
      expected_crc++;
      expect_abort(CAUSE_PAYLOAD_CRC, steps_before);
    endtask

    task automatic run_crc_count();
      ring_status_t snapshot;
      stream_byte_t burst[$];
      frame_plan_t bad;
      int steps_before;

      load_case("workload");
      bring_up({2'b00, case_vc});
      configure_region();
      cycles(COPY_CYCLES + LP_GAP);

      // Between measurements, once per line
      push_lines(1, case_vc, 6'h2b, 32, 1);
      expected_crc = 1;
      check_counters("after one bad line");
      push_lines(2, case_vc, 6'h2b, 32, 0);
      push_lines(2, case_vc, 6'h2b, 3, 1);
      expected_crc += 2;
      check_counters("after two good and two bad lines");

      // Other channels and data types
      push_lines(1, case_vc + 2'd1, 6'h2b, 8, 1);
      push_lines(1, case_vc + 2'd3, 6'h2b, 8, 1);
      push_lines(1, case_vc, 6'h2a, 8, 1);
      push_lines(1, case_vc, 6'h12, 8, 1);
      expected_ignored += 4;
      check_counters("after bad packets of other channels and types");

      // A corrected header is good. An uncorrectable one drops the rest of its burst.
      burst.delete();
      add_line(burst, case_vc, 6'h2b, 6, 1, 1, 0);
      push_burst(burst, 0, 0);
      push_idle(lp_gap());
      expected_crc++;
      burst.delete();
      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 1);
      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
      push_burst(burst, 0, 0);
      push_idle(lp_gap());
      push_lines(1, case_vc, 6'h2b, 6, 1);
      expected_crc++;
      check_counters("after corrected and uncorrectable headers");

      // Sync error inside a bad line
      burst.delete();
      add_line(burst, case_vc, 6'h2b, 16, 1, 0, 0);
      push_burst(burst[0:39], 0, 0);
      push_sync_error(2'b10);
      push_burst(burst[40:burst.size() - 1], 0, 0);
      push_idle(lp_gap());
      check_counters("after a sync error inside a bad line");

      command(0, 1, snapshot);
      check_counters("after cmd_clear");

      // Two bad lines in one burst
      burst.delete();
      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
      push_burst(burst, 0, 0);
      push_idle(lp_gap());
      expected_crc += 2;
      check_counters("after a burst of two bad lines between measurements");

      // Saturation
      command(0, 1, snapshot);
      push_lines(30, case_vc, 6'h2b, 1, 1);
      expected_crc = 30;
      check_counters("after 30 bad lines");
      push_lines(1, case_vc, 6'h2b, 1, 1);
      expected_crc++;
      check_counters("after 31 bad lines");
      push_lines(3, case_vc, 6'h2b, 1, 1);
      expected_crc += 3;
      check_counters("after 34 bad lines");

      // Soft reset from the full count, then rst_n from a count of 5
      shadow.soft_reset = 1;
      status(snapshot);
      expect_equal("crc_errors in a transfer with soft_reset", snapshot.crc_errors, 31);
      shadow.soft_reset = 0;
      check_counters("in the first transfer after a soft reset");
      cycles(COPY_CYCLES + LP_GAP);
      push_lines(5, case_vc, 6'h2b, 2, 1);
      expected_crc = 5;
      check_counters("after five bad lines");
      chip_reset(RESET_MIN_NS);
      check_after_reset();
      status(snapshot);
      expect_reset_status(snapshot, "after rst_n with five CRC errors");

      // Inside a measurement, before its frame start
      start_measurement(snapshot);
      steps_before = step_count;
      push_lines(1, case_vc, 6'h2b, 8, 1);
      drain();
      expected_crc = 1;
      expect_abort(CAUSE_PAYLOAD_CRC, steps_before);

      // The first mismatch of a burst aborts, and the abort drops the second line.
      start_measurement(snapshot);
      steps_before = step_count;
      burst.delete();
      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
      push_burst(burst, 0, 0);
      push_idle(lp_gap());
      drain();
      expected_crc = 1;
      expect_abort(CAUSE_PAYLOAD_CRC, steps_before);

      start_in_line();

      // The last line that a frame may carry counts, the one beyond is aborted at its header.
      bad = plain_frame(0);
      bad.lines = frame_lines + 1;
      bad.bad_crc_line = frame_lines - 1;
      expected_crc = 1;
      abort_in_frame(0, bad, 0, CAUSE_PAYLOAD_CRC);
      bad.bad_crc_line = frame_lines;
      abort_in_frame(0, bad, 0, CAUSE_LONG_FRAME);
    endtask

    task automatic run_crc_timing();
      load_case("workload");
      bring_up({2'b00, case_vc});
      configure_region();
      cycles(COPY_CYCLES + LP_GAP);
      for (int offset = -1; offset <= 2; offset++)
        clear_probe(0, offset, kept_after_clear(0, offset));
      for (int offset = -1; offset <= 2; offset++)
        clear_probe(1, offset, kept_after_clear(1, offset));
      snapshot_probe();

      // Header counts against the clear
      for (int soft_reset = 0; soft_reset < 2; soft_reset++) begin
        for (int offset = -1; offset <= 2; offset++) begin
          header_clear_probe(0, soft_reset[0], offset, 2, kept_after_clear(soft_reset[0], offset));
          header_clear_probe(1, soft_reset[0], offset, 2, kept_after_clear(soft_reset[0], offset));
        end
      end

      // Counters at their maximum
      for (int soft_reset = 0; soft_reset < 2; soft_reset++) begin
        push_lines(32, case_vc, 6'h2b, 1, 1);
        expected_crc += 32;
        check_counters("after 32 bad lines");
        clear_probe(soft_reset[0], 0, 1);
        header_clear_probe(0, soft_reset[0], 0, 256, 1);
        header_clear_probe(1, soft_reset[0], 0, 256, 1);
      end
    endtask

    // Burst ends

    // A RAW10 line of the given channel whose burst ends after its header and `kept` bytes of
    // payload and CRC, and the idle slots that follow it
    function automatic void push_cut_line(input logic [1:0] vc, input int line, input int kept, input int idle);
      logic [7:0] payload[$];
      stream_byte_t burst[$];
      line_payload(plain_frame(0), line, payload);
      long_burst(burst, vc, 6'h2b, payload, 0, 0, 0, 0, 0);
      if (kept < 1 || kept > payload.size() + 1)
        fail($sformatf("bench error: a cut after %0d bytes leaves no line to cut", kept));
      burst = burst[0:3 + kept];
      push_burst(burst, 4, payload.size());
      push_idle(idle);
    endfunction

    function automatic int cut_place(input bit in_crc);
      logic [7:0] payload[$];
      line_payload(plain_frame(0), 0, payload);
      return in_crc ? payload.size() + 1 : 5 * (region_col / 4) + 83;
    endfunction

    // The PHY is switched off and on again, and nothing is queued until the model reads its
    // enable high. The tail of a burst then arrives from its first byte at any clk_ref period.
    task automatic enable_into_burst(input stream_byte_t tail[$]);
      ring_status_t snapshot;
      longint unsigned enabled;
      drain();
      shadow.phy_en = 1'b0;
      status(snapshot);
      @(negedge clk_ref);
      while (phy_en !== 1'b0)
        @(negedge clk_ref);
      shadow.phy_en = 1'b1;
      status(snapshot);
      @(negedge clk_ref);
      while (phy_en !== 1'b1)
        @(negedge clk_ref);
      enabled = cycle;
      tail[0].mark = 16'(TAIL_MARK);
      mark_cycle[TAIL_MARK] = 0;
      push_burst(tail, 0, 0);
      push_idle(LP_GAP);
      drain();
      if (mark_cycle[TAIL_MARK] != enabled + 1)
        fail("bench error: the tail's first byte did not leave the PHY in the cycle after its enable");
      $display("[%t] first byte delivered after the PHY enable: 0x%02h, then 0x%02h", $realtime,
               tail[0].value, tail[1].value);
    endtask

    // Payload bytes from the middle of a region line, from the first place at or after `from`
    // whose four bytes form a header of the given ECC class (any class if negative), and the
    // line's CRC
    function automatic void line_tail(input int from, input int wanted_class, ref stream_byte_t tail[$]);
      logic [7:0] payload[$];
      logic [15:0] crc;
      int first;
      line_payload(plain_frame(0), roi_row + 9, payload);
      first = from;
      while (wanted_class >= 0 && first + 4 < payload.size()
             && ecc_class({payload[first + 2], payload[first + 1], payload[first]}, payload[first + 3]) != wanted_class)
        first++;
      if (first + 4 >= payload.size())
        fail("bench error: no header of the wanted class in the line");
      for (int i = first; i < payload.size(); i++)
        tail.push_back({payload[i], 16'd0});
      crc = crc16(payload);
      tail.push_back({crc[7:0], 16'd0});
      tail.push_back({crc[15:8], 16'd0});
    endfunction

    task automatic expect_no_abort(input string when);
      ring_status_t snapshot;
      status(snapshot);
      expect_equal({"abort_cause ", when}, snapshot.abort_cause, CAUSE_NONE);
      expect_equal({"stat_error ", when}, stat_error, 0);
    endtask

    // Junk from the middle of a line that forms an uncorrectable header. The drop to the burst
    // end already covers it, so it counts nothing.
    task automatic burst_guard();
      stream_byte_t tail[$];
      line_tail(60, 2, tail);
      enable_into_burst(tail);
      check_counters("after junk that forms an uncorrectable header");
      expect_no_abort("after junk that forms an uncorrectable header");
      measure(0);
    endtask

    // A corrected header of another data type whose word count runs far past its burst. The
    // flip is in the word count (0x6d00 as sent), so the same bytes arrive in every run.
    task automatic burst_word_count();
      stream_byte_t tail[$];
      add_header(tail, case_vc, 6'h12, 16'h7d00, 24'h100000, 8'h00);
      if (ecc_class({tail[2].value, tail[1].value, tail[0].value}, tail[3].value) != 1)
        fail("bench error: the junk header is not correctable");
      line_tail(40, -1, tail);
      expected_ecc++;
      expected_ignored++;
      enable_into_burst(tail);
      check_counters("after a corrected header whose word count runs past its burst");
      expect_no_abort("after a corrected header whose word count runs past its burst");
      measure(0);
    endtask

    // Bursts that end one, two and three bytes into a header, behind a whole packet of another
    // channel. A cut header counts nowhere.
    task automatic burst_header();
      for (int bytes = 1; bytes <= 3; bytes++) begin
        stream_byte_t burst[$];
        stream_byte_t next[$];
        add_header(burst, case_vc + 2'd1, 6'h00, 16'd3, 24'd0, 8'd0);
        expected_ignored++;
        add_header(next, case_vc, 6'h2b, 16'd200, 24'd0, 8'd0);
        for (int i = 0; i < bytes; i++)
          burst.push_back(next[i]);
        push_burst(burst, 0, 0);
        push_idle(LP_GAP);
        check_counters($sformatf("after a burst that ends %0d bytes into a header", bytes));
        measure(0);
      end
    endtask

    // A cut line's count against a clear of the counters, timed as in clear_probe. The count
    // falls on the 10th edge after the one that samples the cut burst's last byte.
    task automatic cut_clear_probe(input int offset);
      stream_byte_t burst[$];
      logic [7:0] payload[$];
      ring_config_t sent;
      ring_status_t snapshot;
      longint unsigned count_edge;
      int last;
      @(negedge clk_ref);
      push_idle(transfer_lead() + TIMED_SLACK);
      line_payload(plain_frame(0), roi_row + 7, payload);
      long_burst(burst, case_vc, 6'h2b, payload, 0, 0, 0, 0, 0);
      last = 3 + cut_place(0);
      burst = burst[0:last];
      burst[burst.size() - 1].mark = 16'(CRC_MARK);
      push_burst(burst, 4, payload.size());
      push_idle(LP_GAP);
      mark_cycle[CRC_MARK] = 0;
      count_edge = slot_cycle(CRC_MARK) + 1 + CUT_COUNT_EDGE;
      sent = without_commands(shadow);
      sent.cmd_clear = 1;
      timed_transfer(sent, longint'(count_edge) - 1 - CLEAR_EDGE - offset);
      drain();
      if (mark_cycle[CRC_MARK] + 1 + CUT_COUNT_EDGE != count_edge)
        fail("bench error: the cut line left the PHY in another cycle than planned");
      cycles(8);
      expected_crc = kept_after_clear(0, offset);
      status(snapshot);
      expect_equal($sformatf("crc_errors of a cut line counted %0d edges after a clear", offset),
                   snapshot.crc_errors, expected_crc);
    endtask

    // Lines of the selected channel cut between measurements count once as CRC errors.
    task automatic burst_line();
      for (int in_crc = 0; in_crc < 2; in_crc++) begin
        string what;
        what = in_crc ? "after a selected line cut in its CRC" : "after a selected line cut in its payload";
        push_cut_line(case_vc, roi_row + 7, cut_place(in_crc), LP_GAP);
        expected_crc++;
        check_counters(what);
        expect_no_abort(what);
        measure(0);
      end
      for (int offset = -1; offset <= 1; offset++)
        cut_clear_probe(offset);
      measure(0);
    endtask

    // Lines of another channel cut by their burst end count only their header.
    task automatic burst_other();
      for (int in_crc = 0; in_crc < 2; in_crc++) begin
        string what;
        what = in_crc ? "after a line of another channel cut in its CRC" : "after a line of another channel cut in its payload";
        push_cut_line(case_vc + 2'd1, roi_row + 7, cut_place(in_crc), LP_GAP);
        expected_ignored++;
        check_counters(what);
        expect_no_abort(what);
        measure(0);
      end
    endtask

    // A region line of frame 0 cut inside a measurement, optionally followed after `idle` slots
    // by a frame start of another channel, which the abort must not drop
    task automatic cut_region_line(input int kept, input int idle, input bit other_header);
      ring_status_t snapshot;
      frame_plan_t plan;
      int steps_before;
      plain_plans();
      start_measurement(snapshot);
      camera_ready(0);
      steps_before = step_count;
      plan = plain_frame(0);
      plan.region_limit = 7;
      plan.frame_end = 0;
      queue_frame(plan);
      push_cut_line(case_vc, roi_row + 7, kept, idle);
      expected_crc++;
      if (other_header) begin
        push_short(case_vc + 2'd1, 6'h00, 16'd1, 0, 0);
        expected_ignored++;
      end
      check_counters($sformatf("after a region line cut after %0d bytes", kept));
      expect_abort(CAUSE_CUT_LINE, steps_before);
      measure(0);
    endtask

    task automatic burst_region();
      cut_region_line(cut_place(0), LP_GAP, 0);
      cut_region_line(cut_place(1), LP_GAP, 0);
    endtask

    // The next burst may start 8 idle cycles after the last byte of a cut one.
    task automatic burst_gap();
      for (int idle = 8; idle <= 10; idle++) begin
        string what;
        what = $sformatf("after a cut line and a header of another channel %0d cycles later", idle);
        push_cut_line(case_vc, roi_row + 7, cut_place(0), idle);
        push_short(case_vc + 2'd1, 6'h00, 16'd1, 0, 0);
        expected_crc++;
        expected_ignored++;
        check_counters(what);
        expect_no_abort(what);
        measure(0);
      end
      for (int idle = 8; idle <= 10; idle++)
        cut_region_line(cut_place(0), idle, 1);
    endtask

    // Frame 0 of a measurement with its line 0, above the region, cut in its payload and a line
    // of another channel cut in its CRC after region line 5. Neither aborts, the cut line still
    // counts as a line of the frame, and the measurement must match.
    task automatic burst_frame();
      ring_status_t snapshot;
      frame_plan_t plan;
      logic [7:0] payload[$];
      int errors_before;
      errors_before = errors;
      plain_plans();
      capture_expectation(0);
      start_measurement(snapshot);
      camera_ready(0);
      plan = plain_frame(0);
      push_idle(lp_gap());
      push_short(plan.vc, 6'h00, 16'(plan.frame + 1), 0, 0);
      push_cut_line(plan.vc, 0, cut_place(0), LP_GAP);
      expected_crc++;
      for (int line = 1; line < sensor_lines; line++) begin
        line_payload(plan, line, payload);
        push_long(plan.vc, 6'h2b, payload, 0, 0, 0, 0, 0);
        if (line == roi_row + 5) begin
          push_cut_line(plan.vc + 2'd1, line, cut_place(1), LP_GAP);
          expected_ignored++;
        end
      end
      push_short(plan.vc, 6'h01, 16'(plan.frame + 1), 0, end_mark(plan.frame));
      drain();
      expect_frame_step(0);
      for (int k = 1; k < 12; k++) begin
        camera_ready(k);
        send_frame(plans[k]);
        expect_frame_step(k);
      end
      finish_measurement(0, errors_before);
    endtask

    task automatic run_burst_end(input string part);
      load_case("workload");
      bring_up({2'b00, case_vc});
      configure_region();
      load_cal();
      plain_plans();
      camera_delay = 4;
      cycles(COPY_CYCLES + LP_GAP);
      if (part == "guard" || part == "all")
        burst_guard();
      if (part == "word_count" || part == "all")
        burst_word_count();
      if (part == "header" || part == "all")
        burst_header();
      if (part == "line" || part == "all")
        burst_line();
      if (part == "other" || part == "all")
        burst_other();
      if (part == "region" || part == "all")
        burst_region();
      if (part == "gap" || part == "all")
        burst_gap();
      if (part == "frame" || part == "all")
        burst_frame();
    endtask

  endclass

  bench_procedures host;

  // Test selection and watchdog

  initial begin
    $timeformat(-9, 1, " ns", 12);
    errors = 0;

    // rst_n starts high so that its assertion is an edge whatever the start state.
    rst_n = 1'b1;
    spi_sck = 1'b0;
    spi_cs_n = 1'b1;
    host_mosi = 1'b0;
    strap = 4'b0000;
    scan_in = 4'b0000;
    scan_en = 1'b0;
    test_mode = 1'b0;
    chain_on = 0;
    partner_ring = '0;
    monitor_on = 0;
    reset_epoch = 0;
    excuse_until = 0;
    unknown_seen = 0;
    reset_seen = 0;
    step_seen = 0;
    trig_seen = 0;
    ready_seen = 0;
    error_seen = 0;
    step_count = 0;
    trig_count = 0;
    ready_rises = 0;
    step_epoch = 0;
    trig_epoch = 0;
    step_rise_cycle = 0;
    step_fall_cycle = 0;
    trig_rise_cycle = 0;
    ready_rise_cycle = 0;
    error_rise_cycle = 0;
    error_in_pulse = 0;
    abort_latency = -1;
    named_after_error = 0;
    return_due = 0;
    return_pending = 0;
    return_seen = 0;
    return_rise_cycle = 0;
    return_fall_cycle = 0;
    return_low_from = 0;
    return_named = 0;
    named_after_return = 0;
    return_triggers = 0;
    step_freq = 0;
    step_phase = 0;
    projector_pattern = 0;
    last_cs_rise = -1.0e6;
    snapshot_cycle = 0;
    last_reset_rise = -1.0e6;
    cs_gap_ns = 150.0;
    chip_resets = 0;
    phy_check_due = 0;
    phy_check_resets = 0;
    phy_check_value = 0;
    ring_expect = '0;
    ring_expect_known = 0;
    expected_vc = 0;
    expected_swap = 0;
    expected_ecc = 0;
    expected_ignored = 0;
    expected_crc = 0;
    worst_step_latency = 0;
    result_latency = -1;
    result_buffer = 0;
    result_matched = 0;
    camera_delay = 10;
    planned_fifo_peak = 0;
    lp_gap_min = LP_GAP;
    lp_gap_max = LP_GAP;
    full_rate = 0;
    foreach (cal_known[i]) cal_known[i] = 0;
    foreach (cal_image[i]) cal_image[i] = 0;
    clear_state();

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    seed(32'h9e37_79b9 ^ test_name.len());
    if (crc16('{8'h31, 8'h32, 8'h33, 8'h34, 8'h35, 8'h36, 8'h37, 8'h38, 8'h39}) != 16'h6f91)
      fail("bench error: CRC-16 of 123456789");
    $display("test %s, clk_ref period %0.3f ns", test_name, period_ns);
    host = new;

    case (test_name)
      "workload":     host.run_workload();
      "back_to_back": host.run_back_to_back();
      "ecc_crc":      host.run_ecc_crc();
      "frame_errors": host.run_frame_errors();
      "soft_reset":   host.run_soft_reset();
      "resets":       host.run_resets();
      "straps":       host.run_straps();
      "ring":         host.run_ring();
      "region":       host.run_region();
      "crc_count":    host.run_crc_count();
      "crc_timing":   host.run_crc_timing();
      "burst_end":    host.run_burst_end("all");
      "burst_guard":  host.run_burst_end("guard");
      "burst_word_count": host.run_burst_end("word_count");
      "burst_header": host.run_burst_end("header");
      "burst_line":   host.run_burst_end("line");
      "burst_other":  host.run_burst_end("other");
      "burst_region": host.run_burst_end("region");
      "burst_gap":    host.run_burst_end("gap");
      "burst_frame":  host.run_burst_end("frame");
      "abort_return": host.run_abort_return();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

  initial begin
    #(40.0e6);
    $display("BENCH FAIL: watchdog after %0t", $time);
    $fatal(1, "watchdog");
  end

endmodule
