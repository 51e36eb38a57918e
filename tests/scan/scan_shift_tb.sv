// Scan shift through the four chains of the stitched chip netlist
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam real CLK_HALF_NS = 25.0;

  // Pins. The layout writes every chip port as inout, so the testbench drives nets.
  logic clk_ref_drive;
  logic [3:0] scan_in_drive;

  wire clk_ref = clk_ref_drive;
  wire rst_n = 1'b1;
  wire spi_sck = 1'b0;
  wire spi_cs_n = 1'b1;
  wire spi_mosi = 1'b0;
  wire [3:0] strap = 4'b0000;
  wire [3:0] scan_in = scan_in_drive;
  wire scan_en = 1'b1;
  wire test_mode = 1'b1;
  wire lane_p = 1'b1;
  wire lane_n = 1'b0;

  // the PHY model checks its lane pins against these levels
  initial phy_stim_pkg::lane_levels = {3{lane_p, lane_n}};
  wire vdda = 1'b1;
  wire vssa = 1'b0;

  wire spi_miso;
  wire proj_step;
  wire [1:0] proj_freq;
  wire [1:0] proj_phase;
  wire cam_trig;
  wire stat_ready;
  wire stat_error;
  wire [3:0] scan_out;

  munnar_chip dut (
    .clk_ref    (clk_ref),
    .rst_n      (rst_n),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .strap      (strap),
    .csi_d0_p   (lane_p),
    .csi_d0_n   (lane_n),
    .csi_clk_p  (lane_p),
    .csi_clk_n  (lane_n),
    .csi_d1_p   (lane_p),
    .csi_d1_n   (lane_n),
    .VDDA       (vdda),
    .VSSA       (vssa),
    .proj_step  (proj_step),
    .proj_freq  (proj_freq),
    .proj_phase (proj_phase),
    .cam_trig   (cam_trig),
    .stat_ready (stat_ready),
    .stat_error (stat_error),
    .scan_in    (scan_in),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_out   (scan_out)
  );

  // Chain lengths and a probe on every scan flop's Q, generated from the chain description
  `include "scan_chains.svh"

  // The pattern has runs of 12 zeros, ones and zeros, then alternating bits, pairs and a
  // pseudo-random tail. The tail's seed differs per chain, so that swapped chains are seen.
  localparam int STEP_BITS = 36;
  localparam int ALTERNATING_BITS = 32;
  localparam int PAIR_BITS = 24;
  localparam int RANDOM_BITS = 64;
  localparam int PATTERN_BITS = STEP_BITS + ALTERNATING_BITS + PAIR_BITS + RANDOM_BITS;
  localparam int EDGES = LONGEST + PATTERN_BITS;
  localparam int SEGMENTS = 4;

  string segment_names [SEGMENTS] = '{"steps 0-1-0", "alternating", "pairs", "pseudo-random"};

  logic pattern [CHAINS][EDGES];

  function automatic int segment_of(input int position);
    if (position < STEP_BITS)
      return 0;
    if (position < STEP_BITS + ALTERNATING_BITS)
      return 1;
    if (position < STEP_BITS + ALTERNATING_BITS + PAIR_BITS)
      return 2;
    return 3;
  endfunction

  task automatic fill_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      logic [15:0] lfsr;
      lfsr = 16'hace1 + 16'(chain * 4099);
      for (int position = 0; position < EDGES; position++) begin
        int offset;
        case (segment_of(position))
          0: pattern[chain][position] = (position >= 12 && position < 24);
          1: pattern[chain][position] = ~position[0];
          2: begin
            offset = position - STEP_BITS - ALTERNATING_BITS;
            pattern[chain][position] = offset[1];
          end
          default: begin
            lfsr = {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
            pattern[chain][position] = lfsr[0];
          end
        endcase
      end
    end
  endtask

  // Checks at scan_out, by chain and pattern segment
  int output_samples [CHAINS][SEGMENTS];
  int output_errors [CHAINS][SEGMENTS];
  int first_error_edge [CHAINS][SEGMENTS];
  logic first_error_value [CHAINS][SEGMENTS];

  // Checks at every flop: the first flop of a chain seen to hold a wrong value
  int flop_errors [CHAINS];
  int broken_index [CHAINS];
  int broken_edge [CHAINS];
  logic broken_value [CHAINS];

  // After edge e, flop i of a chain holds the bit shifted in before edge e - i.
  task automatic check_after(input int edges);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int length;
      length = CHAIN_LENGTH[chain];

      if (edges >= length) begin
        int position;
        int segment;
        position = edges - length;
        segment = segment_of(position);
        output_samples[chain][segment]++;
        if (scan_out[chain] !== pattern[chain][position]) begin
          if (output_errors[chain][segment] == 0) begin
            first_error_edge[chain][segment] = edges;
            first_error_value[chain][segment] = scan_out[chain];
          end
          output_errors[chain][segment]++;
        end
      end

      for (int index = 0; index < length && index < edges; index++) begin
        if (chain_state[chain][index] !== pattern[chain][edges - 1 - index]) begin
          if (flop_errors[chain] == 0 || index < broken_index[chain]) begin
            broken_index[chain] = index;
            broken_edge[chain] = edges;
            broken_value[chain] = chain_state[chain][index];
          end
          flop_errors[chain]++;
          break;
        end
      end
    end
  endtask

  initial begin
    clk_ref_drive = 1'b0;
    forever #(CLK_HALF_NS) clk_ref_drive = ~clk_ref_drive;
  end

  int passed;
  int failed;

  task automatic record(input bit ok, input string line);
    if (ok) begin
      passed++;
      $display("PASS %s", line);
    end else begin
      failed++;
      $display("FAIL %s", line);
    end
  endtask

  initial begin
    realtime started;

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d: %0d flops", chain, CHAIN_LENGTH[chain]);
    end
    fill_pattern();
    for (int chain = 0; chain < CHAINS; chain++) begin
      scan_in_drive[chain] = pattern[chain][0];
    end

    // Shift, with scan_in set up half a cycle ahead of each rising edge
    started = $realtime;
    for (int edges = 1; edges <= EDGES; edges++) begin
      @(negedge clk_ref_drive);
      check_after(edges);
      if (edges < EDGES) begin
        for (int chain = 0; chain < CHAINS; chain++) begin
          scan_in_drive[chain] = pattern[chain][edges];
        end
      end
    end
    $display("%0d shift cycles in %0.1f us of simulated time", EDGES, ($realtime - started) / 1000.0);

    // Results
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int segment = 0; segment < SEGMENTS; segment++) begin
        if (output_samples[chain][segment] == 0) begin
          record(0, $sformatf("chain %0d %s: never reached scan_out", chain, segment_names[segment]));
        end else if (output_errors[chain][segment] == 0) begin
          record(1, $sformatf("chain %0d %s: scan_out matched %0d bits after %0d cycles",
                              chain, segment_names[segment], output_samples[chain][segment],
                              CHAIN_LENGTH[chain]));
        end else begin
          record(0, $sformatf("chain %0d %s: scan_out wrong in %0d of %0d bits, first %b after edge %0d",
                              chain, segment_names[segment], output_errors[chain][segment],
                              output_samples[chain][segment], first_error_value[chain][segment],
                              first_error_edge[chain][segment]));
        end
      end
      if (flop_errors[chain] == 0) begin
        record(1, $sformatf("chain %0d: every flop took its predecessor's bit", chain));
      end else begin
        record(0, $sformatf("chain %0d: flop %0d (%s) first held %b against the pattern after edge %0d",
                            chain, broken_index[chain], flop_names[chain][broken_index[chain]],
                            broken_value[chain], broken_edge[chain]));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift check failed");
    end
    $finish;
  end

endmodule
