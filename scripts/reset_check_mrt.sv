// Four-state reset check of the top: known control outputs after reset, counters cleared by a core reset
`timescale 1ps/1ps
module reset_check_mrt;
  localparam int CLK_PERIOD = 943;
  localparam int REG_CLK_PERIOD = 10000;
  localparam int RESET_CYCLES = 120;
  localparam int EGRESS_GRANT = 16;

  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic in_valid = 1'b0;
  logic [127:0] in_data = '0;
  logic in_credit;
  logic [15:0] eg_valid;
  logic [2047:0] eg_data;
  logic [15:0] eg_credit = '0;
  logic csr_req = 1'b0;
  logic csr_write = 1'b0;
  logic [7:0] csr_addr = '0;
  logic [31:0] csr_wdata = '0;
  logic csr_ack;
  logic [31:0] csr_rdata;
  logic [19:0] scan_out;

  mrt dut (
    .clk       (clk),
    .reg_clk   (reg_clk),
    .rst_n     (rst_n),
    .reg_rst_n (reg_rst_n),
    .in_valid  (in_valid),
    .in_data   (in_data),
    .in_credit (in_credit),
    .eg_valid  (eg_valid),
    .eg_data   (eg_data),
    .eg_credit (eg_credit),
    .csr_req   (csr_req),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (20'd0),
    .scan_out  (scan_out)
  );

  always #(CLK_PERIOD / 2) clk = ~clk;
  always #(REG_CLK_PERIOD / 2) reg_clk = ~reg_clk;

  // Control outputs of the top and of each partition, checked on every edge once the resets have acted
  bit checking = 0;
  int unknown_samples = 0;
  int errors = 0;
  wire [3:0] up_credit = {dut.u_subtree3.up_credit, dut.u_subtree2.up_credit, dut.u_subtree1.up_credit,
                          dut.u_subtree0.up_credit};
  wire [47:0] partition_stat = {dut.u_subtree3.stat_sent, dut.u_subtree3.stat_crc_error, dut.u_subtree3.stat_credit_error,
                                dut.u_subtree2.stat_sent, dut.u_subtree2.stat_crc_error, dut.u_subtree2.stat_credit_error,
                                dut.u_subtree1.stat_sent, dut.u_subtree1.stat_crc_error, dut.u_subtree1.stat_credit_error,
                                dut.u_subtree0.stat_sent, dut.u_subtree0.stat_crc_error, dut.u_subtree0.stat_credit_error};

  initial begin
    #1;
    $display("reset: control outputs %s before the first clock edge", $isunknown({in_credit, eg_valid, up_credit, partition_stat})
             ? "unknown" : "known");
  end

  always @(negedge clk) begin
    if (checking && $isunknown({in_credit, eg_valid, up_credit, partition_stat})) begin
      if (unknown_samples < 4) begin
        $display("reset: unknown at %0t: in_credit %b eg_valid %b up_credit %b stat %h", $time, in_credit, eg_valid,
                 up_credit, partition_stat);
      end
      unknown_samples++;
    end
  end

  always @(negedge reg_clk) begin
    if (checking && $isunknown({csr_ack, csr_rdata})) begin
      if (unknown_samples < 4) begin
        $display("reset: unknown at %0t: csr_ack %b csr_rdata %h", $time, csr_ack, csr_rdata);
      end
      unknown_samples++;
    end
  end

  // Crossbar: a grant of flit credits to every group once the core is out of reset
  int ingress_credits = 0;
  always @(negedge clk) begin
    if (in_credit === 1'b1) begin
      ingress_credits++;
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

  // Ingress: one cell of four flits, sent once a credit is held; the CRC field is left wrong on purpose
  task automatic send_cell(input logic [15:0] bitmap, input int number);
    int wait_cycles = 0;
    while (ingress_credits == 0) begin
      @(negedge clk);
      wait_cycles++;
      if (wait_cycles > 200) begin
        $error("reset: no ingress credit for cell %0d", number);
        errors++;
        return;
      end
    end
    ingress_credits--;
    for (int flit = 0; flit < 4; flit++) begin
      in_valid = 1'b1;
      in_data = {32'hC0DE0000 | number, 32'h01234567 * (flit + 1), 32'h89ABCDEF ^ flit, 16'h0000, bitmap};
      if (flit == 3) begin
        in_data[31:0] = '0;
      end
      @(negedge clk);
    end
    in_valid = 1'b0;
    in_data = '0;
  endtask

  task automatic register_access(input logic write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data);
    int wait_cycles = 0;
    @(negedge reg_clk);
    csr_req = 1'b1;
    csr_write = write;
    csr_addr = address;
    csr_wdata = data;
    do begin
      @(negedge reg_clk);
      wait_cycles++;
    end while (csr_ack !== 1'b1 && wait_cycles < 100);
    if (csr_ack !== 1'b1) begin
      $error("reset: no csr_ack for address 0x%02h", address);
      errors++;
    end
    read_data = csr_rdata;
    @(negedge reg_clk);
    csr_req = 1'b0;
    csr_write = 1'b0;
  endtask

  task automatic read_expect(input logic [7:0] address, input logic [31:0] expected, input bit show = 0);
    logic [31:0] value;
    register_access(1'b0, address, '0, value);
    if (value !== expected) begin
      $error("reset: register 0x%02h reads 0x%08h, expected 0x%08h", address, value, expected);
      errors++;
    end else if (show) begin
      $display("reset: register 0x%02h reads 0x%08h", address, value);
    end
  endtask

  // Counts that the three cells leave (the CRC field of each is wrong)
  localparam logic [7:0] COUNTERS [6] = '{8'h03, 8'h04, 8'h10, 8'h1F, 8'h20, 8'h2F};
  localparam logic [31:0] COUNTS [6] = '{3, 1, 2, 1, 2, 1};

  initial begin
    logic [31:0] value;
    logic [31:0] id_value;

    // ID of the stepping under test: +id=HEX, 0x4D525401 unless given
    if (!$value$plusargs("id=%h", id_value)) begin
      id_value = 32'h4D525401;
    end

    // Both resets from an unknown start, with both clocks running
    repeat (RESET_CYCLES) @(negedge clk);
    reg_rst_n = 1'b1;
    rst_n = 1'b1;
    checking = 1;

    // Traffic: two cells for group 0, one also for group 15, one with an empty bitmap
    fork
      grant_egress();
      begin
        send_cell(16'h0001, 1);
        send_cell(16'h8001, 2);
        send_cell(16'h0000, 3);
      end
    join
    repeat (200) @(negedge clk);

    // Counts before the core reset, and a control bit moved off its reset value
    read_expect(8'h00, id_value);
    foreach (COUNTERS[i]) begin
      read_expect(COUNTERS[i], COUNTS[i], 1);
    end
    register_access(1'b1, 8'h01, 32'h0, value);
    read_expect(8'h01, 32'h0);

    // Core reset alone
    @(negedge clk);
    rst_n = 1'b0;
    repeat (40) @(negedge clk);
    rst_n = 1'b1;
    repeat (60) @(negedge clk);

    read_expect(8'h01, 32'h1);
    read_expect(8'h02, 32'h0);
    for (int address = 8'h03; address <= 8'h04; address++) begin
      read_expect(address, '0);
    end
    for (int address = 8'h10; address <= 8'h2F; address++) begin
      read_expect(address, '0);
    end
    repeat (100) @(negedge clk);

    $display("FIGURE unknown_output_samples %0d", unknown_samples);
    $display("FIGURE register_errors %0d", errors);
    if (unknown_samples != 0) begin
      $error("reset: control outputs unknown after reset in %0d samples", unknown_samples);
    end
    if (unknown_samples == 0 && errors == 0) begin
      $display("RESET PASS");
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(2000 * REG_CLK_PERIOD);
    $fatal(1, "reset: watchdog");
  end
endmodule
