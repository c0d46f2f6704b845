// Sizes and the sizing parameter shared by the top and the slice partition.
package uxq_pkg;

  // SIZING
  localparam int RECEIVES_PER_PASS = 8;   // accepted range 4 to 10

  // FIELDS
  localparam int KEY_BITS = 64;
  localparam int DESC_BITS = 39;
  localparam int ID_BITS = 16;
  localparam int STAMP_BITS = 15;

  // QUEUE ORGANIZATION
  localparam int SLICES = 4;
  localparam int ROWS = 256;
  localparam int COLUMNS = 16;
  localparam int GROUP_COLUMNS = 4;
  localparam int GROUPS = COLUMNS / GROUP_COLUMNS;
  localparam int ROW_BITS = 8;
  localparam int COLUMN_BITS = 4;
  localparam int SLOT_BITS = ROW_BITS + COLUMN_BITS;  // row, column
  localparam int POINTER_BITS = SLOT_BITS + 1;         // slot and lap bit
  localparam int SLICE_SLOTS = ROWS * COLUMNS;

  // STAMP WORD, four {valid, stamp} fields
  localparam int FIELD_BITS = 1 + STAMP_BITS;
  localparam int WORD_BITS = GROUP_COLUMNS * FIELD_BITS;

  // DESCRIPTOR STORE
  localparam int DESC_MACROS = 8;
  localparam int DESC_ADDRESS_BITS = 11;

  // TEST
  localparam int SLICE_SCAN_CHAINS = 8;
  localparam int SCAN_CHAINS = 9;

endpackage
