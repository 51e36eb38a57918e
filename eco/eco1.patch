diff --git a/rtl/csi_rx.sv b/rtl/csi_rx.sv
index 609dca5..97eb769 100644
--- a/rtl/csi_rx.sv
+++ b/rtl/csi_rx.sv
@@ -32,7 +32,8 @@ module csi_rx (
   output logic       abort,
   output logic [3:0] abort_cause,
   output logic       ecc_corrected_pulse,
-  output logic       ignored_packet_pulse
+  output logic       ignored_packet_pulse,
+  output logic       crc_error_pulse
 );
 
   localparam logic [5:0] TYPE_FRAME_START = 6'h00;
@@ -400,6 +401,24 @@ module csi_rx (
   assign crc_received = {parsed_crc_high, parsed_crc_low_valid ? parsed_crc_low : crc_low_byte};
   assign crc_match = (crc == crc_received);
 
+  // Link CRC error count
+  // The counter keeps its own record of the line in flight, because packet_is_line is also
+  // cleared by a start and an abort. The pulse reaches the register bank in the compare cycle.
+
+  logic crc_line;
+
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      crc_line <= 1'b0;
+    end else if (soft_rst) begin
+      crc_line <= 1'b0;
+    end else if (good_header) begin
+      crc_line <= is_line;
+    end
+  end
+
+  assign crc_error_pulse = crc_check && crc_line && !crc_match;
+
   // RAW10 unpack
 
   logic [2:0]  group_pos;
diff --git a/rtl/munnar_core.sv b/rtl/munnar_core.sv
index b88ba88..926c8e6 100644
--- a/rtl/munnar_core.sv
+++ b/rtl/munnar_core.sv
@@ -136,6 +136,7 @@ module munnar_core #(
   logic        start_dropped_pulse;
   logic        ecc_corrected_pulse;
   logic        ignored_packet_pulse;
+  logic        crc_error_pulse;
   logic        result_buf;
   logic [5:0]  rows_measured;
   logic [15:0] mean_gap;
@@ -183,6 +184,7 @@ module munnar_core #(
     .start_dropped_pulse  (start_dropped_pulse),
     .ecc_corrected_pulse  (ecc_corrected_pulse),
     .ignored_packet_pulse (ignored_packet_pulse),
+    .crc_error_pulse      (crc_error_pulse),
     .result_buf           (result_buf),
     .rows_measured        (rows_measured),
     .mean_gap             (mean_gap),
@@ -260,7 +262,8 @@ module munnar_core #(
     .abort                (abort),
     .abort_cause          (abort_cause),
     .ecc_corrected_pulse  (ecc_corrected_pulse),
-    .ignored_packet_pulse (ignored_packet_pulse)
+    .ignored_packet_pulse (ignored_packet_pulse),
+    .crc_error_pulse      (crc_error_pulse)
   );
 
   // Sequencer
diff --git a/rtl/reg_bank.sv b/rtl/reg_bank.sv
index 1e12025..74e36ae 100644
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -54,6 +54,7 @@ module reg_bank (
   input  logic         start_dropped_pulse,
   input  logic         ecc_corrected_pulse,
   input  logic         ignored_packet_pulse,
+  input  logic         crc_error_pulse,
   input  logic         result_buf,
   input  logic [5:0]   rows_measured,
   input  logic [15:0]  mean_gap,
@@ -105,11 +106,13 @@ module reg_bank (
   logic        start_dropped;
   logic [7:0]  ecc_corrected;
   logic [7:0]  ignored_packets;
+  logic [4:0]  crc_errors;
 
   logic [47:0] held_memory;
   logic [12:0] held_progress;
   logic [5:0]  held_rows;
   logic [15:0] held_counters;
+  logic [4:0]  held_crc_errors;
   logic [31:0] held_means;
 
   // cs_n rising edge
@@ -295,9 +298,11 @@ module reg_bank (
     if (!rst_n) begin
       ecc_corrected   <= '0;
       ignored_packets <= '0;
+      crc_errors      <= '0;
     end else if (sticky_clear) begin
       ecc_corrected   <= '0;
       ignored_packets <= '0;
+      crc_errors      <= '0;
     end else begin
       if (ecc_corrected_pulse && ecc_corrected != 8'd255) begin
         ecc_corrected <= ecc_corrected + 8'd1;
@@ -305,6 +310,9 @@ module reg_bank (
       if (ignored_packet_pulse && ignored_packets != 8'd255) begin
         ignored_packets <= ignored_packets + 8'd1;
       end
+      if (crc_error_pulse && crc_errors != 5'd31) begin
+        crc_errors <= crc_errors + 5'd1;
+      end
     end
   end
 
@@ -312,20 +320,22 @@ module reg_bank (
   // may start a transfer and never change after, so they are passed on directly.
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      held_memory   <= '0;
-      held_progress <= '0;
-      held_rows     <= '0;
-      held_counters <= '0;
-      held_means    <= '0;
+      held_memory     <= '0;
+      held_progress   <= '0;
+      held_rows       <= '0;
+      held_counters   <= '0;
+      held_crc_errors <= '0;
+      held_means      <= '0;
     end else if (cs_n_sync) begin
-      held_memory   <= {start_dropped, mem_dropped, mem_done, mem_served_sel, mem_served_addr, mem_rdata};
-      held_progress <= {result_buf, frame_count, pass_active, measuring, stat_ready, stat_error, stat_abort_cause};
-      held_rows     <= rows_measured;
-      held_counters <= {ignored_packets, ecc_corrected};
-      held_means    <= {mean_flush, mean_gap};
+      held_memory     <= {start_dropped, mem_dropped, mem_done, mem_served_sel, mem_served_addr, mem_rdata};
+      held_progress   <= {result_buf, frame_count, pass_active, measuring, stat_ready, stat_error, stat_abort_cause};
+      held_rows       <= rows_measured;
+      held_counters   <= {ignored_packets, ecc_corrected};
+      held_crc_errors <= crc_errors;
+      held_means      <= {mean_flush, mean_gap};
     end
   end
 
-  assign snapshot = {held_means, 5'b0, lane_swap, vc, held_counters, 2'b0, held_rows, 3'b0, held_progress, held_memory};
+  assign snapshot = {held_means, held_crc_errors, lane_swap, vc, held_counters, 2'b0, held_rows, 3'b0, held_progress, held_memory};
 
 endmodule
diff --git a/design.json b/design.json
index bc2d551..ad0db60 100644
--- a/design.json
+++ b/design.json
@@ -72,7 +72,9 @@
       "+test=resets",
       "+test=straps",
       "+test=ring",
-      "+test=region"
+      "+test=region",
+      "+test=crc_count",
+      "+test=crc_timing"
     ]
   },
   "spec": "doc/plan.rst",
diff --git a/model/munnar_model.py b/model/munnar_model.py
index 6ebf447..04d5e9c 100644
--- a/model/munnar_model.py
+++ b/model/munnar_model.py
@@ -26,6 +26,9 @@ ABORT_FRAME_START = 4
 ABORT_SYNC_ERROR = 5
 ABORT_LONG_FRAME = 6
 
+EVENT_COUNT_LIMIT = 255
+CRC_ERROR_LIMIT = 31
+
 HEADER_CLEAN = "clean"
 HEADER_CORRECTED = "corrected"
 HEADER_UNCORRECTABLE = "uncorrectable"
@@ -199,6 +202,7 @@ class ParseResult:
     abort_cause: int = ABORT_NONE
     ecc_corrected: int = 0
     ignored_packets: int = 0
+    crc_errors: int = 0
     region_pixels: int = 0
 
 
@@ -310,11 +314,212 @@ def parse_stream(bursts, vc, roi_col, roi_row, frame_lines, max_frames=FRAMES):
                     complete.add(line - roi_row)
 
             if crc16(payload) != crc_received:
+                result.crc_errors = 1
                 return stop(ABORT_PAYLOAD_CRC, index)
             if in_frame:
                 line += 1
 
 
+# Link counters
+#
+# The packet unit between measurements as well as inside one. Items are bursts (byte strings)
+# separated by a burst gap, SYNC_ERROR between two bursts, Start, CLEAR (cmd_clear) and
+# SOFT_RESET (a transfer with soft_reset = 1 and the one that releases it).
+
+CLEAR = "clear"
+SOFT_RESET = "soft_reset"
+
+
+@dataclass(frozen=True)
+class Start:
+    """A start accepted once this many bytes of the next burst have arrived."""
+    offset: int = 0
+
+
+@dataclass
+class LinkResult:
+    ecc_corrected: int = 0
+    ignored_packets: int = 0
+    crc_errors: int = 0
+    abort_cause: int = ABORT_NONE
+    measuring: bool = False
+    frames: int = 0
+
+
+@dataclass
+class _Packet:
+    selected_line: bool
+    remaining: int
+    region: bool = False
+    in_flight: bool = False
+    body: bytearray = field(default_factory=bytearray)
+
+
+class LinkUnit:
+    """Counts of the packet unit over a sequence of bursts, byte by byte."""
+
+    def __init__(self, vc, roi_col=0, roi_row=0, frame_lines=1023):
+        self.vc = vc
+        self.first_column = roi_col & ~3
+        self.roi_row = roi_row
+        self.frame_lines = frame_lines
+        self.result = LinkResult()
+        self.header = bytearray()
+        self.packet = None
+        self.dropping = False
+        self.in_frame = False
+        self.line = 0
+        self.complete = 0
+
+    def start(self):
+        if self.result.measuring:
+            return
+        self.result.measuring = True
+        self.result.abort_cause = ABORT_NONE
+        self.result.frames = 0
+        self.in_frame = False
+        self.line = 0
+        self.complete = 0
+        # A line whose header came before the start is still compared, but cannot abort.
+        if self.packet is not None:
+            self.packet.in_flight = True
+            self.packet.region = False
+
+    def clear(self):
+        self.result.ecc_corrected = 0
+        self.result.ignored_packets = 0
+        self.result.crc_errors = 0
+        self.result.abort_cause = ABORT_NONE
+
+    def soft_reset(self):
+        self.clear()
+        self.result.measuring = False
+        self.in_frame = False
+        self.drop()
+
+    def drop(self):
+        self.header = bytearray()
+        self.packet = None
+        self.dropping = True
+
+    def abort(self, cause):
+        if self.result.measuring:
+            self.result.abort_cause = cause
+            self.result.measuring = False
+            self.in_frame = False
+
+    def sync_error(self):
+        self.abort(ABORT_SYNC_ERROR)
+        self.drop()
+
+    def burst(self, data, start_offset=None):
+        # every item is preceded by a burst gap, which ends any drop
+        self.dropping = False
+        for index, byte in enumerate(data):
+            if index == start_offset:
+                self.start()
+            if self.dropping:
+                continue
+            if self.packet is None:
+                self.header.append(byte)
+                if len(self.header) == 4:
+                    self.take_header()
+            else:
+                self.packet.body.append(byte)
+                self.packet.remaining -= 1
+                if self.packet.remaining == 0:
+                    self.take_packet()
+        if start_offset is not None and start_offset >= len(data):
+            self.start()
+
+    def take_header(self):
+        status, data = check_header(self.header)
+        self.header = bytearray()
+        if status == HEADER_UNCORRECTABLE:
+            self.abort(ABORT_HEADER_ECC)
+            self.drop()
+            return
+        if status == HEADER_CORRECTED:
+            self.result.ecc_corrected = min(EVENT_COUNT_LIMIT, self.result.ecc_corrected + 1)
+        packet_vc = (data >> 6) & 3
+        data_type = data & 0x3F
+        word_count = data >> 8
+        is_long = data_type >= 0x10
+        selected = packet_vc == self.vc
+        measuring = self.result.measuring
+
+        if not selected or data_type not in (DT_FRAME_START, DT_FRAME_END, DT_LINE_START,
+                                             DT_LINE_END, DT_RAW10):
+            self.result.ignored_packets = min(EVENT_COUNT_LIMIT, self.result.ignored_packets + 1)
+        elif data_type == DT_FRAME_START and measuring:
+            if self.in_frame:
+                self.abort(ABORT_FRAME_START)
+                self.drop()
+                return
+            self.in_frame = True
+            self.line = 0
+            self.complete = 0
+        elif data_type == DT_FRAME_END and measuring and self.in_frame:
+            if self.complete != REGION_ROWS:
+                self.abort(ABORT_SHORT_FRAME)
+                self.drop()
+                return
+            self.in_frame = False
+            self.result.frames += 1
+            if self.result.frames == FRAMES:
+                self.result.measuring = False
+
+        if not is_long:
+            return
+        line = selected and data_type == DT_RAW10
+        region = False
+        if line and measuring and self.in_frame:
+            # aborted at its header, so never compared
+            if self.line >= self.frame_lines:
+                self.abort(ABORT_LONG_FRAME)
+                self.drop()
+                return
+            region = self.roi_row <= self.line < self.roi_row + REGION_ROWS
+            self.line += 1
+        self.packet = _Packet(selected_line=line, remaining=word_count + 2, region=region)
+
+    def take_packet(self):
+        packet = self.packet
+        self.packet = None
+        if not packet.selected_line:
+            return
+        payload = bytes(packet.body[:-2])
+        received = packet.body[-2] | (packet.body[-1] << 8)
+        if crc16(payload) != received:
+            self.result.crc_errors = min(CRC_ERROR_LIMIT, self.result.crc_errors + 1)
+            if self.result.measuring and not packet.in_flight:
+                self.abort(ABORT_PAYLOAD_CRC)
+                self.drop()
+        elif packet.region and len(raw10_unpack(payload)) >= self.first_column + REGION_COLUMNS:
+            self.complete += 1
+
+
+def link_counters(items, vc, roi_col=0, roi_row=0, frame_lines=1023, measuring=False):
+    """Counters and abort cause after a sequence of link items."""
+    unit = LinkUnit(vc, roi_col, roi_row, frame_lines)
+    if measuring:
+        unit.start()
+    start_offset = None
+    for item in items:
+        if isinstance(item, Start):
+            start_offset = item.offset
+        elif isinstance(item, str) and item == SYNC_ERROR:
+            unit.sync_error()
+        elif isinstance(item, str) and item == CLEAR:
+            unit.clear()
+        elif isinstance(item, str) and item == SOFT_RESET:
+            unit.soft_reset()
+        else:
+            unit.burst(bytes(item), start_offset)
+            start_offset = None
+    return unit.result
+
+
 # Accumulator
 
 def accumulate(region_frames):
diff --git a/tb/munnar_tb.sv b/tb/munnar_tb.sv
index 33580bf..102f23b 100644
--- a/tb/munnar_tb.sv
+++ b/tb/munnar_tb.sv
@@ -20,6 +20,15 @@ module munnar_tb;
   localparam int SAMPLE = 20;
   localparam int CHAIN_BITS = 2 * RING_BITS;
 
+  // Dating of counts, in rising clk_ref edges. We read the clearing edge as the third edge
+  // after the first one that follows the rise of spi_cs_n, so that a copy lands two cycles after
+  // the synchronized spi_cs_n rises.
+  localparam int CLEAR_EDGE = 3;
+  localparam int CRC_COUNT_EDGE = 3;
+  localparam int HEADER_MARK = 3001;
+  localparam int CRC_MARK = 3002;
+  localparam int TIMED_LEAD = 1400;
+
   // Pins
 
   logic clk_ref;
@@ -283,6 +292,7 @@ module munnar_tb;
   logic expected_swap;
   int expected_ecc;
   int expected_ignored;
+  int expected_crc;
 
   typedef struct packed {
     logic        sel;
@@ -496,7 +506,7 @@ module munnar_tb;
     endfunction
 
     function automatic void check_snapshot(input ring_status_t snapshot);
-      if (snapshot.reserved_255 != 0 || snapshot.reserved_231 != 0 || snapshot.reserved_223 != 0)
+      if (snapshot.reserved_231 != 0 || snapshot.reserved_223 != 0)
         fail("reserved status bits are set");
       expect_equal("status vc", snapshot.vc, expected_vc);
       expect_equal("status lane_swap", snapshot.lane_swap, expected_swap);
@@ -535,6 +545,7 @@ module munnar_tb;
         if (sent.cmd_clear || sent.soft_reset) begin
           expected_ecc = 0;
           expected_ignored = 0;
+          expected_crc = 0;
         end
         check_phy_later(sent);
       end
@@ -685,6 +696,7 @@ module munnar_tb;
       expected_swap = strap[2];
       expected_ecc = 0;
       expected_ignored = 0;
+      expected_crc = 0;
       projector_pattern = 0;
       foreach (cal_known[i]) cal_known[i] = 0;
     endtask
@@ -1184,6 +1196,10 @@ module munnar_tb;
       return (count > 255) ? 8'd255 : count[7:0];
     endfunction
 
+    function automatic logic [4:0] crc_saturated(input int count);
+      return (count > 31) ? 5'd31 : count[4:0];
+    endfunction
+
     task automatic check_result(input int slot, output bit buffer);
       ring_status_t snapshot;
       status(snapshot);
@@ -1195,6 +1211,7 @@ module munnar_tb;
       expect_equal("pass_active", snapshot.pass_active, 0);
       expect_equal("ecc_corrected", snapshot.ecc_corrected, saturated(expected_ecc));
       expect_equal("ignored_packets", snapshot.ignored_packets, saturated(expected_ignored));
+      expect_equal("crc_errors", snapshot.crc_errors, crc_saturated(expected_crc));
       expect_equal("stat_ready pin", stat_ready, 1);
       check_means(slot, snapshot);
       check_rows(slot, buffer, 32);
@@ -1265,9 +1282,11 @@ module munnar_tb;
       expect_equal("status error", snapshot.error, 1);
       expect_equal("measuring after an abort", snapshot.measuring, 0);
       expect_equal("ready after an aborted start", snapshot.ready, 0);
+      expect_equal({"crc_errors after ", cause.name()}, snapshot.crc_errors, crc_saturated(expected_crc));
 
       command(0, 1, snapshot);
       status(snapshot);
+      expect_equal("crc_errors after clear", snapshot.crc_errors, 0);
       expect_equal("abort_cause after clear", snapshot.abort_cause, 0);
       expect_equal("error after clear", snapshot.error, 0);
       expect_equal("stat_error after clear", stat_error, 0);
@@ -1656,6 +1675,7 @@ module munnar_tb;
       start_measurement(snapshot);
       steps_before = step_count;
       send_frame(plans[0]);
+      expected_crc++;
       expect_abort(CAUSE_PAYLOAD_CRC, steps_before);
 
       // CRC error before the frame start
@@ -1667,6 +1687,7 @@ module munnar_tb;
         push_long(case_vc, 6'h2b, payload, 0, 0, 1, 0, 0);
         drain();
       end
+      expected_crc++;
       expect_abort(CAUSE_PAYLOAD_CRC, steps_before);
     endtask
 
@@ -2307,6 +2328,306 @@ module munnar_tb;
       end
     endtask
 
+    // CRC error counter
+
+    // A line of random pixels. Bad CRC, corrected or uncorrectable header on request.
+    function automatic void add_line(ref stream_byte_t burst[$], input logic [1:0] vc, input logic [5:0] data_type,
+                                     input int groups, input bit bad_crc, input bit fix, input bit bad_ecc);
+      logic [9:0] pixels[$];
+      logic [7:0] payload[$];
+      for (int i = 0; i < 4 * groups; i++)
+        pixels.push_back(10'(random_below(1024)));
+      raw10_pack(pixels, payload);
+      long_burst(burst, vc, data_type, payload, fix, bad_ecc, bad_crc, 0, 0);
+    endfunction
+
+    function automatic void push_lines(input int count, input logic [1:0] vc, input logic [5:0] data_type,
+                                       input int groups, input bit bad_crc);
+      for (int i = 0; i < count; i++) begin
+        stream_byte_t burst[$];
+        add_line(burst, vc, data_type, groups, bad_crc, 0, 0);
+        push_burst(burst, 0, 0);
+        push_idle(lp_gap());
+      end
+    endfunction
+
+    // Cycle in which the PHY model puts out the slot with this mark, called on a falling edge.
+    // The core captures the slot on the next rising edge.
+    function automatic longint unsigned slot_cycle(input int mark);
+      foreach (lane_queue[i])
+        if (lane_queue[i].mark == 16'(mark))
+          return cycle + i + 1;
+      fail($sformatf("bench error: mark %0d is not queued", mark));
+      return 0;
+    endfunction
+
+    // A bad line of the selected channel behind an idle lead, and the edge of its count
+    task automatic queue_counted_line(input int groups, output longint unsigned count_edge);
+      stream_byte_t burst[$];
+      @(negedge clk_ref);
+      push_idle(TIMED_LEAD);
+      add_line(burst, case_vc, 6'h2b, groups, 1, 0, 0);
+      burst[burst.size() - 1].mark = 16'(CRC_MARK);
+      push_burst(burst, 0, 0);
+      push_idle(LP_GAP);
+      mark_cycle[CRC_MARK] = 0;
+      count_edge = slot_cycle(CRC_MARK) + 1 + CRC_COUNT_EDGE;
+    endtask
+
+    // spi_cs_n rises on the falling edge of release_cycle, so the first rising edge after the
+    // rise is that of release_cycle + 1. It changes together with that edge and not between two
+    // edges, because in Verilator on the flattened netlist of the mutant runs a change with no
+    // clock event beside it reached the synchronizer one edge late.
+    task automatic timed_transfer(input ring_config_t sent, input longint unsigned release_cycle);
+      ring_status_t snapshot;
+      while (cycle + TIMED_LEAD - 100 < release_cycle)
+        @(negedge clk_ref);
+      transfer_shift(sent, snapshot);
+      if (cycle >= release_cycle)
+        fail("bench error: the timed transfer ended after its release cycle");
+      while (cycle < release_cycle)
+        @(negedge clk_ref);
+      transfer_release(sent);
+    endtask
+
+    task automatic check_counters(input string when);
+      ring_status_t snapshot;
+      drain();
+      cycles(8);
+      status(snapshot);
+      expect_equal({"crc_errors ", when}, snapshot.crc_errors, crc_saturated(expected_crc));
+      expect_equal({"ignored_packets ", when}, snapshot.ignored_packets, saturated(expected_ignored));
+      expect_equal({"ecc_corrected ", when}, snapshot.ecc_corrected, saturated(expected_ecc));
+    endtask
+
+    // Two counted lines, then a clearing transfer and a third line whose count reaches the
+    // counter offset edges after the clearing edge
+    task automatic clear_probe(input bit soft_reset, input int offset, input int expected);
+      ring_config_t sent;
+      ring_status_t snapshot;
+      longint unsigned count_edge;
+      string what;
+      what = $sformatf("%0s with a count %0d edges after its clearing edge", soft_reset ? "soft reset" : "cmd_clear", offset);
+      push_lines(2, case_vc, 6'h2b, 2, 1);
+      queue_counted_line(4, count_edge);
+      sent = without_commands(shadow);
+      sent.cmd_clear = !soft_reset;
+      sent.soft_reset = soft_reset;
+      timed_transfer(sent, longint'(count_edge) - 1 - CLEAR_EDGE - offset);
+      drain();
+      if (mark_cycle[CRC_MARK] + 1 + CRC_COUNT_EDGE != count_edge)
+        fail("bench error: the timed line left the PHY in another cycle than planned");
+      cycles(8);
+
+      // soft_reset is released in the reading transfer
+      status(snapshot);
+      expect_equal({"crc_errors after a ", what}, snapshot.crc_errors, expected);
+      command(0, 1, snapshot);
+    endtask
+
+    // Counts that land after the synchronized spi_cs_n has fallen and before the first sck edge
+    // of a transfer belong to the next snapshot.
+    task automatic snapshot_probe();
+      ring_status_t snapshot;
+      longint unsigned count_edge;
+      for (int edge_after = 2; edge_after < 4; edge_after++) begin
+        queue_counted_line(2, count_edge);
+        while (cycle + 1 + edge_after < count_edge)
+          @(negedge clk_ref);
+        status(snapshot);
+        if (snapshot_cycle + 1 + edge_after != count_edge)
+          fail("bench error: spi_cs_n fell in another cycle than planned");
+        expect_equal($sformatf("crc_errors of a transfer with a count %0d edges after spi_cs_n fell", edge_after),
+                     snapshot.crc_errors, crc_saturated(expected_crc));
+        expected_crc++;
+        status(snapshot);
+        expect_equal("crc_errors in the next transfer", snapshot.crc_errors, crc_saturated(expected_crc));
+      end
+
+      queue_counted_line(2, count_edge);
+      while (cycle < count_edge + 10)
+        @(negedge clk_ref);
+      expected_crc++;
+      status(snapshot);
+      expect_equal("crc_errors of a count ten edges before spi_cs_n fell", snapshot.crc_errors,
+                   crc_saturated(expected_crc));
+    endtask
+
+    // A start accepted in the middle of a bad line. The line still counts and does not abort the
+    // new measurement, and the next bad line does.
+    task automatic start_in_line();
+      stream_byte_t burst[$];
+      ring_config_t sent;
+      ring_status_t snapshot;
+      longint unsigned header_slot;
+      longint unsigned crc_slot;
+      int steps_before;
+      @(negedge clk_ref);
+      push_idle(TIMED_LEAD);
+      add_line(burst, case_vc, 6'h2b, 200, 1, 0, 0);
+      burst[3].mark = 16'(HEADER_MARK);
+      burst[burst.size() - 1].mark = 16'(CRC_MARK);
+      push_burst(burst, 0, 0);
+      push_idle(LP_GAP);
+      header_slot = slot_cycle(HEADER_MARK);
+      crc_slot = slot_cycle(CRC_MARK);
+      sent = without_commands(shadow);
+      sent.cmd_start = 1;
+      trig_base = trig_count;
+      step_base = step_count;
+      ready_base = ready_rises;
+      timed_transfer(sent, (header_slot + crc_slot) / 2);
+      wait_trigger(trig_base + 1, 4 * COPY_CYCLES, "a start inside a line");
+      drain();
+      cycles(8);
+      expected_crc++;
+      status(snapshot);
+      expect_equal("crc_errors of a bad line in flight at a start", snapshot.crc_errors, crc_saturated(expected_crc));
+      expect_equal("measuring after a bad line in flight at the start", snapshot.measuring, 1);
+      expect_equal("error after a bad line in flight at the start", snapshot.error, 0);
+
+      steps_before = step_count;
+      push_lines(1, case_vc, 6'h2b, 8, 1);
+      drain();
+      expected_crc++;
+      expect_abort(CAUSE_PAYLOAD_CRC, steps_before);
+    endtask
+
+    task automatic run_crc_count();
+      ring_status_t snapshot;
+      stream_byte_t burst[$];
+      frame_plan_t bad;
+      int steps_before;
+
+      load_case("workload");
+      bring_up({2'b00, case_vc});
+      configure_region();
+      cycles(COPY_CYCLES + LP_GAP);
+
+      // Between measurements, once per line
+      push_lines(1, case_vc, 6'h2b, 32, 1);
+      expected_crc = 1;
+      check_counters("after one bad line");
+      push_lines(2, case_vc, 6'h2b, 32, 0);
+      push_lines(2, case_vc, 6'h2b, 3, 1);
+      expected_crc += 2;
+      check_counters("after two good and two bad lines");
+
+      // Other channels and data types
+      push_lines(1, case_vc + 2'd1, 6'h2b, 8, 1);
+      push_lines(1, case_vc + 2'd3, 6'h2b, 8, 1);
+      push_lines(1, case_vc, 6'h2a, 8, 1);
+      push_lines(1, case_vc, 6'h12, 8, 1);
+      expected_ignored += 4;
+      check_counters("after bad packets of other channels and types");
+
+      // A corrected header is good. An uncorrectable one drops the rest of its burst.
+      burst.delete();
+      add_line(burst, case_vc, 6'h2b, 6, 1, 1, 0);
+      push_burst(burst, 0, 0);
+      push_idle(lp_gap());
+      expected_crc++;
+      burst.delete();
+      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 1);
+      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
+      push_burst(burst, 0, 0);
+      push_idle(lp_gap());
+      push_lines(1, case_vc, 6'h2b, 6, 1);
+      expected_crc++;
+      check_counters("after corrected and uncorrectable headers");
+
+      // Sync error inside a bad line
+      burst.delete();
+      add_line(burst, case_vc, 6'h2b, 16, 1, 0, 0);
+      push_burst(burst[0:39], 0, 0);
+      push_sync_error(2'b10);
+      push_burst(burst[40:burst.size() - 1], 0, 0);
+      push_idle(lp_gap());
+      check_counters("after a sync error inside a bad line");
+
+      command(0, 1, snapshot);
+      check_counters("after cmd_clear");
+
+      // Two bad lines in one burst
+      burst.delete();
+      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
+      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
+      push_burst(burst, 0, 0);
+      push_idle(lp_gap());
+      expected_crc += 2;
+      check_counters("after a burst of two bad lines between measurements");
+
+      // Saturation
+      command(0, 1, snapshot);
+      push_lines(30, case_vc, 6'h2b, 1, 1);
+      expected_crc = 30;
+      check_counters("after 30 bad lines");
+      push_lines(1, case_vc, 6'h2b, 1, 1);
+      expected_crc++;
+      check_counters("after 31 bad lines");
+      push_lines(3, case_vc, 6'h2b, 1, 1);
+      expected_crc += 3;
+      check_counters("after 34 bad lines");
+
+      // Soft reset from the full count, then rst_n from a count of 5
+      shadow.soft_reset = 1;
+      status(snapshot);
+      expect_equal("crc_errors in a transfer with soft_reset", snapshot.crc_errors, 31);
+      shadow.soft_reset = 0;
+      check_counters("in the first transfer after a soft reset");
+      cycles(COPY_CYCLES + LP_GAP);
+      push_lines(5, case_vc, 6'h2b, 2, 1);
+      expected_crc = 5;
+      check_counters("after five bad lines");
+      chip_reset(RESET_MIN_NS);
+      check_after_reset();
+      status(snapshot);
+      expect_reset_status(snapshot, "after rst_n with five CRC errors");
+
+      // Inside a measurement, before its frame start
+      start_measurement(snapshot);
+      steps_before = step_count;
+      push_lines(1, case_vc, 6'h2b, 8, 1);
+      drain();
+      expected_crc = 1;
+      expect_abort(CAUSE_PAYLOAD_CRC, steps_before);
+
+      // The first mismatch of a burst aborts, and the abort drops the second line.
+      start_measurement(snapshot);
+      steps_before = step_count;
+      burst.delete();
+      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
+      add_line(burst, case_vc, 6'h2b, 6, 1, 0, 0);
+      push_burst(burst, 0, 0);
+      push_idle(lp_gap());
+      drain();
+      expected_crc = 1;
+      expect_abort(CAUSE_PAYLOAD_CRC, steps_before);
+
+      start_in_line();
+
+      // The last line that a frame may carry counts, the one beyond is aborted at its header.
+      bad = plain_frame(0);
+      bad.lines = frame_lines + 1;
+      bad.bad_crc_line = frame_lines - 1;
+      expected_crc = 1;
+      abort_in_frame(0, bad, 0, CAUSE_PAYLOAD_CRC);
+      bad.bad_crc_line = frame_lines;
+      abort_in_frame(0, bad, 0, CAUSE_LONG_FRAME);
+    endtask
+
+    task automatic run_crc_timing();
+      load_case("workload");
+      bring_up({2'b00, case_vc});
+      configure_region();
+      cycles(COPY_CYCLES + LP_GAP);
+      for (int offset = -1; offset <= 2; offset++)
+        clear_probe(0, offset, (offset > 0) ? 1 : 0);
+      for (int offset = -1; offset <= 2; offset++)
+        clear_probe(1, offset, (offset == 1) ? 1 : 0);
+      snapshot_probe();
+    endtask
+
   endclass
 
   bench_procedures host;
@@ -2375,6 +2696,7 @@ module munnar_tb;
     expected_swap = 0;
     expected_ecc = 0;
     expected_ignored = 0;
+    expected_crc = 0;
     worst_step_latency = 0;
     result_latency = -1;
     result_buffer = 0;
@@ -2406,6 +2728,8 @@ module munnar_tb;
       "straps":       host.run_straps();
       "ring":         host.run_ring();
       "region":       host.run_region();
+      "crc_count":    host.run_crc_count();
+      "crc_timing":   host.run_crc_timing();
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
diff --git a/tb/ring_pkg.sv b/tb/ring_pkg.sv
index 2217783..d53d611 100644
--- a/tb/ring_pkg.sv
+++ b/tb/ring_pkg.sv
@@ -39,7 +39,7 @@ package ring_pkg;
   typedef struct packed {
     logic [15:0] mean_flush;
     logic [15:0] mean_gap;
-    logic [4:0]  reserved_255;
+    logic [4:0]  crc_errors;
     logic        lane_swap;
     logic [1:0]  vc;
     logic [7:0]  ignored_packets;
diff --git a/tests/cases/eco1_mutants.txt b/tests/cases/eco1_mutants.txt
new file mode 100644
index 0000000..4409074
--- /dev/null
+++ b/tests/cases/eco1_mutants.txt
@@ -0,0 +1,117 @@
+# Mutants of the link CRC error counter on the lines that ECO 1 adds, read by tools/eco_mutants.py.
+# Each line: name, the runs that must catch it or "equivalent", and the change. A change is
+# "replace FILE N OLD NEW" (the Nth match of OLD among the ECO's lines of FILE), "stuck FILE
+# REGISTER BIT VALUE" (every read of that bit) or "noreset FILE REGISTER".
+
+# csi_rx: line record
+# Every compare of a line comes after the line's own header has set the record, and rst_n and
+# soft_reset leave the unit dropping until a burst end, so the record's reset value, its soft
+# clear and the soft clear's condition held low change no output.
+crc_line.bit0.stuck0           crc_count   stuck   rtl/csi_rx.sv crc_line 0 0
+crc_line.bit0.stuck1           crc_count   stuck   rtl/csi_rx.sv crc_line 0 1
+crc_line.noreset               equivalent  noreset rtl/csi_rx.sv crc_line
+crc_line.reset_value           equivalent  replace rtl/csi_rx.sv 1 "crc_line <= 1'b0;" "crc_line <= 1'b1;"
+crc_line.soft_value            equivalent  replace rtl/csi_rx.sv 2 "crc_line <= 1'b0;" "crc_line <= 1'b1;"
+crc_line.soft.inverted         crc_count   replace rtl/csi_rx.sv 1 "if (soft_rst)" "if (!soft_rst)"
+crc_line.soft.stuck0           equivalent  replace rtl/csi_rx.sv 1 "if (soft_rst)" "if (1'b0)"
+crc_line.soft.stuck1           crc_count   replace rtl/csi_rx.sv 1 "if (soft_rst)" "if (1'b1)"
+crc_line.header.inverted       crc_count   replace rtl/csi_rx.sv 1 "if (good_header)" "if (!good_header)"
+crc_line.header.stuck0         crc_count   replace rtl/csi_rx.sv 1 "if (good_header)" "if (1'b0)"
+crc_line.header.stuck1         crc_count   replace rtl/csi_rx.sv 1 "if (good_header)" "if (1'b1)"
+crc_line.value.inverted        crc_count   replace rtl/csi_rx.sv 1 "crc_line <= is_line;" "crc_line <= !is_line;"
+crc_line.value.stuck0          crc_count   replace rtl/csi_rx.sv 1 "crc_line <= is_line;" "crc_line <= 1'b0;"
+crc_line.value.stuck1          crc_count   replace rtl/csi_rx.sv 1 "crc_line <= is_line;" "crc_line <= 1'b1;"
+
+# csi_rx: mismatch pulse
+pulse.inverted                 crc_count   replace rtl/csi_rx.sv 1 "= crc_check && crc_line && !crc_match;" "= !(crc_check && crc_line && !crc_match);"
+pulse.stuck0                   crc_count   replace rtl/csi_rx.sv 1 "= crc_check && crc_line && !crc_match;" "= 1'b0;"
+pulse.stuck1                   crc_count   replace rtl/csi_rx.sv 1 "= crc_check && crc_line && !crc_match;" "= 1'b1;"
+pulse.checked_line.inverted    crc_count   replace rtl/csi_rx.sv 1 "crc_check && crc_line &&" "!(crc_check && crc_line) &&"
+pulse.checked_line.stuck1      crc_count   replace rtl/csi_rx.sv 1 "crc_check && crc_line &&" "1'b1 &&"
+pulse.check.inverted           crc_count   replace rtl/csi_rx.sv 1 "= crc_check &&" "= !crc_check &&"
+pulse.check.stuck1             crc_count   replace rtl/csi_rx.sv 1 "= crc_check &&" "= 1'b1 &&"
+pulse.line.inverted            crc_count   replace rtl/csi_rx.sv 1 "&& crc_line &&" "&& !crc_line &&"
+pulse.mismatch.inverted        crc_count   replace rtl/csi_rx.sv 1 "&& !crc_match;" "&& crc_match;"
+pulse.mismatch.stuck1          crc_count   replace rtl/csi_rx.sv 1 "&& !crc_match;" "&& 1'b1;"
+
+# reg_bank: counter register
+crc_errors.bit0.stuck0         crc_count   stuck   rtl/reg_bank.sv crc_errors 0 0
+crc_errors.bit0.stuck1         crc_count   stuck   rtl/reg_bank.sv crc_errors 0 1
+crc_errors.bit1.stuck0         crc_count   stuck   rtl/reg_bank.sv crc_errors 1 0
+crc_errors.bit1.stuck1         crc_count   stuck   rtl/reg_bank.sv crc_errors 1 1
+crc_errors.bit2.stuck0         crc_count   stuck   rtl/reg_bank.sv crc_errors 2 0
+crc_errors.bit2.stuck1         crc_count   stuck   rtl/reg_bank.sv crc_errors 2 1
+crc_errors.bit3.stuck0         crc_count   stuck   rtl/reg_bank.sv crc_errors 3 0
+crc_errors.bit3.stuck1         crc_count   stuck   rtl/reg_bank.sv crc_errors 3 1
+crc_errors.bit4.stuck0         crc_count   stuck   rtl/reg_bank.sv crc_errors 4 0
+crc_errors.bit4.stuck1         crc_count   stuck   rtl/reg_bank.sv crc_errors 4 1
+crc_errors.noreset             crc_count   noreset rtl/reg_bank.sv crc_errors
+
+# reg_bank: reset and clear values
+crc_errors.reset_value.bit0    crc_count   replace rtl/reg_bank.sv 1 "crc_errors      <= '0;" "crc_errors      <= 5'd1;"
+crc_errors.reset_value.bit1    crc_count   replace rtl/reg_bank.sv 1 "crc_errors      <= '0;" "crc_errors      <= 5'd2;"
+crc_errors.reset_value.bit2    crc_count   replace rtl/reg_bank.sv 1 "crc_errors      <= '0;" "crc_errors      <= 5'd4;"
+crc_errors.reset_value.bit3    crc_count   replace rtl/reg_bank.sv 1 "crc_errors      <= '0;" "crc_errors      <= 5'd8;"
+crc_errors.reset_value.bit4    crc_count   replace rtl/reg_bank.sv 1 "crc_errors      <= '0;" "crc_errors      <= 5'd16;"
+crc_errors.clear_value.bit0    crc_count   replace rtl/reg_bank.sv 2 "crc_errors      <= '0;" "crc_errors      <= 5'd1;"
+crc_errors.clear_value.bit1    crc_count   replace rtl/reg_bank.sv 2 "crc_errors      <= '0;" "crc_errors      <= 5'd2;"
+crc_errors.clear_value.bit2    crc_count   replace rtl/reg_bank.sv 2 "crc_errors      <= '0;" "crc_errors      <= 5'd4;"
+crc_errors.clear_value.bit3    crc_count   replace rtl/reg_bank.sv 2 "crc_errors      <= '0;" "crc_errors      <= 5'd8;"
+crc_errors.clear_value.bit4    crc_count   replace rtl/reg_bank.sv 2 "crc_errors      <= '0;" "crc_errors      <= 5'd16;"
+crc_errors.clear_lost          crc_count   replace rtl/reg_bank.sv 2 "crc_errors      <= '0;" "crc_errors      <= crc_errors;"
+
+# reg_bank: count condition
+count.inverted                 crc_count   replace rtl/reg_bank.sv 1 "if (crc_error_pulse && crc_errors != 5'd31)" "if (!(crc_error_pulse && crc_errors != 5'd31))"
+count.stuck0                   crc_count   replace rtl/reg_bank.sv 1 "if (crc_error_pulse && crc_errors != 5'd31)" "if (1'b0)"
+count.stuck1                   crc_count   replace rtl/reg_bank.sv 1 "if (crc_error_pulse && crc_errors != 5'd31)" "if (1'b1)"
+count.pulse.inverted           crc_count   replace rtl/reg_bank.sv 1 "(crc_error_pulse &&" "(!crc_error_pulse &&"
+count.pulse.stuck1             crc_count   replace rtl/reg_bank.sv 1 "(crc_error_pulse &&" "(1'b1 &&"
+count.below_limit.inverted     crc_count   replace rtl/reg_bank.sv 1 "crc_errors != 5'd31" "crc_errors == 5'd31"
+count.below_limit.stuck1       crc_count   replace rtl/reg_bank.sv 1 "crc_errors != 5'd31" "1'b1"
+count.limit.bit0               crc_count   replace rtl/reg_bank.sv 1 "!= 5'd31" "!= 5'd30"
+count.limit.bit1               crc_count   replace rtl/reg_bank.sv 1 "!= 5'd31" "!= 5'd29"
+count.limit.bit2               crc_count   replace rtl/reg_bank.sv 1 "!= 5'd31" "!= 5'd27"
+count.limit.bit3               crc_count   replace rtl/reg_bank.sv 1 "!= 5'd31" "!= 5'd23"
+count.limit.bit4               crc_count   replace rtl/reg_bank.sv 1 "!= 5'd31" "!= 5'd15"
+
+# reg_bank: increment
+step.bit0                      crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "crc_errors + 5'd0;"
+step.bit1                      crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "crc_errors + 5'd3;"
+step.bit2                      crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "crc_errors + 5'd5;"
+step.bit3                      crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "crc_errors + 5'd9;"
+step.bit4                      crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "crc_errors + 5'd17;"
+sum.bit0.inverted              crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) ^ 5'b00001;"
+sum.bit1.inverted              crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) ^ 5'b00010;"
+sum.bit2.inverted              crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) ^ 5'b00100;"
+sum.bit3.inverted              crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) ^ 5'b01000;"
+sum.bit4.inverted              crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) ^ 5'b10000;"
+sum.bit0.stuck0                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) & 5'b11110;"
+sum.bit1.stuck0                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) & 5'b11101;"
+sum.bit2.stuck0                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) & 5'b11011;"
+sum.bit3.stuck0                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) & 5'b10111;"
+sum.bit4.stuck0                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) & 5'b01111;"
+sum.bit0.stuck1                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) | 5'b00001;"
+sum.bit1.stuck1                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) | 5'b00010;"
+sum.bit2.stuck1                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) | 5'b00100;"
+sum.bit3.stuck1                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) | 5'b01000;"
+sum.bit4.stuck1                crc_count   replace rtl/reg_bank.sv 1 "crc_errors + 5'd1;" "(crc_errors + 5'd1) | 5'b10000;"
+
+# reg_bank: snapshot copy
+# After rst_n the copy is loaded from the counter on the edge that arms the ring, so its reset
+# value never reaches a transfer.
+held_crc_errors.bit0.stuck0    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 0 0
+held_crc_errors.bit0.stuck1    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 0 1
+held_crc_errors.bit1.stuck0    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 1 0
+held_crc_errors.bit1.stuck1    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 1 1
+held_crc_errors.bit2.stuck0    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 2 0
+held_crc_errors.bit2.stuck1    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 2 1
+held_crc_errors.bit3.stuck0    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 3 0
+held_crc_errors.bit3.stuck1    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 3 1
+held_crc_errors.bit4.stuck0    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 4 0
+held_crc_errors.bit4.stuck1    crc_count   stuck   rtl/reg_bank.sv held_crc_errors 4 1
+held_crc_errors.noreset        equivalent  noreset rtl/reg_bank.sv held_crc_errors
+held_crc_errors.reset.bit0     equivalent  replace rtl/reg_bank.sv 1 "held_crc_errors <= '0;" "held_crc_errors <= 5'd1;"
+held_crc_errors.reset.bit1     equivalent  replace rtl/reg_bank.sv 1 "held_crc_errors <= '0;" "held_crc_errors <= 5'd2;"
+held_crc_errors.reset.bit2     equivalent  replace rtl/reg_bank.sv 1 "held_crc_errors <= '0;" "held_crc_errors <= 5'd4;"
+held_crc_errors.reset.bit3     equivalent  replace rtl/reg_bank.sv 1 "held_crc_errors <= '0;" "held_crc_errors <= 5'd8;"
+held_crc_errors.reset.bit4     equivalent  replace rtl/reg_bank.sv 1 "held_crc_errors <= '0;" "held_crc_errors <= 5'd16;"
diff --git a/tests/test_model.py b/tests/test_model.py
index 5cdc425..474448c 100644
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -230,6 +230,119 @@ def test_abort_long_frame():
     assert aborted(bursts, frame_lines=33).abort_cause == model.ABORT_LONG_FRAME
 
 
+# Link counters
+
+def raw10_line(vc=0, groups=4, bad_crc=False, seed=0, data_type=model.DT_RAW10):
+    generator = random.Random(seed)
+    packet = bytearray(model.long_packet(vc, data_type, model.raw10_pack(
+        [generator.randrange(1024) for _ in range(4 * groups)])))
+    if bad_crc:
+        packet[-1] ^= 0x10
+    return bytes(packet)
+
+
+def counts(items, measuring=False, frame_lines=1023, vc=0):
+    return model.link_counters(items, vc=vc, frame_lines=frame_lines, measuring=measuring)
+
+
+def test_crc_error_counts_once_per_line_outside_a_measurement():
+    result = counts([raw10_line(bad_crc=True), raw10_line(), raw10_line(bad_crc=True, seed=1)])
+    assert (result.crc_errors, result.abort_cause) == (2, model.ABORT_NONE)
+
+
+def test_crc_error_inside_a_measurement_aborts_and_counts():
+    result = counts([raw10_line(bad_crc=True), raw10_line(bad_crc=True, seed=1)], measuring=True)
+    assert (result.crc_errors, result.abort_cause, result.measuring) == (2, model.ABORT_PAYLOAD_CRC, False)
+
+
+def test_two_bad_lines_in_one_burst():
+    burst = raw10_line(bad_crc=True) + raw10_line(bad_crc=True, seed=1)
+    assert counts([burst]).crc_errors == 2
+    inside = counts([burst], measuring=True)
+    assert (inside.crc_errors, inside.abort_cause) == (1, model.ABORT_PAYLOAD_CRC)
+
+
+def test_crc_errors_saturate_at_31():
+    lines = [raw10_line(groups=1, bad_crc=True, seed=seed) for seed in range(40)]
+    assert counts(lines[:30]).crc_errors == 30
+    assert counts(lines[:31]).crc_errors == 31
+    assert counts(lines).crc_errors == 31
+    assert counts(lines + [model.CLEAR] + lines[:3]).crc_errors == 3
+
+
+def test_other_channels_and_types_are_not_compared():
+    items = [raw10_line(vc=1, bad_crc=True), raw10_line(vc=3, bad_crc=True),
+             raw10_line(bad_crc=True, data_type=0x2A), raw10_line(bad_crc=True, data_type=0x12)]
+    result = counts(items, vc=0)
+    assert (result.crc_errors, result.ignored_packets) == (0, 4)
+    assert counts(items, vc=1).crc_errors == 1
+
+
+def test_corrected_header_is_compared():
+    line = flip(raw10_line(bad_crc=True)[:4], 11) + raw10_line(bad_crc=True)[4:]
+    result = counts([line])
+    assert (result.crc_errors, result.ecc_corrected) == (1, 1)
+
+
+def test_uncorrectable_header_drops_the_rest_of_the_burst():
+    broken = flip(flip(raw10_line(bad_crc=True), 2), 20)
+    result = counts([broken + raw10_line(bad_crc=True, seed=1), raw10_line(bad_crc=True, seed=2)])
+    assert (result.crc_errors, result.abort_cause) == (1, model.ABORT_NONE)
+    assert counts([broken + raw10_line(bad_crc=True, seed=1)], measuring=True).abort_cause == \
+        model.ABORT_HEADER_ECC
+
+
+def test_sync_error_drops_the_line_in_flight():
+    line = raw10_line(groups=8, bad_crc=True)
+    result = counts([line[:20], model.SYNC_ERROR, raw10_line(bad_crc=True, seed=1)])
+    assert (result.crc_errors, result.abort_cause) == (1, model.ABORT_NONE)
+
+
+def test_line_beyond_frame_lines_is_not_compared():
+    frame = [model.short_packet(0, model.DT_FRAME_START, 1), raw10_line(), raw10_line(seed=1),
+             raw10_line(bad_crc=True, seed=2)]
+    inside = counts(frame, measuring=True, frame_lines=2)
+    assert (inside.crc_errors, inside.abort_cause) == (0, model.ABORT_LONG_FRAME)
+    assert counts(frame, measuring=True, frame_lines=3).crc_errors == 1
+    assert counts(frame, frame_lines=2).crc_errors == 1
+
+
+def test_start_in_the_middle_of_a_bad_line():
+    line = raw10_line(groups=20, bad_crc=True)
+    in_flight = counts([model.Start(50), line])
+    assert (in_flight.crc_errors, in_flight.abort_cause, in_flight.measuring) == (1, model.ABORT_NONE, True)
+    later = counts([model.Start(50), line, raw10_line(bad_crc=True, seed=1)])
+    assert (later.crc_errors, later.abort_cause) == (2, model.ABORT_PAYLOAD_CRC)
+    # a start before the header is complete takes the line into the measurement
+    early = counts([model.Start(3), line])
+    assert (early.crc_errors, early.abort_cause) == (1, model.ABORT_PAYLOAD_CRC)
+
+
+def test_soft_reset_clears_and_drops():
+    line = raw10_line(groups=8, bad_crc=True)
+    result = counts([line, line[:30], model.SOFT_RESET, line[30:], raw10_line(bad_crc=True, seed=1)])
+    assert (result.crc_errors, result.abort_cause) == (1, model.ABORT_NONE)
+
+
+def test_link_counters_follow_the_measurement():
+    frames = small_frames(12, seed=9)
+    bursts = model.build_measurement_bytes(frames)
+    bursts[3] = flip(bursts[3][:4], 13) + bursts[3][4:]
+    bursts.insert(5, model.long_packet(2, model.DT_RAW10, bytes(20)))
+    clean = counts(bursts, measuring=True, frame_lines=34)
+    parsed = model.parse_stream(bursts, vc=0, roi_col=0, roi_row=1, frame_lines=34)
+    assert (clean.frames, clean.measuring, clean.abort_cause) == (12, False, model.ABORT_NONE)
+    assert (clean.ecc_corrected, clean.ignored_packets, clean.crc_errors) == \
+        (parsed.ecc_corrected, parsed.ignored_packets, parsed.crc_errors) == (1, 1, 0)
+
+    bursts[40] = flip(bursts[40], 8 * 30 + 1)
+    bad = model.link_counters(bursts, vc=0, roi_row=1, frame_lines=34, measuring=True)
+    parsed = model.parse_stream(bursts, vc=0, roi_col=0, roi_row=1, frame_lines=34)
+    assert bad.abort_cause == parsed.abort_cause == model.ABORT_PAYLOAD_CRC
+    assert bad.crc_errors == parsed.crc_errors == 1
+    assert bad.frames == 1
+
+
 # CORDIC
 
 def test_cordic_angle_table():
