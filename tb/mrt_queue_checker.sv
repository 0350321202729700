// Phase and overflow rules of a branch queue, bound to every mrt_queue by the testbench
module mrt_queue_checker
  import mrt_pkg::*;
(
  input logic                           clk,
  input logic                           reset,
  input logic                           enabled,
  input logic                           write_phase,
  input logic                           write_enable,
  input logic                           read_enable,
  input logic                           empty,
  input logic [QUEUE_ADDRESS_WIDTH-1:0] write_pointer,
  input logic [QUEUE_ADDRESS_WIDTH-1:0] read_pointer
);

  // Phases
  assert property (@(posedge clk) disable iff (!enabled || reset !== 1'b0)
                   !write_enable || write_phase)
    else $error("queue: write outside a write phase");

  assert property (@(posedge clk) disable iff (!enabled || reset !== 1'b0)
                   !read_enable || (!write_phase && !empty))
    else $error("queue: read in a write phase or from an empty queue");

  // Overflow
  assert property (@(posedge clk) disable iff (!enabled || reset !== 1'b0)
                   !write_enable || empty || write_pointer != read_pointer)
    else $error("queue: write into a full queue");

endmodule
