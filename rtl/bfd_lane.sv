// Flip lane

module bfd_lane
  import bfd_pkg::*;
(
  input  logic                    clk,
  input  logic                    decision_read,
  input  logic                    checkpoint_read,
  input  logic                    channel_read,
  input  logic [COUNTER_BITS-1:0] counter_read,
  input  logic                    restore_r,
  input  logic [WEIGHT-1:0]       syndrome,
  input  logic [2:0]              threshold,
  input  logic                    flip_enable,
  input  logic                    pinned,
  input  logic                    forced,
  input  logic                    load_write,
  input  logic                    load_bit,
  input  logic                    load_q,
  output logic                    decision_p,
  output logic [COUNTER_BITS-1:0] counter_p,
  output logic [COUNTER_BITS-1:0] counter_f,
  output logic                    mismatch_f,
  output logic                    flip_q,
  output logic                    decision_write,
  output logic [COUNTER_BITS-1:0] counter_write
);

  logic              channel_p;
  logic [WEIGHT-1:0] syndrome_f;
  logic              decision_f;
  logic [2:0]        energy;
  logic              flip;

  // Register the memory words, taking the checkpoint during a restore
  always_ff @(posedge clk) begin
    decision_p <= restore_r ? checkpoint_read : decision_read;
    channel_p <= channel_read;
    counter_p <= counter_read;
  end

  // Register the rotated checks and the lane state for stage F
  always_ff @(posedge clk) begin
    syndrome_f <= syndrome;
    decision_f <= decision_p;
    mismatch_f <= decision_p ^ channel_p;
    counter_f <= counter_p;
  end

  // Decide the flip
  assign energy = 3'(syndrome_f[0]) + 3'(syndrome_f[1]) + 3'(syndrome_f[2]) + 3'(syndrome_f[3]) + 3'(mismatch_f);
  assign flip = flip_enable & (pinned ? forced : energy >= threshold);

  // Capture the flip, or the input beat while loading
  always_ff @(posedge clk) begin
    flip_q <= load_write ? load_bit : flip;
  end

  // Write back the decision and the saturating counter
  assign decision_write = load_q ? flip_q : decision_f ^ flip;
  assign counter_write = load_q ? '0 : counter_f + COUNTER_BITS'(flip & ~&counter_f);

endmodule
