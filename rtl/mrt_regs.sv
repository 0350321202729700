// Register file: identification, control, sticky error flags and event counters.
// Events from the ingress, the root node and the partitions are registered on arrival and then
// counted or folded into the sticky flags. A flag that is set in the cycle of a write of one to it
// stays set.
module mrt_regs
  import mrt_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,

  // Access from the register port
  input  logic        access,
  input  logic        access_write,
  input  logic [7:0]  access_address,
  input  logic [31:0] access_data,
  output logic [31:0] register_data,

  // Control
  output logic        ingress_enable,

  // Events
  input  logic        cell_accepted,
  input  logic        cell_dropped,
  input  logic        ingress_overrun,
  input  logic [15:0] cell_sent,
  input  logic [15:0] crc_error,
  input  logic [15:0] credit_overflow
);

  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_CTRL = 8'h01;
  localparam logic [7:0] ADDRESS_ERROR = 8'h02;
  localparam logic [7:0] ADDRESS_CELLS_ACCEPTED = 8'h03;
  localparam logic [7:0] ADDRESS_CELLS_DROPPED = 8'h04;
  localparam logic [3:0] PAGE_CELLS_SENT = 4'h1;
  localparam logic [3:0] PAGE_CRC_ERRORS = 4'h2;

  logic        accepted_event;
  logic        dropped_event;
  logic        overrun_event;
  logic [15:0] sent_event;
  logic [15:0] crc_event;
  logic [15:0] overflow_event;

  logic        register_write;
  logic        error_clear;
  logic        overrun_flag;
  logic [15:0] overflow_flag;
  logic [31:0] error_word;

  logic [31:0] cells_accepted;
  logic [31:0] cells_dropped;
  logic [31:0] cells_sent [16];
  logic [31:0] crc_errors [16];

  // Event registers
  always_ff @(posedge clk) begin
    if (reset) begin
      accepted_event <= 1'b0;
      dropped_event <= 1'b0;
      overrun_event <= 1'b0;
      sent_event <= '0;
      crc_event <= '0;
      overflow_event <= '0;
    end else begin
      accepted_event <= cell_accepted;
      dropped_event <= cell_dropped;
      overrun_event <= ingress_overrun;
      sent_event <= cell_sent;
      crc_event <= crc_error;
      overflow_event <= credit_overflow;
    end
  end

  // Control register
  assign register_write = access & access_write;

  always_ff @(posedge clk) begin
    if (reset) begin
      ingress_enable <= 1'b1;
    end else if (register_write && access_address == ADDRESS_CTRL) begin
      ingress_enable <= access_data[0];
    end
  end

  // Sticky error flags
  assign error_clear = register_write & (access_address == ADDRESS_ERROR);

  always_ff @(posedge clk) begin
    if (reset) begin
      overrun_flag <= 1'b0;
      overflow_flag <= '0;
    end else begin
      overrun_flag <= overrun_event | (overrun_flag & !(error_clear & access_data[0]));
      overflow_flag <= overflow_event | (overflow_flag & ~({16{error_clear}} & access_data[31:16]));
    end
  end

  assign error_word = {overflow_flag, 15'd0, overrun_flag};

  // Counters
  mrt_counter u_cells_accepted (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (accepted_event),
    .count     (cells_accepted)
  );

  mrt_counter u_cells_dropped (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .increment (dropped_event),
    .count     (cells_dropped)
  );

  for (genvar g = 0; g < 16; g++) begin : g_group
    mrt_counter u_cells_sent (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (sent_event[g]),
      .count     (cells_sent[g])
    );

    mrt_counter u_crc_errors (
      .clk       (clk),
      .reset     (reset),
      .scan_en   (scan_en),
      .increment (crc_event[g]),
      .count     (crc_errors[g])
    );
  end

  // Read data
  always_comb begin
    case (access_address[7:4])
      4'h0: begin
        case (access_address)
          ADDRESS_ID: register_data = ID_VALUE;
          ADDRESS_CTRL: register_data = {31'd0, ingress_enable};
          ADDRESS_ERROR: register_data = error_word;
          ADDRESS_CELLS_ACCEPTED: register_data = cells_accepted;
          ADDRESS_CELLS_DROPPED: register_data = cells_dropped;
          default: register_data = '0;
        endcase
      end
      PAGE_CELLS_SENT: register_data = cells_sent[access_address[3:0]];
      PAGE_CRC_ERRORS: register_data = crc_errors[access_address[3:0]];
      default: register_data = '0;
    endcase
  end

endmodule
