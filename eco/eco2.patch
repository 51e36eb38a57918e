--- a/model/munnar_model.py
+++ b/model/munnar_model.py
@@ -323,8 +323,8 @@
 # Link counters
 #
 # The packet unit between measurements as well as inside one. Items are bursts (byte strings)
-# separated by a burst gap, SYNC_ERROR between two bursts, Start, CLEAR (cmd_clear) and
-# SOFT_RESET (a transfer with soft_reset = 1 and the one that releases it).
+# separated by a burst gap, SYNC_ERROR between two bursts, Start, CLEAR (cmd_clear),
+# SOFT_RESET (a transfer with soft_reset = 1 and the one that releases it) and ClearAt.
 
 CLEAR = "clear"
 SOFT_RESET = "soft_reset"
@@ -336,6 +336,14 @@
     offset: int = 0
 
 
+@dataclass(frozen=True)
+class ClearAt:
+    """CLEAR or SOFT_RESET in the cycle in which the byte at this offset of the next burst is
+    counted. A count that this byte makes is kept, and the counter reads 1."""
+    offset: int
+    kind: str = CLEAR
+
+
 @dataclass
 class LinkResult:
     ecc_corrected: int = 0
@@ -370,6 +378,7 @@
         self.in_frame = False
         self.line = 0
         self.complete = 0
+        self.counted = set()
 
     def start(self):
         if self.result.measuring:
@@ -385,14 +394,14 @@
             self.packet.in_flight = True
             self.packet.region = False
 
-    def clear(self):
-        self.result.ecc_corrected = 0
-        self.result.ignored_packets = 0
-        self.result.crc_errors = 0
+    def clear(self, kept=()):
+        self.result.ecc_corrected = int('ecc_corrected' in kept)
+        self.result.ignored_packets = int('ignored_packets' in kept)
+        self.result.crc_errors = int('crc_errors' in kept)
         self.result.abort_cause = ABORT_NONE
 
-    def soft_reset(self):
-        self.clear()
+    def soft_reset(self, kept=()):
+        self.clear(kept)
         self.result.measuring = False
         self.in_frame = False
         self.drop()
@@ -412,25 +421,38 @@
         self.abort(ABORT_SYNC_ERROR)
         self.drop()
 
-    def burst(self, data, start_offset=None):
+    def burst(self, data, start_offset=None, clear_at=None):
         # every item is preceded by a burst gap, which ends any drop
         self.dropping = False
         for index, byte in enumerate(data):
             if index == start_offset:
                 self.start()
-            if self.dropping:
-                continue
-            if self.packet is None:
-                self.header.append(byte)
-                if len(self.header) == 4:
-                    self.take_header()
-            else:
-                self.packet.body.append(byte)
-                self.packet.remaining -= 1
-                if self.packet.remaining == 0:
-                    self.take_packet()
+            self.counted = set()
+            if not self.dropping:
+                self.take_byte(byte)
+            if clear_at is not None and index == clear_at.offset:
+                self.clear_now(clear_at.kind, self.counted)
         if start_offset is not None and start_offset >= len(data):
             self.start()
+        if clear_at is not None and clear_at.offset >= len(data):
+            self.clear_now(clear_at.kind)
+
+    def take_byte(self, byte):
+        if self.packet is None:
+            self.header.append(byte)
+            if len(self.header) == 4:
+                self.take_header()
+        else:
+            self.packet.body.append(byte)
+            self.packet.remaining -= 1
+            if self.packet.remaining == 0:
+                self.take_packet()
+
+    def clear_now(self, kind, kept=()):
+        if kind == SOFT_RESET:
+            self.soft_reset(kept)
+        else:
+            self.clear(kept)
 
     def take_header(self):
         status, data = check_header(self.header)
@@ -441,6 +463,7 @@
             return
         if status == HEADER_CORRECTED:
             self.result.ecc_corrected = min(EVENT_COUNT_LIMIT, self.result.ecc_corrected + 1)
+            self.counted.add('ecc_corrected')
         packet_vc = (data >> 6) & 3
         data_type = data & 0x3F
         word_count = data >> 8
@@ -451,6 +474,7 @@
         if not selected or data_type not in (DT_FRAME_START, DT_FRAME_END, DT_LINE_START,
                                              DT_LINE_END, DT_RAW10):
             self.result.ignored_packets = min(EVENT_COUNT_LIMIT, self.result.ignored_packets + 1)
+            self.counted.add('ignored_packets')
         elif data_type == DT_FRAME_START and measuring:
             if self.in_frame:
                 self.abort(ABORT_FRAME_START)
@@ -492,6 +516,7 @@
         received = packet.body[-2] | (packet.body[-1] << 8)
         if crc16(payload) != received:
             self.result.crc_errors = min(CRC_ERROR_LIMIT, self.result.crc_errors + 1)
+            self.counted.add('crc_errors')
             if self.result.measuring and not packet.in_flight:
                 self.abort(ABORT_PAYLOAD_CRC)
                 self.drop()
@@ -505,9 +530,12 @@
     if measuring:
         unit.start()
     start_offset = None
+    clear_at = None
     for item in items:
         if isinstance(item, Start):
             start_offset = item.offset
+        elif isinstance(item, ClearAt):
+            clear_at = item
         elif isinstance(item, str) and item == SYNC_ERROR:
             unit.sync_error()
         elif isinstance(item, str) and item == CLEAR:
@@ -515,8 +543,9 @@
         elif isinstance(item, str) and item == SOFT_RESET:
             unit.soft_reset()
         else:
-            unit.burst(bytes(item), start_offset)
+            unit.burst(bytes(item), start_offset, clear_at)
             start_offset = None
+            clear_at = None
     return unit.result
 
 
--- a/rtl/reg_bank.sv
+++ b/rtl/reg_bank.sv
@@ -317,7 +317,8 @@
 
   // Saturating counters
   // Clocked only by a clear or a count. Ungated, 0.09 mW in the workload's power breakdown,
-  // where the link counted no event.
+  // where the link counted no event. A count in the clearing cycle is kept, so the counter
+  // reads 1 after that clear.
   clock_gate counter_gate (
     .clk         (clk),
     .enable      (sticky_clear | ecc_corrected_pulse | ignored_packet_pulse | crc_error_pulse),
@@ -331,9 +332,9 @@
       ignored_packets <= '0;
       crc_errors      <= '0;
     end else if (sticky_clear) begin
-      ecc_corrected   <= '0;
-      ignored_packets <= '0;
-      crc_errors      <= '0;
+      ecc_corrected   <= {7'b0, ecc_corrected_pulse};
+      ignored_packets <= {7'b0, ignored_packet_pulse};
+      crc_errors      <= {4'b0, crc_error_pulse};
     end else begin
       if (ecc_corrected_pulse && ecc_corrected != 8'd255) begin
         ecc_corrected <= ecc_corrected + 8'd1;
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -324,6 +324,37 @@
     assert (result.crc_errors, result.abort_cause) == (1, model.ABORT_NONE)
 
 
+def test_count_in_the_clearing_cycle_is_kept():
+    bad = raw10_line(bad_crc=True)
+    last = len(bad) - 1
+    for kind in (model.CLEAR, model.SOFT_RESET):
+        assert counts([bad, model.ClearAt(last - 1, kind), bad]).crc_errors == (1 if kind == model.CLEAR else 0)
+        assert counts([bad, model.ClearAt(last, kind), bad]).crc_errors == 1
+        assert counts([bad, model.ClearAt(last, kind), bad, bad]).crc_errors == 2
+
+    # the header's last byte makes the other two counts
+    corrected = flip(raw10_line()[:4], 11) + raw10_line()[4:]
+    other = raw10_line(vc=2)
+    assert counts([corrected, model.ClearAt(3), corrected]).ecc_corrected == 1
+    assert counts([corrected, model.ClearAt(2), corrected]).ecc_corrected == 1
+    assert counts([corrected, model.ClearAt(4), corrected]).ecc_corrected == 0
+    assert counts([other, model.ClearAt(3), other]).ignored_packets == 1
+    assert counts([other, model.ClearAt(4), other]).ignored_packets == 0
+
+    # only the counter that counts in that cycle reads 1
+    corrected_bad = flip(bad[:4], 11) + bad[4:]
+    result = counts([corrected_bad, model.ClearAt(last), corrected_bad])
+    assert (result.ecc_corrected, result.ignored_packets, result.crc_errors) == (0, 0, 1)
+
+
+def test_count_at_the_limit_in_the_clearing_cycle_reads_1():
+    lines = [raw10_line(groups=1, bad_crc=True, seed=seed) for seed in range(32)]
+    last = len(lines[31]) - 1
+    assert counts(lines[:31] + [model.ClearAt(last), lines[31]]).crc_errors == 1
+    others = [raw10_line(vc=1, seed=seed) for seed in range(256)]
+    assert counts(others[:255] + [model.ClearAt(3), others[255]]).ignored_packets == 1
+
+
 def test_link_counters_follow_the_measurement():
     frames = small_frames(12, seed=9)
     bursts = model.build_measurement_bytes(frames)
--- a/tb/munnar_tb.sv
+++ b/tb/munnar_tb.sv
@@ -25,6 +25,7 @@
   // the synchronized spi_cs_n rises.
   localparam int CLEAR_EDGE = 3;
   localparam int CRC_COUNT_EDGE = 3;
+  localparam int HEADER_COUNT_EDGE = 4;
   localparam int HEADER_MARK = 3001;
   localparam int CRC_MARK = 3002;
   localparam int TIMED_LEAD = 1400;
@@ -2425,6 +2426,76 @@
       command(0, 1, snapshot);
     endtask
 
+    // A count on the clearing edge or after it is kept. With soft_reset the packet unit's reset
+    // at the 5th edge drops the line whose count would come two edges after the clear.
+    function automatic int kept_after_clear(input bit soft_reset, input int offset);
+      return (offset >= 0 && !(soft_reset && offset >= 2)) ? 1 : 0;
+    endfunction
+
+    // A line whose header counts: of another channel for ignored_packets, or of the selected
+    // channel with a corrected header and a good CRC for ecc_corrected
+    function automatic void add_counted_header(ref stream_byte_t burst[$], input bit ignored);
+      if (ignored) begin
+        add_line(burst, case_vc + 2'd1, 6'h2b, 1, 0, 0, 0);
+        expected_ignored++;
+      end else begin
+        add_line(burst, case_vc, 6'h2b, 1, 0, 1, 0);
+      end
+    endfunction
+
+    function automatic void push_counted_headers(input int count, input bit ignored);
+      for (int i = 0; i < count; i++) begin
+        stream_byte_t burst[$];
+        add_counted_header(burst, ignored);
+        push_burst(burst, 0, 0);
+        push_idle(lp_gap());
+      end
+    endfunction
+
+    // A counted header behind an idle lead, and the edge of its count
+    task automatic queue_counted_header(input bit ignored, output longint unsigned count_edge);
+      stream_byte_t burst[$];
+      @(negedge clk_ref);
+      push_idle(TIMED_LEAD);
+      add_counted_header(burst, ignored);
+      burst[3].mark = 16'(HEADER_MARK);
+      push_burst(burst, 0, 0);
+      push_idle(LP_GAP);
+      mark_cycle[HEADER_MARK] = 0;
+      count_edge = slot_cycle(HEADER_MARK) + 1 + HEADER_COUNT_EDGE;
+    endtask
+
+    // As clear_probe, for ecc_corrected or ignored_packets, with the counter brought to a given
+    // count first. The other two counters must read 0, so a count that lands in the wrong
+    // counter shows.
+    task automatic header_clear_probe(input bit ignored, input bit soft_reset, input int offset,
+                                      input int count, input int expected);
+      ring_config_t sent;
+      ring_status_t snapshot;
+      longint unsigned count_edge;
+      string what;
+      what = $sformatf("%0s of %0s at %0d with a count %0d edges after its clearing edge",
+                       soft_reset ? "soft reset" : "cmd_clear", ignored ? "ignored_packets" : "ecc_corrected",
+                       saturated(count), offset);
+      push_counted_headers(count, ignored);
+      check_counters($sformatf("after %0d counted headers", count));
+      queue_counted_header(ignored, count_edge);
+      sent = without_commands(shadow);
+      sent.cmd_clear = !soft_reset;
+      sent.soft_reset = soft_reset;
+      timed_transfer(sent, longint'(count_edge) - 1 - CLEAR_EDGE - offset);
+      drain();
+      if (mark_cycle[HEADER_MARK] + 1 + HEADER_COUNT_EDGE != count_edge)
+        fail("bench error: the timed header left the PHY in another cycle than planned");
+      cycles(8);
+
+      status(snapshot);
+      expect_equal({"ecc_corrected after a ", what}, snapshot.ecc_corrected, ignored ? 0 : expected);
+      expect_equal({"ignored_packets after a ", what}, snapshot.ignored_packets, ignored ? expected : 0);
+      expect_equal({"crc_errors after a ", what}, snapshot.crc_errors, 0);
+      command(0, 1, snapshot);
+    endtask
+
     // Counts that land after the synchronized spi_cs_n has fallen and before the first sck edge
     // of a transfer belong to the next snapshot.
     task automatic snapshot_probe();
@@ -2622,10 +2693,28 @@
       configure_region();
       cycles(COPY_CYCLES + LP_GAP);
       for (int offset = -1; offset <= 2; offset++)
-        clear_probe(0, offset, (offset > 0) ? 1 : 0);
+        clear_probe(0, offset, kept_after_clear(0, offset));
       for (int offset = -1; offset <= 2; offset++)
-        clear_probe(1, offset, (offset == 1) ? 1 : 0);
+        clear_probe(1, offset, kept_after_clear(1, offset));
       snapshot_probe();
+
+      // Header counts against the clear
+      for (int soft_reset = 0; soft_reset < 2; soft_reset++) begin
+        for (int offset = -1; offset <= 2; offset++) begin
+          header_clear_probe(0, soft_reset[0], offset, 2, kept_after_clear(soft_reset[0], offset));
+          header_clear_probe(1, soft_reset[0], offset, 2, kept_after_clear(soft_reset[0], offset));
+        end
+      end
+
+      // Counters at their maximum
+      for (int soft_reset = 0; soft_reset < 2; soft_reset++) begin
+        push_lines(32, case_vc, 6'h2b, 1, 1);
+        expected_crc += 32;
+        check_counters("after 32 bad lines");
+        clear_probe(soft_reset[0], 0, 1);
+        header_clear_probe(0, soft_reset[0], 0, 256, 1);
+        header_clear_probe(1, soft_reset[0], 0, 256, 1);
+      end
     endtask
 
   endclass
