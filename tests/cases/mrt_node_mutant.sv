// Mutant 8 of the partition's draw: the value that head_valid takes without a head load is inverted
module mrt_node_mutant
  import mrt_pkg::*;
#(
  parameter int SLICE_WIDTH = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic [3:0]            slice_offset,
  input  logic                  write_phase,
  input  logic                  input_empty,
  output logic                  input_read,
  input  logic [WORD_WIDTH-1:0] input_data,
  input  logic [1:0]            branch_credit,
  output logic [1:0]            branch_write,
  output logic [WORD_WIDTH-1:0] branch_data,
  output logic                  drop
);

  localparam int HALF_WIDTH = SLICE_WIDTH / 2;

  logic [BITMAP_WIDTH-1:0]            bitmap;
  logic [SLICE_WIDTH-1:0]             slice;
  logic [1:0]                         slice_needs;
  logic                               head_load;
  logic                               head_clk;
  logic                               load_second_word;
  logic                               head_valid;
  logic                               head_second_word;
  logic [1:0]                         needs;
  logic [1:0]                         credit_available;
  logic                               admit_ready;
  logic                               head_leaving;
  logic                               head_first_word;
  logic [1:0]                         credit_taken;
  logic [1:0][CREDIT_COUNT_WIDTH-1:0] credit_count;
  logic [1:0][CREDIT_COUNT_WIDTH-1:0] count_kept;
  logic [1:0][CREDIT_COUNT_WIDTH-1:0] count_taken;

  // Bitmap slice of the arriving word
  assign bitmap = input_data[WORD_BITMAP_LSB +: BITMAP_WIDTH];
  assign slice = SLICE_WIDTH'(bitmap >> slice_offset);
  assign slice_needs[0] = |slice[HALF_WIDTH-1:0];
  assign slice_needs[1] = |slice[SLICE_WIDTH-1:HALF_WIDTH];

  // Head word, loaded in the cycle after each input read
  always_ff @(posedge clk) begin
    if (reset) begin
      head_load <= 1'b0;
    end else begin
      head_load <= input_read;
    end
  end

  mrt_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    branch_data <= input_data;
  end

  // Head state, with the branch needs taken from the first word
  always_ff @(posedge clk) begin
    if (reset) begin
      load_second_word <= 1'b0;
      head_second_word <= 1'b0;
      needs <= '0;
    end else if (head_load) begin
      load_second_word <= ~load_second_word;
      head_second_word <= load_second_word;
      if (!load_second_word) begin
        needs <= slice_needs;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load | ~(head_leaving ? 1'b0 : head_valid);
    end
  end

  // Admission
  assign admit_ready = (~needs[0] | credit_available[0]) & (~needs[1] | credit_available[1]);
  assign head_first_word = write_phase & head_valid & ~head_second_word;
  assign head_leaving = write_phase & head_valid & (head_second_word | admit_ready);
  assign input_read = write_phase & ~input_empty & (~head_valid | head_second_word | admit_ready);
  assign credit_taken = {2{head_first_word & admit_ready}} & needs;
  assign branch_write = {2{head_leaving}} & needs;

  always_ff @(posedge clk) begin
    if (reset) begin
      drop <= 1'b0;
    end else begin
      drop <= head_first_word & (needs == 2'b00);
    end
  end

  // Branch credit counters
  // Both outcomes are formed from flip-flops ahead of the admission decision, which only selects one.
  for (genvar branch = 0; branch < 2; branch++) begin : g_credit
    assign count_kept[branch] = branch_credit[branch] ? credit_count[branch] + 1'b1 : credit_count[branch];
    assign count_taken[branch] = branch_credit[branch] ? credit_count[branch] : credit_count[branch] - 1'b1;

    always_ff @(posedge clk) begin
      if (reset) begin
        credit_count[branch] <= '0;
      end else if (credit_taken[branch]) begin
        credit_count[branch] <= count_taken[branch];
      end else begin
        credit_count[branch] <= count_kept[branch];
      end
    end

    // A flag a cycle behind its counter is exact in write-phase cycles, since a credit is
    // taken only in a write-phase cycle and the next one is two cycles later.
    always_ff @(posedge clk) begin
      if (reset) begin
        credit_available[branch] <= 1'b0;
      end else begin
        credit_available[branch] <= (credit_count[branch] != '0);
      end
    end
  end

endmodule
