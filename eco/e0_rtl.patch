Stepping E0: revision code 0x05 in ID, a clock gate ahead of each queue RAM, and the partition's
input flit register loaded only with a flit, over C1's and D0's patches. Applied by make (patch -p1)
to a copy of the frozen RTL after eco/d0_rtl.patch; rtl/ stays as released.

--- a/rtl/mrt_pkg.sv
+++ b/rtl/mrt_pkg.sv
@@ -22,8 +22,8 @@
   localparam int EGRESS_CREDIT_MAX = 32;
   localparam int GRANT_DELAY = 8;
 
-  // Register port. The low byte of ID is the stepping's revision code: 0x04 on D0.
-  localparam logic [7:0] REVISION = 8'h04;
+  // Register port. The low byte of ID is the stepping's revision code: 0x05 on E0.
+  localparam logic [7:0] REVISION = 8'h05;
   localparam logic [31:0] ID_VALUE = {24'h4D5254, REVISION};
 
 endpackage
--- a/rtl/mrt_queue.sv
+++ b/rtl/mrt_queue.sv
@@ -65,8 +65,25 @@
   // Memory
   assign address = write_phase ? write_pointer : read_pointer;
 
+  // The macro's clock stops on cycles in which it can do nothing. Its chip enable can only rise in a
+  // write-phase cycle or in a read-phase cycle of a queue that holds a word, so the gate's enable is
+  // made from those two registered states alone, and the admission decision that forms the chip
+  // enable stays off the gate's enable path. Scan shift runs the clock through the gate's test enable,
+  // while test mode holds the chip enable low.
+  logic ram_clock_enable;
+  logic ram_clk;
+
+  assign ram_clock_enable = write_phase | ~empty;
+
+  mrt_clock_gate u_ram_gate (
+    .clk       (clk),
+    .enable    (ram_clock_enable),
+    .scan_en   (scan_en),
+    .gated_clk (ram_clk)
+  );
+
   mrt_queue_ram u_ram (
-    .clk          (clk),
+    .clk          (ram_clk),
     .chip_enable  (write_enable | read_enable),
     .write_enable (write_enable),
     .address      (address),
--- a/rtl/mrt_subtree.sv
+++ b/rtl/mrt_subtree.sv
@@ -29,6 +29,7 @@
   logic                  grant_enable;
   logic                  flit_valid;
   logic [FLIT_WIDTH-1:0] flit_data;
+  logic                  flit_data_clk;
   logic [3:0]            egress_credit;
   logic                  flit_is_second;
   logic                  first_flit_clk;
@@ -96,7 +97,16 @@
     end
   end
 
-  always_ff @(posedge clk) begin
+  // The flit register loads only with a flit. Every reader qualifies it with flit_valid, which
+  // follows up_valid by the same cycle, so it holds the last flit between flits.
+  mrt_clock_gate u_flit_data_gate (
+    .clk       (clk),
+    .enable    (up_valid),
+    .scan_en   (scan_en),
+    .gated_clk (flit_data_clk)
+  );
+
+  always_ff @(posedge flit_data_clk) begin
     flit_data <= up_data;
   end
 
