// Testbench of the partition mrt_subtree at its own ports
module mrt_subtree_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import mrt_model_pkg::*;

  localparam int LEAVES = 4;
  localparam int ENTRY_CELLS = 32;
  localparam int SHORTEST_RESET = 16;

  // The partition leaves reset one cycle after the top and starts its credit grant 8 cycles after
  // that. Since rst_n is synchronous, it leaves reset at the first rising edge of clk that samples
  // rst_n high, edge 0 here, and its first up_credit pulse is sent in the cycle that begins at edge 8.
  localparam int GRANT_START = 8;

  // Ports of the design
  logic clk = 0;
  logic rst_n = 0;
  logic [1:0] part_index = '0;
  logic up_valid = 0;
  logic [127:0] up_data = '0;
  logic up_credit;
  logic [3:0] eg_valid;
  logic [511:0] eg_data;
  logic [3:0] eg_credit = '0;
  logic [3:0] stat_sent;
  logic [3:0] stat_crc_error;
  logic [3:0] stat_credit_error;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [3:0] scan_in = '0;
  logic [3:0] scan_out;

  mrt_subtree dut (
    .clk(clk),
    .rst_n(rst_n),
    .part_index(part_index),
    .up_valid(up_valid),
    .up_data(up_data),
    .up_credit(up_credit),
    .eg_valid(eg_valid),
    .eg_data(eg_data),
    .eg_credit(eg_credit),
    .stat_sent(stat_sent),
    .stat_crc_error(stat_crc_error),
    .stat_credit_error(stat_credit_error),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings
  int unsigned seed = 1;
  real period_ns = 0.943;
  random_source random;
  int errors = 0;
  bit finished = 0;
  int unsigned total_cells = 0;

  // Reset, updated at each falling edge of clk. Outputs seen there were launched at the last rising
  // edge, whose number is cycle, and inputs driven there are sampled at the next.
  longint unsigned cycle = 0;
  int reset_hold = 0;
  bit reset_seen = 0;
  bit in_reset = 1;
  longint unsigned release_edge = 0;
  int unsigned resets = 0;

  // Sender on the up link, the second-level node
  cell_t send_queue[$];
  cell_t sending;
  int send_flit = -1;
  int sender_credits = 0;
  int unsigned flit_gap_percent = 0;
  int unsigned credit_pulses = 0;
  int unsigned cells_sent = 0;

  // Crossbar on each egress link, which grants 32 flits and returns one for each flit received
  longint unsigned crossbar_start[LEAVES];
  int crossbar_owed[LEAVES];
  int unsigned crossbar_percent[LEAVES];
  int unsigned crossbar_pulses[LEAVES];

  // Egress scoreboard
  cell_t expected[LEAVES][$];
  cell_t arriving[LEAVES];
  int arriving_flits[LEAVES];
  int unsigned flits_received[LEAVES];
  int unsigned cells_received[LEAVES];
  int unsigned damaged_received[LEAVES];
  int unsigned sent_pulses[LEAVES];
  int unsigned crc_error_pulses[LEAVES];

  // Reporting
  function automatic void fail(string message);
    if (finished) begin
      return;
    end
    $display("ERROR: cycle %0d: %s", cycle, message);
    errors++;
    if (errors >= 20) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    finished = 1;
    $display("%0d errors, %0d cells sent, %0d resets, %0d clk cycles", errors, total_cells, resets, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Both link partners are reset by the same rst_n
  function automatic void flush_link_state();
    send_queue.delete();
    send_flit = -1;
    sender_credits = 0;
    credit_pulses = 0;
    cells_sent = 0;
    for (int k = 0; k < LEAVES; k++) begin
      crossbar_owed[k] = EGRESS_FLITS;
      crossbar_pulses[k] = 0;
      expected[k].delete();
      arriving_flits[k] = 0;
      flits_received[k] = 0;
      cells_received[k] = 0;
      damaged_received[k] = 0;
      sent_pulses[k] = 0;
      crc_error_pulses[k] = 0;
    end
  endfunction

  // rst_n as sampled at the edge cycle
  function automatic void track_reset();
    if (rst_n === 0) begin
      if (!in_reset || !reset_seen) begin
        flush_link_state();
      end
      reset_seen = 1;
      in_reset = 1;
    end else if (reset_seen && in_reset) begin
      in_reset = 0;
      release_edge = cycle;
      resets++;
    end
  endfunction

  // Up link credits
  function automatic void credit_monitor();
    longint unsigned after = cycle - release_edge;
    if (after < GRANT_START && up_credit === 1) begin
      fail($sformatf("up_credit pulse at edge %0d after reset, before the grant, which starts at edge %0d",
                     after, GRANT_START));
    end
    if (after >= GRANT_START && after < GRANT_START + ENTRY_CELLS && up_credit !== 1) begin
      fail($sformatf("up_credit low at edge %0d after reset, the 32-cell grant runs from edge %0d to %0d",
                     after, GRANT_START, GRANT_START + ENTRY_CELLS - 1));
    end
    if (up_credit !== 1) begin
      return;
    end

    // A pulse seen now is held from the next edge, which may sample a first flit
    credit_pulses++;
    sender_credits++;
    if (credit_pulses > ENTRY_CELLS + cells_sent) begin
      fail($sformatf("up_credit pulse %0d after reset with %0d cells sent, more than the 32 granted and one per cell read",
                     credit_pulses, cells_sent));
    end
  endfunction

  // Egress links and the scoreboard
  function automatic void compare_cell(int k);
    cell_t seen = arriving[k];
    cell_t wanted;
    string where = $sformatf("leaf %0d cell %0d", k, cells_received[k]);
    if (expected[k].size() == 0) begin
      fail($sformatf("%s: no cell expected, bitmap 0x%04h", where, seen[0][15:0]));
      return;
    end
    wanted = expected[k].pop_front();
    if (seen[0][19:16] !== wanted[0][19:16]) begin
      fail($sformatf("%s: egress group field %0d, expected %0d", where, seen[0][19:16], wanted[0][19:16]));
    end
    if (seen[3][31:0] !== wanted[3][31:0]) begin
      fail($sformatf("%s: CRC 0x%08h, expected 0x%08h", where, seen[3][31:0], wanted[3][31:0]));
    end
    seen[0][19:16] = wanted[0][19:16];
    seen[3][31:0] = wanted[3][31:0];
    if (seen !== wanted) begin
      fail($sformatf("%s: bitmap 0x%04h, other bits differ from the next cell expected, bitmap 0x%04h",
                     where, seen[0][15:0], wanted[0][15:0]));
    end
    if (cell_crc_bad(wanted)) begin
      damaged_received[k]++;
    end
    cells_received[k]++;
  endfunction

  function automatic void egress_monitor();
    for (int k = 0; k < LEAVES; k++) begin
      sent_pulses[k] += stat_sent[k] === 1;
      crc_error_pulses[k] += stat_crc_error[k] === 1;
      if (stat_credit_error[k] !== 0) begin
        fail($sformatf("leaf %0d: stat_credit_error with at most 32 flits granted", k));
      end
      if (eg_valid[k] !== 1) begin
        continue;
      end
      flits_received[k]++;
      crossbar_owed[k]++;
      if (flits_received[k] > crossbar_pulses[k]) begin
        fail($sformatf("leaf %0d: flit %0d sent on %0d eg_credit pulses", k, flits_received[k], crossbar_pulses[k]));
      end
      arriving[k][arriving_flits[k]] = eg_data[128 * k +: 128];
      arriving_flits[k]++;
      if (arriving_flits[k] == 4) begin
        compare_cell(k);
        arriving_flits[k] = 0;
      end
    end
  endfunction

  function automatic void monitor();
    track_reset();
    if (!reset_seen) begin
      return;
    end
    if ($isunknown({up_credit, eg_valid, stat_sent, stat_crc_error, stat_credit_error})) begin
      fail("an output other than eg_data is unknown after reset");
      return;
    end
    if (in_reset) begin
      if (up_credit !== 0 || eg_valid !== 0) begin
        fail($sformatf("up_credit %0b, eg_valid 0x%01h during reset", up_credit, eg_valid));
      end
      return;
    end
    credit_monitor();
    egress_monitor();
  endfunction

  // Inputs for the edge cycle + 1. During reset both links carry noise, which the partition ignores.
  function automatic void drive();
    bit reset_next;
    longint unsigned next_release;
    if (reset_hold > 0) begin
      reset_hold--;
    end
    reset_next = reset_hold > 0;
    rst_n = !reset_next;
    up_valid = 0;
    up_data = random.flit();
    eg_credit = '0;
    if (reset_next) begin
      up_valid = random.chance(50);
      eg_credit = 4'(random.next());
      return;
    end

    next_release = in_reset ? cycle + 1 : release_edge;
    for (int k = 0; k < LEAVES; k++) begin
      if (cycle + 1 >= next_release + crossbar_start[k] && crossbar_owed[k] > 0
          && (crossbar_pulses[k] == 0 || random.chance(crossbar_percent[k]))) begin
        eg_credit[k] = 1;
        crossbar_owed[k]--;
        crossbar_pulses[k]++;
      end
    end

    if (send_flit < 0 && sender_credits > 0 && send_queue.size() > 0) begin
      sending = send_queue.pop_front();
      sender_credits--;
      send_flit = 0;
    end
    if (send_flit >= 0 && (send_flit == 0 || !random.chance(flit_gap_percent))) begin
      up_valid = 1;
      up_data = sending[send_flit];
      send_flit++;
      if (send_flit == 4) begin
        send_flit = -1;
        cells_sent++;
      end
    end
  endfunction

  always @(negedge clk) begin
    if (!finished) begin
      cycle++;
      monitor();
      drive();
    end
  end

  // Test steps, run at the rising edge of clk
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic void set_crossbars(int unsigned low_percent, int unsigned high_percent);
    for (int k = 0; k < LEAVES; k++) begin
      crossbar_percent[k] = low_percent + random.below(high_percent - low_percent + 1);
    end
  endfunction

  // Crossbars start granting 0 to 8 cycles after reset, and one of them in the first cycle
  task automatic reset_partition(int low_cycles);
    note($sformatf("reset of %0d cycles", low_cycles));
    reset_hold = low_cycles + 1;
    set_crossbars(30, 100);
    for (int k = 0; k < LEAVES; k++) begin
      crossbar_start[k] = random.below(9);
    end
    crossbar_start[random.below(LEAVES)] = 0;
    wait (in_reset);
    wait (!in_reset);
    @(posedge clk);
  endtask

  function automatic int random_reset();
    return SHORTEST_RESET + random.below(33);
  endfunction

  // A cell for at least one of the partition's groups, with the rest of the bitmap random
  function automatic void send(bit damaged);
    cell_t data;
    logic [15:0] bitmap = random.multicast_bitmap();
    if (bitmap[4 * part_index +: 4] == 0) begin
      bitmap[4 * part_index + random.below(LEAVES)] = 1;
    end
    data = random.new_cell(bitmap, damaged);
    for (int k = 0; k < LEAVES; k++) begin
      if (bitmap[4 * part_index + k]) begin
        expected[k].push_back(egress_copy(data, 4 * part_index + k));
      end
    end
    send_queue.push_back(data);
    total_cells++;
  endfunction

  function automatic void send_cells(int count);
    for (int i = 0; i < count; i++) begin
      send(random.chance(15));
    end
  endfunction

  function automatic bit traffic_done();
    bit done = send_queue.size() == 0 && send_flit < 0;
    for (int k = 0; k < LEAVES; k++) begin
      done &= expected[k].size() == 0 && arriving_flits[k] == 0;
    end
    return done;
  endfunction

  // Every cell out, then every credit home and every statistics pulse counted
  task automatic drain();
    int waited = 0;
    while (!traffic_done() && waited < 2000) begin
      wait_cycles(1);
      waited++;
    end
    if (!traffic_done()) begin
      for (int k = 0; k < LEAVES; k++) begin
        fail($sformatf("leaf %0d: %0d cells still expected after %0d cycles", k, expected[k].size(), waited));
      end
      return;
    end
    wait_cycles(40);
    if (credit_pulses != ENTRY_CELLS + cells_sent) begin
      fail($sformatf("%0d up_credit pulses after reset for %0d cells, expected the 32 granted and one per cell read",
                     credit_pulses, cells_sent));
    end
    for (int k = 0; k < LEAVES; k++) begin
      if (sent_pulses[k] != cells_received[k]) begin
        fail($sformatf("leaf %0d: %0d stat_sent pulses for %0d cells", k, sent_pulses[k], cells_received[k]));
      end
      if (crc_error_pulses[k] != damaged_received[k]) begin
        fail($sformatf("leaf %0d: %0d stat_crc_error pulses for %0d damaged cells", k, crc_error_pulses[k],
                       damaged_received[k]));
      end
    end
    note($sformatf("drained, %0d cells sent since reset", cells_sent));
  endtask

  initial begin
    int unsigned index;
    int unsigned high_ps;
    int unsigned low_ps;

    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      $display("no +period_ns, using %0.3f ns", period_ns);
    end
    if (!$value$plusargs("part_index=%d", index)) begin
      index = seed % 4;
    end
    random = new(seed);
    part_index = 2'(index);
    flit_gap_percent = random.below(40);
    flush_link_state();
    $display("seed %0d, part_index %0d, clk period %0.3f ns", seed, part_index, period_ns);

    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;
    fork
      forever begin
        #(low_ps * 1ps) clk = 1;
        #(high_ps * 1ps) clk = 0;
      end
      begin
        #20us;
        fail("watchdog: run not finished after 20 us");
        finish_run();
      end
    join_none

    // Grant after the first reset, with no traffic
    reset_partition(random_reset());
    wait_cycles(GRANT_START + ENTRY_CELLS + 30);

    note("traffic");
    send_cells(8);
    drain();

    reset_partition(random_reset());
    wait_cycles(GRANT_START + ENTRY_CELLS + 20);

    // Slow crossbars keep cells in the queues when the reset comes, and the sender may be in a cell
    note("reset in mid-traffic");
    set_crossbars(5, 25);
    send_cells(12);
    wait_cycles(10 + random.below(50));
    reset_partition(random_reset());

    // Cells wait for the grant, so the first flit is sampled at the edge that ends the first pulse
    note("traffic from the first credit");
    send_cells(10);
    drain();

    finish_run();
  end

endmodule
