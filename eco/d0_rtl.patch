Stepping D0: revision code 0x04 in ID, over C1's patch. Applied by make (patch -p1) to a copy of
the frozen RTL after eco/c1_rtl.patch; rtl/ stays as released.

--- a/rtl/mrt_pkg.sv
+++ b/rtl/mrt_pkg.sv
@@ -22,8 +22,8 @@
   localparam int EGRESS_CREDIT_MAX = 32;
   localparam int GRANT_DELAY = 8;
 
-  // Register port. The low byte of ID is the stepping's revision code: 0x03 from C1 on.
-  localparam logic [7:0] REVISION = 8'h03;
+  // Register port. The low byte of ID is the stepping's revision code: 0x04 on D0.
+  localparam logic [7:0] REVISION = 8'h04;
   localparam logic [31:0] ID_VALUE = {24'h4D5254, REVISION};
 
 endpackage
