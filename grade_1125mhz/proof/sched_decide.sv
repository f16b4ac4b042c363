// Boundary decision two cycles after the weight's sample

module sched_decide
  import bfd_pkg::*;
(
  input logic                   clk,
  input logic                   rst_n,
  input logic                   load_write,
  input logic                   load_first,
  input logic [COLUMN_BITS-1:0] load_column,
  input logic                   load_done,
  input logic                   load_error,
  input logic [7:0]             max_iterations,
  input logic                   stop,
  input logic                   restart,
  input logic                   scan_active,
  input logic                   copy_active,
  input logic                   read_ready,
  input logic                   frame_done,
  input row_select_t            table_row_select,
  input shift_t                 table_shift
);

  logic                   decide;
  logic                   first_boundary;
  logic                   iteration_limit;
  logic [COLUMN_BITS-1:0] column_p;
  logic                   decode_p;
  logic                   restore_p;
  logic                   sample;
  logic [7:0]             iterations;
  logic                   read_issue;
  logic                   count_valid;
  logic                   count_last;
  logic [COLUMN_BITS-1:0] table_column;
  row_select_t            read_select_r;
  shift_t                 shift_p;
  logic                   restore_r;
  logic                   flip_enable;
  logic                   load_q;
  logic                   write_valid_q;
  row_select_t            write_select_q;
  shift_t                 shift_q;
  logic                   channel_ce;
  logic                   channel_we;
  logic [COLUMN_BITS-1:0] channel_addr;
  logic                   decision_read;
  logic [COLUMN_BITS-1:0] read_column;
  logic                   decision_write;
  logic [COLUMN_BITS-1:0] write_column;
  logic                   counter_read;
  logic                   counter_write;
  logic                   checkpoint_ce;
  logic                   checkpoint_we;
  logic [COLUMN_BITS-1:0] checkpoint_addr;
  logic [1:0]             sampled;
  logic                   started = 1'b0;

  bfd_sched u_sched (.*);

  // Start from a reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Delay the sample as the weight's two registers do
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= '0;
    end else begin
      sampled <= {sampled[0], sample};
    end
  end

  // Decide exactly in the cycles two after a sample
  // Seen to fail when compared with the sample one cycle back: "failed assertion
  // sched_decide._witness_.check_225 at sched_decide.sv:86.7-86.37 step 6".
  always_ff @(posedge clk) begin
    if (started) begin
      assert (decide == sampled[1]);
    end
  end

endmodule
