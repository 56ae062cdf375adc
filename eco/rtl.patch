Release 1.3 change to the chip's RTL, applied by make to a copy of rtl/
(build/eco/rtl). Revision 2 of the chip:

* u_bist_start hides the link FIFO's head for one more cycle (S+4), with
  one more register in its hold chain (held[3]), so that the frame at the
  head is not discarded in the one cycle in which core_ready is low after a
  frame decided two cycles before the start.
* CHIP_ID reads 0x43574402.

--- a/rtl/cwd_bist_start.sv
+++ b/rtl/cwd_bist_start.sv
@@ -11,8 +11,13 @@
   // meets grp_ready as it falls, so some partitions take it and others
   // refuse it. The start waits out a decision in its write's cycle, and
   // decisions wait until core_ready shows the closing.
+  // Revision 2: a frame decided two cycles before the start reaches the
+  // last partition as its grp_ready falls and reopens it a cycle later, so
+  // core_ready is low for the one cycle S+4. The head stays hidden through
+  // that cycle as well (held[3]), so that no frame is discarded before the
+  // partitions close.
   logic       pending;
-  logic [2:0] held;
+  logic [3:0] held;
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
@@ -22,7 +27,7 @@
     end else begin
       bist_start <= (start_write && !frame_go) || pending;
       pending <= start_write && frame_go;
-      held <= {held[1:0], bist_start};
+      held <= {held[2:0], bist_start};
     end
   end
 
--- a/rtl/cwd_pkg.sv
+++ b/rtl/cwd_pkg.sv
@@ -24,6 +24,6 @@
   parameter int PART_SRAMS = 1 + CANCEL_UNITS;
   parameter int CHIP_SRAMS = 3 + PARTS * PART_SRAMS;
 
-  parameter logic [31:0] CHIP_ID = 32'h4357_4401;
+  parameter logic [31:0] CHIP_ID = 32'h4357_4402;
 
 endpackage
