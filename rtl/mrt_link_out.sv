// Top end of one partition link.
// A branch write of the second-level node leaves as two flits on consecutive cycles through the
// output register, upper half first. The credit pulses coming back are registered on arrival.
module mrt_link_out
  import mrt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // Second-level node branch
  input  logic                  branch_write,
  input  logic [WORD_WIDTH-1:0] branch_data,
  output logic                  branch_credit,

  // Partition link
  output logic                  up_valid,
  output logic [FLIT_WIDTH-1:0] up_data,
  input  logic                  up_credit
);

  logic send_lower;
  logic data_load;
  logic data_clk;

  // Flit sequence
  always_ff @(posedge clk) begin
    if (reset) begin
      send_lower <= 1'b0;
      up_valid <= 1'b0;
    end else begin
      send_lower <= branch_write;
      up_valid <= data_load;
    end
  end

  // Output register
  // The lower flit is taken from the node's head register in the cycle after the branch write.
  // The head reloads only at the end of the following read-phase cycle, so it still holds the word.
  assign data_load = branch_write | send_lower;

  mrt_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (data_load),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    up_data <= send_lower ? branch_data[FLIT_WIDTH-1:0] : branch_data[WORD_WIDTH-1:FLIT_WIDTH];
  end

  // Credit return
  always_ff @(posedge clk) begin
    if (reset) begin
      branch_credit <= 1'b0;
    end else begin
      branch_credit <= up_credit;
    end
  end

endmodule
