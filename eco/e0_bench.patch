Stepping E0: the expected ID with revision code 0x05, over C1's and D0's patches. Applied by make
(patch -p1) to a copy of the frozen testbench after eco/d0_bench.patch; tb/ stays as released.

--- a/tb/mrt_model.sv
+++ b/tb/mrt_model.sv
@@ -15,7 +15,7 @@
   localparam logic [7:0] ADDR_CELLS_DROPPED = 8'h04;
   localparam logic [7:0] ADDR_CELLS_SENT = 8'h10;
   localparam logic [7:0] ADDR_CRC_ERRORS = 8'h20;
-  localparam logic [31:0] ID_VALUE = 32'h4D52_5404;
+  localparam logic [31:0] ID_VALUE = 32'h4D52_5405;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
 
   // Cell bytes and CRC
