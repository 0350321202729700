// Core reset and level timing of the top.
// The synchronized rst_n is stretched so that the top leaves reset 18 edges after the first edge
// that samples rst_n high, and each partition one edge later from a flip-flop of its own. The
// level's write phase and credit grant delay are counted from the end of the top's reset.
module mrt_core_reset
  import mrt_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  output logic       reset,
  output logic [3:0] partition_rst_n,
  output logic       write_phase,
  output logic       grant_enable
);

  localparam logic [3:0] STRETCH_LAST = 4'd15;

  logic       rst_n_sync;
  logic [3:0] stretch_count;
  logic [3:0] grant_count;

  // Synchronizer
  mrt_sync u_rst_sync (
    .clk (clk),
    .d   (rst_n),
    .q   (rst_n_sync)
  );

  // Reset stretch
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      stretch_count <= '0;
    end else if (stretch_count != STRETCH_LAST) begin
      stretch_count <= stretch_count + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    reset <= !rst_n_sync || stretch_count != STRETCH_LAST;
  end

  // Partition resets
  always_ff @(posedge clk) begin
    partition_rst_n <= {4{!reset}};
  end

  // Write phase
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b0;
    end else begin
      write_phase <= !write_phase;
    end
  end

  // Credit grant delay
  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= '0;
      grant_enable <= 1'b0;
    end else if (!grant_enable) begin
      grant_count <= grant_count + 4'd1;
      grant_enable <= grant_count == 4'(GRANT_DELAY - 1);
    end
  end

endmodule
