// Ingress link: input register, cell framing, overrun check and word assembly.
// Flits are counted four to a cell from the end of reset. A cell whose first flit finds no credit
// outstanding is dropped whole. Accepted flit pairs are written into the ingress queue in its write
// phase, straight from the input register when the pair completes in that phase, else one cycle
// later from the second-flit register.
module mrt_ingress
  import mrt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  test_mode,

  // Ingress link
  input  logic                  in_valid,
  input  logic [FLIT_WIDTH-1:0] in_data,
  output logic                  in_credit,

  // Ingress queue
  input  logic                  queue_write_phase,
  input  logic                  queue_credit,
  output logic                  queue_write_enable,
  output logic [WORD_WIDTH-1:0] queue_write_data,

  // Events
  output logic                  cell_accepted,
  output logic                  overrun
);

  logic                          flit_valid;
  logic [FLIT_WIDTH-1:0]         flit_data;
  logic                          flit_data_clk;
  logic [1:0]                    flit_index;
  logic                          first_flit;
  logic                          second_flit;
  logic [CREDIT_COUNT_WIDTH-1:0] outstanding;
  logic                          credit_outstanding;
  logic                          cell_credited;
  logic                          flit_accept;
  logic                          word_complete;
  logic                          word_pending;
  logic                          upper_load;
  logic                          upper_clk;
  logic [FLIT_WIDTH-1:0]         upper_flit;
  logic                          lower_load;
  logic                          lower_clk;
  logic [FLIT_WIDTH-1:0]         lower_flit;

  // Input register
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
    end else begin
      flit_valid <= in_valid;
    end
  end

  mrt_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (in_valid),
    .scan_en   (scan_en),
    .gated_clk (flit_data_clk)
  );

  always_ff @(posedge flit_data_clk) begin
    flit_data <= in_data;
  end

  // Cell framing
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_index <= '0;
    end else if (flit_valid) begin
      flit_index <= flit_index + 2'd1;
    end
  end

  assign first_flit = flit_index == 2'd0;
  assign second_flit = flit_index[0];

  // Credits sent less cells started
  assign in_credit = queue_credit & !test_mode;
  assign credit_outstanding = outstanding != '0;
  assign cell_accepted = flit_valid & first_flit & credit_outstanding;
  assign overrun = flit_valid & first_flit & !credit_outstanding;

  always_ff @(posedge clk) begin
    if (reset) begin
      outstanding <= '0;
    end else begin
      outstanding <= outstanding + CREDIT_COUNT_WIDTH'(in_credit) - CREDIT_COUNT_WIDTH'(cell_accepted);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      cell_credited <= 1'b0;
    end else if (flit_valid && first_flit) begin
      cell_credited <= credit_outstanding;
    end
  end

  assign flit_accept = flit_valid & (first_flit ? credit_outstanding : cell_credited);

  // Word assembly
  assign word_complete = flit_accept & second_flit;
  assign upper_load = flit_accept & !second_flit;
  assign lower_load = word_complete & !queue_write_phase;

  mrt_clock_gate u_upper_gate (
    .clk       (clk),
    .enable    (upper_load),
    .scan_en   (scan_en),
    .gated_clk (upper_clk)
  );

  always_ff @(posedge upper_clk) begin
    upper_flit <= flit_data;
  end

  mrt_clock_gate u_lower_gate (
    .clk       (clk),
    .enable    (lower_load),
    .scan_en   (scan_en),
    .gated_clk (lower_clk)
  );

  always_ff @(posedge lower_clk) begin
    lower_flit <= flit_data;
  end

  // The queue's phases alternate, so a pending word is always written in the next cycle
  always_ff @(posedge clk) begin
    if (reset) begin
      word_pending <= 1'b0;
    end else begin
      word_pending <= lower_load;
    end
  end

  // Queue write
  assign queue_write_enable = queue_write_phase & (word_pending | word_complete);
  assign queue_write_data = {upper_flit, word_pending ? lower_flit : flit_data};

endmodule
