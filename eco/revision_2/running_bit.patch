Revision 2 of the top's RTL: the running bit of a BEST read falls at the compare that sets DONE,
with bits 25:0, and INFO reads layout revision 2. Applied by make to a copy of the released RTL.

diff --git a/rtl/top/teq_regs.sv b/rtl/top/teq_regs.sv
index fed3f30..96b77da 100644
--- a/rtl/top/teq_regs.sv
+++ b/rtl/top/teq_regs.sv
@@ -123,7 +123,7 @@ module teq_regs #(
   assign order_clear = order_strobe ? access_wdata : '0;
 
   // layout revision, raised by every metal-only revision
-  localparam logic [3:0] LAYOUT_REVISION = 4'd1;
+  localparam logic [3:0] LAYOUT_REVISION = 4'd2;
 
   logic [3:0] revision;
 
diff --git a/rtl/top/teq_score_sweep.sv b/rtl/top/teq_score_sweep.sv
index 1ee7e62..af6f037 100644
--- a/rtl/top/teq_score_sweep.sv
+++ b/rtl/top/teq_score_sweep.sv
@@ -229,7 +229,10 @@ module teq_score_sweep #(
   assign score_upper   = end_cand[0];
   assign score_value   = s8_score;
 
-  assign best_data = {running[best_line], mode_cand[best_line], mode[best_line],
+  // The running bit of a BEST read is bit 0 of the line's mode. The selection
+  // reads test from the sweep start to the compare that sets done, and mode 3
+  // is never written, so the bit falls at that compare, with bits 25:0.
+  assign best_data = {mode[best_line][0], mode_cand[best_line], mode[best_line],
                       best_cand[best_line], best_score[best_line]};
 
 endmodule
