// Load unit

module bfd_load
  import bfd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   cw_valid,
  input  logic                   cw_last,
  output logic                   cw_ready,
  input  logic [2:0]             cfg_threshold,
  input  logic [7:0]             cfg_max_iterations,
  input  logic [3:0]             cfg_max_restarts,
  input  logic [3:0]             cfg_stall_window,
  output logic [2:0]             threshold,
  output logic [7:0]             max_iterations,
  output logic [3:0]             max_trials,
  output logic [3:0]             stall_window,
  input  logic                   frame_done,
  output logic                   load_write,
  output logic                   load_first,
  output logic [COLUMN_BITS-1:0] load_column,
  output logic                   load_done,
  output logic                   load_error,
  output logic                   frame_error
);

  logic accept;
  logic discard;
  logic busy;
  logic busy_next;
  logic closing;
  logic malformed;

  // Classify the beat
  assign accept = cw_valid & cw_ready;
  assign load_write = accept & ~discard;
  assign load_first = load_write & (load_column == '0);
  assign closing = accept & cw_last;
  assign malformed = discard | (load_column != LAST_COLUMN);
  assign busy_next = (busy & ~frame_done) | closing;

  // Track the beats of the codeword
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_column <= '0;
      discard <= 1'b0;
      busy <= 1'b0;
      cw_ready <= 1'b0;
      load_done <= 1'b0;
      load_error <= 1'b0;
      frame_error <= 1'b0;
    end else begin
      busy <= busy_next;
      cw_ready <= ~busy_next;
      load_done <= closing & ~malformed;
      load_error <= closing & malformed;
      if (closing) begin
        load_column <= '0;
        discard <= 1'b0;
      end else if (load_write && load_column == LAST_COLUMN) begin
        load_column <= '0;
        discard <= 1'b1;
      end else if (load_write) begin
        load_column <= load_column + 1'b1;
      end
      if (closing) begin
        frame_error <= malformed;
      end else if (frame_done) begin
        frame_error <= 1'b0;
      end
    end
  end

  // Copy the configuration at the first beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      threshold <= '0;
      max_iterations <= '0;
      max_trials <= '0;
      stall_window <= '0;
    end else if (load_first) begin
      threshold <= cfg_threshold;
      max_iterations <= cfg_max_iterations;
      max_trials <= cfg_max_restarts > 4'd8 ? 4'd8 : cfg_max_restarts;
      stall_window <= cfg_stall_window;
    end
  end

endmodule
