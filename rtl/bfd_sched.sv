// Column sequencer

module bfd_sched
  import bfd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Load unit
  input  logic                   load_write,
  input  logic                   load_first,
  input  logic [COLUMN_BITS-1:0] load_column,
  input  logic                   load_done,
  input  logic                   load_error,
  input  logic [7:0]             max_iterations,

  // Restart controller
  output logic                   decide,
  output logic                   first_boundary,
  output logic                   iteration_limit,
  input  logic                   stop,
  input  logic                   restart,
  input  logic                   scan_active,
  input  logic                   copy_active,
  output logic [COLUMN_BITS-1:0] column_p,
  output logic                   decode_p,
  output logic                   restore_p,
  output logic                   sample,
  output logic [7:0]             iterations,

  // Unload unit
  input  logic                   read_ready,
  input  logic                   frame_done,
  output logic                   read_issue,
  output logic                   count_valid,
  output logic                   count_last,

  // Code table
  output logic [COLUMN_BITS-1:0] table_column,
  input  row_select_t            table_row_select,
  input  shift_t                 table_shift,

  // Datapath
  output row_select_t            read_select_r,
  output shift_t                 shift_p,
  output logic                   restore_r,
  output logic                   flip_enable,
  output logic                   load_q,
  output logic                   write_valid_q,
  output row_select_t            write_select_q,
  output shift_t                 shift_q,

  // Memories
  output logic                   channel_ce,
  output logic                   channel_we,
  output logic [COLUMN_BITS-1:0] channel_addr,
  output logic                   decision_read,
  output logic [COLUMN_BITS-1:0] read_column,
  output logic                   decision_write,
  output logic [COLUMN_BITS-1:0] write_column,
  output logic                   counter_read,
  output logic                   counter_write,
  output logic                   checkpoint_ce,
  output logic                   checkpoint_we,
  output logic [COLUMN_BITS-1:0] checkpoint_addr
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    ISSUE,
    RESTORE,
    UNLOAD
  } state_t;

  // Cycles in DRAIN before the next issue
  // The next first column is issued in the boundary cycle, the third after
  // the last syndrome write, before the decision is known. It and the
  // column after it are cancelled before stage F if decoding stops or
  // restarts. A loaded beat enters at stage Q, three stages after issue.
  localparam logic [2:0] ITERATION_DRAIN = 3'd6;
  localparam logic [2:0] LOAD_DRAIN = 3'd2;

  state_t                 state;
  logic [COLUMN_BITS-1:0] column_i;
  logic                   valid_i;
  logic                   restore_i;
  logic                   unload_i;
  logic [2:0]             drain;
  logic                   boundary;
  logic                   reads_done;
  logic                   kill;
  logic                   last_data_read;

  logic                   valid_r;
  logic                   unload_r;
  logic [COLUMN_BITS-1:0] column_r;
  shift_t                 shift_r;

  logic                   valid_p;
  logic                   unload_p;
  row_select_t            read_select_p;

  logic                   valid_f;
  logic                   restore_f;
  logic                   unload_f;
  logic [COLUMN_BITS-1:0] column_f;
  row_select_t            read_select_f;
  shift_t                 shift_f;

  logic [COLUMN_BITS-1:0] column_q;
  logic                   copy;

  assign restore_i = state == RESTORE;
  assign unload_i = state == UNLOAD;
  assign kill = stop | restart;
  assign last_data_read = valid_i & (column_i == LAST_DATA_COLUMN);

  // Step the issue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      column_i <= '0;
      valid_i <= 1'b0;
      drain <= '0;
      boundary <= 1'b0;
      decide <= 1'b0;
      reads_done <= 1'b0;
    end else begin
      decide <= 1'b0;
      unique case (state)
        IDLE: begin
          if (load_done) begin
            state <= DRAIN;
            drain <= LOAD_DRAIN;
            boundary <= 1'b1;
          end else if (load_error) begin
            state <= UNLOAD;
            reads_done <= 1'b1;
          end
        end
        DRAIN: begin
          drain <= drain - 1'b1;
          if (drain == '0) begin
            state <= ISSUE;
            valid_i <= 1'b1;
            column_i <= '0;
            decide <= boundary;
          end
        end
        ISSUE: begin
          if (stop) begin
            state <= UNLOAD;
            valid_i <= 1'b0;
            column_i <= '0;
          end else if (restart) begin
            state <= RESTORE;
            column_i <= '0;
          end else if (column_i == LAST_COLUMN) begin
            state <= DRAIN;
            valid_i <= 1'b0;
            drain <= ITERATION_DRAIN;
            boundary <= 1'b1;
          end else begin
            column_i <= column_i + 1'b1;
          end
        end
        RESTORE: begin
          if (column_i == LAST_COLUMN) begin
            state <= DRAIN;
            valid_i <= 1'b0;
            drain <= ITERATION_DRAIN;
            boundary <= 1'b0;
          end else begin
            column_i <= column_i + 1'b1;
          end
        end
        UNLOAD: begin
          // Issue a read only when the unload unit can take its word
          valid_i <= read_ready & ~reads_done & ~last_data_read;
          if (valid_i) begin
            column_i <= column_i + 1'b1;
          end
          if (last_data_read) begin
            reads_done <= 1'b1;
          end
          if (frame_done) begin
            state <= IDLE;
            valid_i <= 1'b0;
            column_i <= '0;
            reads_done <= 1'b0;
          end
        end
      endcase
    end
  end

  // Weigh the syndrome in the two cycles before a boundary
  assign sample = (state == DRAIN) & boundary & (drain == 3'd1);

  // Count the iterations
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      iterations <= '0;
      iteration_limit <= 1'b0;
      first_boundary <= 1'b0;
    end else begin
      if (load_first) begin
        iterations <= '0;
      end else if (state == ISSUE && !kill && column_i == LAST_COLUMN) begin
        iterations <= iterations + 1'b1;
      end
      iteration_limit <= iterations == max_iterations;
      first_boundary <= iterations == '0;
    end
  end

  // Carry the column state down the pipeline, cancelling at the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_r <= 1'b0;
      restore_r <= 1'b0;
      unload_r <= 1'b0;
      valid_p <= 1'b0;
      restore_p <= 1'b0;
      unload_p <= 1'b0;
      valid_f <= 1'b0;
      restore_f <= 1'b0;
      unload_f <= 1'b0;
      write_valid_q <= 1'b0;
      load_q <= 1'b0;
    end else begin
      valid_r <= valid_i & ~kill;
      restore_r <= restore_i;
      unload_r <= unload_i;
      valid_p <= valid_r & ~kill;
      restore_p <= restore_r;
      unload_p <= unload_r;
      valid_f <= valid_p;
      restore_f <= restore_p;
      unload_f <= unload_p;
      write_valid_q <= flip_enable | load_write;
      load_q <= load_write;
    end
  end

  always_ff @(posedge clk) begin
    column_r <= column_i;
    read_select_r <= table_row_select;
    shift_r <= table_shift;
    column_p <= column_r;
    read_select_p <= read_select_r;
    shift_p <= shift_r;
    column_f <= column_p;
    read_select_f <= read_select_p;
    shift_f <= shift_p;
    column_q <= load_write ? load_column : column_f;
    write_select_q <= load_write ? table_row_select : read_select_f;
    shift_q <= load_write ? table_shift : shift_f;
  end

  // Look up the issued column, or the loaded one
  assign table_column = state == IDLE ? load_column : column_i;

  // Drive the stage modes
  assign decode_p = valid_p & ~restore_p & ~unload_p;
  assign flip_enable = valid_f & ~restore_f & ~unload_f;
  assign read_issue = valid_i & unload_i;
  assign count_valid = valid_f & unload_f;
  assign count_last = column_f == LAST_DATA_COLUMN;

  // Drive the memory ports
  assign channel_ce = load_write | (valid_i & ~restore_i);
  assign channel_we = load_write;
  assign channel_addr = state == IDLE ? load_column : column_i;
  assign decision_read = valid_i & ~restore_i;
  assign read_column = column_i;
  assign decision_write = (valid_f & ~unload_f) | load_q;
  assign write_column = load_q ? column_q : column_f;
  assign counter_read = valid_i & ~unload_i & (~restore_i | scan_active);
  assign counter_write = flip_enable | load_q;
  assign copy = decode_p & copy_active;
  assign checkpoint_ce = copy | (valid_i & restore_i);
  assign checkpoint_we = copy;
  assign checkpoint_addr = restore_i ? column_i : column_p;

endmodule
