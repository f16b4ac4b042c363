// Suspect scan unit bench

module bfd_suspect_scan_tb;
  import bfd_pkg::*;

  localparam int COLUMNS = bfd_code_pkg::BLOCK_COLUMNS;
  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int RANDOM_SCANS = 1500;
  localparam int MAX_REPORTS = 10;
  localparam int WATCHDOG_CYCLES = 400000;

  logic                               clk = 1'b0;
  logic                               rst_n = 1'b0;
  logic                               clear = 1'b0;
  logic                               scan_p = 1'b0;
  logic [COLUMN_BITS-1:0]             column_p = '0;
  logic [LANES-1:0][COUNTER_BITS-1:0] counter_p = '0;
  logic [LANES-1:0][COUNTER_BITS-1:0] counter_f;
  logic                               done;
  logic [2:0][COLUMN_BITS-1:0]        suspect_column;
  logic [2:0][COLUMN_BITS-1:0]        suspect_lane;

  bfd_suspect_scan dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .clear          (clear),
    .scan_p         (scan_p),
    .column_p       (column_p),
    .counter_p      (counter_p),
    .counter_f      (counter_f),
    .done           (done),
    .suspect_column (suspect_column),
    .suspect_lane   (suspect_lane)
  );

  // The lanes carry the counters from stage P to stage F in one register
  always_ff @(posedge clk) begin
    counter_f <= counter_p;
  end

  always #5 clk = ~clk;

  logic [COUNTER_BITS-1:0] counters [COLUMNS][LANES];
  int   expected_index [3];
  int   scans = 0;
  int   errors = 0;
  int   done_count = 0;
  string case_name = "reset";

  always @(posedge clk) begin
    if (rst_n && done === 1'b1) done_count++;
  end

  // Suspects of the specification: the three highest counts, ties to the lowest bit index
  function automatic void reference();
    int found;
    found = 0;
    for (int count = 3; count >= 0; count--) begin
      for (int index = 0; index < COLUMNS * LANES && found < 3; index++) begin
        if (counters[index / LANES][index % LANES] == COUNTER_BITS'(count)) begin
          expected_index[found] = index;
          found++;
        end
      end
    end
  endfunction

  function automatic void clear_counters();
    foreach (counters[column, lane]) counters[column][lane] = '0;
  endfunction

  // Run one scan over every column, as during the first restore, and compare the suspects
  task automatic scan(input string name);
    int done_before;
    case_name = name;
    reference();
    @(negedge clk);
    clear = 1'b1;
    @(negedge clk);
    clear = 1'b0;
    repeat ($urandom_range(1, 4)) begin
      counter_p = random_word();
      column_p = $urandom;
      @(negedge clk);
    end
    done_before = done_count;
    for (int column = 0; column < COLUMNS; column++) begin
      scan_p = 1'b1;
      column_p = COLUMN_BITS'(column);
      for (int lane = 0; lane < LANES; lane++) counter_p[lane] = counters[column][lane];
      @(negedge clk);
    end
    scan_p = 1'b0;
    repeat (8) begin
      counter_p = random_word();
      column_p = $urandom;
      @(negedge clk);
    end
    scans++;
    if (done_count != done_before + 1) begin
      errors++;
      $display("suspects: FAIL in %s: done rose %0d times in the scan", name, done_count - done_before);
    end
    for (int k = 0; k < 3; k++) begin
      if (suspect_column[k] !== COLUMN_BITS'(expected_index[k] / LANES)
          || suspect_lane[k] !== COLUMN_BITS'(expected_index[k] % LANES)) begin
        errors++;
        if (errors <= MAX_REPORTS) begin
          $display("suspects: FAIL in %s: suspect %0d is column %0d lane %0d, expected column %0d lane %0d",
                   name, k, suspect_column[k], suspect_lane[k], expected_index[k] / LANES,
                   expected_index[k] % LANES);
        end
      end
    end
  endtask

  function automatic logic [LANES-1:0][COUNTER_BITS-1:0] random_word();
    logic [LANES-1:0][COUNTER_BITS-1:0] word;
    for (int k = 0; k < LANES * COUNTER_BITS / 32; k++) word[k * 32 +: 32] = $urandom;
    return word;
  endfunction

  // One hit in each of two groups and one in a third, in one column
  // The third bit found then lies in the third group, where the group index
  // joins the lane number. Odd groups set the lowest bit of that index.
  task automatic third_group_case(input int count, input int column, input int first_group,
                                  input int second_group, input int third_group, input int local_lane);
    clear_counters();
    counters[column][first_group * GROUP_LANES + $urandom_range(GROUP_LANES - 1)] = COUNTER_BITS'(count);
    counters[column][second_group * GROUP_LANES + $urandom_range(GROUP_LANES - 1)] = COUNTER_BITS'(count);
    counters[column][third_group * GROUP_LANES + local_lane] = COUNTER_BITS'(count);
    if ($urandom_range(1)) counters[column][third_group * GROUP_LANES + (local_lane + 1) % GROUP_LANES] = COUNTER_BITS'(count);
    for (int lower = 1; lower < count; lower++) begin
      counters[$urandom_range(COLUMNS - 1)][$urandom_range(LANES - 1)] = COUNTER_BITS'(lower);
    end
    scan($sformatf("count %0d in groups %0d, %0d and %0d of column %0d, third at lane %0d",
                   count, first_group, second_group, third_group, column, third_group * GROUP_LANES + local_lane));
  endtask

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("suspects: seed %0d", seed);
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    // Third bit of count 3 at position 21 of the scan's three groups, the
    // case of slot_group_s1[8], which is the lowest bit of the third group's index
    $display("suspects: third bit found in the third group");
    clear_counters();
    counters[0][3] = 2'd3;
    counters[0][9] = 2'd3;
    counters[0][3 * GROUP_LANES + 5] = 2'd3;
    scan("count 3 at lanes 3, 9 and 29 of column 0");
    clear_counters();
    counters[40][0] = 2'd3;
    counters[40][15] = 2'd3;
    counters[40][5 * GROUP_LANES + 5] = 2'd3;
    counters[41][0] = 2'd3;
    scan("count 3 at lanes 0, 15 and 45 of column 40");
    for (int count = 1; count <= 3; count++) begin
      for (int third_group = 2; third_group < GROUPS; third_group++) begin
        for (int local_lane = 0; local_lane < GROUP_LANES; local_lane++) begin
          int first_group;
          int second_group;
          first_group = $urandom_range(third_group - 2);
          second_group = $urandom_range(first_group + 1, third_group - 1);
          third_group_case(count, $urandom_range(COLUMNS - 1), first_group, second_group, third_group, local_lane);
        end
      end
    end

    // Counts of zero, with fewer than three counted bits
    $display("suspects: zero counts");
    clear_counters();
    scan("every count zero");
    for (int lane = 0; lane < 6; lane++) begin
      clear_counters();
      counters[0][lane] = 2'd1;
      scan($sformatf("count 1 at lane %0d of column 0 alone", lane));
      clear_counters();
      counters[0][lane] = 2'd2;
      counters[0][(lane + 2) % 5] = 2'd1;
      scan($sformatf("counts 2 and 1 among lanes 0 to 5 of column 0, from lane %0d", lane));
    end
    clear_counters();
    counters[71][127] = 2'd3;
    scan("count 3 at the last bit alone");

    // Group and column edges, and more than three bits at one count in one group
    $display("suspects: group and column edges");
    for (int lane = 0; lane < LANES; lane += GROUP_LANES) begin
      clear_counters();
      counters[5][lane + GROUP_LANES - 1] = 2'd2;
      counters[5][lane] = 2'd2;
      counters[6][lane] = 2'd2;
      counters[4][127] = 2'd1;
      scan($sformatf("count 2 at both edges of group %0d", lane / GROUP_LANES));
      clear_counters();
      for (int k = 0; k < GROUP_LANES; k++) counters[70][lane + k] = 2'd3;
      scan($sformatf("count 3 in every lane of group %0d", lane / GROUP_LANES));
    end
    for (int column = 0; column < COLUMNS; column++) begin
      clear_counters();
      counters[column][127] = 2'd2;
      counters[(column + 1) % COLUMNS][0] = 2'd2;
      counters[(column + 5) % COLUMNS][64] = 2'd2;
      scan($sformatf("count 2 at lane 127 of column %0d", column));
    end

    // Random counters, sparse and dense
    $display("suspects: %0d random scans", RANDOM_SCANS);
    for (int trial = 0; trial < RANDOM_SCANS; trial++) begin
      clear_counters();
      if (trial % 3 == 0) begin
        foreach (counters[column, lane]) counters[column][lane] = COUNTER_BITS'($urandom);
      end else begin
        repeat ($urandom_range(12)) begin
          counters[$urandom_range(COLUMNS - 1)][$urandom_range(LANES - 1)] = COUNTER_BITS'($urandom_range(1, 3));
        end
        if (trial % 3 == 2) begin
          int column;
          column = $urandom_range(COLUMNS - 1);
          repeat ($urandom_range(1, 12)) counters[column][$urandom_range(LANES - 1)] = COUNTER_BITS'($urandom_range(1, 3));
        end
      end
      scan($sformatf("random scan %0d", trial));
    end

    if (errors == 0) begin
      $display("SUSPECTS PASS: %0d scans, suspects equal to the specification's choice", scans);
    end else begin
      $error("SUSPECTS FAIL: %0d errors in %0d scans", errors, scans);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "SUSPECTS FAIL: watchdog after %0d cycles in %s", WATCHDOG_CYCLES, case_name);
  end

endmodule
