// Flip lanes

module bfd_flip_lanes
  import bfd_pkg::*;
(
  input  logic                                clk,
  input  logic [LANES-1:0]                    decision_read,
  input  logic [LANES-1:0]                    checkpoint_read,
  input  logic [LANES-1:0]                    channel_read,
  input  logic [LANES-1:0][COUNTER_BITS-1:0]  counter_read,
  input  logic                                restore_r,
  input  column_rows_t                        syndrome,
  input  logic [2:0]                          threshold,
  input  logic                                flip_enable,
  input  logic [2:0]                          suspect_match,
  input  logic [2:0]                          suspect_forced,
  input  logic [2:0][COLUMN_BITS-1:0]         suspect_lane,
  input  logic                                load_write,
  input  logic [LANES-1:0]                    load_data,
  input  logic                                load_q,
  output logic [LANES-1:0]                    decision_p,
  output logic [LANES-1:0][COUNTER_BITS-1:0]  counter_p,
  output logic [LANES-1:0][COUNTER_BITS-1:0]  counter_f,
  output logic [LANES-1:0]                    mismatch_f,
  output logic [LANES-1:0]                    flip_q,
  output logic [LANES-1:0]                    decision_write,
  output logic [LANES-1:0][COUNTER_BITS-1:0]  counter_write
);

  logic [LANES-1:0] pinned;
  logic [LANES-1:0] forced;

  // Decode the suspect lanes of the column in stage F
  always_comb begin
    pinned = '0;
    forced = '0;
    for (int k = 0; k < 3; k++) begin
      pinned = pinned | ({LANES{suspect_match[k]}} & (LANES'(1) << suspect_lane[k]));
      forced = forced | ({LANES{suspect_forced[k]}} & (LANES'(1) << suspect_lane[k]));
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    logic [WEIGHT-1:0] lane_syndrome;

    for (genvar k = 0; k < WEIGHT; k++) begin : gen_check
      assign lane_syndrome[k] = syndrome[k][lane];
    end

    bfd_lane u_lane (
      .clk             (clk),
      .decision_read   (decision_read[lane]),
      .checkpoint_read (checkpoint_read[lane]),
      .channel_read    (channel_read[lane]),
      .counter_read    (counter_read[lane]),
      .restore_r       (restore_r),
      .syndrome        (lane_syndrome),
      .threshold       (threshold),
      .flip_enable     (flip_enable),
      .pinned          (pinned[lane]),
      .forced          (forced[lane]),
      .load_write      (load_write),
      .load_bit        (load_data[lane]),
      .load_q          (load_q),
      .decision_p      (decision_p[lane]),
      .counter_p       (counter_p[lane]),
      .counter_f       (counter_f[lane]),
      .mismatch_f      (mismatch_f[lane]),
      .flip_q          (flip_q[lane]),
      .decision_write  (decision_write[lane]),
      .counter_write   (counter_write[lane])
    );
  end

endmodule
