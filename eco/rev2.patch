--- a/model/jacksnipe_model.py
+++ b/model/jacksnipe_model.py
@@ -10,6 +10,9 @@
 
 HOP = 128
 FRAME = 256
+STATUS = 0x04
+INPUT_CLIPPED = 0x08
+FULL_SCALE = (-2048, 2047)
 TWIDDLE_COS = tables.COS
 TWIDDLE_SIN = tables.SIN
 REPLICA = tables.REPLICA
@@ -422,6 +425,7 @@
         self.snapshot = {}
         self.control = 0
         self.tracker_enable = 0
+        self.input_clipped = False
 
     def shadow(self, address):
         return self.registers.get(address, 0)
@@ -436,7 +440,10 @@
         address &= 0xFF
         data &= 0xFF
 
-        if address == 0x02:
+        if address == STATUS:
+            if data & INPUT_CLIPPED:
+                self.input_clipped = False
+        elif address == 0x02:
             self.control = data & 0x07
             self.registers[address] = self.control
             self.notches[0].enable = bool(data & 1)
@@ -485,6 +492,8 @@
             return self.IDENT
         if address == 0x01:
             return self.tracker_count
+        if address == STATUS:
+            return INPUT_CLIPPED if self.input_clipped else 0
         if address == 0x08:
             self.snapshot["excised"] = self.excision.excised_bins
             return self.excision.excised_bins & 0xFF
@@ -514,6 +523,8 @@
         return 0
 
     def step(self, xi, xq):
+        if xi in FULL_SCALE or xq in FULL_SCALE:
+            self.input_clipped = True
         units = []
         for tracker in self.trackers:
             xi, xq = tracker.step(xi, xq)
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -188,5 +188,57 @@
         self.assertLess(max(abs(value) for value in unit.unit_outputs[2]), 10)
 
 
+class InputClippedTest(unittest.TestCase):
+    def clipped(self, unit):
+        return bool(unit.read(model.STATUS) & model.INPUT_CLIPPED)
+
+    def test_full_scale_sets(self):
+        for sample in ((-2048, 5), (2047, -5), (17, -2048), (-17, 2047)):
+            unit = model.Jacksnipe(3)
+            unit.step(100, -100)
+            self.assertFalse(self.clipped(unit), sample)
+            unit.step(*sample)
+            self.assertTrue(self.clipped(unit), sample)
+            for _ in range(4):
+                unit.step(0, 0)
+            self.assertEqual(unit.read(model.STATUS), model.INPUT_CLIPPED, sample)
+
+    def test_one_step_inside_full_scale(self):
+        unit = model.Jacksnipe(3)
+        for sample in ((-2047, 0), (2046, 0), (0, -2047), (0, 2046), (-2047, 2046), (2046, -2047)):
+            unit.step(*sample)
+            self.assertFalse(self.clipped(unit), sample)
+
+    def test_write_one_clears(self):
+        unit = model.Jacksnipe(3)
+        unit.step(2047, 0)
+        unit.write(model.STATUS, 0x00)
+        self.assertTrue(self.clipped(unit))
+        unit.write(model.STATUS, 0x01)
+        self.assertTrue(self.clipped(unit))
+        unit.write(model.STATUS, 0xF7)
+        self.assertTrue(self.clipped(unit))
+        unit.write(model.STATUS, 0x08)
+        self.assertFalse(self.clipped(unit))
+        unit.step(0, 0)
+        self.assertFalse(self.clipped(unit))
+        unit.step(0, -2048)
+        self.assertTrue(self.clipped(unit))
+
+    def test_core_reset_clears(self):
+        unit = model.Jacksnipe(3)
+        unit.step(-2048, -2048)
+        self.assertTrue(self.clipped(unit))
+        self.assertFalse(self.clipped(model.Jacksnipe(3)))
+
+    def test_other_registers_unchanged(self):
+        unit = model.Jacksnipe(3)
+        unit.write(0x02, 0x03)
+        unit.step(2047, 2047)
+        unit.write(model.STATUS, 0xFF)
+        self.assertEqual(unit.read(0x02), 0x03)
+        self.assertFalse(self.clipped(unit))
+
+
 if __name__ == "__main__":
     unittest.main()
--- a/rtl/config_registers.v
+++ b/rtl/config_registers.v
@@ -10,6 +10,7 @@
   output wire [7:0]             access_read_data,
 
   input  wire                   strobe_error,
+  input  wire                   input_clipped,
   input  wire                   output_valid,
   input  wire                   hold,
   input  wire                   bist_active,
@@ -114,14 +115,17 @@
   // status flags
   reg strobe_error_flag;
   reg output_active;
+  reg input_clipped_flag;
 
   always @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      strobe_error_flag <= 1'b0;
-      output_active     <= 1'b0;
+      strobe_error_flag  <= 1'b0;
+      output_active      <= 1'b0;
+      input_clipped_flag <= 1'b0;
     end else begin
-      strobe_error_flag <= strobe_error | (strobe_error_flag & ~(write & write_address == 8'h04 & data[0]));
-      output_active     <= ~hold & (output_active | output_valid);
+      strobe_error_flag  <= strobe_error | (strobe_error_flag & ~(write & write_address == 8'h04 & data[0]));
+      output_active      <= ~hold & (output_active | output_valid);
+      input_clipped_flag <= input_clipped | (input_clipped_flag & ~(write & write_address == 8'h04 & data[3]));
     end
   end
 
@@ -133,7 +137,7 @@
       8'h01:   unit_read = COUNT;
       8'h02:   unit_read = {5'd0, control};
       8'h03:   unit_read = {{8-TRACKERS{1'b0}}, enable};
-      8'h04:   unit_read = {5'd0, bist_active, output_active, strobe_error_flag};
+      8'h04:   unit_read = {4'd0, input_clipped_flag, bist_active, output_active, strobe_error_flag};
       8'h06:   unit_read = threshold_shadow;
       8'h07:   unit_read = threshold_pending[15:8];
       8'h08:   unit_read = excised_bins[7:0];
--- a/rtl/input_stage.v
+++ b/rtl/input_stage.v
@@ -2,12 +2,14 @@
   input  wire        clk,
   input  wire        rst_n,
   input  wire        in_valid,
+  input  wire        hold,
   input  wire [11:0] in_i,
   input  wire [11:0] in_q,
   output reg         out_valid,
   output reg  [11:0] out_i,
   output reg  [11:0] out_q,
-  output reg         strobe_error
+  output reg         strobe_error,
+  output reg         clipped
 );
 
   localparam SLOT = 3'd6;
@@ -23,6 +25,7 @@
 
   wire early;
   wire missing;
+  wire full_scale;
 
   // pin registers
   always @(posedge clk or negedge rst_n) begin
@@ -79,4 +82,14 @@
     end
   end
 
+  // full-scale sample, counted only when the data path takes it
+  assign full_scale = out_i == 12'h800 | out_i == 12'h7ff | out_q == 12'h800 | out_q == 12'h7ff;
+
+  always @(posedge clk or negedge rst_n) begin
+    if (!rst_n)
+      clipped <= 1'b0;
+    else
+      clipped <= out_valid & ~hold & full_scale;
+  end
+
 endmodule
--- a/rtl/jacksnipe.v
+++ b/rtl/jacksnipe.v
@@ -63,6 +63,7 @@
   wire [11:0] input_i;
   wire [11:0] input_q;
   wire        strobe_error;
+  wire        input_clipped;
   wire        bist_hold;
   wire        hold;
 
@@ -70,12 +71,14 @@
     .clk          (clk),
     .rst_n        (core_reset_n),
     .in_valid     (in_valid),
+    .hold         (hold),
     .in_i         (in_i),
     .in_q         (in_q),
     .out_valid    (input_valid),
     .out_i        (input_i),
     .out_q        (input_q),
-    .strobe_error (strobe_error)
+    .strobe_error (strobe_error),
+    .clipped      (input_clipped)
   );
 
   assign hold = strobe_error | bist_hold;
@@ -719,6 +722,7 @@
     .access_data         (access_held),
     .access_read_data    (register_read_data),
     .strobe_error        (strobe_error),
+    .input_clipped       (input_clipped),
     .output_valid        (out_valid),
     .hold                (hold),
     .bist_active         (bist_hold),
--- a/rtl/jtag_tap.v
+++ b/rtl/jtag_tap.v
@@ -13,7 +13,7 @@
   input  wire [89:0] bist_first_address
 );
 
-  localparam IDCODE_VALUE = 32'h15a17001;
+  localparam IDCODE_VALUE = 32'h25a17001;
 
   localparam IDCODE        = 4'h1;
   localparam MBIST_CONTROL = 4'h8;
--- a/tb/jacksnipe_bist_fault_tb.sv
+++ b/tb/jacksnipe_bist_fault_tb.sv
@@ -4,7 +4,7 @@
 
   localparam real RESET_NS = 150.0;
   localparam int BIST_CYCLES_MAX = 6000;
-  localparam logic [31:0] IDCODE = 32'h15A17001;
+  localparam logic [31:0] IDCODE = 32'h25A17001;
 
   int errors = 0;
   string memory_name = "spec_bank_a2";
--- a/tb/jacksnipe_tb.sv
+++ b/tb/jacksnipe_tb.sv
@@ -13,7 +13,7 @@
   localparam int MAX_WORDS = 1024;
   localparam int BIST_CYCLES_MIN = 1900;
   localparam int BIST_CYCLES_MAX = 6000;
-  localparam logic [31:0] IDCODE = 32'h15A17001;
+  localparam logic [31:0] IDCODE = 32'h25A17001;
   localparam longint FOREVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
   localparam int PASSTHROUGH = 0;
@@ -365,6 +365,86 @@
   longint flush_at = -1;
   int stream = 0;
 
+  // a word that replaces the stimulus of one strobe, after which its stream is no longer checked
+  bit inject_pending = 1'b0;
+  longint inject_at = -1;
+  logic [23:0] inject_word = '0;
+  longint injected_cycle = -1;
+  bit feed_perturbed = 1'b0;
+
+  // INPUT_CLIPPED reference, as events on the bench's clk edge numbers
+  typedef struct {
+    longint edge_number;
+    bit set;
+  } clip_event_t;
+
+  clip_event_t clip_events [$];
+  bit clip_base = 1'b0;
+  longint clip_base_edge = 0;
+  longint clip_candidate = -1;
+  bit data_path_held = 1'b0;
+  realtime clk_edge_time = 0.0;
+  realtime clk_edge_step = 6.944;
+
+  function automatic bit full_scale(input logic [23:0] word);
+    return word[23:12] == 12'h800 || word[23:12] == 12'h7FF || word[11:0] == 12'h800 || word[11:0] == 12'h7FF;
+  endfunction
+
+  function automatic void clip_push(input longint edge_number, input bit set);
+    clip_event_t item;
+    item.edge_number = edge_number;
+    item.set = set;
+    clip_events.push_back(item);
+    clip_events.sort(x) with (2 * x.edge_number + longint'(x.set));
+    while (clip_events.size() > 64 && clip_events[0].edge_number < cycle - 5000) begin
+      clip_base = clip_events[0].set;
+      clip_base_edge = clip_events[0].edge_number + 1;
+      void'(clip_events.pop_front());
+    end
+  endfunction
+
+  // Value that a read taken at edge number take_edge returns, or -1 where the bench cannot tell.
+  // A set and a clear at one edge leave the bit set, so sets sort after clears.
+  function automatic int clip_value(input longint take_edge);
+    bit value;
+    if (take_edge <= clip_base_edge)
+      return -1;
+    value = clip_base;
+    foreach (clip_events[i])
+      if (clip_events[i].edge_number < take_edge)
+        value = clip_events[i].set;
+    return int'(value);
+  endfunction
+
+  // A strobe driven in cycle c is sampled at edge c + 1 and sets the bit at edge c + 5, unless the
+  // next strobe comes in the adjacent cycle and restarts the data path under it. A strobe two or
+  // more cycles later, or none at all, leaves it counted.
+  function automatic void clip_strobe(input bit counts);
+    if (clip_candidate >= 0 && cycle == clip_candidate + 1)
+      clip_candidate = -1;
+    if (counts)
+      clip_candidate = cycle;
+  endfunction
+
+  function automatic void clip_settle();
+    if (clip_candidate >= 0 && cycle >= clip_candidate + 2) begin
+      clip_push(clip_candidate + 5, 1'b1);
+      clip_candidate = -1;
+    end
+  endfunction
+
+  // bench cycle of the n-th rising clk edge after time t, and how far t lies from the nearest edge
+  function automatic longint clk_edge_after(input realtime t, input int n);
+    return cycle + longint'($floor((t - clk_edge_time) / clk_edge_step)) + longint'(n);
+  endfunction
+
+  function automatic realtime clk_edge_margin(input realtime t);
+    real fraction;
+    fraction = (t - clk_edge_time) / clk_edge_step;
+    fraction = fraction - $floor(fraction);
+    return (fraction < 0.5 ? fraction : 1.0 - fraction) * clk_edge_step;
+  endfunction
+
   // outputs that may still come when the data path restarts are given a deadline
   function automatic void flush(input int grace);
     foreach (pending[i]) begin
@@ -375,10 +455,19 @@
   endfunction
 
   always @(posedge clk) begin
+    logic [11:0] idle_i;
+    logic [11:0] idle_q;
     cycle = cycle + 1;
+    clk_edge_step = $realtime - clk_edge_time;
+    clk_edge_time = $realtime;
+    clip_settle();
+
+    // one idle cycle in eight carries full scale, which counts only with in_valid
+    idle_i = 12'($urandom);
+    idle_q = 12'($urandom);
     in_valid <= 1'b0;
-    in_i <= 12'($urandom);
-    in_q <= 12'($urandom);
+    in_i <= idle_i[3:0] == 4'h0 ? {idle_i[4], {11{!idle_i[4]}}} : idle_i;
+    in_q <= idle_q[3:0] == 4'h0 ? {idle_q[4], {11{!idle_q[4]}}} : idle_q;
     if (flush_at == cycle) begin
       flush(8);
       flush_at = -1;
@@ -387,6 +476,11 @@
       sample_t record;
       probe_request = 1'b0;
       in_valid <= 1'b1;
+
+      // full scale, which a strobe this soon after rst_n must not count
+      in_i <= idle_i[5] ? 12'h800 : 12'h7FF;
+      in_q <= idle_q[5] ? 12'h800 : 12'h7FF;
+      clip_strobe(1'b0);
       record.cycle = cycle;
       record.stream = -1;
       record.index = -1;
@@ -403,15 +497,28 @@
         flush(8);
         stream++;
         feed_index = 0;
+        feed_perturbed = 1'b0;
       end
       word = feed_set == ZEROS ? 32'h0 : stim_word(feed_set, feed_index);
+      if (inject_pending && (inject_at < 0 || inject_at == cycle)) begin
+        word = {8'h00, inject_word};
+        inject_pending = 1'b0;
+        injected_cycle = cycle;
+        feed_perturbed = 1'b1;
+
+        // a frame reaches back over the samples still in flight
+        foreach (pending[i])
+          if (pending[i].stream == stream)
+            pending[i].expected = -1;
+      end
       in_valid <= 1'b1;
       in_i <= word[23:12];
       in_q <= word[11:0];
+      clip_strobe(full_scale(word[23:0]) && !data_path_held);
       record.cycle = cycle;
       record.stream = stream;
       record.index = feed_index;
-      record.expected = feed_checked ? expect_word(feed_set, feed_index) : -1;
+      record.expected = feed_checked && !feed_perturbed ? expect_word(feed_set, feed_index) : -1;
       record.must = feed_must && !feed_forbidden;
       record.deadline = feed_forbidden ? 0 : FOREVER;
       pending.push_back(record);
@@ -446,8 +553,23 @@
     flush_at = last_strobe + SLOT;
   endtask
 
-  task automatic stream_early(input int cycles);
-    @(negedge clk);
+  // the next strobe carries word in place of its stimulus; returns in the strobe's cycle
+  task automatic inject_sample(input logic [23:0] word, input bit now = 1'b0);
+    if (!now)
+      @(negedge clk);
+    if (!feed_on)
+      fail("bench: a sample was to be replaced with no stream running");
+    inject_word = word;
+    inject_at = -1;
+    inject_pending = 1'b1;
+    while (inject_pending && feed_on)
+      @(negedge clk);
+    inject_pending = 1'b0;
+  endtask
+
+  task automatic stream_early(input int cycles, input bit now = 1'b0);
+    if (!now)
+      @(negedge clk);
     while (cycle != last_strobe)
       @(negedge clk);
     next_strobe = last_strobe + cycles;
@@ -531,8 +653,13 @@
     last_output = cycle;
   endfunction
 
-  always @(negedge rst_n)
+  always @(negedge rst_n) begin
     core_reset_time = $realtime;
+    clip_events.delete();
+    clip_base = 1'b0;
+    clip_base_edge = cycle + 1;
+    clip_candidate = -1;
+  end
 
   always @(negedge clk) begin
     if (checked_stream != stream) begin
@@ -726,6 +853,11 @@
     return dut_first ? 8'(target) : 8'(1 - target);
   endfunction
 
+  // The unit launches an access six ring_clk cycles after it samples HOPS, reads at the fifth clk
+  // edge after the launch and writes at the sixth. The second node adds its forwarding delay.
+  realtime access_launch = 0.0;
+  longint access_edge = 0;
+
   task automatic ring_access(input int target, input logic write, input logic [7:0] address, input logic [7:0] data,
                              output logic [7:0] result, output logic executed, output logic ok);
     int length;
@@ -737,9 +869,15 @@
       kind = "write";
     hops = hops_for(target);
     host.request(hops, write, address, data);
+    if (target == 0) begin
+      access_launch = host.first_edge + (dut_first ? 7.0 : 15.0) * RING_PERIOD_NS;
+      access_edge = clk_edge_after(access_launch, write ? 6 : 5);
+    end
     host.next_reply(length, bytes, ok, 80);
     result = bytes[31:24];
     executed = bytes[32];
+    if (target == 0 && ok && executed && write && address == STATUS && data[3])
+      clip_push(access_edge, 1'b0);
     if (!ok) begin
       fail($sformatf("no reply to %s of %02x at node %0d", kind, address, target));
       return;
@@ -994,9 +1132,86 @@
     tap_check_idcode(what);
   endtask
 
-  // status register
+  // status register, where INPUT_CLIPPED must match the samples sent
+  int clip_expected = 0;
+
   task automatic read_status(output logic [7:0] value);
-    dut_read(STATUS, value);
+    logic executed;
+    logic ok;
+    ring_access(0, 1'b0, STATUS, 8'h00, value, executed, ok);
+    if (ok && !executed)
+      fail("read of 04 not executed");
+    clip_expected = clip_value(access_edge);
+    if (ok && executed && clip_expected >= 0 && value[3] !== clip_expected[0])
+      fail($sformatf("STATUS reads %02x, INPUT_CLIPPED should be %0d from the samples sent (read at clk cycle %0d)",
+                     value, clip_expected, access_edge));
+  endtask
+
+  function automatic logic [7:0] clip_status();
+    return clip_expected > 0 ? 8'h08 : 8'h00;
+  endfunction
+
+  task automatic clear_input_clipped(input string what = "");
+    logic [7:0] value;
+    dut_write(STATUS, 8'h08);
+    read_status(value);
+    if (value[3] !== 1'b0)
+      fail($sformatf("STATUS.INPUT_CLIPPED still set after writing 1 to it%s", what));
+  endtask
+
+  // a sample replaced with word, then a read once the bit has settled
+  task automatic clip_sample(input logic [23:0] word, output logic [7:0] value);
+    inject_sample(word);
+    wait_cycles(SLOT);
+    read_status(value);
+  endtask
+
+  // Launches a STATUS access at the first ring_clk edge that puts the clk edge taking it (the fifth
+  // after launch for a read, the sixth for a write) on edge sample_edge of a full-scale sample in the
+  // running stream. Launch edges within 1 ns of a clk edge are passed over, because which clk edge
+  // comes first there is a race.
+  task automatic timed_status_access(input logic write, input logic [7:0] data, input int sample_edge,
+                                     input logic [23:0] word, output logic [7:0] result);
+    realtime launch;
+    longint take_edge;
+    longint drive;
+    logic executed;
+    logic ok;
+    bit found;
+    string kind;
+    kind = "read";
+    if (write)
+      kind = "write";
+    found = 1'b0;
+    if (!dut_first || !feed_on)
+      fail("bench: a timed access needs the unit first on the ring and a running stream");
+    for (int tries = 0; tries < 40 && !found; tries++) begin
+      @(posedge ring_clk);
+      launch = $realtime + 8.0 * RING_PERIOD_NS;
+      take_edge = clk_edge_after(launch, write ? 6 : 5);
+      drive = take_edge - 1 - sample_edge;
+      found = clk_edge_margin(launch) >= 1.0 && drive > cycle + 8 && drive >= next_strobe
+              && (drive - last_strobe) % SLOT == 0 && !feed_fresh && !inject_pending;
+    end
+    if (!found) begin
+      fail("bench: no ring_clk edge fits a timed access");
+      return;
+    end
+    $display("timed STATUS %s launched at %0.3f ns (%0.3f ns from a clk edge), taken at clk cycle %0d, edge %0d of the sample driven in cycle %0d",
+             kind, launch, clk_edge_margin(launch), take_edge, sample_edge, drive);
+    inject_word = word;
+    inject_at = drive;
+    injected_cycle = -1;
+    inject_pending = 1'b1;
+    ring_access(0, write, STATUS, data, result, executed, ok);
+    inject_pending = 1'b0;
+    check(ok && executed, $sformatf("timed STATUS %s not executed", kind));
+    check(injected_cycle == drive, $sformatf("bench: the full-scale sample went out in cycle %0d, not %0d", injected_cycle, drive));
+    check(access_launch == launch && access_edge == take_edge,
+          $sformatf("bench: access launched at %0.3f ns, edge %0d, planned %0.3f ns, edge %0d", access_launch, access_edge,
+                    launch, take_edge));
+    if (!write)
+      check(clip_value(take_edge) == int'(sample_edge >= 5), "bench: INPUT_CLIPPED reference disagrees with the read timing");
   endtask
 
   task automatic clear_strobe_error();
@@ -1110,7 +1325,7 @@
     wait_cycles(8);
     expect_register(IDENT, 8'hA5);
     read_status(value);
-    check(value == 8'h00, $sformatf("STATUS reads %02x after reset", value));
+    check(value == clip_status(), $sformatf("STATUS reads %02x after reset", value));
     batch.delete();
     for (int address = 0; address < 256; address++)
       if (writable_mask(8'(address)) == 8'h00 && address != STATUS)
@@ -1195,8 +1410,35 @@
     stream_start(PASSTHROUGH);
     wait_outputs(64);
     read_status(value);
-    check(value == 8'h02, $sformatf("STATUS reads %02x with the output running", value));
+    check(value == (8'h02 | clip_status()), $sformatf("STATUS reads %02x with the output running", value));
     wait_outputs(expect_count[PASSTHROUGH], " of the passthrough");
+
+    // full scale on either input at either polarity sets INPUT_CLIPPED, one step inside does not
+    begin
+      logic [23:0] words [0:7] = '{24'h800123, 24'h7FF123, 24'h123800, 24'h1237FF,
+                                   24'h801123, 24'h7FE123, 24'h123801, 24'h1237FE};
+      foreach (words[i]) begin
+        clip_sample(words[i], value);
+        check(value[3] === full_scale(words[i]),
+              $sformatf("STATUS reads %02x after a sample of I %03x, Q %03x, INPUT_CLIPPED should be %0d", value,
+                        words[i][23:12], words[i][11:0], full_scale(words[i])));
+        if (value[3])
+          clear_input_clipped($sformatf(" after I %03x, Q %03x", words[i][23:12], words[i][11:0]));
+      end
+    end
+
+    // only a 1 in bit 3 clears it
+    clip_sample(24'h7FF800, value);
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a sample of I 7ff, Q 800", value));
+    begin
+      logic [7:0] others [0:2] = '{8'h00, 8'h01, 8'hF7};
+      foreach (others[i]) begin
+        dut_write(STATUS, others[i]);
+        read_status(value);
+        check(value[3] === 1'b1, $sformatf("STATUS.INPUT_CLIPPED cleared by a write of %02x to STATUS", others[i]));
+      end
+    end
+    clear_input_clipped();
     finish_run();
   endtask
 
@@ -1442,6 +1684,28 @@
     end
     wait_outputs(600);
 
+    // a read taken at edge 5 of a full-scale sample sees INPUT_CLIPPED, one taken at edge 4 does not
+    for (int sample_edge = 4; sample_edge <= 5; sample_edge++) begin
+      clear_input_clipped();
+      timed_status_access(1'b0, 8'h00, sample_edge, sample_edge == 4 ? 24'h0007FF : 24'h800000, value);
+      if (sample_edge == 4)
+        check(value[3] === 1'b0, $sformatf("a STATUS read taken at edge 4 of a full-scale sample reads %02x", value));
+      else
+        check(value[3] === 1'b1, $sformatf("a STATUS read taken at edge 5 of a full-scale sample reads %02x", value));
+      read_status(value);
+    end
+
+    // a clear taken at the set's edge 4 leaves the bit set, and one taken at edge 5 clears it
+    for (int sample_edge = 4; sample_edge <= 5; sample_edge++) begin
+      clear_input_clipped();
+      timed_status_access(1'b1, 8'h08, sample_edge, sample_edge == 4 ? 24'h7FF000 : 24'h000800, value);
+      read_status(value);
+      if (sample_edge == 4)
+        check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a clear in the cycle of a new clip", value));
+      else
+        check(value[3] === 1'b0, $sformatf("STATUS reads %02x after a clear one cycle after a clip", value));
+    end
+
     finish_run();
   endtask
 
@@ -1471,6 +1735,17 @@
     // registers stay accessible, and DONE is clear while the run goes on
     read_status(value);
     check(value[2] == 1'b1, $sformatf("STATUS reads %02x during BIST", value));
+
+    // full-scale samples that meet the hold leave INPUT_CLIPPED clear
+    data_path_held = 1'b1;
+    inject_sample(24'h800000);
+    inject_sample(24'h7FF000);
+    inject_sample(24'h000800);
+    inject_sample(24'h0007FF);
+    data_path_held = 1'b0;
+    check(cycle < started + BIST_CYCLES_MIN - 200, "bench: full-scale samples came too late in the BIST run");
+    read_status(value);
+    check(value[2] === 1'b1 && value[3] === 1'b0, $sformatf("STATUS reads %02x after full-scale samples during BIST", value));
     expect_register(CONTROL, 8'(config_value(WORKLOAD, CONTROL)), 8'h07, " during BIST");
     bist_status(status);
     check(status[0] == 1'b0, "MBIST_STATUS DONE set while a run goes on");
@@ -1478,6 +1753,7 @@
     check_bist_pass(status, "after a run in mid-traffic");
     read_status(value);
     check(value[2] == 1'b0, $sformatf("STATUS reads %02x after BIST", value));
+    check(value[3] === 1'b0, $sformatf("STATUS reads %02x after BIST, whose full-scale samples set INPUT_CLIPPED", value));
 
     // zeros from a fresh start give zeros, whatever the memories last held
     while (promoted_outputs == 0 && cycle < started + BIST_CYCLES_MAX + latency)
@@ -1559,6 +1835,26 @@
       fail($sformatf("FREQ of tracker %0d reads %08x%s, F0 is %08x", tracker, frequency, what, expected));
   endtask
 
+  // a full-scale sample on an early strobe or on the strobe before it, both of which the unit takes
+  task automatic early_clip_case(input int cycles, input bit on_early, input logic [23:0] word);
+    logic [7:0] value;
+    string where;
+    where = on_early ? "the early strobe" : "the strobe before it";
+    dut_write(STATUS, 8'h09);
+    read_status(value);
+    check(value[3] === 1'b0 && value[0] === 1'b0, $sformatf("STATUS reads %02x after writing 1 to bits 3 and 0", value));
+    if (on_early) begin
+      stream_early(cycles);
+      inject_sample(word, 1'b1);
+    end else begin
+      inject_sample(word);
+      stream_early(cycles, 1'b1);
+    end
+    read_status(value);
+    check(value[0] === 1'b1, $sformatf("STATUS.STROBE_ERROR not set after a strobe %0d cycles early (STATUS %02x)", SLOT - cycles, value));
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after full scale on %s, with strobes %0d cycles apart", value, where, cycles));
+  endtask
+
   // missing, early and doubled strobes each restart the data path with the configuration kept
   task automatic run_strobe();
     logic [7:0] value;
@@ -1569,18 +1865,55 @@
     read_status(value);
     check(value[0] == 1'b0, $sformatf("STATUS reads %02x with regular strobes", value));
 
+    // INPUT_CLIPPED, set a slot before a missing strobe, survives the error and a write to STROBE_ERROR
+    inject_sample(24'h123800);
+    wait_cycles(SLOT);
     stream_gap(3 * SLOT);
     wait_cycles(40);
-    expect_strobe_error("a missing strobe");
+    read_status(value);
+    check(value[0] === 1'b1, $sformatf("STATUS.STROBE_ERROR not set after a missing strobe (STATUS %02x)", value));
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a full-scale sample and a missing strobe", value));
+    dut_write(STATUS, 8'h01);
+    read_status(value);
+    check(value[0] === 1'b0, "STATUS.STROBE_ERROR still set after writing 1 to it");
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after writing 1 to STROBE_ERROR alone", value));
     wait_outputs(24, " after a missing strobe");
 
     stream_early(3);
     wait_cycles(40);
-    expect_strobe_error("an early strobe");
+    read_status(value);
+    check(value[0] === 1'b1, $sformatf("STATUS.STROBE_ERROR not set after an early strobe (STATUS %02x)", value));
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after an early strobe, which must keep INPUT_CLIPPED", value));
+    dut_write(STATUS, 8'h08);
+    read_status(value);
+    check(value[3] === 1'b0, "STATUS.INPUT_CLIPPED still set after writing 1 to it");
+    check(value[0] === 1'b1, $sformatf("STATUS reads %02x after writing 1 to INPUT_CLIPPED alone", value));
+    clear_strobe_error();
     wait_outputs(24, " after an early strobe");
 
-    stream_early(1);
+    // full scale on the last strobe before a missing one, which the unit has taken
+    clear_input_clipped(" before a missing strobe");
+    inject_sample(24'h7FF000);
+    stream_gap(3 * SLOT);
+    read_status(value);
+    check(value[0] === 1'b1, $sformatf("STATUS.STROBE_ERROR not set after a missing strobe (STATUS %02x)", value));
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after full scale on the last strobe before a missing one", value));
+
+    // early strobes 2 to 5 cycles on
+    for (int cycles = 2; cycles <= 5; cycles++) begin
+      early_clip_case(cycles, 1'b0, {cycles[0] ? 12'h800 : 12'h7FF, 12'h123});
+      early_clip_case(cycles, 1'b1, {12'h321, cycles[0] ? 12'h7FF : 12'h800});
+    end
+    dut_write(STATUS, 8'h09);
+    read_status(value);
+    check(value[3] === 1'b0 && value[0] === 1'b0, $sformatf("STATUS reads %02x after writing 1 to bits 3 and 0", value));
+
+    // the earlier of two strobes in adjacent cycles meets the restart, so its full scale is not taken
+    inject_sample(24'h7FF123);
+    stream_early(1, 1'b1);
     wait_cycles(40);
+    read_status(value);
+    check(value[3] === 1'b0, $sformatf("STATUS reads %02x after full scale on the earlier of two strobes in adjacent cycles", value));
     expect_strobe_error("strobes in adjacent cycles");
     wait_outputs(300, " after strobes in adjacent cycles");
     read_status(value);
@@ -1615,6 +1948,13 @@
     end
     stream_start(WORKLOAD);
     wait_outputs(64, " after the input resumed");
+
+    // the later of two strobes in adjacent cycles starts the new stream, so its full scale is taken
+    stream_early(1);
+    inject_sample(24'h123800, 1'b1);
+    wait_cycles(40);
+    read_status(value);
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after full scale on the later of two strobes in adjacent cycles", value));
     finish_run();
   endtask
 
@@ -1632,6 +1972,17 @@
     stream_start(WORKLOAD);
     wait_outputs(16);
 
+    // rst_n in mid-traffic clears INPUT_CLIPPED
+    clip_sample(24'h800800, value);
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a full-scale sample", value));
+    wait_cycles(2 * SLOT);
+    pulse_resets(1'b1, 1'b0, 1'b0);
+    read_status(value);
+    check(value[3] === 1'b0, $sformatf("STATUS reads %02x after rst_n, which must clear INPUT_CLIPPED", value));
+    apply_config(WORKLOAD);
+    stream_start(WORKLOAD);
+    wait_cycles(100);
+
     for (int position = 0; position < 14; position++) begin
       int length;
       logic [63:0] bytes;
@@ -1711,7 +2062,7 @@
       expect_register(THRESHOLD_0, 8'h00, 8'hFF, $sformatf(" after rst_n following %0d transfers", count));
       wait_cycles(30);
       read_status(value);
-      check(value[7:1] == 7'd0, $sformatf("STATUS reads %02x after rst_n", value));
+      check(value[7:1] == clip_status() >> 1, $sformatf("STATUS reads %02x after rst_n", value));
       if (value[0])
         clear_strobe_error();
       stream_start(PASSTHROUGH);
@@ -1779,14 +2130,20 @@
       for (int i = 1; i < count; i++)
         expect_register(IDENT, 8'hA5);
       dut_write(STATUS, 8'h01);
+      if (count == 1) begin
+        inject_sample(24'h7FF7FF);
+        wait_cycles(SLOT);
+      end
       stream_gap(3 * SLOT);
       wait_cycles(60);
       pulse_resets(1'b0, 1'b1, 1'b0);
       host.idle(4);
       read_status(value);
       check(value[0] == 1'b1, $sformatf("STROBE_ERROR cleared by a ring reset after %0d transfers", count));
+      check(value[3] === 1'b1, $sformatf("INPUT_CLIPPED cleared by a ring reset after %0d transfers (STATUS %02x)", count, value));
     end
     clear_strobe_error();
+    clear_input_clipped(" after the ring resets");
 
     for (int first_after = 1; first_after <= 3; first_after++)
       ring_reset_mid_packet(first_after);
@@ -1824,22 +2181,33 @@
     wait_outputs(200, " across TAP resets");
 
     // after one and after two complete runs, a TAP reset starts nothing
+    // INPUT_CLIPPED, set before the first of these, is kept by the end of BIST and by jtag_trst_n
     for (int runs = 1; runs <= 2; runs++) begin
+      if (runs == 1) begin
+        inject_sample(24'h8007FF);
+        wait_cycles(SLOT);
+      end
       stream_stop();
       for (int i = 0; i < runs; i++) begin
         bist_start();
         bist_wait(status);
         check_bist_pass(status, $sformatf("in run %0d", i));
       end
+      read_status(value);
+      check(value[3] === 1'b1, $sformatf("STATUS reads %02x after BIST, which must keep INPUT_CLIPPED", value));
       stream_start(WORKLOAD);
       wait_outputs(4);
       pulse_resets(1'b0, 1'b0, 1'b1);
       tap_idcode_after_reset($sformatf("after jtag_trst_n following %0d runs", runs));
+      read_status(value);
+      check(value[3] === 1'b1, $sformatf("INPUT_CLIPPED cleared by jtag_trst_n following %0d runs (STATUS %02x)", runs, value));
       bist_status(status);
       check_bist_pass(status, "kept across jtag_trst_n");
       wait_outputs(120, $sformatf(" after jtag_trst_n following %0d runs", runs));
     end
 
+    clear_input_clipped(" after jtag_trst_n");
+
     // in a running BIST
     stream_stop();
     bist_start();
@@ -1898,6 +2266,8 @@
     apply_config(WORKLOAD);
     stream_start(WORKLOAD);
     wait_outputs(8);
+    clip_sample(24'h0007FF, value);
+    check(value[3] === 1'b1, $sformatf("STATUS reads %02x after a full-scale sample", value));
     tap_instruction(IR_MBIST_STATUS);
     fork
       host.request(8'h00, 1'b1, CONTROL, 8'h07);
@@ -1930,7 +2300,7 @@
     join
     check_reset_table(1'b0, "after all resets");
     read_status(value);
-    check(value[7:1] == 7'd0, $sformatf("STATUS reads %02x after all resets", value));
+    check(value[7:1] == clip_status() >> 1, $sformatf("STATUS reads %02x after all resets", value));
     if (value[0])
       clear_strobe_error();
     bist_status(status);
--- a/tb/ring_host.sv
+++ b/tb/ring_host.sv
@@ -20,6 +20,9 @@
   int gathered = 0;
   longint gather_start = 0;
 
+  // time of the clock edge after which the last packet sent began
+  realtime first_edge = 0.0;
+
   initial begin
     tx_valid = 1'b0;
     tx_data = 8'h00;
@@ -53,6 +56,8 @@
   task automatic send(input int length, input logic [63:0] bytes, input int gap = 1);
     for (int i = 0; i < length; i++) begin
       @(posedge clock);
+      if (i == 0)
+        first_edge = $realtime;
       #1.0;
       tx_valid = 1'b1;
       tx_data = bytes[8*i +: 8];
