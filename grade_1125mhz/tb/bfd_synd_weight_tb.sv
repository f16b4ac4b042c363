// Syndrome weight unit bench

module bfd_synd_weight_tb;
  import bfd_pkg::*;

  localparam int BITS = ROWS * LANES;
  localparam int LATENCY = 2;
  localparam int MAX_REPORTS = 10;
  localparam int WATCHDOG_CYCLES = 200000;
  localparam int DENSITIES [7] = '{1, 4, 8, 32, 56, 60, 63};

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [ROWS-1:0][LANES-1:0] rows = '0;
  logic                       sample = 1'b0;
  logic [WEIGHT_BITS-1:0]     weight;

  bfd_synd_weight dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .rows   (rows),
    .sample (sample),
    .weight (weight)
  );

  always #5 clk = ~clk;

  // Expected weights by the cycle in which the unit must show them
  int unsigned cycle = 0;
  int          expected [int unsigned];
  string       label [int unsigned];
  int          checks = 0;
  int          errors = 0;
  string       group_name = "reset";

  // Compare in the middle of each cycle, then drive the next one
  always @(negedge clk) begin
    cycle++;
    if (expected.exists(cycle)) begin
      checks++;
      if (weight !== WEIGHT_BITS'(expected[cycle])) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("weight: FAIL in cycle %0d (%s): weight %0d, expected %0d from the rows sampled %0d cycles before",
                   cycle, label[cycle], weight, expected[cycle], LATENCY);
        end
      end
      expected.delete(cycle);
      label.delete(cycle);
    end
  end

  // Drive one cycle, sampling the given rows or not
  // Rows of the cycles without a sample are random, so that a unit that
  // takes its rows in any other cycle gives a wrong weight.
  task automatic drive(input logic [BITS-1:0] value, input logic take, input string what);
    @(negedge clk);
    #1;
    rows = take ? value : random_rows(32);
    sample = take;
    if (take) begin
      expected[cycle + LATENCY] = $countones(value);
      label[cycle + LATENCY] = what;
    end
  endtask

  // Sample the rows once, then wait the given number of cycles without a sample
  task automatic weigh(input logic [BITS-1:0] value, input int gap, input string what);
    drive(value, 1'b1, what);
    repeat (gap) drive('0, 1'b0, what);
  endtask

  // Rows with each bit set with a probability of ones/64
  function automatic logic [BITS-1:0] random_rows(input int ones);
    logic [BITS-1:0] value;
    if (ones == 32) begin
      for (int word = 0; word < BITS / 32; word++) begin
        value[word * 32 +: 32] = $urandom;
      end
    end else begin
      for (int position = 0; position < BITS; position++) begin
        value[position] = $urandom_range(63) < ones;
      end
    end
    return value;
  endfunction

  task automatic start_group(input string name);
    group_name = name;
    $display("weight: %s", name);
  endtask

  int unsigned seed = 1;
  int          gap;
  logic [BITS-1:0] value;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("weight: seed %0d, weight expected %0d cycles after its sample", seed, LATENCY);
    repeat (4) @(negedge clk);
    #1 rst_n = 1'b1;
    repeat (3) drive('0, 1'b0, "idle");

    // Check the extremes, spaced as at an iteration boundary
    start_group("all zero and all one rows");
    weigh('0, 6, "all zero");
    weigh('1, 6, "all one");
    weigh('0, 6, "all zero after all one");

    // Check every bit alone and every bit missing, which covers the edges of
    // every group of bits and every lane of every row
    start_group("each of the 1024 bits alone, then each bit clear in all ones");
    for (int position = 0; position < BITS; position++) begin
      value = '0;
      value[position] = 1'b1;
      weigh(value, 2, $sformatf("bit %0d alone (row %0d, lane %0d)", position, position / LANES, position % LANES));
    end
    for (int position = 0; position < BITS; position++) begin
      value = '1;
      value[position] = 1'b0;
      weigh(value, 2, $sformatf("bit %0d clear (row %0d, lane %0d)", position, position / LANES, position % LANES));
    end

    // Check whole rows, whole lanes and runs of 32 and 64 bits
    start_group("whole rows, whole lanes, runs of 32 and 64 bits");
    for (int row = 0; row < ROWS; row++) begin
      value = '0;
      value[row * LANES +: LANES] = '1;
      weigh(value, 2, $sformatf("row %0d", row));
    end
    for (int lane = 0; lane < LANES; lane++) begin
      value = '0;
      for (int row = 0; row < ROWS; row++) begin
        value[row * LANES + lane] = 1'b1;
      end
      weigh(value, 2, $sformatf("lane %0d of every row", lane));
    end
    for (int run = 0; run < BITS / 32; run++) begin
      value = '0;
      value[run * 32 +: 32] = '1;
      weigh(value, 2, $sformatf("bits %0d to %0d", run * 32, run * 32 + 31));
      weigh(~value, 2, $sformatf("all but bits %0d to %0d", run * 32, run * 32 + 31));
    end
    for (int run = 0; run < BITS / 64; run++) begin
      value = '0;
      value[run * 64 +: 64] = '1;
      weigh(value, 2, $sformatf("bits %0d to %0d", run * 64, run * 64 + 63));
    end

    // Check random rows at several densities, with the gap that the
    // sequencer leaves and with other gaps down to back to back samples
    start_group("random rows at densities 1/64 to 63/64, gaps of 0 to 9 cycles");
    foreach (DENSITIES[density]) begin
      int ones;
      ones = DENSITIES[density];
      for (int trial = 0; trial < 200; trial++) begin
        gap = trial < 50 ? 6 : $urandom_range(9);
        weigh(random_rows(ones), gap, $sformatf("random rows, density %0d/64, gap %0d", ones, gap));
      end
    end

    start_group("back to back samples");
    for (int trial = 0; trial < 300; trial++) begin
      weigh(random_rows($urandom_range(64)), 0, "back to back random rows");
    end
    for (int position = 0; position < BITS; position += 37) begin
      value = '0;
      value[position] = 1'b1;
      weigh(value, 0, $sformatf("back to back, bit %0d alone", position));
      weigh('1, 0, "back to back, all one");
      weigh('0, 0, "back to back, all zero");
    end

    // Let the last checks fall due
    repeat (LATENCY + 2) drive('0, 1'b0, "drain");
    if (expected.size() != 0) begin
      errors++;
      $display("weight: FAIL, %0d checks never fell due", expected.size());
    end

    if (errors == 0) begin
      $display("WEIGHT PASS: %0d samples compared with a popcount %0d cycles later", checks, LATENCY);
    end else begin
      $error("WEIGHT FAIL: %0d of %0d samples wrong", errors, checks);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "WEIGHT FAIL: watchdog after %0d cycles in %s", WATCHDOG_CYCLES, group_name);
  end

endmodule
