Stepping C1: ERROR bit 1 EMPTY_BITMAP and revision code 0x03 in ID. Applied by make (patch -p1)
to a copy of the frozen RTL; rtl/ stays as released.

--- a/rtl/mrt_pkg.sv
+++ b/rtl/mrt_pkg.sv
@@ -22,7 +22,8 @@
   localparam int EGRESS_CREDIT_MAX = 32;
   localparam int GRANT_DELAY = 8;
 
-  // Register port
-  localparam logic [31:0] ID_VALUE = 32'h4D525401;
+  // Register port. The low byte of ID is the stepping's revision code: 0x03 from C1 on.
+  localparam logic [7:0] REVISION = 8'h03;
+  localparam logic [31:0] ID_VALUE = {24'h4D5254, REVISION};
 
 endpackage
--- a/rtl/mrt_regs.sv
+++ b/rtl/mrt_regs.sv
@@ -1,4 +1,5 @@
 // Register file: identification, control, sticky error flags and event counters.
+// Stepping C1 adds ERROR bit 1, EMPTY_BITMAP, set by each cell dropped for an empty bitmap.
 // Events from the ingress, the root node and the partitions are registered on arrival and then
 // counted or folded into the sticky flags. A flag that is set in the cycle of a write of one to it
 // stays set.
@@ -46,6 +47,7 @@
   logic        register_write;
   logic        error_clear;
   logic        overrun_flag;
+  logic        empty_bitmap_flag;
   logic [15:0] overflow_flag;
   logic [31:0] error_word;
 
@@ -90,14 +92,16 @@
   always_ff @(posedge clk) begin
     if (reset) begin
       overrun_flag <= 1'b0;
+      empty_bitmap_flag <= 1'b0;
       overflow_flag <= '0;
     end else begin
       overrun_flag <= overrun_event | (overrun_flag & !(error_clear & access_data[0]));
+      empty_bitmap_flag <= dropped_event | (empty_bitmap_flag & !(error_clear & access_data[1]));
       overflow_flag <= overflow_event | (overflow_flag & ~({16{error_clear}} & access_data[31:16]));
     end
   end
 
-  assign error_word = {overflow_flag, 15'd0, overrun_flag};
+  assign error_word = {overflow_flag, 14'd0, empty_bitmap_flag, overrun_flag};
 
   // Counters
   mrt_counter u_cells_accepted (
