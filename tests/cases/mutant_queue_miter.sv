// The entry queue and its mutant 2 side by side, on the partition's write phase
module mutant_queue_miter
  import mrt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_request,
  input  logic                  test_mode,
  input  logic                  grant_enable,
  input  logic                  write_request,
  input  logic [WORD_WIDTH-1:0] write_data,
  input  logic                  read_request
);

  logic                  started = 1'b0;
  logic                  reset;
  logic                  write_phase;
  logic                  write_enable;
  logic                  read_enable;
  logic [WORD_WIDTH-1:0] read_data;
  logic [WORD_WIDTH-1:0] mutant_read_data;
  logic                  empty;
  logic                  mutant_empty;
  logic                  credit;
  logic                  mutant_credit;

  // Reset in the first cycle, and whenever the solver asks
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  assign reset = reset_request | ~started;

  // The partition's phase flip-flop
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= ~write_phase;
    end
  end

  // Writes from the partition's input registers and reads by the level-3 node keep to their
  // phases, or, as the bad input, reads come in any cycle
  assign write_enable = write_request & write_phase;
`ifdef READ_IN_ANY_PHASE
  assign read_enable = read_request;
`else
  assign read_enable = read_request & ~write_phase;
`endif

  mrt_queue u_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (write_enable),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_data    (read_data),
    .empty        (empty),
    .credit       (credit)
  );

  mrt_queue_mutant u_mutant (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (1'b0),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (write_enable),
    .write_data   (write_data),
    .read_enable  (read_enable),
    .read_data    (mutant_read_data),
    .empty        (mutant_empty),
    .credit       (mutant_credit)
  );

  // read_data is left out, since the macro is a black box here and read_second_word
  // reaches neither it nor its pins (the select in the script)
  always_comb begin
    assert (mutant_credit == credit);
    assert (mutant_empty == empty);
  end

endmodule
