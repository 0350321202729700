// Multicast replication tree, top level.
// Cells enter through the ingress queue, the root node splits them toward the two root queues, and
// each second-level node sends its two branches to a pair of partitions, which hold the lower levels
// and the egress links. The top also holds the core reset and the register port.
module mrt
  import mrt_pkg::*;
(
  input  logic          clk,
  input  logic          reg_clk,
  input  logic          rst_n,
  input  logic          reg_rst_n,

  // Ingress link
  input  logic          in_valid,
  input  logic [127:0]  in_data,
  output logic          in_credit,

  // Egress links
  output logic [15:0]   eg_valid,
  output logic [2047:0] eg_data,
  input  logic [15:0]   eg_credit,

  // Register port
  input  logic          csr_req,
  input  logic          csr_write,
  input  logic [7:0]    csr_addr,
  input  logic [31:0]   csr_wdata,
  output logic          csr_ack,
  output logic [31:0]   csr_rdata,

  // Test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [19:0]   scan_in,
  output logic [19:0]   scan_out
);

  logic                  reset;
  logic [3:0]            partition_rst_n;
  logic                  write_phase;
  logic                  read_phase;
  logic                  grant_enable;

  logic                  ingress_enable;
  logic                  ingress_grant;
  logic                  ingress_write;
  logic [WORD_WIDTH-1:0] ingress_word;
  logic                  ingress_credit;
  logic                  ingress_empty;
  logic                  cell_accepted;
  logic                  ingress_overrun;

  logic                  root_read;
  logic [WORD_WIDTH-1:0] root_input;
  logic [1:0]            root_credit;
  logic [1:0]            root_write;
  logic [WORD_WIDTH-1:0] root_word;
  logic                  cell_dropped;

  logic [1:0]            level2_empty;
  logic [1:0]            level2_read;
  logic [WORD_WIDTH-1:0] level2_input [2];
  logic [WORD_WIDTH-1:0] level2_word [2];
  logic [3:0]            link_write;
  logic [3:0]            link_credit;

  logic [3:0]            up_valid;
  logic [FLIT_WIDTH-1:0] up_data [4];
  logic [3:0]            up_credit;
  logic [15:0]           stat_sent;
  logic [15:0]           stat_crc_error;
  logic [15:0]           stat_credit_error;

  logic                  request;
  logic                  access_write;
  logic [7:0]            access_address;
  logic [31:0]           access_data;
  logic                  acknowledge;
  logic [31:0]           read_data;
  logic                  access;
  logic [31:0]           register_data;

  // Core reset and level timing
  mrt_core_reset u_core_reset (
    .clk             (clk),
    .rst_n           (rst_n),
    .reset           (reset),
    .partition_rst_n (partition_rst_n),
    .write_phase     (write_phase),
    .grant_enable    (grant_enable)
  );

  // The ingress queue runs in the opposite phase to the root queues
  assign read_phase = !write_phase;

  // Ingress
  mrt_ingress u_ingress (
    .clk                (clk),
    .reset              (reset),
    .scan_en            (scan_en),
    .test_mode          (test_mode),
    .in_valid           (in_valid),
    .in_data            (in_data),
    .in_credit          (in_credit),
    .queue_write_phase  (read_phase),
    .queue_credit       (ingress_credit),
    .queue_write_enable (ingress_write),
    .queue_write_data   (ingress_word),
    .cell_accepted      (cell_accepted),
    .overrun            (ingress_overrun)
  );

  assign ingress_grant = grant_enable & ingress_enable & !test_mode;

  mrt_queue u_ingress_queue (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (read_phase),
    .grant_enable (ingress_grant),
    .write_enable (ingress_write),
    .write_data   (ingress_word),
    .read_enable  (root_read),
    .read_data    (root_input),
    .empty        (ingress_empty),
    .credit       (ingress_credit)
  );

  // Root node and its branch queues
  mrt_node #(
    .SLICE_WIDTH (16)
  ) u_root_node (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_offset  (4'd0),
    .write_phase   (write_phase),
    .input_empty   (ingress_empty),
    .input_read    (root_read),
    .input_data    (root_input),
    .branch_credit (root_credit),
    .branch_write  (root_write),
    .branch_data   (root_word),
    .drop          (cell_dropped)
  );

  mrt_queue u_root_queue0 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (root_write[0]),
    .write_data   (root_word),
    .read_enable  (level2_read[0]),
    .read_data    (level2_input[0]),
    .empty        (level2_empty[0]),
    .credit       (root_credit[0])
  );

  mrt_queue u_root_queue1 (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .write_phase  (write_phase),
    .grant_enable (grant_enable),
    .write_enable (root_write[1]),
    .write_data   (root_word),
    .read_enable  (level2_read[1]),
    .read_data    (level2_input[1]),
    .empty        (level2_empty[1]),
    .credit       (root_credit[1])
  );

  // Second-level nodes, west (groups 0 to 7) and east (groups 8 to 15)
  mrt_node #(
    .SLICE_WIDTH (8)
  ) u_level2_node0 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_offset  (4'd0),
    .write_phase   (read_phase),
    .input_empty   (level2_empty[0]),
    .input_read    (level2_read[0]),
    .input_data    (level2_input[0]),
    .branch_credit (link_credit[1:0]),
    .branch_write  (link_write[1:0]),
    .branch_data   (level2_word[0]),
    .drop          ()
  );

  mrt_node #(
    .SLICE_WIDTH (8)
  ) u_level2_node1 (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .slice_offset  (4'd8),
    .write_phase   (read_phase),
    .input_empty   (level2_empty[1]),
    .input_read    (level2_read[1]),
    .input_data    (level2_input[1]),
    .branch_credit (link_credit[3:2]),
    .branch_write  (link_write[3:2]),
    .branch_data   (level2_word[1]),
    .drop          ()
  );

  // Partition links and partitions
  for (genvar p = 0; p < 4; p++) begin : g_link
    mrt_link_out u_link_out (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .branch_write  (link_write[p]),
      .branch_data   (level2_word[p / 2]),
      .branch_credit (link_credit[p]),
      .up_valid      (up_valid[p]),
      .up_data       (up_data[p]),
      .up_credit     (up_credit[p])
    );
  end

  mrt_subtree u_subtree0 (
    .clk               (clk),
    .rst_n             (partition_rst_n[0]),
    .part_index        (2'd0),
    .up_valid          (up_valid[0]),
    .up_data           (up_data[0]),
    .up_credit         (up_credit[0]),
    .eg_valid          (eg_valid[3:0]),
    .eg_data           (eg_data[511:0]),
    .eg_credit         (eg_credit[3:0]),
    .stat_sent         (stat_sent[3:0]),
    .stat_crc_error    (stat_crc_error[3:0]),
    .stat_credit_error (stat_credit_error[3:0]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0])
  );

  mrt_subtree u_subtree1 (
    .clk               (clk),
    .rst_n             (partition_rst_n[1]),
    .part_index        (2'd1),
    .up_valid          (up_valid[1]),
    .up_data           (up_data[1]),
    .up_credit         (up_credit[1]),
    .eg_valid          (eg_valid[7:4]),
    .eg_data           (eg_data[1023:512]),
    .eg_credit         (eg_credit[7:4]),
    .stat_sent         (stat_sent[7:4]),
    .stat_crc_error    (stat_crc_error[7:4]),
    .stat_credit_error (stat_credit_error[7:4]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4])
  );

  mrt_subtree u_subtree2 (
    .clk               (clk),
    .rst_n             (partition_rst_n[2]),
    .part_index        (2'd2),
    .up_valid          (up_valid[2]),
    .up_data           (up_data[2]),
    .up_credit         (up_credit[2]),
    .eg_valid          (eg_valid[11:8]),
    .eg_data           (eg_data[1535:1024]),
    .eg_credit         (eg_credit[11:8]),
    .stat_sent         (stat_sent[11:8]),
    .stat_crc_error    (stat_crc_error[11:8]),
    .stat_credit_error (stat_credit_error[11:8]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8])
  );

  mrt_subtree u_subtree3 (
    .clk               (clk),
    .rst_n             (partition_rst_n[3]),
    .part_index        (2'd3),
    .up_valid          (up_valid[3]),
    .up_data           (up_data[3]),
    .up_credit         (up_credit[3]),
    .eg_valid          (eg_valid[15:12]),
    .eg_data           (eg_data[2047:1536]),
    .eg_credit         (eg_credit[15:12]),
    .stat_sent         (stat_sent[15:12]),
    .stat_crc_error    (stat_crc_error[15:12]),
    .stat_credit_error (stat_credit_error[15:12]),
    .scan_en           (scan_en),
    .test_mode         (test_mode),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12])
  );

  // The top's own chains are stitched after placement
  assign scan_out[19:16] = '0;

  // Register port
  mrt_csr_port u_csr_port (
    .reg_clk        (reg_clk),
    .reg_rst_n      (reg_rst_n),
    .scan_en        (scan_en),
    .csr_req        (csr_req),
    .csr_write      (csr_write),
    .csr_addr       (csr_addr),
    .csr_wdata      (csr_wdata),
    .csr_ack        (csr_ack),
    .csr_rdata      (csr_rdata),
    .request        (request),
    .access_write   (access_write),
    .access_address (access_address),
    .access_data    (access_data),
    .acknowledge    (acknowledge),
    .read_data      (read_data)
  );

  mrt_csr_core u_csr_core (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .request       (request),
    .acknowledge   (acknowledge),
    .read_data     (read_data),
    .access        (access),
    .register_data (register_data)
  );

  mrt_regs u_regs (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .access          (access),
    .access_write    (access_write),
    .access_address  (access_address),
    .access_data     (access_data),
    .register_data   (register_data),
    .ingress_enable  (ingress_enable),
    .cell_accepted   (cell_accepted),
    .cell_dropped    (cell_dropped),
    .ingress_overrun (ingress_overrun),
    .cell_sent       (stat_sent),
    .crc_error       (stat_crc_error),
    .credit_overflow (stat_credit_error)
  );

endmodule
