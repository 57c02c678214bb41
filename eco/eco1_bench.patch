ECO 1 top testbench: fec_disable runs played after the released part of
config_change, dsp_reset, fab_reset, both_resets and config_reset_sweep, the
east edge checked against the transfer rule and the fabric reset, and
+cases=FOLDER.

--- a/tb/cpr_top_tb.sv
+++ b/tb/cpr_top_tb.sv
@@ -14,6 +14,7 @@
   localparam real FAB_PERIOD_NS = 2.0;
   localparam int MIN_RESET_DSP = 12;
   localparam int MIN_RESET_FAB = 5;
+  localparam int FABRIC_CLEAR_EDGES = 5;
 
   localparam logic [7:0] OP_END = 8'h00;
   localparam logic [7:0] OP_BEATS = 8'h01;
@@ -32,6 +33,8 @@
   localparam int RESP_EITHER = 2;
   localparam int SUM_PARTIAL = 1;
   localparam int SUM_FINAL = 2;
+  localparam int COUNT_SEEN = 10;
+  localparam int IGNORED = 10;
   localparam int WAIT_NONE = 0;
   localparam int WAIT_HELD = 1;
   localparam int BEFORE_WAIT = 0;
@@ -43,6 +46,7 @@
   localparam int PLACE_BEFORE_FAB = 3;
   localparam int PLACE_AFTER_FAB = 4;
 
+  localparam logic [11:0] CONTROL_ADDRESS = 12'h000;
   localparam logic [11:0] STATUS_ADDRESS = 12'h004;
 
   // design under test
@@ -102,8 +106,10 @@
   logic [135:0] fab_ops [MAX_OPS];
   logic [127:0] halves [MAX_HALVES];
   logic [63:0]  beats [MAX_DATA];
+  logic [7:0]   weights [MAX_DATA];
 
   string test;
+  string cases;
   string folder;
   real   period_ns = 0.888;
   real   fab_phase_ns = 0.0;
@@ -144,6 +150,18 @@
   int          reads_error = 0;
   int          writes_held = 0;
 
+  // fec_disable as the east edge must show it
+  logic [7:0]  disable_old = '0;
+  logic [7:0]  disable_new = '0;
+  bit          disable_pending = 1'b0;
+  realtime     disable_start = 0.0;
+  realtime     disable_end = -1.0;
+  int          disable_first = -1;
+  int          disable_switch = -1;
+  int          disable_clear = -1;
+  int          disable_changes = 0;
+  longint      seen_count [8];
+
   // clocks
   initial begin
     if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.888;
@@ -361,6 +379,7 @@
           group_data[data_index] = ahb_rdata;
           group_resp[data_index] = ahb_resp;
           group_waits[data_index] = waits;
+          note_transfer(data_index);
           if (ahb_resp && !error_cycle) begin
             fail($sformatf("edge %0d: ERROR response of address %h took one cycle",
                            dsp_edge, group_ops[data_index][107:96]));
@@ -402,6 +421,27 @@
     ahb_trans = 2'b00;
   endtask
 
+  // A CONTROL write starts a change of fec_disable at the edge that ends its
+  // data phase. A later STATUS read with busy low and the DSP domain active
+  // bounds it: beats driven after that read must show the new value.
+  task automatic note_transfer(input int index);
+    logic [135:0] op;
+    op = group_ops[index];
+    if (ahb_resp) return;
+    if (op[135:128] == OP_WRITE && op[107:96] == CONTROL_ADDRESS && !op[32 + IGNORED]) begin
+      disable_new = op[95:88];
+      disable_pending = 1'b1;
+      disable_start = $realtime + FAB_PERIOD_NS / 2.0;
+      disable_end = -1.0;
+      disable_first = -1;
+      disable_switch = -1;
+    end
+    if (op[135:128] == OP_READ && op[107:96] == STATUS_ADDRESS && disable_pending
+        && disable_end < 0.0 && ahb_rdata[8] && !ahb_rdata[9] && $realtime > disable_start) begin
+      disable_end = $realtime;
+    end
+  endtask
+
   task automatic check_transfer(input int index);
     logic [135:0] op;
     logic [31:0] address;
@@ -444,6 +484,14 @@
       return;
     end
     reads_okay++;
+    if (t >= 0 && t < 8 && address >= 16 && address < 48) begin
+      if (flags[COUNT_SEEN] && group_data[index] != seen_count[t]) begin
+        fail($sformatf("edge %0d: read of %h returned %0d, expected %0d from the beats seen",
+                       dsp_edge, address, group_data[index], seen_count[t]));
+      end
+      seen_count[t] = 0;
+      if (flags[COUNT_SEEN]) return;
+    end
     if (sum_mode == SUM_PARTIAL) begin
       partial[t] = group_data[index];
       $display("partial count of tributary %0d: %0d", t, group_data[index]);
@@ -656,6 +704,11 @@
     run_fab_program();
   end
 
+  // f is the next rising edge of dsp_clk in zero-delay simulation
+  always @(negedge fab_rst_n) begin
+    if (checking) disable_clear = dsp_edge + 1 + FABRIC_CLEAR_EDGES;
+  end
+
   // fec_ checker, edge by edge
   always @(negedge dsp_clk) begin
     if (checking) check_outputs();
@@ -670,12 +723,18 @@
 
   task automatic check_outputs();
     int record;
-    int start = -1;
+    int start [8];
     int length;
     int offset;
-    bit want_valid;
-    logic [63:0] want_data;
+    int index [8];
+    bit want_valid [8];
+    logic [63:0] want_data [8];
     logic [63:0] seen;
+    logic [7:0] disabled;
+    logic [7:0] changed;
+    bit expect_valid;
+    bit switched;
+    realtime edge_time;
     string note;
     if (four_state && ((^{fec_valid, fec_data}) === 1'bx)) begin
       fail($sformatf("edge %0d: fec_ unknown, valid %b", dsp_edge, fec_valid));
@@ -685,26 +744,74 @@
       fail($sformatf("edge %0d: tributaries out of step, fec_valid %b", dsp_edge, fec_valid));
     end
     for (int t = 0; t < 8; t++) begin
-      want_valid = 1'b0;
-      want_data = '0;
+      want_valid[t] = 1'b0;
+      want_data[t] = '0;
+      start[t] = -1;
+      index[t] = -1;
       while (position[t] < tributary_halves[t]) begin
         record = tributary_half[t][position[t]];
         if (driven[t] <= int'(halves[record][95:64])) break;
-        start = driven_edge[t][halves[record][95:64]] + TOP_LATENCY;
+        start[t] = driven_edge[t][halves[record][95:64]] + TOP_LATENCY;
         offset = int'(halves[record][63:32]);
         length = int'(halves[record][31:0]);
-        if (dsp_edge >= start + length) begin
+        if (dsp_edge >= start[t] + length) begin
           position[t]++;
           continue;
         end
-        if (dsp_edge >= start) begin
-          want_valid = 1'b1;
-          want_data = beats[offset + dsp_edge - start];
-          if (t == 0 && position[t] == int'(header[8])) figure_start = start;
-          if (t == 0 && position[t] == int'(header[9])) figure_end = start;
+        if (dsp_edge >= start[t]) begin
+          want_valid[t] = 1'b1;
+          index[t] = offset + dsp_edge - start[t];
+          want_data[t] = beats[index[t]];
+          if (t == 0 && position[t] == int'(header[8])) figure_start = start[t];
+          if (t == 0 && position[t] == int'(header[9])) figure_end = start[t];
         end
         break;
       end
+    end
+
+    // fec_disable in force for the beat driven from this edge
+    edge_time = $realtime - period_ns / 2.0;
+    if (disable_clear >= 0 && dsp_edge >= disable_clear) begin
+      if (disable_old != 8'h00) $display("edge %0d: fec_disable %h cleared by the fabric reset", dsp_edge, disable_old);
+      disable_old = '0;
+      disable_pending = 1'b0;
+      disable_clear = -1;
+    end
+    if (disable_pending && disable_end >= 0.0 && edge_time > disable_end) begin
+      if (disable_old != disable_new) begin
+        disable_changes++;
+        if (disable_switch >= 0) begin
+          $display("edge %0d: fec_disable %h to %h, write complete before edge %0d, first beat at the new value on edge %0d, STATUS[9] read 0 before edge %0d",
+                   dsp_edge, disable_old, disable_new, disable_first, disable_switch, dsp_edge);
+        end else begin
+          $display("edge %0d: fec_disable %h to %h, write complete before edge %0d, STATUS[9] read 0 before edge %0d, no beat in between",
+                   dsp_edge, disable_old, disable_new, disable_first, dsp_edge);
+        end
+      end
+      disable_old = disable_new;
+      disable_pending = 1'b0;
+    end
+    disabled = disable_old;
+    if (disable_pending && edge_time > disable_start) begin
+      if (disable_first < 0) disable_first = dsp_edge;
+      if (disable_switch >= 0) begin
+        disabled = disable_new;
+      end else begin
+        // the change shows on the first beat of a changed tributary that leaves at the new value
+        changed = disable_old ^ disable_new;
+        switched = 1'b0;
+        for (int t = 0; t < 8; t++) begin
+          if (changed[t] && want_valid[t] && fec_valid[t] == disable_old[t]) switched = 1'b1;
+        end
+        if (switched) begin
+          disable_switch = dsp_edge;
+          disabled = disable_new;
+        end
+      end
+    end
+
+    for (int t = 0; t < 8; t++) begin
+      expect_valid = want_valid[t] && !disabled[t];
       seen = fec_data[64 * t +: 64];
       if (fec_valid[t]) beats_out++;
       if (t == 0 && fec_valid[0] && figure_start >= 0 && figure_end < 0) figure_beats++;
@@ -712,11 +819,15 @@
         fail($sformatf("edge %0d: tributary %0d fec_data %h while fec_valid is low",
                        dsp_edge, t, seen));
       end
-      if (fec_valid[t] !== want_valid || (want_valid && seen !== want_data)) begin
+      if (fec_valid[t] !== expect_valid || (expect_valid && seen !== want_data[t])) begin
         note = "";
-        if (want_valid && dsp_edge == start) note = " (first beat of a half, latency 269)";
+        if (expect_valid && dsp_edge == start[t]) note = " (first beat of a half, latency 269)";
+        if (want_valid[t] && disabled[t]) note = " (tributary disabled)";
         fail($sformatf("edge %0d: tributary %0d expected valid %b data %h, seen valid %b data %h%s",
-                       dsp_edge, t, want_valid, want_data, fec_valid[t], seen, note));
+                       dsp_edge, t, expect_valid, expect_valid ? want_data[t] : 64'h0, fec_valid[t],
+                       seen, note));
+      end else if (expect_valid && header[14] == 1) begin
+        seen_count[t] += weights[index[t]];
       end
     end
   endtask
@@ -733,10 +844,12 @@
       tributary_halves[t] = 0;
       position[t] = 0;
       partial[t] = 0;
+      seen_count[t] = 0;
     end
     four_state = $test$plusargs("four_state");
     if (!$value$plusargs("test=%s", test)) test = "workload";
-    folder = {"tests/cases/top/", test};
+    if (!$value$plusargs("cases=%s", cases)) cases = "tests/cases/top";
+    folder = {cases, "/", test};
     $readmemh({folder, "/run.hex"}, header);
     if (header[13] == 32'hffff_ffff) begin
       $display("BENCH FAIL cannot read %s/run.hex", folder);
@@ -752,6 +865,7 @@
     end
     if (half_count > 0) $readmemh({folder, "/halves.hex"}, halves, 0, half_count - 1);
     if (beat_count > 0) $readmemh({folder, "/data.hex"}, beats, 0, beat_count - 1);
+    if (beat_count > 0 && header[14] == 1) $readmemh({folder, "/weights.hex"}, weights, 0, beat_count - 1);
     for (int i = 0; i < half_count; i++) begin
       if (tributary_halves[halves[i][103:96]] >= MAX_TRIBUTARY_HALVES) begin
         $display("BENCH FAIL %s has more halves on one tributary than the bench", folder);
@@ -783,6 +897,7 @@
     end
     $display("%0d DSP edges, %0d fec_ beats, reads %0d OKAY and %0d ERROR, %0d writes held",
              dsp_edge, beats_out, reads_okay, reads_error, writes_held);
+    if (header[14] == 1) $display("%0d changes of fec_disable seen at the east edge", disable_changes);
     if (figure_start >= 0 && figure_end > figure_start) begin
       $display("FIGURE symbols_per_cycle %0.3f",
                real'(8 * figure_beats) / real'(figure_end - figure_start));
--- a/tests/gen_top.py
+++ b/tests/gen_top.py
@@ -12,6 +12,8 @@
 STATUS = 0x004
 LOWCONF = 0x010
 CONTROL_RESET = 0x0002_0018
+CONTROL_FIELDS = 0x0007_071F
+CONTROL_ALL = 0xFF07_071F
 STATUS_ACTIVE = 1 << 8
 STATUS_BUSY = 1 << 9
 
@@ -49,6 +51,8 @@
 BEFORE_IDLE = 1 << 16
 BEFORE_BUSY = 2 << 16
 SEQUENTIAL = 1 << 18
+COUNT_SEEN = 1 << 10
+IGNORED = 1 << 10
 
 # where a forked reset changes: at a falling edge of dsp_clk, or 1 ps before
 # or after a rising edge of dsp_clk or fab_clk
@@ -137,6 +141,11 @@
         self.pending_fab_reset = False
         self.pending_pulses = 0
         self.fab_estimate = 0.0
+        # fec_disable: (first fec_ edge, value) and tributaries counted by the bench
+        self.control_mask = CONTROL_FIELDS
+        self.disable_events = [(0, 0)]
+        self.disable_at_sync = None
+        self.bench_count = [False] * 8
 
     # samples, as the bench draws them
 
@@ -196,14 +205,24 @@
                 assert not (self.switch_low - 60 < edge < self.switch_high + 60), \
                     f"{self.name}: a half ends too close to a configuration change"
             if out_valid:
-                self._record(t, tributary.last_tag, out_data, edge)
-                if self._near_fab_reset(edge + 4):
+                self._record(t, tributary.last_tag, out_data, edge,
+                             cm.low_confidence(out_data, threshold))
+                if (self._disabled_at(edge + 4) >> t) & 1 or self.bench_count[t]:
+                    pass
+                elif self._near_fab_reset(edge + 4):
                     self.count_unknown[t] = True
                 elif self._counting(edge + 4):
                     self.counters[t] = min(cm.COUNTER_MAX,
                                            self.counters[t] + cm.low_confidence(out_data, threshold))
         self.edge += 1
 
+    def _disabled_at(self, fec_edge):
+        value = 0
+        for start, mask in self.disable_events:
+            if fec_edge >= start:
+                value = mask
+        return value
+
     def _config_before(self, edge):
         config = self.config
         for start, value in self.exact_changes:
@@ -228,17 +247,18 @@
         high = self.segment_start + int((self.fab_estimate + transfer + 10) * FAB_PERIOD / DSP_PERIOD) + 20
         self._config_change(low, high, control)
 
-    def _record(self, t, tag, word, edge):
+    def _record(self, t, tag, word, edge, weight):
         key = tag["half"]
         half = self.open_halves[t].get(key)
         if half is None:
             last_edge = edge - cm.HALF_LATENCY - tag["beat"]
             half = {"tributary": t, "last": self.driven_index[t][last_edge],
-                    "beats": [], "first": tag["beat"]}
+                    "beats": [], "weights": [], "first": tag["beat"]}
             assert tag["beat"] == 0
             self.open_halves[t][key] = half
             self.halves.append(half)
         half["beats"].append(word)
+        half["weights"].append(weight)
 
     def _emit(self, op, mask, parameters):
         last = self.dsp_ops[-1] if self.dsp_ops else None
@@ -299,6 +319,7 @@
     def dsp_reset(self, length=DSP_RESET_EDGES):
         """DSP reset from the DSP program, falling before the next beat."""
         self.dsp_ops.append((OP_RESET_DSP, length, 0, 0, 0))
+        assert not any(self.bench_count), "a reset before the counts seen by the bench are read"
         self.reset_windows.append((self.edge, self.edge + length))
         self.counters = [0] * 8
         self._config_change(self.edge, self.edge + length + 60, self.control)
@@ -313,6 +334,7 @@
         self.dsp_ops.append((OP_RESET_FAB_DSP, length, 0, 0, 0))
         self.fab_windows.append((self.edge, self.edge + length))
         self.exact_changes.append((self.edge + 3, decode_control(CONTROL_RESET)))
+        self.disable_events.append((self.edge + cm.FABRIC_CLEAR_EDGE + cm.FEC_DISABLE_DELAY, 0))
         self.control = CONTROL_RESET
         self.counters = [0] * 8
 
@@ -359,8 +381,8 @@
     def write(self, address, data, flags=WAIT_NONE):
         self.fab_ops.append((OP_WRITE, address, data, flags, 0))
         self.fab_estimate += (flags >> 12) & 0xF
-        if address == CONTROL:
-            self.control = data & 0x0007_071F
+        if address == CONTROL and not flags & IGNORED:
+            self.control = data & CONTROL_ALL
         if address in (CONTROL, STATUS):
             self._fab_change(self.control)
         self.fab_estimate += 14 if flags != WAIT_NONE else 2
@@ -372,16 +394,42 @@
         self.fab_estimate += 12 if address >= LOWCONF else 2
         self.fab_estimate += (flags >> 12) & 0xF
 
+    def write_disable(self, value, flags=WAIT_NONE, mid_traffic=False, read_back=True):
+        """Write CONTROL with fec_disable at value and the other fields kept,
+        and read it back at once unless read_back is false."""
+        changed = (self.control >> 24) ^ value
+        control = (self.control & CONTROL_FIELDS) | (value << 24)
+        self.write(CONTROL, control, flags)
+        if read_back:
+            self.read(CONTROL, control, CONTROL_ALL)
+
+        # A change in mid-traffic lands on a beat that only the bench sees.
+        if mid_traffic:
+            for t in range(8):
+                if (changed >> t) & 1:
+                    self.bench_count[t] = True
+        else:
+            assert not self.segment_traffic, "fec_disable written while traffic runs"
+        self.disable_at_sync = value
+
+    def ignored_write(self, value):
+        """CONTROL write whose address phase the slave must ignore."""
+        self.fab_ops.append((OP_WRITE, CONTROL, value, WAIT_NONE | IGNORED, 0))
+
     def read_control(self, flags=RESP_OKAY):
-        self.read(CONTROL, self.control, 0x0007_071F, flags)
+        self.read(CONTROL, self.control, self.control_mask, flags)
 
     def read_counter(self, t, flags=RESP_OKAY):
         assert not self.segment_traffic, "counter read while traffic runs"
         mask = 0 if self.count_unknown[t] else 0xFFFFFFFF
+        if self.bench_count[t]:
+            assert (flags & 3) == RESP_OKAY
+            flags |= COUNT_SEEN
         self.read(LOWCONF + 4 * t, self.counters[t], mask, flags)
         if (flags & 3) != RESP_ERROR:
             self.counters[t] = 0
             self.count_unknown[t] = False
+            self.bench_count[t] = False
 
     def read_counters(self):
         for t in range(8):
@@ -412,12 +460,15 @@
         else:
             self.fab_ops.append((OP_RESET_FAB, cycles, 1, delay, place))
         self.control = CONTROL_RESET
+        self.disable_at_sync = 0
+        assert not any(self.bench_count), "a reset before the counts seen by the bench are read"
         self._fab_change(CONTROL_RESET, transfer=cycles + 16)
         self.fab_estimate += cycles + 4
         self.pending_fab_reset = True
 
     def dsp_pulse(self, delay, length=DSP_RESET_EDGES, place=PLACE_NONE):
         """DSP reset from the fabric program, for sweeps with the DSP side idle."""
+        assert not any(self.bench_count), "a reset before the counts seen by the bench are read"
         self.fab_ops.append((OP_PULSE_DSP, delay, length, place, 0))
         self.pending_pulses += 1
 
@@ -441,6 +492,9 @@
         if self.pending_fab_reset and not self.segment_traffic:
             self.counters = [0] * 8
         self.config = decode_control(self.control)
+        if self.disable_at_sync is not None:
+            self.disable_events.append((self.edge, self.disable_at_sync))
+            self.disable_at_sync = None
         self.exact_changes = []
         self.pending_fab_reset = False
         self.pending_pulses = 0
@@ -464,10 +518,12 @@
         self.dsp_ops.append((OP_END, 0, 0, 0, 0))
         self.fab_ops.append((OP_END, 0, 0, 0, 0))
         data = []
+        weights = []
         records = []
         for half in self.halves:
             records.append((half["tributary"], half["last"], len(data), len(half["beats"])))
             data.extend(half["beats"])
+            weights.extend(half["weights"])
         assert len(self.dsp_ops) <= BENCH_OPS and len(self.fab_ops) <= BENCH_OPS, \
             f"{self.name}: more operations than the bench holds"
         assert len(records) <= BENCH_HALVES and len(data) <= BENCH_DATA, \
@@ -477,10 +533,11 @@
                    for t in range(8)), f"{self.name}: too many halves on one tributary"
         header = [self.seed_word(t) for t in range(8)]
         header += [self.figure[0], self.figure[1], self.aligned, len(records),
-                   len(data), self.phase_ps]
+                   len(data), self.phase_ps, 1]
         with open(os.path.join(folder, "run.hex"), "w") as handle:
             handle.write(HEADER + "\n")
-            handle.write("// eight sample seeds, figure halves, aligned, halves, beats, fab_clk phase in ps\n")
+            handle.write("// eight sample seeds, figure halves, aligned, halves, beats, fab_clk phase in ps, "
+                         "weights\n")
             for value in header:
                 handle.write(f"{value:08x}\n")
         for name, ops in (("dsp.hex", self.dsp_ops), ("fab.hex", self.fab_ops)):
@@ -502,6 +559,11 @@
             handle.write("// expected fec_ beats of the halves in order\n")
             for word in data:
                 handle.write(f"{word:016x}\n")
+        with open(os.path.join(folder, "weights.hex"), "w") as handle:
+            handle.write(HEADER + "\n")
+            handle.write("// low-confidence count of each expected fec_ beat at its threshold\n")
+            for weight in weights:
+                handle.write(f"{weight:02x}\n")
         print(f"  {folder}: {self.edge} DSP edges in programs, {len(records)} halves, "
               f"{len(self.fab_ops)} fabric operations")
 
@@ -924,6 +986,219 @@
     return run
 
 
+# fec_disable runs, played after the released part of a run
+
+def eco_transfer(run):
+    """fec_disable written in mid-traffic, each write landing in the output
+    of a half: an ordinary write with the upper byte 0, tributaries turned
+    off, off and on at once, and all on again."""
+    print(f"  {run.name}: fec_disable written in mid-traffic")
+    run.control_mask = CONTROL_ALL
+    for value in (0x00, 0x96, 0x3C, 0x00):
+        run.sync()
+        first_out = run.half_beats - 1 + cm.TOP_LATENCY
+        run.dsp_wait(first_out + 30)
+        run.write_disable(value, mid_traffic=True)
+        run.wait_status(STATUS_ACTIVE | STATUS_BUSY, STATUS_ACTIVE, at_once=True)
+        run.half(amplitude=70, noise_bits=6)
+        run.half(amplitude=70, noise_bits=6)
+        run.drain()
+        run.sync()
+        run.read_control()
+        run.read_counters()
+    run.sync()
+
+
+def eco_dsp_reset(run):
+    """Tributaries disabled through DSP resets alone, at every edge around a
+    half's first fec_ beat and with each placement of a forked reset, and
+    the first accesses after a DSP reset."""
+    print(f"  {run.name}: disabled tributaries through DSP resets")
+    run.control_mask = CONTROL_ALL
+    run.sync()
+    run.write_disable(0x5A)
+    run.sync()
+
+    # DSP reset from the DSP program, all tributaries busy
+    for offset in range(-8, 5):
+        run.half(amplitude=65, noise_bits=5)
+        first_out = run.edge - 1 + cm.TOP_LATENCY
+        run.idle(first_out + offset - run.edge)
+        run.dsp_reset()
+        run.idle(DSP_RESET_EDGES + 2)
+        run.drain()
+        run.sync()
+        run.read_control()
+        run.read_counters()
+        run.sync()
+
+    # forked DSP reset, placed, while only the disabled tributaries output
+    for place in PLACES:
+        for offset in (-6, -2, 3):
+            run.half(mask=0x5A, amplitude=65, noise_bits=5)
+            first_out = run.half_beats - 1 + cm.TOP_LATENCY
+            run.dsp_pulse(first_out + offset, place=place)
+            run.drain()
+            run.sync()
+            run.read_control()
+            run.read_counters()
+            run.sync()
+
+    # CONTROL read on the first fabric cycle after a DSP reset
+    run.dsp_pulse(0)
+    run.dsp_wait(DSP_RESET_EDGES + 1)
+    run.read_control()
+
+    # write as soon as STATUS[8] reads 1, held until the resend
+    run.wait_status(STATUS_ACTIVE, STATUS_ACTIVE, at_once=True)
+    run.write_disable(0xA5, WAIT_HELD)
+    run.settle()
+    run.sync()
+    run.half(amplitude=65, noise_bits=5)
+    run.drain()
+    run.sync()
+    run.read_counters()
+    run.sync()
+
+    # write while the DSP domain is in reset, sent again after it
+    run.dsp_pulse(0)
+    run.dsp_wait(8)
+    run.write_disable(0x0F)
+    run.settle()
+    run.sync()
+    run.half(amplitude=65, noise_bits=5)
+    run.drain()
+    run.sync()
+    run.read_control()
+    run.read_counters()
+    run.sync()
+
+
+def eco_fab_reset(run):
+    """Disabled tributaries turned on by a fabric reset in mid-output, from
+    edge f + 5, and fec_disable accesses on the first cycles after a fabric
+    reset."""
+    print(f"  {run.name}: disabled tributaries and fabric resets")
+    run.control_mask = CONTROL_ALL
+    run.sync()
+    run.write_disable(0xC3)
+    run.sync()
+
+    # fabric reset from the DSP program at several edges of a half's output
+    for offset in (-7, -4, 0, 40):
+        run.half(amplitude=60, noise_bits=5)
+        first_out = run.edge - 1 + cm.TOP_LATENCY
+        run.idle(first_out + offset - run.edge)
+        run.program_fab_reset()
+        run.idle(DSP_RESET_EDGES + 2)
+        run.half(amplitude=60, noise_bits=5)
+        run.drain()
+        run.sync()
+        run.read_control()
+        run.read_counters()
+        run.sync()
+        run.write_disable(0xC3)
+        run.sync()
+
+    # first address phases after a fabric reset: two ignored, then served
+    run.fab_reset()
+    run.read(CONTROL, 0, 0xFFFFFFFF, RESP_OKAY | CHAINED)
+    run.ignored_write(CONTROL_RESET | (0x5A << 24))
+    run.read(CONTROL, CONTROL_RESET, CONTROL_ALL)
+    run.write_disable(0x66, WAIT_ANY)
+    run.settle()
+    run.sync()
+    run.half(amplitude=60, noise_bits=5)
+    run.drain()
+    run.sync()
+    run.read_control()
+    run.read_counters()
+    run.sync()
+
+
+def eco_both_resets(run):
+    """Both resets with tributaries disabled: at once from the DSP program
+    around a half's first fec_ beat, and from both programs in mid-traffic
+    with the first accesses after them."""
+    print(f"  {run.name}: disabled tributaries and both resets")
+    run.control_mask = CONTROL_ALL
+    for offset in (-8, -6, -5, -3, 0):
+        run.sync()
+        run.write_disable(0x3C)
+        run.sync()
+        run.half(amplitude=100, noise_bits=6)
+        first_out = run.edge - 1 + cm.TOP_LATENCY
+        run.idle(first_out + offset - run.edge)
+        run.program_fab_reset()
+        run.dsp_reset()
+        run.idle(DSP_RESET_EDGES + 2)
+        run.half(amplitude=100, noise_bits=6)
+        run.drain()
+        run.sync()
+        run.read_control()
+        run.read_counters()
+
+    # both programs, with the first accesses after the fabric reset
+    run.sync()
+    run.write_disable(0xE1)
+    run.sync()
+    run.half(amplitude=100, noise_bits=6)
+    run.beats(100, amplitude=100, noise_bits=6)
+    run.fab_wait(int((run.edge - run.segment_start) * DSP_PERIOD / FAB_PERIOD))
+    run.fab_reset()
+    run.read(CONTROL, 0, 0xFFFFFFFF, RESP_OKAY | CHAINED)
+    run.ignored_write(CONTROL_RESET | (0xFF << 24))
+    run.read(CONTROL, CONTROL_RESET, CONTROL_ALL)
+    run.dsp_reset()
+    for t in range(8):
+        run.count_unknown[t] = True
+    run.beats(300, amplitude=100, noise_bits=6)
+    run.half(amplitude=100, noise_bits=6)
+    run.drain()
+    run.sync()
+    run.read(CONTROL, CONTROL_RESET, CONTROL_ALL)
+    run.read_counters()
+    run.sync()
+    run.half(amplitude=100, noise_bits=6)
+    run.drain()
+    run.sync()
+    run.read_counters()
+    run.sync()
+
+
+def eco_config_reset_sweep(run):
+    """A fec_disable write with a DSP, fabric or combined reset starting on
+    every dsp_clk cycle from 0 to 26 after it, each placed in turn. The half
+    after it runs on a tributary that the write turns off or leaves on."""
+    print(f"  {run.name}: fec_disable writes and resets in each cycle of the transfer")
+    run.control_mask = CONTROL_ALL
+    kinds = ("dsp", "fab", "both")
+    step = 0
+    for offset in range(0, 27):
+        for kind_index, kind in enumerate(kinds):
+            t = step % 8
+            value = (0xA5 | (1 << t)) if offset % 2 else (0x5A & ~(1 << t))
+            place = PLACES[(offset + kind_index + 2) % len(PLACES)]
+            step += 1
+            run.write_disable(value, read_back=False)
+            if kind in ("dsp", "both"):
+                run.dsp_pulse(offset, place=place)
+            if kind in ("fab", "both"):
+                run.fab_reset(delay=offset, place=place)
+            run.settle()
+            run.read_control()
+            run.sync()
+            run.half(mask=1 << t, amplitude=45 + 5 * (step % 12), noise_bits=5)
+            run.drain()
+            run.sync()
+            run.read_counter(t)
+    run.sync()
+
+
+ECO_PARTS = {"config_change": eco_transfer, "dsp_reset": eco_dsp_reset,
+             "fab_reset": eco_fab_reset, "both_resets": eco_both_resets,
+             "config_reset_sweep": eco_config_reset_sweep}
+
 TOP_RUNS = [run_workload, run_gaps, run_dsp_reset, run_fab_reset, run_both_resets,
             run_read_reset_sweep, run_config_reset_sweep, run_back_to_back,
             run_counter_sum, run_config_change, run_overflow, run_reset_traffic]
@@ -935,4 +1210,6 @@
     print(f"top cases at {lanes} lanes")
     for builder in TOP_RUNS:
         run = builder()
+        if run.name in ECO_PARTS:
+            ECO_PARTS[run.name](run)
         run.write_files(os.path.join(out, "top", run.name))
