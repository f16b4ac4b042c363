// Sequencer and syndrome weight

module bfd_drain_unit
  import bfd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // Sequencer
  input  logic                                load_write,
  input  logic                                load_first,
  input  logic [COLUMN_BITS-1:0]              load_column,
  input  logic                                load_done,
  input  logic                                load_error,
  input  logic [7:0]                          max_iterations,
  output logic                                decide,
  output logic                                first_boundary,
  output logic                                iteration_limit,
  input  logic                                stop,
  input  logic                                restart,
  input  logic                                scan_active,
  input  logic                                copy_active,
  output logic [COLUMN_BITS-1:0]              column_p,
  output logic                                decode_p,
  output logic                                restore_p,
  output logic [7:0]                          iterations,
  input  logic                                read_ready,
  input  logic                                frame_done,
  output logic                                read_issue,
  output logic                                count_valid,
  output logic                                count_last,
  output logic [COLUMN_BITS-1:0]              table_column,
  input  row_select_t                         table_row_select,
  input  shift_t                              table_shift,
  output row_select_t                         read_select_r,
  output shift_t                              shift_p,
  output logic                                restore_r,
  output logic                                flip_enable,
  output logic                                load_q,
  output logic                                write_valid_q,
  output row_select_t                         write_select_q,
  output shift_t                              shift_q,
  output logic                                channel_ce,
  output logic                                channel_we,
  output logic [COLUMN_BITS-1:0]              channel_addr,
  output logic                                decision_read,
  output logic [COLUMN_BITS-1:0]              read_column,
  output logic                                decision_write,
  output logic [COLUMN_BITS-1:0]              write_column,
  output logic                                counter_read,
  output logic                                counter_write,
  output logic                                checkpoint_ce,
  output logic                                checkpoint_we,
  output logic [COLUMN_BITS-1:0]              checkpoint_addr,

  // Syndrome weight
  input  logic [ROWS-1:0][LANES-1:0]          rows,

  // Weight at the boundary
  output logic [WEIGHT_BITS-1:0]              boundary_weight
);

  logic                   sample;
  logic [WEIGHT_BITS-1:0] weight;

  bfd_sched u_sched (
    .clk                 (clk),
    .rst_n               (rst_n),
    .load_write          (load_write),
    .load_first          (load_first),
    .load_column         (load_column),
    .load_done           (load_done),
    .load_error          (load_error),
    .max_iterations      (max_iterations),
    .decide              (decide),
    .first_boundary      (first_boundary),
    .iteration_limit     (iteration_limit),
    .stop                (stop),
    .restart             (restart),
    .scan_active         (scan_active),
    .copy_active         (copy_active),
    .column_p            (column_p),
    .decode_p            (decode_p),
    .restore_p           (restore_p),
    .sample              (sample),
    .iterations          (iterations),
    .read_ready          (read_ready),
    .frame_done          (frame_done),
    .read_issue          (read_issue),
    .count_valid         (count_valid),
    .count_last          (count_last),
    .table_column        (table_column),
    .table_row_select    (table_row_select),
    .table_shift         (table_shift),
    .read_select_r       (read_select_r),
    .shift_p             (shift_p),
    .restore_r           (restore_r),
    .flip_enable         (flip_enable),
    .load_q              (load_q),
    .write_valid_q       (write_valid_q),
    .write_select_q      (write_select_q),
    .shift_q             (shift_q),
    .channel_ce          (channel_ce),
    .channel_we          (channel_we),
    .channel_addr        (channel_addr),
    .decision_read       (decision_read),
    .read_column         (read_column),
    .decision_write      (decision_write),
    .write_column        (write_column),
    .counter_read        (counter_read),
    .counter_write       (counter_write),
    .checkpoint_ce       (checkpoint_ce),
    .checkpoint_we       (checkpoint_we),
    .checkpoint_addr     (checkpoint_addr)
  );

  bfd_synd_weight u_weight (
    .clk    (clk),
    .rst_n  (rst_n),
    .rows   (rows),
    .sample (sample),
    .weight (weight)
  );

  // Show the weight only in the cycle that decides on it
  // The restart controller reads the weight in that cycle alone, which the proof of
  // restart_weight_gate shows, so the weight of other cycles reaches no port of the top.
  assign boundary_weight = decide ? weight : '0;

endmodule
