// Code table lookup

module bfd_code_rom
  import bfd_pkg::*;
(
  input  logic [COLUMN_BITS-1:0] column,
  output row_select_t            row_select,
  output shift_t                 shift
);

  localparam int ENTRIES = 1 << COLUMN_BITS;

  row_select_t row_select_table [ENTRIES];
  shift_t      shift_table [ENTRIES];

  // Fill the table, with the unused columns at zero so that every read is defined
  for (genvar column_index = 0; column_index < ENTRIES; column_index++) begin : gen_entry
    if (column_index < bfd_code_pkg::BLOCK_COLUMNS) begin : gen_column
      for (genvar k = 0; k < WEIGHT; k++) begin : gen_circulant
        assign row_select_table[column_index][k] = ROW_CHOICES'(1) << (bfd_code_pkg::CODE_ROW[column_index][k] - 3'(k));
        assign shift_table[column_index][k] = bfd_code_pkg::CODE_SHIFT[column_index][k];
      end
    end else begin : gen_unused
      assign row_select_table[column_index] = '0;
      assign shift_table[column_index] = '0;
    end
  end

  // Look up the column
  assign row_select = row_select_table[column];
  assign shift = shift_table[column];

endmodule
