Stepping C1: testbench and reference model for ERROR bit 1 EMPTY_BITMAP and revision code 0x03 in
ID. Applied by make (patch -p1) to a copy of the frozen testbench; tb/ stays as released.

--- a/tb/mrt_model.sv
+++ b/tb/mrt_model.sv
@@ -15,7 +15,7 @@
   localparam logic [7:0] ADDR_CELLS_DROPPED = 8'h04;
   localparam logic [7:0] ADDR_CELLS_SENT = 8'h10;
   localparam logic [7:0] ADDR_CRC_ERRORS = 8'h20;
-  localparam logic [31:0] ID_VALUE = 32'h4D52_5401;
+  localparam logic [31:0] ID_VALUE = 32'h4D52_5403;
   localparam logic [31:0] CTRL_RESET = 32'h0000_0001;
 
   // Cell bytes and CRC
@@ -175,6 +175,13 @@
     logic [15:0] credit_overflow;
     logic [31:0] ctrl;
 
+    // EMPTY_BITMAP: the order of each empty-bitmap cell among the accepted
+    // cells, and the last write that cleared the flag
+    int unsigned empty_order[$];
+    bit empty_cleared;
+    longint unsigned empty_clear_request;
+    longint unsigned empty_clear_acknowledge;
+
     // Counter events
     event_log accepted_first;
     event_log accepted_last;
@@ -214,6 +221,10 @@
       accepted_last.clear();
       dropped_first.clear();
       empty_by_order.delete();
+      empty_order.delete();
+      empty_cleared = 0;
+      empty_clear_request = 0;
+      empty_clear_acknowledge = 0;
       credits.clear();
     endfunction
 
@@ -234,6 +245,7 @@
       empty_by_order.push_back(bitmap == 0);
       if (bitmap == 0) begin
         dropped_first.add(first_edge);
+        empty_order.push_back(accepted_first.size() - 1);
       end
       for (int g = 0; g < GROUPS; g++) begin
         if (bitmap[g]) begin
@@ -288,6 +300,50 @@
       return {credit_overflow, 15'b0, ingress_overrun};
     endfunction
 
+    // Edge of the credit returned when accepted cell number order left the
+    // ingress buffer, the latest edge at which it was dropped
+    function bit departure_edge(int unsigned order, output longint unsigned edge_number);
+      edge_number = 0;
+      if (credits.size() <= INGRESS_CELLS + order) begin
+        return 0;
+      end
+      edge_number = credits.edges[INGRESS_CELLS + order];
+      return 1;
+    endfunction
+
+    // EMPTY_BITMAP must be set for a read requested at request_edge when a
+    // cell that started after the last clear was acknowledged had been dropped
+    // SLACK cycles before the request
+    function bit empty_bitmap_set(longint unsigned request_edge);
+      longint unsigned departed;
+      for (int i = 0; i < empty_order.size(); i++) begin
+        if (empty_cleared && dropped_first.edges[i] <= empty_clear_acknowledge) begin
+          continue;
+        end
+        if (departure_edge(empty_order[i], departed) && longint'(departed) <= longint'(request_edge) - SLACK) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
+    // EMPTY_BITMAP may be set for a read acknowledged at acknowledge_edge when
+    // a cell that started before then may have been dropped after the last
+    // clear was requested
+    function bit empty_bitmap_possible(longint unsigned acknowledge_edge);
+      longint unsigned departed;
+      for (int i = 0; i < empty_order.size(); i++) begin
+        if (dropped_first.edges[i] > acknowledge_edge) begin
+          break;
+        end
+        if (!empty_cleared || !departure_edge(empty_order[i], departed)
+            || longint'(departed) > longint'(empty_clear_request) - SLACK) begin
+          return 1;
+        end
+      end
+      return 0;
+    endfunction
+
     // Range of values a read may return when requested at request_edge and
     // acknowledged at acknowledge_edge
     function void read_range(logic [7:0] address, longint unsigned request_edge,
@@ -305,8 +361,8 @@
         low = ctrl;
         high = ctrl;
       end else if (address == ADDR_ERROR) begin
-        low = error_value();
-        high = error_value();
+        low = error_value() | {30'b0, empty_bitmap_set(request_edge), 1'b0};
+        high = error_value() | {30'b0, empty_bitmap_possible(acknowledge_edge), 1'b0};
       end else if (address == ADDR_CELLS_ACCEPTED) begin
         low = accepted_last.count_upto(done_by);
         high = accepted_first.count_upto(started_by);
@@ -331,14 +387,29 @@
       return address <= ADDR_CELLS_DROPPED || is_counter(address);
     endfunction
 
-    // Register write as the register map defines it
-    function void register_write(logic [7:0] address, logic [31:0] data);
+    // A counter reads within its range, any other register bit by bit
+    function bit read_matches(logic [7:0] address, logic [31:0] value, logic [31:0] low, logic [31:0] high);
+      if (is_counter(address)) begin
+        return value >= low && value <= high;
+      end
+      return (value & ~high) == 0 && (low & ~value) == 0;
+    endfunction
+
+    // Register write as the register map defines it, performed between
+    // request_edge and acknowledge_edge
+    function void register_write(logic [7:0] address, logic [31:0] data, longint unsigned request_edge = 0,
+                                 longint unsigned acknowledge_edge = 0);
       if (address == ADDR_CTRL) begin
         ctrl = {31'b0, data[0]};
       end else if (address == ADDR_ERROR) begin
         if (data[0]) begin
           ingress_overrun = 0;
         end
+        if (data[1]) begin
+          empty_cleared = 1;
+          empty_clear_request = request_edge;
+          empty_clear_acknowledge = acknowledge_edge;
+        end
         credit_overflow = credit_overflow & ~data[31:16];
       end
     endfunction
--- a/tb/mrt_tb.sv
+++ b/tb/mrt_tb.sv
@@ -111,6 +111,7 @@
   bit arbiter_paused_in_cell = 0;
   bit arbiter_noise = 0;
   bit arbiter_hold_for_reset = 0;
+  longint unsigned arbiter_start_edge = 0;
 
   // Crossbar, the receiver on each egress link. In mirror mode it returns a
   // flit's credit in the cycle the flit arrives, in random mode it drains its
@@ -449,7 +450,8 @@
       return;
     end
 
-    if (arbiter_flit < 0 && !arbiter_pause && !arbiter_hold_for_reset && arbiter_queue.size() > 0) begin
+    if (arbiter_flit < 0 && !arbiter_pause && !arbiter_hold_for_reset && cycle + 1 >= arbiter_start_edge
+        && arbiter_queue.size() > 0) begin
       // A forced cell goes without waiting for a credit, and takes one if held
       if (arbiter_queue[0].forced) begin
         arbiter_current = arbiter_queue.pop_front();
@@ -590,26 +592,33 @@
   endtask
 
   // Read checked against the model
-  task automatic register_read(input logic [7:0] address, output logic [31:0] value, output bit acknowledged,
-                               input bit chain = 0);
-    longint unsigned request_edge;
-    longint unsigned acknowledge_edge;
+  function automatic void check_read(logic [7:0] address, logic [31:0] value, longint unsigned request_edge,
+                                     longint unsigned acknowledge_edge);
     logic [31:0] low;
     logic [31:0] high;
-    register_access(0, address, '0, value, acknowledged, request_edge, acknowledge_edge, chain);
-    if (!acknowledged) begin
-      return;
-    end
     model.read_range(address, request_edge, acknowledge_edge, low, high);
-    if (value < low || value > high) begin
+    if (!model.read_matches(address, value, low, high)) begin
       if (low == high) begin
         fail($sformatf("register %s reads 0x%08h, expected 0x%08h", mrt_reference::register_name(address),
                        value, low));
+      end else if (!model.is_counter(address)) begin
+        fail($sformatf("register %s reads 0x%08h, expected 0x%08h with bits 0x%08h free",
+                       mrt_reference::register_name(address), value, low, low ^ high));
       end else begin
         fail($sformatf("register %s reads %0d, expected %0d to %0d", mrt_reference::register_name(address),
                        value, low, high));
       end
     end
+  endfunction
+
+  task automatic register_read(input logic [7:0] address, output logic [31:0] value, output bit acknowledged,
+                               input bit chain = 0);
+    longint unsigned request_edge;
+    longint unsigned acknowledge_edge;
+    register_access(0, address, '0, value, acknowledged, request_edge, acknowledge_edge, chain);
+    if (acknowledged) begin
+      check_read(address, value, request_edge, acknowledge_edge);
+    end
   endtask
 
   task automatic register_check(input logic [7:0] address, input bit chain = 0);
@@ -618,6 +627,16 @@
     register_read(address, value, acknowledged, chain);
   endtask
 
+  // Write given to the model once acknowledged
+  function automatic void write_done(logic [7:0] address, logic [31:0] data, longint unsigned request_edge,
+                                     longint unsigned acknowledge_edge);
+    model.register_write(address, data, request_edge, acknowledge_edge);
+    if (address == ADDR_CTRL && !data[0]) begin
+      withhold_check = 1;
+      withhold_from_edge = acknowledge_edge;
+    end
+  endfunction
+
   task automatic register_write(input logic [7:0] address, input logic [31:0] data, input bit chain = 0);
     bit acknowledged;
     longint unsigned request_edge;
@@ -627,25 +646,36 @@
       withhold_check = 0;
     end
     register_access(1, address, data, unused, acknowledged, request_edge, acknowledge_edge, chain);
-    if (!acknowledged) begin
-      return;
+    if (acknowledged) begin
+      write_done(address, data, request_edge, acknowledge_edge);
     end
-    model.register_write(address, data);
-    if (address == ADDR_CTRL && !data[0]) begin
-      withhold_check = 1;
-      withhold_from_edge = acknowledge_edge;
+  endtask
+
+  // Read or write, checked as above
+  task automatic access(input bit write, input logic [7:0] address, input logic [31:0] data,
+                        output logic [31:0] value, output bit acknowledged);
+    longint unsigned request_edge;
+    longint unsigned acknowledge_edge;
+    if (write && address == ADDR_CTRL && data[0]) begin
+      withhold_check = 0;
+    end
+    register_access(write, address, data, value, acknowledged, request_edge, acknowledge_edge);
+    if (acknowledged && write) begin
+      write_done(address, data, request_edge, acknowledge_edge);
+    end else if (acknowledged) begin
+      check_read(address, value, request_edge, acknowledge_edge);
     end
   endtask
 
+  // One call site, to keep the bench's build small
   task automatic check_all_registers();
-    register_check(ADDR_ID);
-    register_check(ADDR_CTRL);
-    register_check(ADDR_ERROR);
-    register_check(ADDR_CELLS_ACCEPTED);
-    register_check(ADDR_CELLS_DROPPED);
+    logic [7:0] addresses[$] = '{ADDR_ID, ADDR_CTRL, ADDR_ERROR, ADDR_CELLS_ACCEPTED, ADDR_CELLS_DROPPED};
     for (int g = 0; g < GROUPS; g++) begin
-      register_check(ADDR_CELLS_SENT + g);
-      register_check(ADDR_CRC_ERRORS + g);
+      addresses.push_back(ADDR_CELLS_SENT + g);
+      addresses.push_back(ADDR_CRC_ERRORS + g);
+    end
+    foreach (addresses[i]) begin
+      register_check(addresses[i]);
     end
   endtask
 
@@ -1546,6 +1576,8 @@
       longint unsigned request_edge;
       longint unsigned acknowledge_edge;
       logic [31:0] flags;
+      logic [31:0] low;
+      logic [31:0] high;
       logic [15:0] lost = '0;
       bit acknowledged;
 
@@ -1626,8 +1658,10 @@
                          g, longint'(crossbar_probe_edge[g]) - longint'(group_first_log[g][start_cells[g]])));
         end
       end
-      if (flags[15:0] != {15'b0, model.ingress_overrun}) begin
-        fail($sformatf("ERROR reads 0x%08h with INGRESS_OVERRUN expected %0d", flags, model.ingress_overrun));
+      model.read_range(ADDR_ERROR, request_edge, acknowledge_edge, low, high);
+      if (!model.read_matches(ADDR_ERROR, {16'b0, flags[15:0]}, {16'b0, low[15:0]}, {16'b0, high[15:0]})) begin
+        fail($sformatf("ERROR reads 0x%08h, expected bits [15:0] 0x%04h with bits 0x%04h free", flags, low[15:0],
+                       low[15:0] ^ high[15:0]));
       end
       model.credit_overflow = lost;
       register_write(ADDR_ERROR, 32'hFFFF_0000);
@@ -1729,6 +1763,475 @@
     end
   endtask
 
+  // EMPTY_BITMAP
+  function automatic logic [15:0] nonempty_bitmap();
+    logic [15:0] bitmap = random.multicast_bitmap();
+    while (bitmap == 0) begin
+      bitmap = random.multicast_bitmap();
+    end
+    return bitmap;
+  endfunction
+
+  function automatic void send_nonempty(int count);
+    for (int i = 0; i < count; i++) begin
+      send(nonempty_bitmap());
+    end
+  endfunction
+
+  // Register steps, run from one place to keep the bench's build small. A
+  // read of ERROR may also require a value of EMPTY_BITMAP (flag 0 or 1).
+  typedef struct {
+    bit write;
+    logic [7:0] address;
+    logic [31:0] data;
+    int flag;
+    int delay;
+  } step_t;
+
+  function automatic step_t read_step(logic [7:0] address, int flag = -1, int delay = 0);
+    step_t step;
+    step.write = 0;
+    step.address = address;
+    step.data = '0;
+    step.flag = flag;
+    step.delay = delay;
+    return step;
+  endfunction
+
+  function automatic step_t write_step(logic [7:0] address, logic [31:0] data);
+    step_t step = read_step(address);
+    step.write = 1;
+    step.data = data;
+    return step;
+  endfunction
+
+  task automatic run_steps(input step_t steps[$], output logic [31:0] values[$], input string when);
+    values.delete();
+    foreach (steps[i]) begin
+      logic [31:0] value;
+      bit acknowledged;
+      wait_cycles(steps[i].delay);
+      access(steps[i].write, steps[i].address, steps[i].data, value, acknowledged);
+      values.push_back(value);
+      if (acknowledged && !steps[i].write && steps[i].address == ADDR_ERROR && steps[i].flag >= 0
+          && value[1] !== steps[i].flag[0]) begin
+        fail($sformatf("ERROR reads 0x%08h %s, EMPTY_BITMAP expected %0d", value, when, steps[i].flag));
+      end
+    end
+  endtask
+
+  // Overrun of one cell with the given bitmap, sent with INGRESS_EN clear
+  task automatic overrun_cell(logic [15:0] bitmap);
+    for (int enable = 0; enable < 2; enable++) begin
+      logic [31:0] value;
+      bit acknowledged;
+      access(1, ADDR_CTRL, enable, value, acknowledged);
+      if (enable == 0) begin
+        send_nonempty(INGRESS_CELLS + 8);
+        for (int waited = 0; waited < 4000 && arbiter_credits > 0; waited++) begin
+          wait_cycles(1);
+        end
+        wait_cycles(60);
+        send_forced(bitmap);
+        wait_cycles(40);
+      end
+    end
+    drain();
+    if (!model.ingress_overrun) begin
+      fail("bench: the cell sent without a credit was not framed as an overrun");
+    end
+  endtask
+
+  // Addresses one bit away from ERROR
+  localparam logic [7:0] ERROR_NEIGHBOURS[9] = '{8'h00, 8'h01, 8'h03, 8'h06, 8'h0A, 8'h12, 8'h22, 8'h42, 8'h82};
+
+  task automatic run_empty_bitmap();
+    step_t steps[$];
+    logic [31:0] values[$];
+    int exercised_count = 0;
+    int exercised_flag = 0;
+
+    note("EMPTY_BITMAP stays clear under traffic without empty bitmaps and on an overrun of an empty cell");
+    set_crossbars(CROSSBAR_RANDOM, 40, 100);
+    arbiter_gap_percent = 10;
+    arbiter_flit_gap_percent = 10;
+    send_nonempty(300);
+    overrun_cell(16'h0000);
+    run_steps('{read_step(ADDR_ERROR, 0), read_step(ADDR_CELLS_DROPPED), write_step(ADDR_ERROR, 32'h0000_0001)},
+              values, "after an overrun of a cell with an empty bitmap");
+
+    note("one empty bitmap in mid-traffic");
+    send_nonempty(120 + random.below(80));
+    send(16'h0000);
+    send_nonempty(200);
+    steps.delete();
+    for (int i = 0; i < 16; i++) begin
+      steps.push_back(read_step(random.chance(50) ? ADDR_ERROR : ADDR_CELLS_DROPPED, -1, random.below(60)));
+    end
+    run_steps(steps, values, "in mid-traffic");
+    drain();
+    run_steps('{read_step(ADDR_ERROR, 1), read_step(ADDR_CELLS_DROPPED), read_step(ADDR_ID)}, values,
+              "after one cell with an empty bitmap in mid-traffic");
+
+    // The flag must be set exactly when CELLS_DROPPED counts: a count between
+    // two reads after the clear shows in a later read of ERROR, and a set flag
+    // needs a count between reads around the clear and that read
+    note("EMPTY_BITMAP against CELLS_DROPPED under traffic with empty bitmaps");
+    arbiter_gap_percent = 30;
+    for (int round = 0; round < 24; round++) begin
+      for (int i = 0; i < 120; i++) begin
+        send(random.chance(round % 2 ? 15 : 40) ? 16'h0000 : nonempty_bitmap());
+      end
+      run_steps('{read_step(ADDR_CELLS_DROPPED, -1, random.below(40)), write_step(ADDR_ERROR, 32'h0000_0002),
+                  read_step(ADDR_CELLS_DROPPED), read_step(ADDR_CELLS_DROPPED), read_step(ADDR_ERROR),
+                  read_step(ADDR_CELLS_DROPPED)}, values, "under traffic");
+      if (values[3] != values[2]) begin
+        exercised_count++;
+        if (!values[4][1]) begin
+          fail($sformatf("CELLS_DROPPED counted from %0d to %0d after a clear of EMPTY_BITMAP, and a later read of ERROR gives 0x%08h",
+                         values[2], values[3], values[4]));
+        end
+      end
+      if (values[4][1]) begin
+        exercised_flag++;
+        if (values[5] == values[0]) begin
+          fail($sformatf("EMPTY_BITMAP set after a clear while CELLS_DROPPED stayed at %0d around the clear and the read",
+                         values[0]));
+        end
+      end
+    end
+    note($sformatf("counts between two reads after the clear: %0d rounds, flag set after the clear: %0d rounds",
+                   exercised_count, exercised_flag));
+    if (exercised_count == 0 || exercised_flag == 0) begin
+      fail("bench: traffic never dropped a cell between the reads");
+    end
+    drain();
+
+    note("writes without bit 1 of ERROR keep EMPTY_BITMAP");
+    overrun_cell(16'hFFFF);
+    send(16'h0000);
+    drain();
+    steps = '{read_step(ADDR_ERROR, 1), write_step(ADDR_ERROR, 32'hFFFF_FFFD), read_step(ADDR_ERROR, 1),
+              write_step(ADDR_ERROR, 32'h0000_0001), read_step(ADDR_ERROR, 1),
+              write_step(ADDR_ERROR, 32'h0000_0000), read_step(ADDR_ERROR, 1)};
+    foreach (ERROR_NEIGHBOURS[i]) begin
+      steps.push_back(write_step(ERROR_NEIGHBOURS[i], ERROR_NEIGHBOURS[i] == ADDR_CTRL ? 32'h0000_0003 : 32'hFFFF_FFFF));
+    end
+    steps.push_back(read_step(ADDR_CTRL));
+    steps.push_back(read_step(ADDR_ERROR, 1));
+    steps.push_back(read_step(ADDR_ERROR, 1));
+    run_steps(steps, values, "after writes with bit 1 clear or to other addresses");
+
+    note("a write of 1 to bit 1 of ERROR clears EMPTY_BITMAP alone");
+    overrun_cell(16'hFFFF);
+    run_steps('{write_step(ADDR_ERROR, 32'h0000_0002), read_step(ADDR_ERROR, 0), write_step(ADDR_ERROR, 32'h0000_0002),
+                read_step(ADDR_ERROR, 0)}, values, "after a write of 0x00000002");
+    send(16'h0000);
+    drain();
+    run_steps('{read_step(ADDR_ERROR, 1), write_step(ADDR_ERROR, 32'hFFFF_FFFF), read_step(ADDR_ERROR, 0)}, values,
+              "after a write of 0xFFFFFFFF");
+
+    set_and_clear_in_one_cycle();
+    check_all_registers();
+  endtask
+
+  // Register accesses timed to the core cycle. An access starts only from a
+  // rising edge of reg_clk at a clk phase from which none of the next
+  // TIMED_REG_EDGES edges of reg_clk comes within TIMED_GUARD_PS of an edge of
+  // clk, and at a set core cycle modulo TIMED_RESIDUES after the core reset,
+  // so that every such start gives the same core cycles.
+  localparam int REG_PERIOD_PS = 10000;
+  localparam int TIMED_ACCESS_DELAY = 4;
+  localparam int TIMED_REG_EDGES = TIMED_ACCESS_DELAY + 10;
+  localparam int TIMED_GUARD_PS = 15;
+  localparam int TIMED_RESIDUES = 4;
+  localparam int TIMED_SPAN = 128;
+
+  typedef enum {
+    TIMED_READ_DROPPED,
+    TIMED_READ_ERROR,
+    TIMED_CLEAR
+  } timed_kind_t;
+
+  int timed_phase_low = 0;
+  int timed_phase_high = -1;
+  longint unsigned clk_rise_edge = 0;
+  realtime clk_rise_time = 0;
+
+  always @(posedge clk) begin
+    clk_rise_time = $realtime;
+    clk_rise_edge = cycle + 1;
+  end
+
+  // Longest window of safe start phases
+  function automatic void choose_timed_phase();
+    int clk_ps = $rtoi(period_ns * 1000.0 + 0.5);
+    bit unsafe[] = new[clk_ps];
+    int run = 0;
+    for (int k = 0; k < TIMED_REG_EDGES; k++) begin
+      int crossing = (clk_ps - int'((longint'(k) * REG_PERIOD_PS) % clk_ps)) % clk_ps;
+      for (int d = -TIMED_GUARD_PS; d <= TIMED_GUARD_PS; d++) begin
+        unsafe[((crossing + d) % clk_ps + clk_ps) % clk_ps] = 1;
+      end
+    end
+    for (int phase = 0; phase < clk_ps; phase++) begin
+      run = unsafe[phase] ? 0 : run + 1;
+      if (run > timed_phase_high - timed_phase_low + 1) begin
+        timed_phase_high = phase;
+        timed_phase_low = phase - run + 1;
+      end
+    end
+  endfunction
+
+  // Returns the first clk edge at which the arbiter can still start a cell
+  task automatic wait_timed_start(int residue, output longint unsigned reference);
+    if (timed_phase_high < timed_phase_low) begin
+      choose_timed_phase();
+      note($sformatf("timed accesses start %0d to %0d ps after a rising edge of clk", timed_phase_low,
+                     timed_phase_high));
+    end
+    forever begin
+      int phase;
+      @(posedge reg_clk);
+      phase = $rtoi(($realtime - clk_rise_time) * 1000.0 + 0.5);
+      if (reg_rst_n === 1 && released(TOP_OUT_OF_RESET) && phase >= timed_phase_low && phase <= timed_phase_high
+          && (clk_rise_edge - release_edge) % TIMED_RESIDUES == residue) begin
+        break;
+      end
+    end
+    reference = clk_rise_edge + 2;
+  endtask
+
+  // One empty-bitmap cell at offset cycles from the start of a timed access,
+  // with a step before the access and one after it. A read shows whether the
+  // cell was counted (or set the flag) by the cycle of the read. A clear shows
+  // whether the cell set the flag in or after the cycle of the write.
+  task automatic timed_trial(timed_kind_t kind, int residue, int offset, output bit outcome);
+    logic [31:0] values[3];
+    longint unsigned reference;
+
+    for (int step = 0; step < 3; step++) begin
+      bit write = kind == TIMED_READ_ERROR ? step == 0 : kind == TIMED_CLEAR && step == 1;
+      logic [7:0] address = kind == TIMED_READ_DROPPED ? ADDR_CELLS_DROPPED : ADDR_ERROR;
+      bit acknowledged;
+      if (step == 1) begin
+        wait_timed_start(residue, reference);
+        arbiter_start_edge = reference + offset;
+        send(16'h0000);
+        repeat (TIMED_ACCESS_DELAY) @(posedge reg_clk);
+      end
+      access(write, address, 32'h0000_0002, values[step], acknowledged);
+      if (step == 1) begin
+        drain();
+        arbiter_start_edge = 0;
+      end
+    end
+    if (model.accepted_first.size() == 0
+        || model.accepted_first.edges[model.accepted_first.size() - 1] != reference + offset) begin
+      fail($sformatf("bench: the timed cell did not start at edge %0d", reference + offset));
+    end
+
+    case (kind)
+      TIMED_READ_DROPPED: begin
+        outcome = values[1] != values[0];
+        if (values[2] != values[0] + 1) begin
+          fail($sformatf("CELLS_DROPPED went from %0d to %0d on one cell", values[0], values[2]));
+        end
+      end
+      TIMED_READ_ERROR: outcome = values[1][1];
+      default: begin
+        outcome = values[2][1];
+        if (!values[0][1]) begin
+          fail("bench: EMPTY_BITMAP clear before a timed clear");
+        end
+      end
+    endcase
+  endtask
+
+  // An empty-bitmap cell is moved one cycle at a time across the cycle in
+  // which a read of CELLS_DROPPED is performed. The last offset counted and
+  // the first one not counted are then run with a read of ERROR and with a
+  // clear of EMPTY_BITMAP started at the same phase, which we take to be
+  // performed in the same core cycle as the read. The flag must read as the
+  // counter does, and the clear must leave the flag set exactly when the cell
+  // was not yet counted, which is when its set falls in or after the cycle of
+  // the write.
+  task automatic set_and_clear_in_one_cycle();
+    note("EMPTY_BITMAP set and cleared in one cycle");
+    set_crossbars(CROSSBAR_MIRROR);
+    arbiter_gap_percent = 0;
+    arbiter_flit_gap_percent = 0;
+    drain();
+    for (int residue = 0; residue < TIMED_RESIDUES; residue++) begin
+      int counted = 0;
+      int missed = TIMED_SPAN;
+      timed_kind_t kinds[6] = '{TIMED_READ_DROPPED, TIMED_READ_DROPPED, TIMED_READ_ERROR, TIMED_CLEAR,
+                                TIMED_READ_ERROR, TIMED_CLEAR};
+      bit late[6] = '{0, 1, 0, 0, 1, 1};
+
+      for (int probe = -2; probe < 0 || missed - counted > 1; probe++) begin
+        int offset = probe == -2 ? counted : probe == -1 ? missed : (counted + missed) / 2;
+        bit outcome;
+        timed_trial(TIMED_READ_DROPPED, residue, offset, outcome);
+        if (probe < 0 && outcome != (probe == -2)) begin
+          fail($sformatf("bench: a timed read counts %0d of a cell %0d cycles from its start", outcome, offset));
+          return;
+        end
+        if (outcome) begin
+          counted = offset;
+        end else begin
+          missed = offset;
+        end
+      end
+      note($sformatf("core phase %0d: a timed read counts a cell at offset %0d and not one at %0d", residue, counted,
+                     missed));
+
+      foreach (kinds[i]) begin
+        int offset = late[i] ? missed : counted;
+        bit counted_here = !late[i];
+        string count = "does not count";
+        bit outcome;
+        if (counted_here) begin
+          count = "counts";
+        end
+        timed_trial(kinds[i], residue, offset, outcome);
+        case (kinds[i])
+          TIMED_READ_DROPPED: begin
+            if (outcome != counted_here) begin
+              fail($sformatf("bench: timed reads of CELLS_DROPPED with a cell at offset %0d do not repeat", offset));
+            end
+          end
+          TIMED_READ_ERROR: begin
+            if (outcome != counted_here) begin
+              fail($sformatf("timed read of ERROR with an empty cell at offset %0d shows EMPTY_BITMAP %0d, while CELLS_DROPPED read in that cycle %s the cell",
+                             offset, outcome, count));
+            end
+          end
+          default: begin
+            if (outcome == counted_here) begin
+              fail($sformatf("timed clear of EMPTY_BITMAP with an empty cell at offset %0d leaves the flag %0d, while CELLS_DROPPED read in that cycle %s the cell",
+                             offset, outcome, count));
+            end
+          end
+        endcase
+      end
+    end
+  endtask
+
+  // Core and register resets alone with EMPTY_BITMAP set
+  task automatic run_empty_bitmap_reset();
+    logic [31:0] values[$];
+
+    set_crossbars(CROSSBAR_RANDOM, 40, 100);
+    arbiter_gap_percent = 10;
+    arbiter_flit_gap_percent = 10;
+
+    for (int round = 0; round < 4; round++) begin
+      logic [7:0] first = round % 2 ? ADDR_ID : ADDR_ERROR;
+      logic [7:0] second = round % 2 ? ADDR_ERROR : ADDR_ID;
+      string traffic = "while idle";
+      if (round >= 2) begin
+        traffic = "in mid-traffic";
+      end
+      note($sformatf("register reset %s with EMPTY_BITMAP set, then reads of %s and %s", traffic,
+                     mrt_reference::register_name(first), mrt_reference::register_name(second)));
+      send(16'h0000);
+      drain();
+      if (round >= 2) begin
+        send_nonempty(300);
+        wait_cycles(100 + random.below(400));
+      end
+      register_reset(4 + random.below(3));
+      run_steps('{read_step(first), read_step(second), read_step(ADDR_ERROR, 1)}, values, "after a register reset");
+      drain();
+    end
+
+    note("register reset into a read of ERROR with EMPTY_BITMAP set");
+    for (int round = 0; round < 4; round++) begin
+      int delay_ns = random.below(90);
+      fork
+        begin
+          logic [31:0] value;
+          bit acknowledged;
+          access(0, ADDR_ERROR, 0, value, acknowledged);
+        end
+        begin
+          #(delay_ns * 1ns);
+          register_reset(4);
+        end
+      join
+      run_steps('{read_step(round % 2 ? ADDR_ID : ADDR_ERROR), read_step(ADDR_ERROR, 1)}, values,
+                "after a register reset into a read");
+    end
+
+    for (int round = 0; round < 4; round++) begin
+      logic [7:0] first = round % 2 ? ADDR_ID : ADDR_ERROR;
+      logic [7:0] second = round % 2 ? ADDR_ERROR : ADDR_ID;
+      note($sformatf("core reset in mid-traffic with EMPTY_BITMAP set, %s requested during it",
+                     mrt_reference::register_name(first)));
+      set_crossbars(CROSSBAR_RANDOM, 40, 100);
+      send(16'h0000);
+      for (int i = 0; i < 300; i++) begin
+        send(random.chance(5) ? 16'h0000 : nonempty_bitmap());
+      end
+      run_steps('{read_step(ADDR_ERROR, 1, 200 + random.below(500))}, values, "in mid-traffic with empty bitmaps");
+      arbiter_queue.delete();
+      for (int g = 0; g < GROUPS; g++) begin
+        crossbar_grant_edge[g] = PARTITION_OUT_OF_RESET + random.below(10);
+      end
+      fork
+        core_reset(16 + random.below(8));
+        begin
+          wait (core_in_reset);
+          wait_cycles(RESET_ENTRY);
+          run_steps('{read_step(first, 0)}, values, "in the first cycle after a core reset");
+        end
+      join
+      send_nonempty(200);
+      run_steps('{read_step(second, 0), read_step(ADDR_ERROR, 0, 400)}, values, "after a core reset");
+      drain();
+    end
+
+    for (int round = 0; round < 10; round++) begin
+      logic [7:0] address = round % 5 == 4 ? ADDR_ID : ADDR_ERROR;
+      logic [31:0] value;
+      logic [31:0] cleared = address == ADDR_ID ? ID_VALUE : 32'h0;
+      bit acknowledged;
+      longint unsigned request_edge;
+      longint unsigned acknowledge_edge;
+      int delay = round < 8 ? ACCESS_PERFORMED + random.below(8) : random.below(4);
+
+      send(16'h0000);
+      drain();
+      run_steps('{read_step(address, 1)}, values, "before a core reset");
+      note($sformatf("core reset %0d cycles into a read of %s with EMPTY_BITMAP set", delay,
+                     mrt_reference::register_name(address)));
+      repeat (4) @(negedge reg_clk);
+      fork
+        register_access(0, address, 0, value, acknowledged, request_edge, acknowledge_edge);
+        begin
+          wait (csr_req === 1);
+          wait_cycles(delay);
+          core_reset(16 + random.below(4));
+        end
+      join
+      note($sformatf("reset sampled %0d cycles after the request, read 0x%08h", reset_low_edge - request_edge, value));
+      if (!acknowledged) begin
+        fail("the read across the core reset was not acknowledged");
+      end else if (reset_low_edge >= request_edge + ACCESS_PERFORMED && value != values[0]) begin
+        fail($sformatf("%s read performed before a core reset %0d cycles after its request gives 0x%08h, expected 0x%08h",
+                       mrt_reference::register_name(address), reset_low_edge - request_edge, value, values[0]));
+      end else if (value != values[0] && value != cleared) begin
+        fail($sformatf("%s read across the core reset gives 0x%08h, expected 0x%08h before or 0x%08h after the reset",
+                       mrt_reference::register_name(address), value, values[0], cleared));
+      end
+      run_steps('{read_step(address, 0), read_step(ADDR_ERROR, 0)}, values, "after a core reset that followed a read");
+    end
+    send(16'h0000);
+    drain();
+    check_all_registers();
+  endtask
+
   // Start-up
   initial begin
     int unsigned high_ps;
@@ -1790,6 +2293,8 @@
       "registers": run_registers();
       "short_reset": run_short_reset();
       "test_mode_in_grant": run_test_mode_in_grant();
+      "empty_bitmap": run_empty_bitmap();
+      "empty_bitmap_reset": run_empty_bitmap_reset();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
