// Widths and constants shared by the tree's levels
package mrt_pkg;

  // Cells and queue words
  localparam int FLIT_WIDTH = 128;
  localparam int WORD_WIDTH = 256;

  // Header fields of flit 0
  localparam int BITMAP_WIDTH = 16;
  localparam int GROUP_LSB = 16;
  localparam int GROUP_WIDTH = 4;

  // Bitmap position inside a queue word (flit 0 is the upper half)
  localparam int WORD_BITMAP_LSB = FLIT_WIDTH;

  // Queue memories
  localparam int QUEUE_ADDRESS_WIDTH = 6;

  // Credits
  localparam int CREDIT_CAPACITY = 32;
  localparam int CREDIT_COUNT_WIDTH = 6;
  localparam int EGRESS_CREDIT_MAX = 32;
  localparam int GRANT_DELAY = 8;

  // Register port
  localparam logic [31:0] ID_VALUE = 32'h4D525401;

endpackage
