// Register port, core side.
// The synchronized request performs one access outside core reset, then raises the acknowledge and
// holds the read data until the request falls. The acknowledge and read data are reset only while
// the request is low, so an access performed before a core reset still completes with its data.
module mrt_csr_core (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Handshake with the reg_clk side
  input  logic        request,
  output logic        acknowledge,
  output logic [31:0] read_data,

  // Register file
  output logic        access,
  input  logic [31:0] register_data
);

  logic request_sync;
  logic read_clear;
  logic read_clk;

  // Request from the reg_clk side
  mrt_sync u_request_sync (
    .clk (clk),
    .d   (request),
    .q   (request_sync)
  );

  // Access and acknowledge
  assign access = request_sync & !acknowledge & !reset;

  always_ff @(posedge clk) begin
    acknowledge <= request_sync & (acknowledge | !reset);
  end

  // Read data
  assign read_clear = reset & !request_sync;

  mrt_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (access | read_clear),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (read_clear) begin
      read_data <= '0;
    end else begin
      read_data <= register_data;
    end
  end

endmodule
