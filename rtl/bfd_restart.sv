// Restart controller

module bfd_restart
  import bfd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                load_first,
  input  logic [3:0]                          max_trials,
  input  logic [3:0]                          stall_window,

  // Boundary
  input  logic                                decide,
  input  logic [WEIGHT_BITS-1:0]              weight,
  input  logic                                first_boundary,
  input  logic                                iteration_limit,
  output logic                                stop,
  output logic                                restart,
  output logic                                save,
  output logic                                copy_active,

  // Suspect scan and pins
  output logic                                scan_active,
  input  logic [COLUMN_BITS-1:0]              column_p,
  input  logic                                decode_p,
  input  logic                                restore_p,
  input  logic [LANES-1:0][COUNTER_BITS-1:0]  counter_p,
  input  logic [LANES-1:0][COUNTER_BITS-1:0]  counter_f,
  output logic [2:0]                          suspect_match,
  output logic [2:0]                          suspect_forced,
  output logic [2:0][COLUMN_BITS-1:0]         suspect_lane,

  // Status
  output logic [1:0]                          result,
  output logic [3:0]                          restores,
  output logic [WEIGHT_BITS-1:0]              final_weight
);

  logic                   trial;
  logic [3:0]             stall;
  logic [WEIGHT_BITS-1:0] best;
  logic [WEIGHT_BITS-1:0] checkpoint_weight;
  logic                   first_iteration;
  logic [2:0]             pattern;
  logic                   below;
  logic [3:0]             stall_next;
  logic                   stalled;
  logic                   corrected;
  logic                   limited;
  logic                   checkpoint;
  logic                   improved;
  logic                   failed;
  logic                   retry;

  logic                   scan_done;
  logic                   first_restore;
  logic [2:0][COLUMN_BITS-1:0] suspect_column;

  // Evaluate the boundary steps in order
  assign below = weight < best;
  assign stall_next = stall + 1'b1;
  assign stalled = (stall_window != '0) & (stall_next == stall_window);
  assign pattern = 3'(restores - 1'b1);

  always_comb begin
    corrected = 1'b0;
    limited = 1'b0;
    checkpoint = 1'b0;
    improved = 1'b0;
    failed = 1'b0;
    retry = 1'b0;
    if (weight == '0) begin
      corrected = 1'b1;
    end else if (iteration_limit) begin
      limited = 1'b1;
    end else if (!trial && (first_boundary || below)) begin
      checkpoint = 1'b1;
    end else if (trial && below) begin
      improved = 1'b1;
    end else if (stalled && restores == max_trials) begin
      failed = 1'b1;
    end else if (stalled) begin
      retry = 1'b1;
    end
  end

  // Act on the boundary
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trial <= 1'b0;
      stall <= '0;
      restores <= '0;
      first_iteration <= 1'b0;
      copy_active <= 1'b0;
      stop <= 1'b0;
      restart <= 1'b0;
      save <= 1'b0;
      result <= '0;
    end else begin
      stop <= decide & (corrected | limited | failed);
      restart <= decide & retry;
      save <= decide & checkpoint;
      if (load_first) begin
        trial <= 1'b0;
        stall <= '0;
        restores <= '0;
        first_iteration <= 1'b0;
        copy_active <= 1'b0;
      end else if (decide) begin
        copy_active <= checkpoint;
        first_iteration <= retry;
        if (corrected) begin
          result <= 2'd0;
        end else if (limited) begin
          result <= 2'd1;
        end else if (failed) begin
          result <= 2'd2;
        end
        if (checkpoint || improved || retry) begin
          stall <= '0;
        end else begin
          stall <= stall_next;
        end
        if (retry) begin
          trial <= 1'b1;
          restores <= restores + 1'b1;
        end
      end
    end
  end

  // Track the best and checkpoint weights
  always_ff @(posedge clk) begin
    if (decide) begin
      final_weight <= weight;
      if (checkpoint) begin
        checkpoint_weight <= weight;
      end
      if (retry) begin
        best <= checkpoint_weight;
      end else if (checkpoint || improved) begin
        best <= weight;
      end
    end
  end

  // Pin the suspects of the column in stage F
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      suspect_match <= '0;
      suspect_forced <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        suspect_match[k] <= decode_p & trial & (column_p == suspect_column[k]);
        suspect_forced[k] <= decode_p & trial & first_iteration & pattern[k] & (column_p == suspect_column[k]);
      end
    end
  end

  // Scan the counters during the first restore
  assign first_restore = decide & retry & ~trial;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
    end else if (first_restore) begin
      scan_active <= 1'b1;
    end else if (scan_done) begin
      scan_active <= 1'b0;
    end
  end

  bfd_suspect_scan u_scan (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (first_restore),
    .scan_p         (scan_active & restore_p),
    .column_p       (column_p),
    .counter_p      (counter_p),
    .counter_f      (counter_f),
    .done           (scan_done),
    .suspect_column (suspect_column),
    .suspect_lane   (suspect_lane)
  );

endmodule
