// Credit and phase rules of a splitter node, bound to every mrt_node by the testbench
module mrt_node_checker
  import mrt_pkg::*;
(
  input logic                               clk,
  input logic                               reset,
  input logic                               enabled,
  input logic                               write_phase,
  input logic                               input_read,
  input logic                               head_load,
  input logic [1:0]                         branch_credit,
  input logic [1:0]                         credit_taken,
  input logic [1:0][CREDIT_COUNT_WIDTH-1:0] credit_count
);

  // Credit counters
  for (genvar branch = 0; branch < 2; branch++) begin : g_branch
    assert property (@(posedge clk) disable iff (!enabled || reset !== 1'b0)
                     !credit_taken[branch] || credit_count[branch] != '0)
      else $error("node: credit taken on branch %0d with a count of zero", branch);

    assert property (@(posedge clk) disable iff (!enabled || reset !== 1'b0)
                     !branch_credit[branch] || credit_count[branch] != CREDIT_COUNT_WIDTH'(CREDIT_CAPACITY))
      else $error("node: credit returned on branch %0d with a full count", branch);
  end

  // Phases
  assert property (@(posedge clk) disable iff (!enabled || reset !== 1'b0)
                   !input_read || write_phase)
    else $error("node: input read outside a write phase");

  assert property (@(posedge clk) disable iff (!enabled || reset !== 1'b0)
                   !head_load || !write_phase)
    else $error("node: head loaded in a write phase");

endmodule
