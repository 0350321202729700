// The level-4 node and its mutant 8 side by side, on the partition's write phase
module mutant_node_miter
  import mrt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_request,
  input  logic [3:0]            slice_offset,
  input  logic                  input_empty,
  input  logic [WORD_WIDTH-1:0] input_data,
  input  logic [1:0]            branch_credit
);

  logic                  started = 1'b0;
  logic                  reset;
  logic                  write_phase;
  logic                  read;
  logic                  mutant_read;
  logic [1:0]            write;
  logic [1:0]            mutant_write;
  logic [WORD_WIDTH-1:0] data;
  logic [WORD_WIDTH-1:0] mutant_data;
  logic                  drop;
  logic                  mutant_drop;

  // Reset in the first cycle, and whenever the solver asks
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = reset_request | ~started;

  // The partition's phase flip-flop, or the bad input that starts it in the other phase
  always_ff @(posedge clk) begin
    if (reset) begin
`ifdef WRONG_PHASE
      write_phase <= 1'b0;
`else
      write_phase <= 1'b1;
`endif
    end else begin
      write_phase <= ~write_phase;
    end
  end

  mrt_node #(
    .SLICE_WIDTH (2)
  ) u_node (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .slice_offset  (slice_offset),
    .write_phase   (write_phase),
    .input_empty   (input_empty),
    .input_read    (read),
    .input_data    (input_data),
    .branch_credit (branch_credit),
    .branch_write  (write),
    .branch_data   (data),
    .drop          (drop)
  );

  mrt_node_mutant #(
    .SLICE_WIDTH (2)
  ) u_mutant (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (1'b0),
    .slice_offset  (slice_offset),
    .write_phase   (write_phase),
    .input_empty   (input_empty),
    .input_read    (mutant_read),
    .input_data    (input_data),
    .branch_credit (branch_credit),
    .branch_write  (mutant_write),
    .branch_data   (mutant_data),
    .drop          (mutant_drop)
  );

  always_comb begin
    assert (mutant_read == read);
    assert (mutant_write == write);
    assert (mutant_data == data);
    assert (mutant_drop == drop);
  end

endmodule
