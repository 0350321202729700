// Mutant 2 of the top's draw: the whole next value of read_second_word inverted, reset included
module mrt_queue_mutant
  import mrt_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic                  write_phase,
  input  logic                  grant_enable,
  input  logic                  write_enable,
  input  logic [WORD_WIDTH-1:0] write_data,
  input  logic                  read_enable,
  output logic [WORD_WIDTH-1:0] read_data,
  output logic                  empty,
  output logic                  credit
);

  logic [QUEUE_ADDRESS_WIDTH-1:0] write_pointer;
  logic [QUEUE_ADDRESS_WIDTH-1:0] read_pointer;
  logic [QUEUE_ADDRESS_WIDTH-1:0] read_pointer_next;
  logic [QUEUE_ADDRESS_WIDTH-1:0] address;
  logic                           last_word;
  logic                           read_second_word;
  logic [CREDIT_COUNT_WIDTH-1:0]  credits_owed;
  logic [CREDIT_COUNT_WIDTH-1:0]  owed_kept;
  logic [CREDIT_COUNT_WIDTH-1:0]  owed_read;
  logic                           credit_send;
  logic                           cell_read;

  // Pointers and empty flag
  assign read_pointer_next = read_pointer + 1'b1;
  assign last_word = (read_pointer_next == write_pointer);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
    end else if (write_enable) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      read_pointer <= '0;
    end else if (read_enable) begin
      read_pointer <= read_pointer_next;
    end
  end

  // Equal pointers can also mean full, because 32 cells fill all 64 words, so a flag keeps empty
  always_ff @(posedge clk) begin
    if (reset) begin
      empty <= 1'b1;
    end else if (write_enable) begin
      empty <= 1'b0;
    end else if (read_enable) begin
      empty <= last_word;
    end
  end

  // Memory
  assign address = write_phase ? write_pointer : read_pointer;

  mrt_queue_ram u_ram (
    .clk          (clk),
    .chip_enable  (write_enable | read_enable),
    .write_enable (write_enable),
    .address      (address),
    .write_data   (write_data),
    .read_data    (read_data),
    .test_mode    (test_mode)
  );

  // Cell credits owed to the writer
  always_ff @(posedge clk) begin
    read_second_word <= ~(reset ? 1'b0 : read_enable ? ~read_second_word : read_second_word);
  end

  assign cell_read = read_enable & read_second_word;
  assign credit_send = grant_enable & (credits_owed != '0);

  // Both outcomes are formed ahead of the read decision, which only selects one
  assign owed_kept = credit_send ? credits_owed - 1'b1 : credits_owed;
  assign owed_read = credit_send ? credits_owed : credits_owed + 1'b1;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits_owed <= CREDIT_COUNT_WIDTH'(CREDIT_CAPACITY);
    end else if (cell_read) begin
      credits_owed <= owed_read;
    end else begin
      credits_owed <= owed_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      credit <= 1'b0;
    end else begin
      credit <= credit_send;
    end
  end

endmodule
