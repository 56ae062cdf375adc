Release 1.3 change to the chip's RTL, applied by make to a copy of rtl/
(build/eco/rtl). Revision 2 of the chip:

* u_bist_start hides the link FIFO's head for one more cycle (S+4), with
  one more register in its hold chain (held[3]). A frame decided two cycles
  before the start that begins a schedule leaves u_part3's ready low for
  that one cycle at the spine, and the frame at the head would be
  discarded in it.
* In the same cycle core_ready takes the partitions as ready (ready_hold),
  so that the dip does not flush the beam sum's queue of frame counts
  while the partitions are still open.
* CHIP_ID reads 0x43574402.

--- a/rtl/cwd_bist_start.sv
+++ b/rtl/cwd_bist_start.sv
@@ -4,15 +4,22 @@
   input  logic start_write,
   input  logic frame_go,
   output logic bist_start,
-  output logic frame_hold
+  output logic frame_hold,
+  output logic ready_hold
 );
 
   // a frame decided in the cycle before the start or in the four from it
   // meets grp_ready as it falls, so some partitions take it and others
   // refuse it. The start waits out a decision in its write's cycle, and
   // decisions wait until core_ready shows the closing.
+  // Revision 2: a frame decided two cycles before the start reaches the
+  // last partition as its grp_ready falls and reopens it a cycle later, so
+  // its ready is low for the one cycle S+4 at the spine. The head stays
+  // hidden through that cycle as well (held[3]), and core_ready takes the
+  // partitions as ready in it, so that neither the frame at the head nor
+  // the beam sum's queue is discarded before the partitions close.
   logic       pending;
-  logic [2:0] held;
+  logic [3:0] held;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -22,10 +29,11 @@
     end else begin
       bist_start <= (start_write && !frame_go) || pending;
       pending <= start_write && frame_go;
-      held <= {held[1:0], bist_start};
+      held <= {held[2:0], bist_start};
     end
   end
 
   assign frame_hold = bist_start || (|held);
+  assign ready_hold = held[3];
 
 endmodule
--- a/rtl/cwd_chip.sv
+++ b/rtl/cwd_chip.sv
@@ -182,6 +182,7 @@
   // memory BIST start
   logic start_write;
   logic bist_start;
+  logic ready_hold;
 
   cwd_bist_start u_bist_start (
     .clk         (clk_core),
@@ -189,7 +190,8 @@
     .start_write (start_write),
     .frame_go    (frame_go),
     .bist_start  (bist_start),
-    .frame_hold  (frame_hold)
+    .frame_hold  (frame_hold),
+    .ready_hold  (ready_hold)
   );
 
   // partitions
@@ -485,7 +487,7 @@
     .req_rdata        (req_rdata),
     .link_gap         (link_gap),
     .fifo_full        (fifo_full),
-    .part_ready       (grp_ready_q),
+    .part_ready       (grp_ready_q | {PARTS{ready_hold}}),
     .dec8_ready       (dec8_ready),
     .pb_interval      (pb_interval),
     .core_ready       (core_ready),
--- a/rtl/cwd_pkg.sv
+++ b/rtl/cwd_pkg.sv
@@ -24,6 +24,6 @@
   parameter int PART_SRAMS = 1 + CANCEL_UNITS;
   parameter int CHIP_SRAMS = 3 + PARTS * PART_SRAMS;
 
-  parameter logic [31:0] CHIP_ID = 32'h4357_4401;
+  parameter logic [31:0] CHIP_ID = 32'h4357_4402;
 
 endpackage
