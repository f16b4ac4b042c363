// Decoder core constants

package bfd_pkg;

  localparam int LANES = bfd_code_pkg::CIRCULANT;
  localparam int WEIGHT = bfd_code_pkg::COLUMN_WEIGHT;
  localparam int ROWS = bfd_code_pkg::BLOCK_ROWS;
  localparam int COLUMN_BITS = 7;
  localparam int SHIFT_BITS = 7;
  localparam int WEIGHT_BITS = 11;
  localparam int CORRECTED_BITS = 14;
  localparam int COUNTER_BITS = 2;

  // The circulants of a column sit in distinct block rows in increasing
  // order, so circulant k can only lie in rows k to k + ROW_CHOICES - 1.
  localparam int ROW_CHOICES = ROWS - WEIGHT + 1;

  localparam logic [COLUMN_BITS-1:0] LAST_COLUMN = COLUMN_BITS'(bfd_code_pkg::BLOCK_COLUMNS - 1);
  localparam logic [COLUMN_BITS-1:0] LAST_DATA_COLUMN = COLUMN_BITS'(bfd_code_pkg::DATA_COLUMNS - 1);

  typedef logic [WEIGHT-1:0][ROW_CHOICES-1:0] row_select_t;
  typedef logic [WEIGHT-1:0][SHIFT_BITS-1:0] shift_t;
  typedef logic [WEIGHT-1:0][LANES-1:0] column_rows_t;

endpackage
