// CRC-32 of the cell format, as used by the leaf
package mrt_crc_pkg;

  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB88320;
  localparam logic [31:0] CRC_INITIAL = 32'hFFFFFFFF;

  // Register value after bytes 0 to 59 and then the CRC field with its bytes
  // reversed, when the field matches. This is the usual CRC-32 residue.
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  // One byte, least significant bit first
  function automatic logic [31:0] crc_advance_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] state;
    state = crc;
    for (int i = 0; i < 8; i++) begin
      state = (state >> 1) ^ (CRC_POLYNOMIAL & {32{state[0] ^ data[i]}});
    end
    return state;
  endfunction

  // One flit bit by bit, first byte in bits [127:120]
  function automatic logic [31:0] crc_serial_flit(input logic [31:0] crc, input logic [127:0] flit);
    logic [31:0] state;
    state = crc;
    for (int b = 0; b < 16; b++) begin
      state = crc_advance_byte(state, flit[127 - 8 * b -: 8]);
    end
    return state;
  endfunction

  // Which register and flit bits each register bit depends on after one flit
  function automatic logic [31:0][159:0] crc_flit_matrix();
    logic [31:0][159:0] matrix;
    logic [159:0] inputs;
    logic [31:0] column;
    for (int k = 0; k < 160; k++) begin
      inputs = '0;
      inputs[k] = 1'b1;
      column = crc_serial_flit(inputs[159:128], inputs[127:0]);
      for (int i = 0; i < 32; i++) begin
        matrix[i][k] = column[i];
      end
    end
    return matrix;
  endfunction

  localparam logic [31:0][159:0] CRC_FLIT_MATRIX = crc_flit_matrix();

  // One flit in parallel, each register bit an XOR tree of its inputs
  function automatic logic [31:0] crc_advance_flit(input logic [31:0] crc, input logic [127:0] flit);
    logic [31:0] state;
    for (int i = 0; i < 32; i++) begin
      state[i] = ^({crc, flit} & CRC_FLIT_MATRIX[i]);
    end
    return state;
  endfunction

  // Bytes 48 to 59, the part of flit 3 above the CRC field
  function automatic logic [31:0] crc_advance_upper96(input logic [31:0] crc, input logic [95:0] data);
    logic [31:0] state;
    state = crc;
    for (int b = 0; b < 12; b++) begin
      state = crc_advance_byte(state, data[95 - 8 * b -: 8]);
    end
    return state;
  endfunction

  // CRC change for each bit of the egress group field (flit 0 [19:16]).
  // The CRC of a fixed-length cell is affine in its bits, so the change
  // caused by flipping a bit is the CRC of that bit alone from a zero register.
  function automatic logic [3:0][31:0] crc_group_weights();
    logic [3:0][31:0] weights;
    logic [127:0] flit;
    logic [31:0] state;
    for (int j = 0; j < 4; j++) begin
      flit = '0;
      flit[16 + j] = 1'b1;
      state = crc_serial_flit(32'h0, flit);
      state = crc_serial_flit(state, 128'h0);
      state = crc_serial_flit(state, 128'h0);
      weights[j] = crc_advance_upper96(state, 96'h0);
    end
    return weights;
  endfunction

endpackage
