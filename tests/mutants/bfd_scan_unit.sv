// Lanes and restart controller

module bfd_scan_unit
  import bfd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic [LANES-1:0]                    decision_read,
  input  logic [LANES-1:0]                    checkpoint_read,
  input  logic [LANES-1:0]                    channel_read,
  input  logic [LANES-1:0][COUNTER_BITS-1:0]  counter_read,
  input  logic                                restore_r,
  input  column_rows_t                        syndrome,
  input  logic [2:0]                          threshold,
  input  logic                                flip_enable,
  input  logic                                load_write,
  input  logic [LANES-1:0]                    load_data,
  input  logic                                load_q,
  input  logic                                load_first,
  input  logic [3:0]                          max_trials,
  input  logic [3:0]                          stall_window,
  input  logic                                decide,
  input  logic [WEIGHT_BITS-1:0]              weight,
  input  logic                                first_boundary,
  input  logic                                iteration_limit,
  input  logic [COLUMN_BITS-1:0]              column_p,
  input  logic                                decode_p,
  input  logic                                restore_p,
  output logic [LANES-1:0]                    decision_p,
  output logic [LANES-1:0][COUNTER_BITS-1:0]  counter_p,
  output logic [LANES-1:0][COUNTER_BITS-1:0]  counter_f,
  output logic [LANES-1:0]                    mismatch_f,
  output logic [LANES-1:0]                    flip_q,
  output logic [LANES-1:0]                    decision_write,
  output logic [LANES-1:0][COUNTER_BITS-1:0]  counter_write,
  output logic                                stop,
  output logic                                restart,
  output logic                                save,
  output logic                                copy_active,
  output logic                                scan_active,
  output logic [1:0]                          result,
  output logic [3:0]                          restores,
  output logic [WEIGHT_BITS-1:0]              final_weight
);

  logic [2:0]                  suspect_match;
  logic [2:0]                  suspect_forced;
  logic [2:0][COLUMN_BITS-1:0] suspect_lane;

  bfd_flip_lanes u_lanes (
    .clk             (clk),
    .decision_read   (decision_read),
    .checkpoint_read (checkpoint_read),
    .channel_read    (channel_read),
    .counter_read    (counter_read),
    .restore_r       (restore_r),
    .syndrome        (syndrome),
    .threshold       (threshold),
    .flip_enable     (flip_enable),
    .suspect_match   (suspect_match),
    .suspect_forced  (suspect_forced),
    .suspect_lane    (suspect_lane),
    .load_write      (load_write),
    .load_data       (load_data),
    .load_q          (load_q),
    .decision_p      (decision_p),
    .counter_p       (counter_p),
    .counter_f       (counter_f),
    .mismatch_f      (mismatch_f),
    .flip_q          (flip_q),
    .decision_write  (decision_write),
    .counter_write   (counter_write)
  );

  bfd_restart u_restart (
    .clk             (clk),
    .rst_n           (rst_n),
    .load_first      (load_first),
    .max_trials      (max_trials),
    .stall_window    (stall_window),
    .decide          (decide),
    .weight          (weight),
    .first_boundary  (first_boundary),
    .iteration_limit (iteration_limit),
    .stop            (stop),
    .restart         (restart),
    .save            (save),
    .copy_active     (copy_active),
    .scan_active     (scan_active),
    .column_p        (column_p),
    .decode_p        (decode_p),
    .restore_p       (restore_p),
    .counter_p       (counter_p),
    .counter_f       (counter_f),
    .suspect_match   (suspect_match),
    .suspect_forced  (suspect_forced),
    .suspect_lane    (suspect_lane),
    .result          (result),
    .restores        (restores),
    .final_weight    (final_weight)
  );

endmodule
