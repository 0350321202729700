// Leaf of one egress group. It reads its leaf queue a word at a time into a
// head register and passes the two flits on to an egress buffer, writing the
// group number into the header and correcting the CRC field for that change,
// while a CRC engine checks each cell as it arrived. Flits leave the buffer
// through an output register while the crossbar grants flit credits.
module mrt_leaf
  import mrt_pkg::*;
  import mrt_crc_pkg::*;
#(
  // Any depth from 2 to 6 keeps one flit per cycle. 6 brings the partition nearest its
  // planned cell count.
  parameter int EGRESS_DEPTH = 6
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [GROUP_WIDTH-1:0] group,
  input  logic                   write_phase,
  input  logic                   queue_empty,
  output logic                   queue_read,
  input  logic [WORD_WIDTH-1:0]  queue_data,
  output logic                   eg_valid,
  output logic [FLIT_WIDTH-1:0]  eg_data,
  input  logic                   eg_credit,
  output logic                   stat_sent,
  output logic                   stat_crc_error,
  output logic                   stat_credit_error
);

  localparam logic [GROUP_WIDTH-1:0][31:0] GROUP_WEIGHTS = crc_group_weights();
  localparam logic [CREDIT_COUNT_WIDTH-1:0] CREDIT_LIMIT = CREDIT_COUNT_WIDTH'(EGRESS_CREDIT_MAX);

  logic                          word_pending;
  logic                          head_valid;
  logic [3:0]                    head_position;
  logic                          head_load;
  logic                          head_on_later_flit;
  logic                          head_advance;
  logic                          flit_clk;
  logic                          later_flit_clk;
  logic [FLIT_WIDTH-1:0]         flit;
  logic [FLIT_WIDTH-1:0]         later_flit;
  logic [GROUP_WIDTH-1:0]        group_change;
  logic [31:0]                   crc_correction;
  logic [FLIT_WIDTH-1:0]         stamped_flit;
  logic [FLIT_WIDTH-1:0]         check_flit;
  logic [31:0]                   check_base;
  logic                          check_clk;
  logic [31:0]                   check_state;
  logic                          check_done;
  logic                          buffer_empty;
  logic                          buffer_full;
  logic [FLIT_WIDTH-1:0]         buffer_data;
  logic [CREDIT_COUNT_WIDTH-1:0] credit_count;
  logic                          send;
  logic                          output_clk;
  logic                          output_valid;
  logic [1:0]                    sent_flit_number;

  // Queue read
  // A word read from the queue stays on queue_data until the next read, so it
  // waits there until the head takes it, and the next read is issued no earlier
  // than the cycle in which the head takes the word before it. head_position is
  // one-hot and names the flit of the cell that leaves the head next.
  assign head_on_later_flit = head_position[1] || head_position[3];
  assign head_advance = head_valid && !buffer_full;
  assign head_load = word_pending && (!head_valid || (head_on_later_flit && !buffer_full));
  assign queue_read = !write_phase && !queue_empty && (!word_pending || head_load);

  always_ff @(posedge clk) begin
    if (reset) begin
      word_pending <= 1'b0;
      head_valid <= 1'b0;
      head_position <= 4'b0001;
    end else begin
      word_pending <= queue_read || (word_pending && !head_load);
      if (head_load) begin
        head_valid <= 1'b1;
      end else if (head_advance && head_on_later_flit) begin
        head_valid <= 1'b0;
      end
      if (head_advance) begin
        head_position <= {head_position[2:0], head_position[3]};
      end
    end
  end

  // Head register
  // The later flit of a word moves up when the first one leaves, so the flit
  // being passed on always comes straight from flip-flops.
  mrt_clock_gate u_flit_gate (
    .clk       (clk),
    .enable    (head_load || head_advance),
    .scan_en   (scan_en),
    .gated_clk (flit_clk)
  );

  mrt_clock_gate u_later_flit_gate (
    .clk       (clk),
    .enable    (head_load),
    .scan_en   (scan_en),
    .gated_clk (later_flit_clk)
  );

  always_ff @(posedge flit_clk) begin
    if (head_load) begin
      flit <= queue_data[WORD_WIDTH-1:FLIT_WIDTH];
    end else begin
      flit <= later_flit;
    end
  end

  always_ff @(posedge later_flit_clk) begin
    later_flit <= queue_data[FLIT_WIDTH-1:0];
  end

  // Group stamp and CRC update
  always_ff @(posedge clk) begin
    if (head_advance && head_position[0]) begin
      group_change <= flit[GROUP_LSB +: GROUP_WIDTH] ^ group;
    end
  end

  always_comb begin
    crc_correction = 32'h0;
    for (int j = 0; j < GROUP_WIDTH; j++) begin
      if (group_change[j]) begin
        crc_correction = crc_correction ^ GROUP_WEIGHTS[j];
      end
    end
  end

  always_comb begin
    stamped_flit = flit;
    if (head_position[0]) begin
      stamped_flit[GROUP_LSB +: GROUP_WIDTH] = group;
    end
    if (head_position[3]) begin
      stamped_flit[31:0] = flit[31:0] ^ crc_correction;
    end
  end

  // Arriving CRC check
  // Flit 3 enters with its CRC field byte-reversed, so a cell whose field
  // matches leaves the engine at the CRC-32 residue, and the check compares
  // against that constant in the next cycle.
  assign check_flit = head_position[3] ? {flit[127:32], flit[7:0], flit[15:8], flit[23:16], flit[31:24]} : flit;
  assign check_base = head_position[0] ? CRC_INITIAL : check_state;

  mrt_clock_gate u_check_gate (
    .clk       (clk),
    .enable    (head_advance),
    .scan_en   (scan_en),
    .gated_clk (check_clk)
  );

  always_ff @(posedge check_clk) begin
    check_state <= crc_advance_flit(check_base, check_flit);
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      check_done <= 1'b0;
      stat_crc_error <= 1'b0;
    end else begin
      check_done <= head_advance && head_position[3];
      stat_crc_error <= check_done && (check_state != CRC_RESIDUE);
    end
  end

  // Egress buffer
  mrt_egress_buffer #(
    .DEPTH (EGRESS_DEPTH),
    .WIDTH (FLIT_WIDTH)
  ) u_egress_buffer (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .push      (head_advance),
    .push_data (stamped_flit),
    .pop       (send),
    .pop_data  (buffer_data),
    .empty     (buffer_empty),
    .full      (buffer_full)
  );

  // Egress credits
  assign send = (credit_count != '0) && !buffer_empty;

  always_ff @(posedge clk) begin
    if (reset) begin
      credit_count <= '0;
      stat_credit_error <= 1'b0;
    end else begin
      if (eg_credit && !send && (credit_count != CREDIT_LIMIT)) begin
        credit_count <= credit_count + 1'b1;
      end else if (send && !eg_credit) begin
        credit_count <= credit_count - 1'b1;
      end
      stat_credit_error <= eg_credit && !send && (credit_count == CREDIT_LIMIT);
    end
  end

  // Output register
  mrt_clock_gate u_output_gate (
    .clk       (clk),
    .enable    (send),
    .scan_en   (scan_en),
    .gated_clk (output_clk)
  );

  always_ff @(posedge output_clk) begin
    eg_data <= buffer_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      output_valid <= 1'b0;
      sent_flit_number <= 2'd0;
      stat_sent <= 1'b0;
    end else begin
      output_valid <= send;
      if (send) begin
        sent_flit_number <= sent_flit_number + 2'd1;
      end
      stat_sent <= send && (sent_flit_number == 2'd3);
    end
  end

  assign eg_valid = output_valid && !test_mode;

endmodule
