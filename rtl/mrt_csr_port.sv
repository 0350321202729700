// Register port, reg_clk side.
// An accepted access raises the request toward the core and holds its address, write flag and data
// until the synchronized acknowledge returns. csr_ack then pulses for one cycle and the request
// falls. A new access is taken only after the acknowledge has been seen low for two cycles, which
// also lets an access abandoned by a register reset finish in the core first.
module mrt_csr_port (
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        scan_en,

  // Register port
  input  logic        csr_req,
  input  logic        csr_write,
  input  logic [7:0]  csr_addr,
  input  logic [31:0] csr_wdata,
  output logic        csr_ack,
  output logic [31:0] csr_rdata,

  // Handshake with the core
  output logic        request,
  output logic        access_write,
  output logic [7:0]  access_address,
  output logic [31:0] access_data,
  input  logic        acknowledge,
  input  logic [31:0] read_data
);

  logic reg_rst_n_sync;
  logic reset;
  logic acknowledge_sync;
  logic acknowledge_low;
  logic accept;
  logic complete;
  logic access_clk;

  // Register reset
  mrt_sync u_reset_sync (
    .clk (reg_clk),
    .d   (reg_rst_n),
    .q   (reg_rst_n_sync)
  );

  assign reset = !reg_rst_n_sync;

  // Acknowledge from the core
  mrt_sync u_acknowledge_sync (
    .clk (reg_clk),
    .d   (acknowledge),
    .q   (acknowledge_sync)
  );

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      acknowledge_low <= 1'b0;
    end else begin
      acknowledge_low <= !acknowledge_sync;
    end
  end

  // Request
  assign accept = csr_req & !request & !acknowledge_sync & acknowledge_low;
  assign complete = request & acknowledge_sync;

  always_ff @(posedge reg_clk) begin
    if (reset) begin
      request <= 1'b0;
    end else if (accept) begin
      request <= 1'b1;
    end else if (complete) begin
      request <= 1'b0;
    end
  end

  // Access held for the core
  mrt_clock_gate u_access_gate (
    .clk       (reg_clk),
    .enable    (accept),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge access_clk) begin
    access_write <= csr_write;
    access_address <= csr_addr;
    access_data <= csr_wdata;
  end

  // Completion
  always_ff @(posedge reg_clk) begin
    if (reset) begin
      csr_ack <= 1'b0;
      csr_rdata <= '0;
    end else begin
      csr_ack <= complete;
      csr_rdata <= complete && !access_write ? read_data : '0;
    end
  end

endmodule
