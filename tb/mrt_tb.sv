// Self-checking testbench of mrt
module mrt_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mrt_model_pkg::*;

  // Ports of the design
  logic clk = 0;
  logic reg_clk = 0;
  logic rst_n = 0;
  logic reg_rst_n = 0;
  logic in_valid = 0;
  logic [127:0] in_data = '0;
  logic in_credit;
  logic [15:0] eg_valid;
  logic [2047:0] eg_data;
  logic [15:0] eg_credit = '0;
  logic csr_req = 0;
  logic csr_write = 0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [19:0] scan_in = '0;
  logic [19:0] scan_out;

  mrt dut (
    .clk(clk),
    .reg_clk(reg_clk),
    .rst_n(rst_n),
    .reg_rst_n(reg_rst_n),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_credit(in_credit),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_credit(eg_credit),
    .csr_req(csr_req),
    .csr_write(csr_write),
    .csr_addr(csr_addr),
    .csr_wdata(csr_wdata),
    .csr_ack(csr_ack),
    .csr_rdata(csr_rdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Armed when the first core reset is released, for the node and queue assertions that the
  // simulator's assertion runs bind into the RTL. Before that reset the registers may hold anything.
  bit assertions_enabled = 0;

  // Edges of the core reset, counted from the first edge that samples rst_n high
  localparam int TOP_OUT_OF_RESET = 18;
  localparam int PARTITION_OUT_OF_RESET = 19;
  localparam int FIRST_INGRESS_CREDIT = 26;
  // Edges after rst_n is sampled low within which the core may still act
  localparam int RESET_ENTRY = 6;
  // Edges within which an egress credit pulse reaches the tree's count
  localparam int CREDIT_DELAY = 6;

  // Run settings
  string test_name = "workload";
  int unsigned seed = 1;
  real period_ns = 0.943;
  random_source random;
  mrt_reference model;
  int errors = 0;
  bit finished = 0;

  // Core clock domain state, updated once a cycle at the falling edge of clk.
  // Inputs driven there are sampled at the next rising edge, and outputs seen
  // there were launched at the last one, whose number is cycle.
  longint unsigned cycle = 0;
  bit core_started = 0;
  bit core_in_reset = 1;
  longint unsigned reset_low_edge = 0;
  longint unsigned release_edge = 0;
  int reset_hold = 40;
  bit check_grant = 1;
  int unsigned total_cells_framed = 0;

  // Ingress link as the tree sees it
  int ingress_flits = 0;
  cell_t ingress_cell;
  bit ingress_credited = 0;
  longint unsigned ingress_first_edge = 0;
  int ingress_outstanding = 0;
  bit measure_latency = 0;
  bit withhold_check = 0;
  longint unsigned withhold_from_edge = 0;

  // Arbiter, the sender on the ingress link
  typedef struct {
    cell_t data;
    bit forced;
  } stimulus_t;

  stimulus_t arbiter_queue[$];
  stimulus_t arbiter_current;
  int arbiter_flit = -1;
  int arbiter_credits = 0;
  int unsigned arbiter_gap_percent = 0;
  int unsigned arbiter_flit_gap_percent = 0;
  bit arbiter_pause = 0;
  bit arbiter_pause_after_first = 0;
  bit arbiter_paused_in_cell = 0;
  bit arbiter_noise = 0;
  bit arbiter_hold_for_reset = 0;

  // Crossbar, the receiver on each egress link. In mirror mode it returns a
  // flit's credit in the cycle the flit arrives, in random mode it drains its
  // buffer at a random rate, and in hold mode it returns nothing. In probe
  // mode it sends a single pulse at crossbar_probe_edge, whatever the count.
  typedef enum {
    CROSSBAR_MIRROR,
    CROSSBAR_RANDOM,
    CROSSBAR_HOLD,
    CROSSBAR_PROBE
  } crossbar_mode_t;

  crossbar_mode_t crossbar_mode[GROUPS];
  int unsigned crossbar_drain_percent[GROUPS];
  int crossbar_owed[GROUPS];
  int crossbar_buffer[GROUPS];
  int unsigned crossbar_grant_edge[GROUPS];
  int crossbar_pulses[GROUPS];
  int crossbar_flits[GROUPS];
  int crossbar_history[GROUPS][8];
  bit crossbar_inject[GROUPS];
  longint unsigned crossbar_probe_edge[GROUPS];
  bit crossbar_noise = 0;

  // Test mode, with the monitors off until the next core reset
  bit test_mode_drive = 0;
  bit monitors_off = 0;
  int test_mode_wait = 0;
  bit test_mode_on_credit = 0;

  // Egress scoreboard
  int egress_flits[GROUPS];
  cell_t egress_partial[GROUPS];
  longint unsigned egress_first[GROUPS];
  int unsigned group_cells[GROUPS];
  longint unsigned group_first_log[GROUPS][$];
  int max_latency = -1;

  // Reporting
  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 25 && !finished) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    finished = 1;
    $display("%0d errors, %0d cells framed at the ingress, %0d clk cycles", errors,
             total_cells_framed, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Edge numbers relative to the last core reset
  function automatic bit released(int edges);
    return core_started && !core_in_reset && cycle >= release_edge + edges;
  endfunction

  function automatic bit reset_window();
    return core_started && cycle >= reset_low_edge + RESET_ENTRY
        && (core_in_reset || cycle <= release_edge + PARTITION_OUT_OF_RESET);
  endfunction

  function automatic bit reset_entry();
    return core_started && (core_in_reset || cycle <= release_edge + PARTITION_OUT_OF_RESET)
        && !reset_window();
  endfunction

  // Core reset, with the link partners reset by the same rst_n
  function automatic void flush_core_state();
    model.reset();
    ingress_flits = 0;
    ingress_outstanding = 0;
    withhold_check = 0;
    arbiter_flit = -1;
    arbiter_credits = 0;
    arbiter_paused_in_cell = 0;
    arbiter_hold_for_reset = 0;
    monitors_off = 0;
    for (int g = 0; g < GROUPS; g++) begin
      crossbar_owed[g] = EGRESS_FLITS;
      crossbar_buffer[g] = 0;
      crossbar_pulses[g] = 0;
      crossbar_flits[g] = 0;
      crossbar_inject[g] = 0;
      egress_flits[g] = 0;
      group_first_log[g].delete();
      for (int i = 0; i < 8; i++) begin
        crossbar_history[g][i] = 0;
      end
    end
  endfunction

  function automatic void track_core_reset();
    if (rst_n === 0) begin
      if (!core_started || !core_in_reset) begin
        core_started = 1;
        core_in_reset = 1;
        reset_low_edge = cycle;
        flush_core_state();
      end
    end else if (core_started && core_in_reset) begin
      core_in_reset = 0;
      release_edge = cycle;
      assertions_enabled = 1;
    end
  endfunction

  // Ingress monitor: framing, credits and the model
  function automatic void ingress_monitor();
    if (in_valid && released(TOP_OUT_OF_RESET)) begin
      if (ingress_flits == 0) begin
        ingress_credited = ingress_outstanding > 0;
        if (ingress_credited) begin
          ingress_outstanding--;
        end
        ingress_first_edge = cycle;
      end
      ingress_cell[ingress_flits] = in_data;
      ingress_flits++;
      if (ingress_flits == 4) begin
        model.ingress_cell(ingress_cell, ingress_credited, ingress_first_edge, cycle, measure_latency);
        total_cells_framed++;
        ingress_flits = 0;
      end
    end

    if (!core_started || reset_entry()) begin
      return;
    end
    if (in_credit !== 0 && in_credit !== 1) begin
      fail("in_credit is unknown");
      return;
    end
    if (check_grant && !core_in_reset && cycle >= release_edge + FIRST_INGRESS_CREDIT
        && cycle < release_edge + FIRST_INGRESS_CREDIT + INGRESS_CELLS && in_credit !== 1) begin
      fail($sformatf("in_credit low at edge %0d after the core reset, the 32-cell grant runs from edge %0d",
                     cycle - release_edge, FIRST_INGRESS_CREDIT));
      check_grant = 0;
    end
    if (in_credit !== 1) begin
      return;
    end
    if (core_in_reset || cycle < release_edge + FIRST_INGRESS_CREDIT) begin
      fail($sformatf("in_credit pulse %s, before the first grant at edge %0d",
                     core_in_reset ? "during core reset" : $sformatf("at edge %0d", cycle - release_edge),
                     FIRST_INGRESS_CREDIT));
      return;
    end
    if (withhold_check && cycle > withhold_from_edge) begin
      fail("in_credit pulse while CTRL.INGRESS_EN is clear");
    end
    ingress_outstanding++;
    model.credit_pulse(cycle);
    if (ingress_outstanding > INGRESS_CELLS) begin
      fail($sformatf("ingress credits outstanding reached %0d, more than the %0d-cell buffer",
                     ingress_outstanding, INGRESS_CELLS));
    end
  endfunction

  // Egress monitor and scoreboard
  function automatic void compare_cell(int g);
    expected_t entry;
    cell_t seen = egress_partial[g];
    string where;
    if (model.expected[g].size() == 0) begin
      fail($sformatf("group %0d: unexpected cell %0d, bitmap 0x%04h", g, group_cells[g],
                     cell_bitmap(seen)));
      return;
    end
    entry = model.expected[g].pop_front();
    where = $sformatf("group %0d cell %0d (ingress cell %0d)", g, group_cells[g], entry.number);
    if (seen[0][15:0] !== entry.data[0][15:0]) begin
      fail($sformatf("%s: bitmap 0x%04h, expected 0x%04h", where, seen[0][15:0], entry.data[0][15:0]));
    end
    if (seen[0][19:16] !== entry.data[0][19:16]) begin
      fail($sformatf("%s: egress group field %0d, expected %0d", where, seen[0][19:16], entry.data[0][19:16]));
    end
    if (seen[0][127:20] !== entry.data[0][127:20]) begin
      fail($sformatf("%s: flit 0 payload 0x%h, expected 0x%h", where, seen[0][127:20], entry.data[0][127:20]));
    end
    for (int f = 1; f < 3; f++) begin
      if (seen[f] !== entry.data[f]) begin
        fail($sformatf("%s: flit %0d payload 0x%h, expected 0x%h", where, f, seen[f], entry.data[f]));
      end
    end
    if (seen[3][127:32] !== entry.data[3][127:32]) begin
      fail($sformatf("%s: flit 3 payload 0x%h, expected 0x%h", where, seen[3][127:32], entry.data[3][127:32]));
    end
    if (seen[3][31:0] !== entry.data[3][31:0]) begin
      fail($sformatf("%s: CRC 0x%08h, expected 0x%08h", where, seen[3][31:0], entry.data[3][31:0]));
    end
    model.egress_cell(g, cell_crc_bad(entry.data), cycle);
    if (entry.measured && int'(egress_first[g] - entry.first_edge) > max_latency) begin
      max_latency = egress_first[g] - entry.first_edge;
    end
  endfunction

  function automatic void egress_monitor();
    for (int g = 0; g < GROUPS; g++) begin
      crossbar_history[g][cycle % 8] = crossbar_pulses[g];
    end
    if (!core_started || reset_entry()) begin
      return;
    end
    for (int g = 0; g < GROUPS; g++) begin
      logic [127:0] flit = eg_data[128 * g +: 128];
      if (eg_valid[g] !== 0 && eg_valid[g] !== 1) begin
        fail($sformatf("group %0d: eg_valid is unknown", g));
        continue;
      end
      if (eg_valid[g] === 0) begin
        int known;
        if (egress_flits[g] == 0 || cycle < release_edge + PARTITION_OUT_OF_RESET + CREDIT_DELAY + 8) begin
          continue;
        end
        // A cell that arrived without gaps leaves without gaps while the tree holds credits
        known = crossbar_history[g][(cycle - CREDIT_DELAY) % 8];
        if (known - crossbar_flits[g] > 0 && model.expected[g].size() > 0 && model.expected[g][0].gapless
            && crossbar_mode[g] != CROSSBAR_PROBE) begin
          fail($sformatf("group %0d cell %0d: no flit %0d while the tree holds %0d credits", g,
                         group_cells[g], egress_flits[g], known - crossbar_flits[g]));
        end
        continue;
      end
      if (reset_window()) begin
        fail($sformatf("group %0d: eg_valid during core reset", g));
        continue;
      end
      crossbar_flits[g]++;
      crossbar_buffer[g]++;
      if (crossbar_flits[g] > crossbar_pulses[g]) begin
        fail($sformatf("group %0d cell %0d: flit %0d sent without credit (%0d flits on %0d credits)", g,
                       group_cells[g], egress_flits[g], crossbar_flits[g], crossbar_pulses[g]));
      end
      if ($isunknown(flit)) begin
        fail($sformatf("group %0d cell %0d: flit %0d has unknown bits", g, group_cells[g], egress_flits[g]));
      end
      if (egress_flits[g] == 0) begin
        egress_first[g] = cycle;
        group_first_log[g].push_back(cycle);
      end
      egress_partial[g][egress_flits[g]] = flit;
      egress_flits[g]++;
      if (egress_flits[g] == 4) begin
        compare_cell(g);
        group_cells[g]++;
        egress_flits[g] = 0;
      end
    end
  endfunction

  // Crossbar credits for the edge cycle + 1
  function automatic void crossbar_step();
    for (int g = 0; g < GROUPS; g++) begin
      bit pulse = 0;
      longint unsigned target = cycle + 1;
      if (!core_started) begin
        eg_credit[g] = 0;
        continue;
      end
      if (core_in_reset || target < release_edge + crossbar_grant_edge[g]) begin
        if (crossbar_noise && (core_in_reset || target <= release_edge + PARTITION_OUT_OF_RESET - 1)) begin
          pulse = random.chance(40);
        end
        eg_credit[g] = pulse;
        continue;
      end

      if (crossbar_mode[g] == CROSSBAR_PROBE) begin
        if (target == crossbar_probe_edge[g]) begin
          pulse = 1;
          crossbar_pulses[g]++;
        end
        eg_credit[g] = pulse;
        continue;
      end

      case (crossbar_mode[g])
        CROSSBAR_MIRROR: begin
          crossbar_owed[g] += crossbar_buffer[g];
          crossbar_buffer[g] = 0;
        end
        CROSSBAR_RANDOM: begin
          if (crossbar_buffer[g] > 0 && random.chance(crossbar_drain_percent[g])) begin
            crossbar_buffer[g]--;
            crossbar_owed[g]++;
          end
        end
        default: begin
        end
      endcase
      if (crossbar_owed[g] > 0) begin
        pulse = 1;
        crossbar_owed[g]--;
        crossbar_pulses[g]++;
      end else if (crossbar_inject[g]) begin
        // A pulse beyond the 32 granted flits, which the tree must drop and flag
        crossbar_inject[g] = 0;
        pulse = 1;
        if (crossbar_pulses[g] - crossbar_flits[g] != EGRESS_FLITS) begin
          fail($sformatf("group %0d: overflow pulse sent with %0d credits at the tree", g,
                         crossbar_pulses[g] - crossbar_flits[g]));
        end
        model.credit_overflow[g] = 1;
      end
      if (crossbar_pulses[g] - crossbar_flits[g] > EGRESS_FLITS) begin
        fail($sformatf("group %0d: crossbar model granted %0d flits", g, crossbar_pulses[g] - crossbar_flits[g]));
      end
      eg_credit[g] = pulse;
    end
  endfunction

  // Arbiter flit for the edge cycle + 1
  function automatic void arbiter_step();
    in_valid = 0;
    in_data = random.flit();
    if (!core_started || core_in_reset || cycle + 1 < release_edge + TOP_OUT_OF_RESET) begin
      if (arbiter_noise && core_started && (core_in_reset || cycle + 1 < release_edge + TOP_OUT_OF_RESET)) begin
        in_valid = random.chance(50);
      end
      return;
    end

    if (arbiter_flit < 0 && !arbiter_pause && !arbiter_hold_for_reset && arbiter_queue.size() > 0) begin
      // A forced cell goes without waiting for a credit, and takes one if held
      if (arbiter_queue[0].forced) begin
        arbiter_current = arbiter_queue.pop_front();
        arbiter_flit = 0;
        if (arbiter_credits > 0) begin
          arbiter_credits--;
        end
      end else if (arbiter_credits > 0 && !random.chance(arbiter_gap_percent)) begin
        arbiter_current = arbiter_queue.pop_front();
        arbiter_credits--;
        arbiter_flit = 0;
      end
    end
    if (arbiter_flit >= 0 && !arbiter_paused_in_cell) begin
      if (arbiter_flit == 0 || !random.chance(arbiter_flit_gap_percent)) begin
        in_valid = 1;
        in_data = arbiter_current.data[arbiter_flit];
        arbiter_flit++;
        if (arbiter_flit == 1 && arbiter_pause_after_first) begin
          arbiter_pause_after_first = 0;
          arbiter_paused_in_cell = 1;
        end
        if (arbiter_flit == 4) begin
          arbiter_flit = -1;
        end
      end
    end

    // A pulse seen now is received at the next edge
    if (in_credit === 1 && cycle + 1 >= release_edge + TOP_OUT_OF_RESET) begin
      arbiter_credits++;
      if (arbiter_credits > INGRESS_CELLS && !monitors_off) begin
        fail($sformatf("arbiter holds %0d credits, more than the %0d-cell grant", arbiter_credits, INGRESS_CELLS));
      end
    end
  endfunction

  // Traffic goes on unchecked, and test mode is raised in a cycle in which
  // in_credit or eg_valid is high, so that the next rising edge sees it held low
  function automatic void test_mode_monitor();
    arbiter_step();
    eg_credit = eg_valid;
    test_mode_wait++;
    if (!test_mode_drive) begin
      test_mode = 0;
    end else if ((test_mode_on_credit ? in_credit === 1 : eg_valid !== 0) || test_mode_wait > 40) begin
      test_mode = 1;
    end
  endfunction

  always @(posedge clk) begin
    if (monitors_off && test_mode === 1 && !finished) begin
      if (in_credit !== 0) begin
        fail("in_credit not held low in test mode");
      end
      if (eg_valid !== 0) begin
        fail($sformatf("eg_valid 0x%04h not held low in test mode", eg_valid));
      end
    end
  end

  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      track_core_reset();
      if (monitors_off) begin
        test_mode_monitor();
      end else begin
        ingress_monitor();
        egress_monitor();
        crossbar_step();
        arbiter_step();
      end
      if (reset_hold > 0) begin
        rst_n = 0;
        reset_hold--;
      end else begin
        rst_n = 1;
      end
    end
  end

  // Register port requester on reg_clk, driving and sampling at its falling edge
  bit csr_abort = 0;
  bit csr_chained = 0;
  bit register_started = 0;
  int register_low_edges = 0;
  bit csr_ack_last = 0;

  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit acknowledged,
                            output longint unsigned request_edge, output longint unsigned acknowledge_edge,
                            input bit chain = 0);
    acknowledged = 0;
    read_data = '0;
    acknowledge_edge = 0;
    if (!csr_chained) begin
      @(negedge reg_clk);
    end
    while (reg_rst_n !== 1 || csr_abort) begin
      @(negedge reg_clk);
    end
    csr_chained = 0;
    csr_req = 1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = write ? data : random.next();
    request_edge = cycle;
    for (int waited = 0; ; waited++) begin
      @(negedge reg_clk);
      if (csr_abort) begin
        csr_req = 0;
        return;
      end
      if (csr_ack === 1) begin
        break;
      end
      if (waited > 400) begin
        fail($sformatf("register %s: no csr_ack after %0d reg_clk cycles", mrt_reference::register_name(address),
                       waited));
        csr_req = 0;
        return;
      end
    end
    acknowledged = 1;
    read_data = csr_rdata;
    acknowledge_edge = cycle;
    if (write && csr_rdata !== 0) begin
      fail($sformatf("register %s: csr_rdata 0x%08h in the csr_ack cycle of a write",
                     mrt_reference::register_name(address), csr_rdata));
    end
    @(negedge reg_clk);
    if (chain && !csr_abort) begin
      csr_chained = 1;
    end else begin
      csr_req = 0;
    end
  endtask

  // Read checked against the model
  task automatic register_read(input logic [7:0] address, output logic [31:0] value, output bit acknowledged,
                               input bit chain = 0);
    longint unsigned request_edge;
    longint unsigned acknowledge_edge;
    logic [31:0] low;
    logic [31:0] high;
    register_access(0, address, '0, value, acknowledged, request_edge, acknowledge_edge, chain);
    if (!acknowledged) begin
      return;
    end
    model.read_range(address, request_edge, acknowledge_edge, low, high);
    if (value < low || value > high) begin
      if (low == high) begin
        fail($sformatf("register %s reads 0x%08h, expected 0x%08h", mrt_reference::register_name(address),
                       value, low));
      end else begin
        fail($sformatf("register %s reads %0d, expected %0d to %0d", mrt_reference::register_name(address),
                       value, low, high));
      end
    end
  endtask

  task automatic register_check(input logic [7:0] address, input bit chain = 0);
    logic [31:0] value;
    bit acknowledged;
    register_read(address, value, acknowledged, chain);
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data, input bit chain = 0);
    bit acknowledged;
    longint unsigned request_edge;
    longint unsigned acknowledge_edge;
    logic [31:0] unused;
    if (address == ADDR_CTRL && data[0]) begin
      withhold_check = 0;
    end
    register_access(1, address, data, unused, acknowledged, request_edge, acknowledge_edge, chain);
    if (!acknowledged) begin
      return;
    end
    model.register_write(address, data);
    if (address == ADDR_CTRL && !data[0]) begin
      withhold_check = 1;
      withhold_from_edge = acknowledge_edge;
    end
  endtask

  task automatic check_all_registers();
    register_check(ADDR_ID);
    register_check(ADDR_CTRL);
    register_check(ADDR_ERROR);
    register_check(ADDR_CELLS_ACCEPTED);
    register_check(ADDR_CELLS_DROPPED);
    for (int g = 0; g < GROUPS; g++) begin
      register_check(ADDR_CELLS_SENT + g);
      register_check(ADDR_CRC_ERRORS + g);
    end
  endtask

  // Register reset, abandoning any access in progress
  task automatic register_reset(int low_cycles);
    @(posedge reg_clk);
    #2ns;
    reg_rst_n = 0;
    csr_abort = 1;
    csr_req = 0;
    csr_chained = 0;
    repeat (low_cycles) @(posedge reg_clk);
    #2ns;
    reg_rst_n = 1;
    csr_abort = 0;
  endtask

  // Register port monitor, sampling at the rising edge of reg_clk. An access
  // may still complete in the first edges of a register reset, before its
  // synchronizer asserts it.
  always @(posedge reg_clk) begin
    if (reg_rst_n === 0) begin
      register_low_edges++;
      if (register_low_edges >= 5) begin
        register_started = 1;
      end
    end else begin
      register_low_edges = 0;
    end
    if (register_started && (reg_rst_n === 1 || register_low_edges >= 5)) begin
      if (csr_ack !== 0 && csr_ack !== 1) begin
        fail("csr_ack is unknown");
      end else if (csr_ack === 1) begin
        if (reg_rst_n === 0) begin
          fail("csr_ack during register reset");
        end else if (csr_ack_last) begin
          fail("csr_ack high for two reg_clk cycles");
        end else if (csr_req !== 1) begin
          fail("csr_ack without a request");
        end
      end else if (csr_rdata !== 0) begin
        fail($sformatf("csr_rdata 0x%08h outside a read's csr_ack cycle", csr_rdata));
      end
    end
    csr_ack_last = csr_ack === 1;
  end

  // Test helpers, run at the rising edge of clk
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void send(logic [15:0] bitmap, bit corrupt = 0);
    stimulus_t stimulus;
    stimulus.data = random.new_cell(bitmap, corrupt);
    stimulus.forced = 0;
    arbiter_queue.push_back(stimulus);
  endfunction

  function automatic void send_forced(logic [15:0] bitmap);
    stimulus_t stimulus;
    stimulus.data = random.new_cell(bitmap, 0);
    stimulus.forced = 1;
    arbiter_queue.push_front(stimulus);
  endfunction

  function automatic void send_multicast(int count);
    for (int i = 0; i < count; i++) begin
      send(random.multicast_bitmap());
    end
  endfunction

  function automatic void set_crossbars(crossbar_mode_t mode, int unsigned low_percent = 100,
                                         int unsigned high_percent = 100);
    for (int g = 0; g < GROUPS; g++) begin
      crossbar_mode[g] = mode;
      crossbar_drain_percent[g] = low_percent + random.below(high_percent - low_percent + 1);
    end
  endfunction

  function automatic bit arbiter_idle();
    return arbiter_queue.size() == 0 && arbiter_flit < 0;
  endfunction

  function automatic bit traffic_done();
    return arbiter_idle() && ingress_flits == 0 && model.pending_total() == 0;
  endfunction

  function automatic void report_pending();
    for (int g = 0; g < GROUPS; g++) begin
      if (model.pending(g) > 0) begin
        fail($sformatf("group %0d: %0d cells never sent, the oldest ingress cell %0d (%0d flits of it seen, %0d credits at the tree)",
                       g, model.pending(g), model.expected[g][0].number, egress_flits[g],
                       crossbar_pulses[g] - crossbar_flits[g]));
      end
    end
    if (!arbiter_idle()) begin
      fail($sformatf("arbiter still holds %0d cells with %0d credits", arbiter_queue.size(), arbiter_credits));
    end
  endfunction

  // Wait until every cell sent has left, then until all credits are home
  task automatic drain(int limit = 20000);
    int waited = 0;
    while (!traffic_done() && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (!traffic_done()) begin
      fail($sformatf("traffic did not drain in %0d cycles", limit));
      report_pending();
      return;
    end
    waited = 0;
    while (waited < 400) begin
      bit home = 1;
      for (int g = 0; g < GROUPS; g++) begin
        if (crossbar_mode[g] != CROSSBAR_HOLD && (crossbar_owed[g] > 0 || crossbar_buffer[g] > 0)) begin
          home = 0;
        end
      end
      if (home && (model.ctrl[0] == 0 || arbiter_credits == INGRESS_CELLS)) begin
        break;
      end
      wait_cycles(1);
      waited++;
    end
    if (model.ctrl[0] && arbiter_credits != INGRESS_CELLS) begin
      fail($sformatf("arbiter holds %0d ingress credits after traffic drained, expected %0d", arbiter_credits,
                     INGRESS_CELLS));
    end
    wait_cycles(mrt_reference::SLACK + 16);
  endtask

  // Core reset of low_cycles with the link partners
  task automatic core_reset(int low_cycles, bit grant_check = 1);
    @(posedge clk);
    reset_hold = low_cycles;
    check_grant = grant_check;
    wait (core_in_reset);
    wait (!core_in_reset);
    @(posedge clk);
  endtask

  task automatic wait_release(int edges);
    while (!released(edges)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_stall(int quiet_cycles, int limit);
    int unsigned last = total_cells_framed;
    int quiet = 0;
    for (int waited = 0; waited < limit && quiet < quiet_cycles; waited++) begin
      wait_cycles(1);
      if (total_cells_framed != last) begin
        last = total_cells_framed;
        quiet = 0;
      end else begin
        quiet++;
      end
    end
  endtask

  // Runs
  task automatic run_workload();
    int window_first;
    int window_last;
    real cycles_per_cell;
    real cycles_per_flit = 0.0;
    int cells = 640;

    note("full-rate broadcast");
    set_crossbars(CROSSBAR_MIRROR);
    arbiter_gap_percent = 0;
    arbiter_flit_gap_percent = 0;
    for (int i = 0; i < cells; i++) begin
      send(16'hFFFF);
    end
    drain();
    window_first = 96;
    window_last = cells - 32;
    if (model.accepted_first.size() < cells) begin
      fail($sformatf("only %0d broadcast cells accepted", model.accepted_first.size()));
      return;
    end
    cycles_per_cell = real'(model.accepted_first.edges[window_last] - model.accepted_first.edges[window_first])
                      / (window_last - window_first);
    for (int g = 0; g < GROUPS; g++) begin
      real per_flit = real'(group_first_log[g][window_last] - group_first_log[g][window_first])
                      / (4 * (window_last - window_first));
      if (per_flit > cycles_per_flit) begin
        cycles_per_flit = per_flit;
      end
    end

    note("latency of single cells");
    for (int i = 0; i < 16; i++) begin
      wait_cycles(60 + random.below(8));
      measure_latency = 1;
      send(i < 4 ? 16'hFFFF : 16'h0001 << random.below(GROUPS));
      drain();
      measure_latency = 0;
    end

    note("random multicast");
    arbiter_gap_percent = 10;
    arbiter_flit_gap_percent = 5;
    send_multicast(640);
    drain();
    check_all_registers();

    $display("FIGURE cycles_per_cell %0.2f", cycles_per_cell);
    $display("FIGURE egress_cycles_per_flit %0.2f", cycles_per_flit);
    $display("FIGURE latency_cycles %0d", max_latency);
    if (cycles_per_cell > 4.0) begin
      fail($sformatf("root accepts a cell every %0.2f cycles, more than 4", cycles_per_cell));
    end
    if (cycles_per_flit > 1.0) begin
      fail($sformatf("busy egress sends a flit every %0.2f cycles, more than 1", cycles_per_flit));
    end
    if (max_latency < 0 || max_latency > 31) begin
      fail($sformatf("latency %0d cycles, more than 31", max_latency));
    end
  endtask

  // The least number of cells a group must receive before a blocked group
  // stalls it: the blocked group's 8 cells of crossbar credit and its own
  // 32-cell queue, and each shared queue above them
  function automatic int sibling_minimum(int blocked, int g);
    int minimum = 8 + 32;
    if (g >> 1 != blocked >> 1) minimum += 32;
    if (g >> 2 != blocked >> 2) minimum += 32;
    if (g >> 3 != blocked >> 3) minimum += 32;
    return minimum;
  endfunction

  task automatic run_multicast();
    int blocked[4];
    int partitions[4] = '{0, 1, 2, 3};
    int unsigned start_cells[GROUPS];

    note("random multicast with egress backpressure");
    set_crossbars(CROSSBAR_RANDOM, 20, 100);
    arbiter_gap_percent = 20;
    arbiter_flit_gap_percent = 20;
    send_multicast(500);
    wait_cycles(1500);
    set_crossbars(CROSSBAR_RANDOM, 20, 60);
    arbiter_gap_percent = 0;
    arbiter_flit_gap_percent = 0;
    send_multicast(300);
    drain();

    note("every single-destination bitmap");
    set_crossbars(CROSSBAR_MIRROR);
    for (int round = 0; round < 3; round++) begin
      for (int g = 0; g < GROUPS; g++) begin
        send(16'h0001 << (round == 1 ? GROUPS - 1 - g : g));
      end
    end
    drain();
    check_all_registers();

    // One group blocked at each leaf position, each in a partition of its own, so that every
    // leaf queue position is held to its 32 cells in every run
    for (int i = 3; i > 0; i--) begin
      int j = random.below(i + 1);
      int swap = partitions[i];
      partitions[i] = partitions[j];
      partitions[j] = swap;
    end
    for (int k = 0; k < 4; k++) begin
      blocked[k] = 4 * partitions[k] + k;
      crossbar_mode[blocked[k]] = CROSSBAR_HOLD;
    end
    note($sformatf("groups %0d, %0d, %0d and %0d blocked under broadcast", blocked[0], blocked[1], blocked[2],
                   blocked[3]));
    for (int g = 0; g < GROUPS; g++) begin
      start_cells[g] = group_cells[g];
    end
    for (int i = 0; i < 260; i++) begin
      send(16'hFFFF);
    end
    wait_stall(400, 6000);
    for (int g = 0; g < GROUPS; g++) begin
      int received = group_cells[g] - start_cells[g];
      int nearest = blocked[0];
      if (crossbar_mode[g] == CROSSBAR_HOLD) begin
        note($sformatf("blocked group %0d received %0d cells", g, received));
        if (received != EGRESS_FLITS / 4) begin
          fail($sformatf("blocked group %0d received %0d cells on 32 flit credits, expected 8", g, received));
        end
        continue;
      end
      foreach (blocked[k]) begin
        if (sibling_minimum(blocked[k], g) < sibling_minimum(nearest, g)) begin
          nearest = blocked[k];
        end
      end
      note($sformatf("group %0d received %0d cells before it stalled", g, received));
      if (received < sibling_minimum(nearest, g)) begin
        fail($sformatf("group %0d stalled after %0d cells, before the queues for blocked group %0d were full (%0d)",
                       g, received, nearest, sibling_minimum(nearest, g)));
      end
    end
    foreach (blocked[k]) begin
      crossbar_mode[blocked[k]] = CROSSBAR_MIRROR;
    end
    drain();
    partition_blocked();

    note("random multicast with heavy backpressure and blocked groups");
    set_crossbars(CROSSBAR_RANDOM, 30, 100);
    arbiter_gap_percent = 5;
    send_multicast(400);
    for (int step = 0; step < 6; step++) begin
      int g = random.below(GROUPS);
      crossbar_mode[g] = CROSSBAR_HOLD;
      wait_cycles(150 + random.below(300));
      crossbar_mode[g] = CROSSBAR_RANDOM;
    end
    drain();
  endtask

  // Every partition is built alike, so each holds the same number of cells
  // for itself when its four groups are blocked, and every cell leaves intact
  // once credits flow again
  task automatic partition_blocked();
    logic [3:0] slices[$];
    int unsigned held[4];

    for (int i = 0; i < 260; i++) begin
      slices.push_back(random.chance(70) ? 4'hF : 4'(1 + random.below(15)));
    end
    arbiter_gap_percent = 0;
    arbiter_flit_gap_percent = 0;
    for (int p = 0; p < 4; p++) begin
      int unsigned first = model.accepted_first.size();
      note($sformatf("groups %0d to %0d blocked under %0d cells for partition %0d alone", 4 * p, 4 * p + 3,
                     slices.size(), p));
      set_crossbars(CROSSBAR_MIRROR);
      for (int g = 4 * p; g < 4 * p + 4; g++) begin
        crossbar_mode[g] = CROSSBAR_HOLD;
      end
      foreach (slices[i]) begin
        send(16'(slices[i]) << (4 * p));
      end
      wait_stall(300, 8000);
      held[p] = model.accepted_first.size() - first;
      note($sformatf("partition %0d held %0d cells when the ingress stalled", p, held[p]));
      if (arbiter_queue.size() == 0) begin
        fail($sformatf("bench: partition %0d took all %0d cells, so its queues never filled", p, slices.size()));
      end
      if (held[p] != held[0]) begin
        fail($sformatf("partition %0d held %0d cells for its blocked groups, partition 0 held %0d", p, held[p],
                       held[0]));
      end
      set_crossbars(CROSSBAR_MIRROR);
      drain();
    end
  endtask

  task automatic run_core_reset();
    for (int round = 0; round < 3; round++) begin
      note($sformatf("core reset %0d in mid-traffic", round));
      set_crossbars(CROSSBAR_RANDOM, 30, 100);
      arbiter_gap_percent = 10;
      arbiter_flit_gap_percent = 10;
      send_multicast(400);
      wait_cycles(300 + random.below(700));

      // Stray flits and credits in reset, a flit and a credit in the first cycles after it
      arbiter_hold_for_reset = 1;
      arbiter_queue.delete();
      send_forced(16'hFFFF);
      for (int i = 0; i < 9; i++) begin
        send(16'hFFFF);
      end
      for (int g = 0; g < GROUPS; g++) begin
        crossbar_grant_edge[g] = PARTITION_OUT_OF_RESET;
      end
      set_crossbars(CROSSBAR_HOLD);
      arbiter_noise = 1;
      crossbar_noise = 1;
      core_reset(16 + random.below(12));
      wait_release(PARTITION_OUT_OF_RESET);
      arbiter_noise = 0;
      crossbar_noise = 0;

      // Exactly the 32 flits granted leave each group
      for (int waited = 0; waited < 2000 && model.accepted_first.size() < 9; waited++) begin
        wait_cycles(1);
      end
      wait_cycles(400);
      for (int g = 0; g < GROUPS; g++) begin
        if (crossbar_flits[g] != EGRESS_FLITS) begin
          fail($sformatf("group %0d sent %0d flits on the %0d credits granted from edge %0d after reset", g,
                         crossbar_flits[g], EGRESS_FLITS, PARTITION_OUT_OF_RESET));
        end
      end
      if (!model.ingress_overrun) begin
        fail("bench: the cell sent at edge 18 after the reset was not framed as an overrun");
      end
      set_crossbars(CROSSBAR_RANDOM, 40, 100);
      send_multicast(200);
      drain();
      check_all_registers();
      register_write(ADDR_ERROR, 32'h0000_0001);
      register_check(ADDR_ERROR);
      for (int g = 0; g < GROUPS; g++) begin
        crossbar_grant_edge[g] = PARTITION_OUT_OF_RESET + random.below(10);
      end
    end
    first_cell_phase();
    test_mode_phase();
    half_cell_and_test_mode_phase();
  endtask

  // The first cell after a core reset, sent on the first ingress credit to groups that hold
  // credits from the first edge at which the tree counts them, keeps the latency bound
  task automatic first_cell_phase();
    for (int round = 0; round < 4; round++) begin
      logic [15:0] bitmap = round == 0 ? 16'hFFFF : 16'h0001 << random.below(GROUPS);
      longint unsigned first_edge;
      int latency = 0;

      arbiter_queue.delete();
      set_crossbars(CROSSBAR_MIRROR);
      arbiter_gap_percent = 0;
      arbiter_flit_gap_percent = 0;
      for (int g = 0; g < GROUPS; g++) begin
        crossbar_grant_edge[g] = PARTITION_OUT_OF_RESET;
      end
      core_reset(16 + random.below(4));
      send(bitmap);
      drain();
      if (model.accepted_first.size() != 1) begin
        fail($sformatf("bench: %0d cells accepted after the reset, expected 1", model.accepted_first.size()));
        continue;
      end
      first_edge = model.accepted_first.edges[0];
      for (int g = 0; g < GROUPS; g++) begin
        if (bitmap[g] && group_first_log[g].size() > 0 && int'(group_first_log[g][0] - first_edge) > latency) begin
          latency = group_first_log[g][0] - first_edge;
        end
      end
      note($sformatf("first cell after the reset, bitmap 0x%04h, first flit at edge %0d: latency %0d cycles", bitmap,
                     first_edge - release_edge, latency));
      if (latency > 31) begin
        fail($sformatf("first cell after a core reset: latency %0d cycles, more than 31", latency));
      end
    end
  endtask

  // Core reset, then one broadcast cell on two flit credits a group
  task automatic half_cell();
    core_reset(16);
    for (int g = 0; g < GROUPS; g++) begin
      crossbar_owed[g] = 2;
    end
    send(16'hFFFF);
    for (int waited = 0; waited < 400 && model.accepted_first.size() == 0; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(100);
    for (int g = 0; g < GROUPS; g++) begin
      if (egress_flits[g] != 2) begin
        fail($sformatf("group %0d sent %0d flits of the cell on 2 credits", g, egress_flits[g]));
      end
    end
    wait_cycles(mrt_reference::SLACK);
    for (int g = 0; g < GROUPS; g++) begin
      register_check(ADDR_CELLS_SENT + g);
    end
  endtask

  // A cell counts as sent only when its last flit leaves, and test_mode
  // withholds in_credit pulses but keeps the credits owed
  task automatic half_cell_and_test_mode_phase();
    bit complete;
    int owed = 4 + random.below(20);
    int hold = 2 + random.below(10);

    note("a broadcast cell stopped after two flits on every group, after a core reset");
    arbiter_queue.delete();
    set_crossbars(CROSSBAR_HOLD);
    half_cell();

    // This reset falls two flits into the cell. A flit count kept through it would count one
    // of the two cells as sent.
    note("a core reset two flits into the cell, then another cell stopped after two flits");
    half_cell();

    note("the rest of the credits, then the cell counts once");
    for (int g = 0; g < GROUPS; g++) begin
      crossbar_owed[g] = EGRESS_FLITS - 2;
    end
    complete = 0;
    for (int waited = 0; waited < 400 && !complete; waited++) begin
      wait_cycles(1);
      complete = 1;
      for (int g = 0; g < GROUPS; g++) begin
        if (model.sent[g].size() == 0) begin
          complete = 0;
        end
      end
    end
    wait_cycles(mrt_reference::SLACK + 16);
    for (int g = 0; g < GROUPS; g++) begin
      register_check(ADDR_CELLS_SENT + g);
    end
    set_crossbars(CROSSBAR_MIRROR);
    drain();

    // INGRESS_EN is set while test_mode is high, so the owed credits must wait
    // for test_mode to fall. It is clear when test_mode rises, so no pulse is
    // on its way then.
    note($sformatf("%0d ingress credits owed with INGRESS_EN clear, then test_mode while INGRESS_EN is set", owed));
    register_write(ADDR_CTRL, 0);
    send_multicast(owed);
    drain();
    if (arbiter_credits != INGRESS_CELLS - owed) begin
      fail($sformatf("arbiter holds %0d ingress credits with %0d owed, expected %0d", arbiter_credits, owed,
                     INGRESS_CELLS - owed));
    end
    @(negedge clk);
    test_mode = 1;
    fork
      begin
        register_write(ADDR_CTRL, 1);
        wait_cycles(hold);
        @(negedge clk);
        test_mode = 0;
      end
      while (test_mode === 1) begin
        @(posedge clk);
        if (test_mode === 1 && in_credit !== 0) begin
          fail("in_credit not held low in test mode");
        end
      end
    join
    wait_cycles(owed + 20);
    if (arbiter_credits != INGRESS_CELLS) begin
      fail($sformatf("arbiter holds %0d ingress credits after INGRESS_EN was set in test mode, expected %0d",
                     arbiter_credits, INGRESS_CELLS));
    end
    send_multicast(100);
    drain();
    check_all_registers();
  endtask

  // test_mode raised during the ingress credit grant after a core reset. The
  // owed credits must all arrive after it falls. This run is kept out of the
  // listed runs because the design loses the pulse that is on in_credit when
  // test_mode rises. test_mode changes a quarter cycle after a rising edge, so
  // that in_credit has settled when the arbiter looks at it.
  task automatic run_test_mode_in_grant();
    for (int round = 0; round < 4; round++) begin
      int from = FIRST_INGRESS_CREDIT + 1 + random.below(24);
      int hold = 2 + random.below(10);
      note($sformatf("test_mode for %0d cycles from edge %0d, during the ingress credit grant", hold, from));
      arbiter_queue.delete();
      core_reset(16, 0);
      wait_release(from - 1);
      #(period_ns / 4 * 1ns);
      test_mode = 1;
      repeat (hold) begin
        @(posedge clk);
        if (in_credit !== 0) begin
          fail("in_credit not held low in test mode");
        end
      end
      #(period_ns / 4 * 1ns);
      test_mode = 0;
      wait_release(FIRST_INGRESS_CREDIT + INGRESS_CELLS + hold + 20);
      if (arbiter_credits != INGRESS_CELLS) begin
        fail($sformatf("arbiter holds %0d ingress credits after test_mode was high for %0d cycles of the grant, expected %0d",
                       arbiter_credits, hold, INGRESS_CELLS));
      end
      send_multicast(100);
      drain();
    end
  endtask

  task automatic test_mode_phase();
    note("test_mode holds in_credit and eg_valid low, then a core reset");
    set_crossbars(CROSSBAR_MIRROR);
    arbiter_gap_percent = 0;
    send_multicast(400);
    wait_cycles(120);
    monitors_off = 1;
    for (int i = 0; i < 16; i++) begin
      test_mode_wait = 0;
      test_mode_on_credit = i % 2;
      test_mode_drive = 1;
      wait_cycles(1);
      while (test_mode !== 1) begin
        wait_cycles(1);
      end
      wait_cycles(1 + random.below(4));
      test_mode_drive = 0;
      wait_cycles(2 + random.below(6));
    end
    arbiter_queue.delete();
    core_reset(16);
    send_multicast(100);
    drain();
    check_all_registers();
  endtask

  task automatic run_register_reset();
    logic [7:0] addresses[6] = '{ADDR_ID, ADDR_CTRL, ADDR_CELLS_ACCEPTED, ADDR_CELLS_SENT + 3, ADDR_CRC_ERRORS,
                                 ADDR_ERROR};
    set_crossbars(CROSSBAR_RANDOM, 40, 100);
    arbiter_gap_percent = 10;
    send_multicast(900);
    wait_cycles(200);

    note("register reset while idle");
    register_reset(4);
    register_check(ADDR_ID);

    for (int round = 0; round < 10; round++) begin
      logic [7:0] address = addresses[round % 6];
      logic [31:0] value;
      bit acknowledged;
      int delay_ns = random.below(90);
      note($sformatf("register reset %0dns into a read of %s", delay_ns, mrt_reference::register_name(address)));
      fork
        register_read(address, value, acknowledged);
        begin
          #(delay_ns * 1ns);
          register_reset(4 + random.below(3));
        end
      join
      note(acknowledged ? "the read completed before the reset" : "the read was abandoned");

      // An access in the first cycle after the reset
      case (round % 3)
        0: register_check(ADDR_ERROR);
        1: register_check(8'h5A);
        default: begin
          register_write(ADDR_CTRL, 0);
          register_check(ADDR_CTRL);
          register_write(ADDR_CTRL, 1);
        end
      endcase
      register_check(ADDR_CTRL);
    end

    note("register reset into a write");
    fork
      register_write(ADDR_CTRL, 1);
      begin
        #25ns;
        register_reset(4);
      end
    join
    register_check(ADDR_CTRL);
    drain();
    check_all_registers();
  endtask

  // Clock cycles from a register request to the core reset, some before the
  // core performs the access and some after it, before csr_ack
  localparam int READ_RESET_DELAYS[6] = '{2, 24, 12, 26, 18, 28};
  // Clock cycles after a request by which the core has performed the access
  localparam int ACCESS_PERFORMED = 24;

  task automatic run_reset_during_read();
    for (int round = 0; round < 6; round++) begin
      logic [7:0] address = round % 2 ? ADDR_CELLS_SENT + random.below(GROUPS) : ADDR_CELLS_ACCEPTED;
      logic [31:0] prior;
      logic [31:0] value;
      bit acknowledged;
      longint unsigned request_edge;
      longint unsigned acknowledge_edge;
      int delay = READ_RESET_DELAYS[round] + random.below(4);

      note("traffic, then an overrun with INGRESS_EN clear");
      set_crossbars(CROSSBAR_RANDOM, 50, 100);
      arbiter_pause = 0;
      send_multicast(120);
      drain();
      register_write(ADDR_CTRL, 0);
      send_multicast(40);
      while (arbiter_credits > 0 || arbiter_flit >= 0 || model.pending_total() > 0) begin
        wait_cycles(1);
      end
      wait_cycles(40);
      send_forced(16'h00FF);
      wait_cycles(40);
      arbiter_pause = 1;
      register_read(address, prior, acknowledged);
      check_all_registers();
      if (prior == 0) begin
        fail($sformatf("bench: %s is zero before the reset", mrt_reference::register_name(address)));
      end

      note($sformatf("core reset %0d cycles into a read of %s", delay, mrt_reference::register_name(address)));

      // The port is idle, so it takes the request at once
      repeat (4) @(negedge reg_clk);
      fork
        register_access(0, address, 0, value, acknowledged, request_edge, acknowledge_edge);
        begin
          wait (csr_req === 1);
          wait_cycles(delay);
          core_reset(16 + random.below(4));
        end
      join
      note($sformatf("reset sampled %0d cycles after the request, csr_ack %0d cycles after it, read %0d of %0d",
                     reset_low_edge - request_edge, acknowledge_edge - request_edge, value, prior));
      if (!acknowledged) begin
        fail("the read across the core reset was not acknowledged");
      end else if (reset_low_edge >= request_edge + ACCESS_PERFORMED && value != prior) begin
        fail($sformatf("%s read performed before a core reset %0d cycles after its request gives %0d, expected %0d",
                       mrt_reference::register_name(address), reset_low_edge - request_edge, value, prior));
      end else if (value != prior && value != 0) begin
        fail($sformatf("%s read across the core reset gives %0d, expected %0d before or 0 after the reset",
                       mrt_reference::register_name(address), value, prior));
      end
      check_all_registers();

      if (round % 3 == 2) begin
        note("write of CTRL requested during a core reset");
        fork
          core_reset(48, 0);
          begin
            wait (core_in_reset);
            wait_cycles(RESET_ENTRY);
            register_write(ADDR_CTRL, 0);
          end
        join
        register_check(ADDR_CTRL);
        register_write(ADDR_CTRL, 1);
      end

      note("access in the first cycle after a core reset");
      core_reset(16 + random.below(4));
      wait_release(TOP_OUT_OF_RESET);
      case (round % 3)
        0: register_check(ADDR_CELLS_ACCEPTED);
        1: register_check(ADDR_ERROR);
        default: register_check(ADDR_CTRL);
      endcase
      check_all_registers();
      arbiter_pause = 0;
    end
  endtask

  task automatic run_errors();
    set_crossbars(CROSSBAR_RANDOM, 40, 100);
    arbiter_gap_percent = 10;
    arbiter_flit_gap_percent = 10;

    note("empty bitmaps and corrupted cells among multicast");
    for (int i = 0; i < 300; i++) begin
      int kind = random.below(10);
      if (kind == 0) begin
        send(16'h0000);
      end else if (kind == 1) begin
        send(random.chance(30) ? 16'hFFFF : random.multicast_bitmap(), 1);
      end else begin
        send(random.multicast_bitmap());
      end
    end
    send(16'hFFFF, 1);
    drain();
    check_all_registers();

    note("cell without a credit");
    register_write(ADDR_CTRL, 0);
    send_multicast(40);
    for (int waited = 0; waited < 4000 && arbiter_credits > 0; waited++) begin
      wait_cycles(1);
    end
    wait_cycles(60);
    if (arbiter_credits != 0) begin
      fail($sformatf("arbiter still holds %0d credits with INGRESS_EN clear", arbiter_credits));
    end
    arbiter_flit_gap_percent = 60;
    send_forced(16'hFFFF);
    wait_cycles(40);
    send_forced(16'h0F0F);
    wait_cycles(40);
    arbiter_flit_gap_percent = 10;
    register_check(ADDR_ERROR);
    register_write(ADDR_CTRL, 1);
    drain();
    check_all_registers();
    register_write(ADDR_ERROR, 32'hFFFF_FFFF);
    register_check(ADDR_ERROR);

    note("INGRESS_EN cleared in the middle of a cell");
    for (int round = 0; round < 4; round++) begin
      send_multicast(200);
      wait_cycles(50 + random.below(100));
      arbiter_pause_after_first = 1;
      while (!arbiter_paused_in_cell) begin
        wait_cycles(1);
      end
      register_write(ADDR_CTRL, 0);
      arbiter_paused_in_cell = 0;
      wait_cycles(300 + random.below(300));
      register_check(ADDR_CTRL);
      register_write(ADDR_CTRL, 1);
    end
    drain();

    note("INGRESS_EN toggled in mid-traffic");
    send_multicast(300);
    for (int round = 0; round < 6; round++) begin
      wait_cycles(random.below(200));
      register_write(ADDR_CTRL, 0);
      wait_cycles(random.below(200));
      register_write(ADDR_CTRL, 1);
    end
    drain();
    check_all_registers();

    note("egress credit overflow on every group");
    set_crossbars(CROSSBAR_MIRROR);
    drain();
    for (int g = 0; g < GROUPS; g++) begin
      crossbar_inject[g] = 1;
      wait_cycles(random.below(3));
    end
    wait_cycles(mrt_reference::SLACK);
    register_check(ADDR_ERROR);

    note("no flit beyond the 32 credits after the overflow");
    set_crossbars(CROSSBAR_HOLD);
    begin
      int start_flits[GROUPS];
      for (int g = 0; g < GROUPS; g++) begin
        start_flits[g] = crossbar_flits[g];
      end
      for (int i = 0; i < 9; i++) begin
        send(16'hFFFF);
      end
      wait_cycles(600);
      for (int g = 0; g < GROUPS; g++) begin
        if (crossbar_flits[g] - start_flits[g] != EGRESS_FLITS) begin
          fail($sformatf("group %0d sent %0d flits on %0d credits after a lost credit pulse", g,
                         crossbar_flits[g] - start_flits[g], EGRESS_FLITS));
        end
      end
    end
    set_crossbars(CROSSBAR_MIRROR);
    drain();

    note("sticky flags cleared by writing 1");
    register_write(ADDR_ERROR, 32'h00FF_0000);
    register_check(ADDR_ERROR);
    register_write(ADDR_ERROR, 32'h7F00_FFFE);
    register_check(ADDR_ERROR);
    register_write(ADDR_ERROR, 32'hFFFF_FFFF);
    register_check(ADDR_ERROR);
    check_all_registers();
    credit_at_full_count();
  endtask

  // Offsets of the probe pulse from the first flit of a cell at eg_valid. A
  // first trial with the pulse well after every flit measures the latency.
  localparam int PROBE_OFFSETS[7] = '{-4, -3, -2, -1, 0, 1, 2};
  localparam int PROBE_CELLS = 9;
  localparam int LATENCY_TRIAL_EDGE = 60;

  // An egress credit pulse while a group holds 32 credits is lost and flagged
  // only when it would raise the count above 32. A pulse in the cycle in which
  // a flit leaves takes effect with the flit. Each trial starts with every
  // group at 32 credits, sends nine broadcast cells and one pulse a group, and
  // the group then sends 33 flits if the pulse was counted or 32 if it was
  // lost, and its flag must be set exactly when it was lost.
  task automatic credit_at_full_count();
    int latency[GROUPS];
    bit seen_lost[GROUPS][-8:8];
    bit seen_counted[GROUPS][-8:8];

    note("egress credit pulses at a full count, around the cycle in which a flit leaves");
    arbiter_gap_percent = 0;
    arbiter_flit_gap_percent = 0;
    for (int g = 0; g < GROUPS; g++) begin
      latency[g] = 0;
      for (int offset = -8; offset <= 8; offset++) begin
        seen_lost[g][offset] = 0;
        seen_counted[g][offset] = 0;
      end
    end

    for (int trial = -1; trial < $size(PROBE_OFFSETS); trial++) begin
      int start_flits[GROUPS];
      int start_cells[GROUPS];
      int unsigned first_cell = model.accepted_first.size();
      longint unsigned start;
      longint unsigned request_edge;
      longint unsigned acknowledge_edge;
      logic [31:0] flags;
      logic [15:0] lost = '0;
      bit acknowledged;

      for (int g = 0; g < GROUPS; g++) begin
        crossbar_mode[g] = CROSSBAR_PROBE;
        crossbar_probe_edge[g] = 0;
        start_flits[g] = crossbar_flits[g];
        start_cells[g] = group_first_log[g].size();
      end

      // Release the cells on an even edge, so that every trial sees the same latency
      arbiter_pause = 1;
      for (int i = 0; i < PROBE_CELLS; i++) begin
        send(16'hFFFF);
      end
      wait_cycles(1);
      while (cycle % 2 != 0) begin
        wait_cycles(1);
      end
      start = cycle + 2;
      for (int g = 0; g < GROUPS; g++) begin
        crossbar_probe_edge[g] = longint'(start) + (trial < 0 ? LATENCY_TRIAL_EDGE : latency[g] + PROBE_OFFSETS[trial]);
      end
      arbiter_pause = 0;
      wait_cycles(4 * PROBE_CELLS + 120);

      if (model.accepted_first.size() != first_cell + PROBE_CELLS
          || model.accepted_first.edges[first_cell] != start) begin
        fail($sformatf("bench: the probe cells did not start at edge %0d", start));
        return;
      end
      for (int g = 0; g < GROUPS; g++) begin
        int sent = crossbar_flits[g] - start_flits[g];
        int offset;
        if (group_first_log[g].size() <= start_cells[g]) begin
          fail($sformatf("group %0d sent no flit of the probe cells", g));
          continue;
        end
        if (trial < 0) begin
          latency[g] = group_first_log[g][start_cells[g]] - start;
        end
        offset = longint'(crossbar_probe_edge[g]) - longint'(group_first_log[g][start_cells[g]]);
        if (sent == EGRESS_FLITS) begin
          // The pulse was lost, so the crossbar takes it back
          lost[g] = 1;
          crossbar_pulses[g]--;
          if (offset >= -8 && offset <= 8) begin
            seen_lost[g][offset] = 1;
          end
        end else if (sent == EGRESS_FLITS + 1) begin
          // The pulse was counted, so the crossbar keeps one flit of buffer for it
          crossbar_buffer[g]--;
          if (offset >= -8 && offset <= 8) begin
            seen_counted[g][offset] = 1;
          end
        end else begin
          fail($sformatf("group %0d sent %0d flits on 32 credits and one pulse %0d cycles from its first flit", g,
                         sent, offset));
        end
      end

      register_access(0, ADDR_ERROR, '0, flags, acknowledged, request_edge, acknowledge_edge);
      if (!acknowledged) begin
        return;
      end
      if (trial < 0) begin
        note($sformatf("probe pulse after the cells: lost on groups 0x%04h, flags 0x%04h", lost, flags[31:16]));
      end else begin
        note($sformatf("probe pulse %0d cycles from the first flit at eg_valid: lost on groups 0x%04h, flags 0x%04h",
                       PROBE_OFFSETS[trial], lost, flags[31:16]));
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (flags[16 + g] && !lost[g]) begin
          fail($sformatf("group %0d: EGRESS_CREDIT_OVERFLOW set by a pulse %0d cycles from the first flit, which was counted (33 flits sent on 32 credits and the pulse)",
                         g, longint'(crossbar_probe_edge[g]) - longint'(group_first_log[g][start_cells[g]])));
        end else if (!flags[16 + g] && lost[g]) begin
          fail($sformatf("group %0d: a pulse %0d cycles from the first flit was lost (32 flits sent on 32 credits and the pulse) without EGRESS_CREDIT_OVERFLOW",
                         g, longint'(crossbar_probe_edge[g]) - longint'(group_first_log[g][start_cells[g]])));
        end
      end
      if (flags[15:0] != {15'b0, model.ingress_overrun}) begin
        fail($sformatf("ERROR reads 0x%08h with INGRESS_OVERRUN expected %0d", flags, model.ingress_overrun));
      end
      model.credit_overflow = lost;
      register_write(ADDR_ERROR, 32'hFFFF_0000);
      set_crossbars(CROSSBAR_MIRROR);
      drain();
    end

    // The sweep must cross the cycle in which a pulse stops being lost
    for (int g = 0; g < GROUPS; g++) begin
      bit crossed = 0;
      for (int offset = -8; offset < 8; offset++) begin
        if (seen_lost[g][offset] && seen_counted[g][offset + 1]) begin
          crossed = 1;
        end
      end
      if (!crossed) begin
        fail($sformatf("bench: the probe pulses on group %0d never met the first flit's cycle", g));
      end
    end
  endtask

  task automatic run_registers();
    logic [7:0] unmapped[22] = '{8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F,
                               8'h30, 8'h31, 8'h3F, 8'h40, 8'h55, 8'h7F, 8'h80, 8'hA0, 8'hC3, 8'hF0, 8'hFF};
    note("identification, control and unmapped addresses");
    check_all_registers();
    foreach (unmapped[i]) begin
      register_write(unmapped[i], random.next());
      register_check(unmapped[i]);
    end
    register_write(ADDR_ID, 32'h0000_0000);
    register_write(ADDR_CELLS_ACCEPTED, 32'h1234_5678);
    register_write(ADDR_CELLS_DROPPED, 32'hFFFF_FFFF);
    for (int g = 0; g < GROUPS; g++) begin
      register_write(ADDR_CELLS_SENT + g, random.next());
      register_write(ADDR_CRC_ERRORS + g, random.next());
    end
    register_write(ADDR_ERROR, 32'hFFFF_FFFF);
    register_write(ADDR_CTRL, 32'hFFFF_FFFE);
    check_all_registers();
    register_write(ADDR_CTRL, 32'hFFFF_FFFF);
    register_check(ADDR_CTRL);
    register_write(ADDR_CTRL, 32'h0000_0001);

    note("counters read under traffic");
    set_crossbars(CROSSBAR_RANDOM, 50, 100);
    arbiter_gap_percent = 10;
    for (int i = 0; i < 900; i++) begin
      int kind = random.below(20);
      send(kind == 0 ? 16'h0000 : random.multicast_bitmap(), kind == 1);
    end
    for (int round = 0; round < 3; round++) begin
      check_all_registers();
      for (int i = 0; i < 12; i++) begin
        logic [7:0] address = random.chance(50) ? ADDR_CELLS_SENT + random.below(GROUPS)
                                                : ADDR_CELLS_ACCEPTED + random.below(2);
        if (random.chance(30)) begin
          register_write(address, random.next(), 1);
        end else begin
          register_check(address, i < 11);
        end
      end
      register_check(ADDR_ID);
    end
    drain();
    check_all_registers();
  endtask

  task automatic run_short_reset();
    for (int round = 0; round < 6; round++) begin
      int low_cycles = round % 2 ? 1 : 16;
      note($sformatf("core reset of %0d cycles in mid-traffic", low_cycles));
      set_crossbars(CROSSBAR_RANDOM, 20, 100);
      arbiter_gap_percent = 0;
      send_multicast(300);
      if (round % 3 == 1) begin
        set_crossbars(CROSSBAR_HOLD);
        wait_cycles(400 + random.below(200));
        set_crossbars(CROSSBAR_MIRROR);
        wait_cycles(random.below(60));
      end else begin
        wait_cycles(200 + random.below(600));
      end
      arbiter_queue.delete();
      for (int g = 0; g < GROUPS; g++) begin
        crossbar_grant_edge[g] = PARTITION_OUT_OF_RESET + random.below(10);
      end
      core_reset(low_cycles);

      note("every queue filled after the reset");
      set_crossbars(CROSSBAR_HOLD);
      for (int i = 0; i < 200; i++) begin
        send(random.chance(80) ? 16'hFFFF : random.multicast_bitmap());
      end
      wait_stall(300, 4000);
      set_crossbars(CROSSBAR_MIRROR);
      drain();
      check_all_registers();
    end
  endtask

  // Start-up
  initial begin
    int unsigned high_ps;
    int unsigned low_ps;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns, using %0.3f ns", period_ns);
    end
    random = new(seed);
    model = new();
    for (int g = 0; g < GROUPS; g++) begin
      crossbar_mode[g] = CROSSBAR_MIRROR;
      crossbar_drain_percent[g] = 100;
      crossbar_grant_edge[g] = PARTITION_OUT_OF_RESET + g % 8;
      group_cells[g] = 0;
    end
    flush_core_state();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);

    if (text_crc("123456789") != 32'hCBF4_3926) begin
      fail($sformatf("CRC-32 of \"123456789\" is 0x%08h, expected 0xCBF43926", text_crc("123456789")));
      finish_run();
    end

    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    fork
      forever begin
        #(low_ps * 1ps) clk = 1;
        #(high_ps * 1ps) clk = 0;
      end
      begin
        #3.3ns;
        forever begin
          #5ns reg_clk = 1;
          #5ns reg_clk = 0;
        end
      end
      begin
        #(watchdog_ns(test_name) * 1ns);
        fail($sformatf("watchdog: run %s not finished after %0d ns", test_name, watchdog_ns(test_name)));
        finish_run();
      end
    join_none

    #60ns reg_rst_n = 1;
    wait (core_started && !core_in_reset);
    wait_release(TOP_OUT_OF_RESET);

    case (test_name)
      "workload": run_workload();
      "multicast": run_multicast();
      "core_reset": run_core_reset();
      "register_reset": run_register_reset();
      "reset_during_read": run_reset_during_read();
      "errors": run_errors();
      "registers": run_registers();
      "short_reset": run_short_reset();
      "test_mode_in_grant": run_test_mode_in_grant();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note("final checks");
    set_crossbars(CROSSBAR_MIRROR);
    drain();
    check_all_registers();
    finish_run();
  end

  function automatic int watchdog_ns(string name);
    return 120000;
  endfunction

endmodule
