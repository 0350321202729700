// Wrapping 32-bit event counter, clocked only on an increment or a reset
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
    .enable    (increment | reset),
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
