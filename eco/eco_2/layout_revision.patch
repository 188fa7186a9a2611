Layout revision 3 of the top, which the metal-only revision of release 3.1 makes: INFO bits 7:4
read 3. Applied by make to a copy of release 3.0's RTL.

diff --git a/rtl/top/teq_regs.sv b/rtl/top/teq_regs.sv
--- a/rtl/top/teq_regs.sv
+++ b/rtl/top/teq_regs.sv
@@ -123,7 +123,7 @@ module teq_regs #(
   assign order_clear = order_strobe ? access_wdata : '0;
 
   // layout revision, raised by every metal-only revision
-  localparam logic [3:0] LAYOUT_REVISION = 4'd2;
+  localparam logic [3:0] LAYOUT_REVISION = 4'd3;
 
   logic [3:0] revision;
 
