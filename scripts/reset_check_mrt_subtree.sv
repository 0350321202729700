// Four-state reset check of the partition: known outputs after reset, in traffic and after a second reset
`timescale 1ps/1ps
module reset_check_mrt_subtree;
  localparam int CLK_PERIOD = 943;
  localparam int PART_INDEX = 1;
  localparam int EGRESS_GRANT = 16;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic up_valid = 1'b0;
  logic [127:0] up_data = '0;
  logic up_credit;
  logic [3:0] eg_valid;
  logic [511:0] eg_data;
  logic [3:0] eg_credit = '0;
  logic [3:0] stat_sent;
  logic [3:0] stat_crc_error;
  logic [3:0] stat_credit_error;
  logic [3:0] scan_out;

  mrt_subtree dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .part_index        (2'(PART_INDEX)),
    .up_valid          (up_valid),
    .up_data           (up_data),
    .up_credit         (up_credit),
    .eg_valid          (eg_valid),
    .eg_data           (eg_data),
    .eg_credit         (eg_credit),
    .stat_sent         (stat_sent),
    .stat_crc_error    (stat_crc_error),
    .stat_credit_error (stat_credit_error),
    .scan_en           (1'b0),
    .test_mode         (1'b0),
    .scan_in           (4'd0),
    .scan_out          (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;

  // Every output but eg_data and scan_out, checked on every cycle once the reset has acted
  bit checking = 0;
  int unknown_samples = 0;
  int errors = 0;
  int up_credits = 0;
  int sent [4];
  int crc_errors [4];

  initial begin
    #1;
    $display("reset: outputs %s before the first clock edge", $isunknown({up_credit, eg_valid, stat_sent, stat_crc_error,
             stat_credit_error}) ? "unknown" : "known");
  end

  always @(negedge clk) begin
    if (checking && $isunknown({up_credit, eg_valid, stat_sent, stat_crc_error, stat_credit_error})) begin
      if (unknown_samples < 4) begin
        $display("reset: unknown at %0t: up_credit %b eg_valid %b stat_sent %b stat_crc_error %b stat_credit_error %b",
                 $time, up_credit, eg_valid, stat_sent, stat_crc_error, stat_credit_error);
      end
      unknown_samples++;
    end
    if (checking) begin
      up_credits += (up_credit === 1'b1);
      for (int leaf = 0; leaf < 4; leaf++) begin
        sent[leaf] += (stat_sent[leaf] === 1'b1);
        crc_errors[leaf] += (stat_crc_error[leaf] === 1'b1);
      end
    end
  end

  task automatic grant_egress();
    repeat (30) @(negedge clk);
    repeat (EGRESS_GRANT) begin
      eg_credit = '1;
      @(negedge clk);
    end
    eg_credit = '0;
  endtask

  // One cell of four flits on the up link once a credit is held; its CRC field is left wrong on purpose
  task automatic send_cell(input logic [15:0] bitmap, input int number);
    int wait_cycles = 0;
    while (up_credits == 0) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        $error("reset: no up_credit for cell %0d", number);
        errors++;
        return;
      end
    end
    up_credits--;
    for (int flit = 0; flit < 4; flit++) begin
      up_valid = 1'b1;
      up_data = {32'hC0DE0000 | number, 32'h01234567 * (flit + 1), 32'h89ABCDEF ^ flit, 16'h0000, bitmap};
      if (flit == 3) begin
        up_data[31:0] = '0;
      end
      @(negedge clk);
    end
    up_valid = 1'b0;
    up_data = '0;
  endtask

  task automatic core_reset(input int cycles);
    checking = 0;
    rst_n = 1'b0;
    repeat (cycles) @(negedge clk);
    rst_n = 1'b1;
    up_credits = 0;
    sent = '{default: 0};
    crc_errors = '{default: 0};
    checking = 1;
  endtask

  initial begin
    // Reset from an unknown start with the clock running
    core_reset(20);

    // Leaves 0 and 1 of partition 1 take bitmap bits 4 and 5, leaf 3 bit 7
    fork
      grant_egress();
      begin
        send_cell(16'h0030, 1);
        send_cell(16'h0080, 2);
      end
    join
    repeat (150) @(negedge clk);
    for (int leaf = 0; leaf < 4; leaf++) begin
      int expected;
      expected = (leaf == 2) ? 0 : 1;
      $display("reset: leaf %0d sent %0d cells, %0d with a CRC error", leaf, sent[leaf], crc_errors[leaf]);
      if (sent[leaf] != expected || crc_errors[leaf] != expected) begin
        $error("reset: leaf %0d expected %0d cells and CRC errors", leaf, expected);
        errors++;
      end
    end

    // Reset again in mid-traffic, then nothing may leave
    fork
      grant_egress();
      send_cell(16'h00F0, 3);
    join_none
    repeat (40) @(negedge clk);
    disable fork;
    up_valid = 1'b0;
    eg_credit = '0;
    core_reset(20);
    repeat (150) @(negedge clk);
    if (sent.sum() != 0 || eg_valid !== '0) begin
      $error("reset: %0d cells sent after a reset with no traffic", sent.sum());
      errors++;
    end

    $display("FIGURE unknown_output_samples %0d", unknown_samples);
    $display("FIGURE errors %0d", errors);
    if (unknown_samples != 0) begin
      $error("reset: outputs unknown after reset in %0d samples", unknown_samples);
    end
    if (unknown_samples == 0 && errors == 0) begin
      $display("RESET PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(5000 * CLK_PERIOD);
    $fatal(1, "reset: watchdog");
  end
endmodule
