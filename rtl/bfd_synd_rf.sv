// Syndrome register file

module bfd_synd_rf
  import bfd_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic [ROWS-1:0]           shadow_clk,
  input  row_select_t               read_select,
  output column_rows_t              read_data,
  input  logic                      write_valid,
  input  row_select_t               write_select,
  input  column_rows_t              write_data,
  input  logic                      clear,
  input  logic                      restore,
  output logic [ROWS-1:0][LANES-1:0] rows
);

  logic [ROWS-1:0][LANES-1:0] shadow;
  logic [ROWS-1:0]            clear_row;
  logic [ROWS-1:0]            restore_row;
  row_select_t                write_select_w;
  column_rows_t               write_data_w;
  logic [ROWS-1:0][LANES-1:0] row_flips;
  column_rows_t               selected;

  // Select the four rows of the column in stage R
  always_comb begin
    selected = '0;
    for (int k = 0; k < WEIGHT; k++) begin
      for (int choice = 0; choice < ROW_CHOICES; choice++) begin
        selected[k] = selected[k] | ({LANES{read_select[k][choice]}} & rows[k+choice]);
      end
    end
  end

  always_ff @(posedge clk) begin
    read_data <= selected;
  end

  // Register the rotated flips for stage W
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select_w <= '0;
    end else begin
      write_select_w <= write_valid ? write_select : '0;
    end
  end

  always_ff @(posedge clk) begin
    write_data_w <= write_data;
  end

  // Steer each flip vector to its row
  always_comb begin
    row_flips = '0;
    for (int k = 0; k < WEIGHT; k++) begin
      for (int choice = 0; choice < ROW_CHOICES; choice++) begin
        row_flips[k+choice] = row_flips[k+choice] | ({LANES{write_select_w[k][choice]}} & write_data_w[k]);
      end
    end
  end

  // Replicate the clear and restore selects, one flop per row
  // A single select would fan out to all 1,024 row flops in one cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_row <= '0;
      restore_row <= '0;
    end else begin
      clear_row <= {ROWS{clear}};
      restore_row <= {ROWS{restore}};
    end
  end

  // Update the rows
  for (genvar row = 0; row < ROWS; row++) begin : gen_row
    always_ff @(posedge clk) begin
      if (restore_row[row]) begin
        rows[row] <= shadow[row];
      end else if (clear_row[row]) begin
        rows[row] <= '0;
      end else begin
        rows[row] <= rows[row] ^ row_flips[row];
      end
    end

    // Save the row on its gated clock
    always_ff @(posedge shadow_clk[row]) begin
      shadow[row] <= rows[row];
    end
  end

endmodule
