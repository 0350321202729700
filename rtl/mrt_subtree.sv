// Partition of the tree, the four-output subtree behind one second-level branch.
// Flits from the link are paired into words and written into the entry queue. The level-3 node splits
// the partition's four bitmap bits between two level-3 queues, each level-4 node splits its two bits
// between two leaf queues, and each leaf stamps its group and sends the cell on its egress link.
module mrt_subtree
  import mrt_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [1:0]              part_index,
  input  logic                    up_valid,
  input  logic [FLIT_WIDTH-1:0]   up_data,
  output logic                    up_credit,
  output logic [3:0]              eg_valid,
  output logic [4*FLIT_WIDTH-1:0] eg_data,
  input  logic [3:0]              eg_credit,
  output logic [3:0]              stat_sent,
  output logic [3:0]              stat_crc_error,
  output logic [3:0]              stat_credit_error,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [3:0]              scan_in,
  output logic [3:0]              scan_out
);

  logic                  reset;
  logic                  write_phase;
  logic [3:0]            grant_count;
  logic                  grant_enable;
  logic                  flit_valid;
  logic [FLIT_WIDTH-1:0] flit_data;
  logic [3:0]            egress_credit;
  logic                  flit_is_second;
  logic                  first_flit_clk;
  logic [FLIT_WIDTH-1:0] first_flit;
  logic                  second_flit_clk;
  logic [FLIT_WIDTH-1:0] second_flit;
  logic                  second_flit_hold;
  logic                  second_flit_held;
  logic                  level3_phase;
  logic                  entry_write;
  logic [WORD_WIDTH-1:0] entry_write_data;
  logic                  entry_read;
  logic [WORD_WIDTH-1:0] entry_read_data;
  logic                  entry_empty;
  logic [1:0]            level3_write;
  logic [WORD_WIDTH-1:0] level3_write_data;
  logic [1:0]            level3_read;
  logic [WORD_WIDTH-1:0] level3_read_data0;
  logic [WORD_WIDTH-1:0] level3_read_data1;
  logic [1:0]            level3_empty;
  logic [1:0]            level3_credit;
  logic [3:0]            leaf_write;
  logic [WORD_WIDTH-1:0] leaf_write_data0;
  logic [WORD_WIDTH-1:0] leaf_write_data1;
  logic [3:0]            leaf_read;
  logic [WORD_WIDTH-1:0] leaf_read_data0;
  logic [WORD_WIDTH-1:0] leaf_read_data1;
  logic [WORD_WIDTH-1:0] leaf_read_data2;
  logic [WORD_WIDTH-1:0] leaf_read_data3;
  logic [3:0]            leaf_empty;
  logic [3:0]            leaf_credit;

  // The top drives rst_n from a flip-flop, so it is used here without a synchronizer
  assign reset = ~rst_n;

  // Phase and credit grant delay
  // The phase starts at 1 so that, with the top's link timing, the second flit of each word arrives in
  // a write-phase cycle and goes straight into the entry queue.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= ~write_phase;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      grant_count <= '0;
      grant_enable <= 1'b0;
    end else if (!grant_enable) begin
      grant_count <= grant_count + 1'b1;
      grant_enable <= (grant_count == 4'(GRANT_DELAY - 1));
    end
  end

  // Input registers
  always_ff @(posedge clk) begin
    if (reset) begin
      flit_valid <= 1'b0;
      egress_credit <= '0;
    end else begin
      flit_valid <= up_valid;
      egress_credit <= eg_credit;
    end
  end

  always_ff @(posedge clk) begin
    flit_data <= up_data;
  end

  // Word assembly
  // A word is written from the input register when its second flit arrives in a write-phase cycle,
  // otherwise from second_flit in the next cycle, which is always a write-phase cycle.
  assign second_flit_hold = flit_valid & flit_is_second & ~write_phase;

  always_ff @(posedge clk) begin
    if (reset) begin
      flit_is_second <= 1'b0;
      second_flit_held <= 1'b0;
    end else begin
      if (flit_valid) begin
        flit_is_second <= ~flit_is_second;
      end
      second_flit_held <= second_flit_hold;
    end
  end

  mrt_clock_gate u_first_flit_gate (
    .clk       (clk),
    .enable    (flit_valid & ~flit_is_second),
    .scan_en   (scan_en),
    .gated_clk (first_flit_clk)
  );

  always_ff @(posedge first_flit_clk) begin
    first_flit <= flit_data;
  end

  mrt_clock_gate u_second_flit_gate (
    .clk       (clk),
    .enable    (second_flit_hold),
    .scan_en   (scan_en),
    .gated_clk (second_flit_clk)
  );

  always_ff @(posedge second_flit_clk) begin
    second_flit <= flit_data;
  end

  assign entry_write = write_phase & ((flit_valid & flit_is_second) | second_flit_held);
  assign entry_write_data = {first_flit, second_flit_held ? second_flit : flit_data};

  // Entry queue and level-3 node
  // Level 3 runs in the opposite phase to the entry and leaf queues
  assign level3_phase = ~write_phase;

  mrt_queue u_entry_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (entry_write),
    .write_data   (entry_write_data),
    .read_enable  (entry_read),
    .read_data    (entry_read_data),
    .empty        (entry_empty),
    .credit       (up_credit)
  );

  mrt_node #(
    .SLICE_WIDTH (4)
  ) u_level3_node (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_offset  ({part_index, 2'b00}),
    .write_phase   (level3_phase),
    .input_empty   (entry_empty),
    .input_read    (entry_read),
    .input_data    (entry_read_data),
    .branch_credit (level3_credit),
    .branch_write  (level3_write),
    .branch_data   (level3_write_data),
    .drop          ()
  );

  // Level-3 queues
  mrt_queue u_level3_queue0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (level3_phase),
    .grant_enable (grant_enable),
    .write_enable (level3_write[0]),
    .write_data   (level3_write_data),
    .read_enable  (level3_read[0]),
    .read_data    (level3_read_data0),
    .empty        (level3_empty[0]),
    .credit       (level3_credit[0])
  );

  mrt_queue u_level3_queue1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (level3_phase),
    .grant_enable (grant_enable),
    .write_enable (level3_write[1]),
    .write_data   (level3_write_data),
    .read_enable  (level3_read[1]),
    .read_data    (level3_read_data1),
    .empty        (level3_empty[1]),
    .credit       (level3_credit[1])
  );

  // Level-4 nodes
  mrt_node #(
    .SLICE_WIDTH (2)
  ) u_level4_node0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_offset  ({part_index, 2'b00}),
    .write_phase   (write_phase),
    .input_empty   (level3_empty[0]),
    .input_read    (level3_read[0]),
    .input_data    (level3_read_data0),
    .branch_credit (leaf_credit[1:0]),
    .branch_write  (leaf_write[1:0]),
    .branch_data   (leaf_write_data0),
    .drop          ()
  );

  mrt_node #(
    .SLICE_WIDTH (2)
  ) u_level4_node1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_offset  ({part_index, 2'b10}),
    .write_phase   (write_phase),
    .input_empty   (level3_empty[1]),
    .input_read    (level3_read[1]),
    .input_data    (level3_read_data1),
    .branch_credit (leaf_credit[3:2]),
    .branch_write  (leaf_write[3:2]),
    .branch_data   (leaf_write_data1),
    .drop          ()
  );

  // Leaf queues
  mrt_queue u_leaf_queue0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (leaf_write[0]),
    .write_data   (leaf_write_data0),
    .read_enable  (leaf_read[0]),
    .read_data    (leaf_read_data0),
    .empty        (leaf_empty[0]),
    .credit       (leaf_credit[0])
  );

  mrt_queue u_leaf_queue1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (leaf_write[1]),
    .write_data   (leaf_write_data0),
    .read_enable  (leaf_read[1]),
    .read_data    (leaf_read_data1),
    .empty        (leaf_empty[1]),
    .credit       (leaf_credit[1])
  );

  mrt_queue u_leaf_queue2 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (leaf_write[2]),
    .write_data   (leaf_write_data1),
    .read_enable  (leaf_read[2]),
    .read_data    (leaf_read_data2),
    .empty        (leaf_empty[2]),
    .credit       (leaf_credit[2])
  );

  mrt_queue u_leaf_queue3 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (leaf_write[3]),
    .write_data   (leaf_write_data1),
    .read_enable  (leaf_read[3]),
    .read_data    (leaf_read_data3),
    .empty        (leaf_empty[3]),
    .credit       (leaf_credit[3])
  );

  // Leaves
  mrt_leaf u_leaf0 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .group             ({part_index, 2'd0}),
    .write_phase       (write_phase),
    .queue_empty       (leaf_empty[0]),
    .queue_read        (leaf_read[0]),
    .queue_data        (leaf_read_data0),
    .eg_valid          (eg_valid[0]),
    .eg_data           (eg_data[127:0]),
    .eg_credit         (egress_credit[0]),
    .stat_sent         (stat_sent[0]),
    .stat_crc_error    (stat_crc_error[0]),
    .stat_credit_error (stat_credit_error[0])
  );

  mrt_leaf u_leaf1 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .group             ({part_index, 2'd1}),
    .write_phase       (write_phase),
    .queue_empty       (leaf_empty[1]),
    .queue_read        (leaf_read[1]),
    .queue_data        (leaf_read_data1),
    .eg_valid          (eg_valid[1]),
    .eg_data           (eg_data[255:128]),
    .eg_credit         (egress_credit[1]),
    .stat_sent         (stat_sent[1]),
    .stat_crc_error    (stat_crc_error[1]),
    .stat_credit_error (stat_credit_error[1])
  );

  mrt_leaf u_leaf2 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .group             ({part_index, 2'd2}),
    .write_phase       (write_phase),
    .queue_empty       (leaf_empty[2]),
    .queue_read        (leaf_read[2]),
    .queue_data        (leaf_read_data2),
    .eg_valid          (eg_valid[2]),
    .eg_data           (eg_data[383:256]),
    .eg_credit         (egress_credit[2]),
    .stat_sent         (stat_sent[2]),
    .stat_crc_error    (stat_crc_error[2]),
    .stat_credit_error (stat_credit_error[2])
  );

  mrt_leaf u_leaf3 (
    .clk               (clk),
    .reset             (reset),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .group             ({part_index, 2'd3}),
    .write_phase       (write_phase),
    .queue_empty       (leaf_empty[3]),
    .queue_read        (leaf_read[3]),
    .queue_data        (leaf_read_data3),
    .eg_valid          (eg_valid[3]),
    .eg_data           (eg_data[511:384]),
    .eg_credit         (egress_credit[3]),
    .stat_sent         (stat_sent[3]),
    .stat_crc_error    (stat_crc_error[3]),
    .stat_credit_error (stat_credit_error[3])
  );

  // Chains are stitched after placement
  assign scan_out = '0;

endmodule
