Release 1.3 change to the chip testbench, applied by make to a copy of
tb/cwd_chip_tb.sv (build/eco/tb):

* ID_VALUE is 0x43574402, the ID of revision 2.
* Run bist_steps: fifty BIST starts in steady traffic, the start write
  stepped across a frame period against the decision on a schedule's first
  frame. Its case files are tests/cases/bist_steps_*.hex.
* The slot table holds 16,384 frames, for the 15,200 of bist_steps.

--- a/tb/cwd_chip_tb.sv
+++ b/tb/cwd_chip_tb.sv
@@ -4,7 +4,7 @@
   import cwd_pkg::*;
 
   // case files, as model/make_cases.py writes them
-  localparam int MAX_SLOTS = 8192;
+  localparam int MAX_SLOTS = 16384;
   localparam int MAX_ROWS = 2048;
   localparam int MAX_BEAM_WORDS = 65536;
   localparam int MAX_SEGMENTS = 64;
@@ -46,7 +46,7 @@
   localparam logic [15:0] A_GROUP_WEIGHT = 16'h0010;
   localparam logic [15:0] A_CAPTURE = 16'h0200;
 
-  localparam logic [31:0] ID_VALUE = 32'h4357_4401;
+  localparam logic [31:0] ID_VALUE = 32'h4357_4402;
   localparam logic [31:0] WEIGHT_RESET = 32'h7FFF_0000;
   localparam logic [31:0] READY = 32'h1;
   localparam logic [31:0] LINK_GAP = 32'h2;
@@ -1587,6 +1587,141 @@
     reg_expect(A_BIST_CTRL, 0);
   endtask
 
+  // BIST starts in steady traffic
+
+  // Each frame of the steady link is decided at the same time after its beat 0, because a frame is exactly 50
+  // clk periods. That time and the time from a request's last bit to the cycle that applies it were read off
+  // once from a simulation of the RTL that printed the distributor's decisions and the ring's requests beside
+  // the bench's beat 0 and last bit times: the decision's cycle ends 451 ns after beat 0 is launched, and the
+  // applying cycle ends 130 ns after the last bit is taken.
+  localparam real DECISION_NS = 451.0;
+  localparam real APPLY_NS = 130.0;
+  localparam int FRAME_CYCLES = 50;
+
+  function automatic string cycle_name(string base, int offset);
+    if (offset == 0)
+      return base;
+    return $sformatf("%s%s%0d", base, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  // the frame from first to first + 3 that begins a schedule, by the start frames that the beams leave
+  function automatic int schedule_first(int first);
+    int found;
+    found = -1;
+    for (int c = first_candidate[segment]; c < first_candidate[segment] + candidates[segment]; c++) begin
+      int begin_slot;
+      int stale;
+      if (!alive[c])
+        continue;
+      begin_slot = int'(beams[candidate_at[c]]);
+      stale = int'(beams[candidate_at[c] + 2]) == 1 ? 2 : 0;
+      for (int f = first; f < first + 4; f++)
+        if ((f - begin_slot + stale) % 4 == 0) begin
+          if (found >= 0 && found != f)
+            return -1;
+          found = f;
+        end
+    end
+    return found;
+  endfunction
+
+  // The write of each start is applied a stepped number of cycles from D, the decision on a schedule's first
+  // frame. A write in the cycle of a decision sends the start a cycle late.
+  task automatic run_bist_steps();
+    logic [31:0] value;
+    int starts [$];
+    int frame;
+    int offset;
+    int start_cycle;
+    int nearest;
+    int met;
+    int prior;
+    bit broken;
+    string late_note;
+    string first_note;
+    realtime decided;
+    realtime applied;
+    realtime finished;
+    power_up();
+    reg_expect(A_ID, ID_VALUE);
+    watchdog_ns = frames_ns(slot_count) + 150.0e3;
+    for (int n = 0; n < slot_count; n++)
+      if (slot_event(n) == BIST_START)
+        starts.push_back(n);
+    met = 0;
+    wait_ready();
+
+    foreach (starts[k]) begin
+      wait_slot(starts[k] - 10);
+      if (segment_beams == 0 || segment_broken) begin
+        fail($sformatf("start %0d: no beam to give the schedule's phase", k));
+        continue;
+      end
+      frame = schedule_first(starts[k]);
+      if (frame < 0) begin
+        fail($sformatf("start %0d: the beams leave the schedule's phase open", k));
+        continue;
+      end
+
+      // timed write
+      offset = int'($signed(16'(slot_p1(starts[k]))));
+      decided = timed_beat(frame) + DECISION_NS;
+      if ($rtoi(decided - clk_period / 2.0) % $rtoi(clk_period) != 0)
+        fail($sformatf("start %0d: the link's phase to clk is not the one DECISION_NS was read off at", k));
+      applied = decided + offset * clk_period;
+      ring_access_at(applied - APPLY_NS, 1'b1, A_BIST_CTRL, 32'h1, value);
+      start_cycle = offset + (offset % FRAME_CYCLES == 0 ? 2 : 1);
+      nearest = start_cycle - FRAME_CYCLES * $rtoi($floor((real'(start_cycle) + FRAME_CYCLES / 2.0) / FRAME_CYCLES));
+      late_note = "";
+      if (start_cycle == offset + 2)
+        late_note = " (a cycle late)";
+      first_note = "";
+      if (nearest == start_cycle)
+        first_note = ", a schedule's first";
+      $display("start %0d: write applied in %s, start in %s%s; nearest decision in %s, frame %0d%s", k,
+               cycle_name("D", offset), cycle_name("D", start_cycle), late_note, cycle_name("S", -nearest),
+               frame + (start_cycle - nearest) / FRAME_CYCLES, first_note);
+      if (start_cycle == 2)
+        met++;
+
+      // the march; frames are dropped meanwhile, and the first beam after it carries the gap
+      register_drop(applied, applied + 3000 * clk_period);
+      fork
+        begin
+          #(2400 * clk_period);
+          beams_forbidden = 1'b1;
+        end
+      join_none
+      reg_read(A_BIST_CTRL, value);
+      if (value[2:0] != 3'b001)
+        fail($sformatf("start %0d: BIST_CTRL reads %b after the start, BUSY expected", k, value[2:0]));
+      do
+        reg_read(A_BIST_CTRL, value);
+      while (value[0] && $realtime - applied < 3.0 * MARCH_CYCLES * clk_period);
+      finished = $realtime;
+      beams_forbidden = 1'b0;
+
+      // every beam due before the start, each with the frames that the link sent
+      broken = segment_broken;
+      prior = errors;
+      end_segment(applied);
+      if (broken || errors > prior)
+        fail($sformatf("start %0d in %s of a decision: the beams before the march miss a frame sent before the close",
+                       k, cycle_name("S", -nearest)));
+
+      if (value[2:0] != 3'b010)
+        fail($sformatf("start %0d: BIST_CTRL reads %b at the end of the march", k, value[2:0]));
+      if (finished - applied < MARCH_CYCLES * clk_period)
+        fail($sformatf("start %0d: the march took %0.0f clk cycles", k, (finished - applied) / clk_period));
+      reg_expect(A_BIST_FAIL, 0);
+      reg_expect(A_STATUS, 0, LINK_GAP | FIFO_FULL);
+      reg_expect(A_LINK_DROPS, 0);
+    end
+    if (met == 0)
+      fail("no start came two cycles after the decision on a schedule's first frame");
+    wait_segment(segment_count - 1);
+  endtask
+
   // cancellation target, measured at the pins
 
   task automatic run_convergence();
@@ -1695,6 +1830,7 @@
       "ring": run_ring();
       "capture": run_capture();
       "bist": run_bist();
+      "bist_steps": run_bist_steps();
       "convergence": run_convergence();
       "exponent": run_exponent();
       "control": run_control();
