// Bad input for the reset check: the counter's clock gate opens on an increment only, so a core reset never reaches it
module mrt_counter (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        increment,
  output logic [31:0] count
);

  logic count_clk;

  mrt_clock_gate u_count_gate (
    .clk       (clk),
    .enable    (increment),
    .scan_en   (scan_en),
    .gated_clk (count_clk)
  );

  // Every gated edge is either a reset or an increment
  always_ff @(posedge count_clk) begin
    if (reset) begin
      count <= '0;
    end else begin
      count <= count + 32'd1;
    end
  end

endmodule
