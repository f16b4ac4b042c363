// Scan capture test of the routed netlist

module bfd_capture_tb;

  localparam realtime HALF_PERIOD = 5ns;
  localparam int OUTPUT_BITS = 181;
  localparam int REPORTED = 5;

  // Ports common to both netlists
  logic core_rst_n;
  logic fab_rst_n;
  logic cw_valid;
  logic [127:0] cw_data;
  logic cw_last;
  logic dec_ready;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [15:0] scan_in;

  // Ports of the netlist under test
  logic core_clk;
  logic fab_clk;
  logic scan_en;
  logic test_mode;
  logic [OUTPUT_BITS-1:0] dut_outputs;

  // Ports of the reference netlist
  logic reference_core_clk;
  logic reference_fab_clk;
  logic reference_scan_en;
  logic reference_test_mode;
  logic [OUTPUT_BITS-1:0] reference_outputs;

  hotelier_bfd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cw_valid(cw_valid),
    .cw_ready(dut_outputs[0]),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .dec_valid(dut_outputs[1]),
    .dec_ready(dec_ready),
    .dec_data(dut_outputs[129:2]),
    .dec_last(dut_outputs[130]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(dut_outputs[131]),
    .reg_rdata(dut_outputs[163:132]),
    .reg_irq(dut_outputs[164]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(dut_outputs[180:165])
  );

  hotelier_bfd reference (
    .core_clk(reference_core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(reference_fab_clk),
    .fab_rst_n(fab_rst_n),
    .cw_valid(cw_valid),
    .cw_ready(reference_outputs[0]),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .dec_valid(reference_outputs[1]),
    .dec_ready(dec_ready),
    .dec_data(reference_outputs[129:2]),
    .dec_last(reference_outputs[130]),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reference_outputs[131]),
    .reg_rdata(reference_outputs[163:132]),
    .reg_irq(reference_outputs[164]),
    .scan_en(reference_scan_en),
    .test_mode(reference_test_mode),
    .scan_in(scan_in),
    .scan_out(reference_outputs[180:165])
  );

  wire [15:0] scan_out = dut_outputs[180:165];

  // Chain tables from the scan description
  `include "capture_chains.svh"

  // States and the read data of the memories
  bit state [FLOPS];
  bit reference_state [FLOPS];
  logic expected [FLOPS];
  logic [63:0] read_data [MEMORIES];
  logic dut_unscanned [UNSCANNED];
  logic reference_unscanned [UNSCANNED];
  `include "capture_access.svh"

  int patterns;
  int seed;
  int failures;
  int compared;
  int mismatches [CHAINS];
  longint unsigned random_state;

  // Draw random words (SplitMix64), the same in every simulator
  function automatic longint unsigned random_word();
    longint unsigned mixed;
    random_state += 64'h9e3779b97f4a7c15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic bit random_bit();
    longint unsigned word;
    word = random_word();
    return word[17];
  endfunction

  // Drive random functional inputs and scan inputs to both netlists
  task automatic random_inputs();
    cw_valid = random_bit();
    cw_data = {random_word(), random_word()};
    cw_last = random_bit();
    dec_ready = random_bit();
    reg_req = random_bit();
    reg_we = random_bit();
    reg_addr = 8'(random_word());
    reg_wdata = 32'(random_word());
    scan_in = 16'(random_word());
  endtask

  // Shift one pattern in and the last capture out
  // Before the edge that ends cycle j, scan_out shows position length - 1 - j of each chain, and
  // the bit given at cycle k comes to rest at position LONGEST - 1 - k.
  task automatic shift(bit load, bit unload);
    for (int cycle = 0; cycle < LONGEST; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        int position;
        position = LONGEST - 1 - cycle;
        if (load && position < CHAIN_LENGTH[chain]) begin
          scan_in[chain] = state[CHAIN_START[chain] + position] ^ LOAD_INVERT[CHAIN_START[chain] + position];
        end else begin
          scan_in[chain] = random_bit();
        end
        position = CHAIN_LENGTH[chain] - 1 - cycle;
        if (unload && position >= 0) begin
          compare_flop(chain, CHAIN_START[chain] + position);
        end
      end
      #(HALF_PERIOD);
      core_clk = 1'b1;
      fab_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      fab_clk = 1'b0;
    end
  endtask

  // Compare one unloaded flop with the reference
  task automatic compare_flop(int chain, int flop);
    logic captured;
    captured = scan_out[chain] ^ UNLOAD_INVERT[flop];
    compared++;
    if (captured !== expected[flop]) begin
      mismatches[chain]++;
      if (mismatches[chain] <= REPORTED) begin
        $display("Chain %0d position %0d (%s): captured %b, expected %b", chain,
                 flop - CHAIN_START[chain], FLOP_NAME[flop], captured, expected[flop]);
      end
    end
  endtask

  // Load the state into the reference through its scan inputs, each flop on its own
  // Two edges with the resets high also bring the reference's reset synchronizers to 1.
  task automatic deposit_reference();
    for (int flop = 0; flop < FLOPS; flop++) begin
      reference_state[flop] = state[flop];
    end
    reference_scan_en = SHIFT_SCAN_EN;
    reference_test_mode = SHIFT_TEST_MODE;
    force_reference_state();
    repeat (2) begin
      #(HALF_PERIOD);
      reference_core_clk = 1'b1;
      reference_fab_clk = 1'b1;
      #(HALF_PERIOD);
      reference_core_clk = 1'b0;
      reference_fab_clk = 1'b0;
    end
    release_reference_state();
  endtask

  // Apply one edge of each clock to both netlists in capture or functional mode
  task automatic capture(int pattern, bit scan_enable, bit test_enable);
    int output_mismatches;
    int unknown;
    int changed;
    scan_en = scan_enable;
    test_mode = test_enable;
    reference_scan_en = scan_enable;
    reference_test_mode = test_enable;
    random_inputs();

    // Give every memory the same random read data in both netlists
    // Shift reads and writes the memories at random, so their read data are known only once set.
    for (int memory = 0; memory < MEMORIES; memory++) begin
      read_data[memory] = random_word();
    end
    force_read_data();
    #(HALF_PERIOD);

    // Check the outputs and the unscanned flops before the edge
    output_mismatches = 0;
    for (int index = 0; index < OUTPUT_BITS; index++) begin
      if (dut_outputs[index] !== reference_outputs[index] || $isunknown(dut_outputs[index])) begin
        output_mismatches++;
      end
    end
    if (output_mismatches != 0) begin
      $display("Pattern %0d: %0d output bits differ from the reference", pattern, output_mismatches);
      failures++;
    end
    read_unscanned();
    for (int flop = 0; flop < UNSCANNED; flop++) begin
      if (dut_unscanned[flop] !== 1'b1 || reference_unscanned[flop] !== 1'b1) begin
        $display("Pattern %0d: unscanned flop %s holds %b, and %b in the reference", pattern,
                 UNSCANNED_NAME[flop], dut_unscanned[flop], reference_unscanned[flop]);
        failures++;
      end
    end

    // Capture
    core_clk = 1'b1;
    fab_clk = 1'b1;
    reference_core_clk = 1'b1;
    reference_fab_clk = 1'b1;
    #(HALF_PERIOD);
    core_clk = 1'b0;
    fab_clk = 1'b0;
    reference_core_clk = 1'b0;
    reference_fab_clk = 1'b0;
    read_reference_state();
    release_read_data();
    unknown = 0;
    changed = 0;
    for (int flop = 0; flop < FLOPS; flop++) begin
      if ($isunknown(expected[flop])) begin
        unknown++;
      end else if (expected[flop] != state[flop]) begin
        changed++;
      end
    end
    $display("Pattern %0d: the capture changes %0d flops in the reference", pattern, changed);
    if (unknown != 0) begin
      $display("Pattern %0d: the reference leaves %0d flops unknown", pattern, unknown);
      failures++;
    end

    // Return to shift mode
    scan_en = SHIFT_SCAN_EN;
    test_mode = SHIFT_TEST_MODE;
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("patterns=%d", patterns)) begin
      patterns = 4;
    end
    random_state = 64'(seed);
    failures = 0;
    compared = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches[chain] = 0;
    end
    $display("Capture test: %0d chains, %0d flops, %0d patterns, seed %0d", CHAINS, FLOPS, patterns, seed);

    // Clear the reset synchronizers of both netlists and enter shift mode
    core_clk = 1'b0;
    fab_clk = 1'b0;
    reference_core_clk = 1'b0;
    reference_fab_clk = 1'b0;
    scan_en = SHIFT_SCAN_EN;
    test_mode = SHIFT_TEST_MODE;
    reference_scan_en = SHIFT_SCAN_EN;
    reference_test_mode = SHIFT_TEST_MODE;
    random_inputs();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    #(HALF_PERIOD);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;

    // Load, capture and unload each pattern, the next load shifting the last capture out
    // Even patterns capture in capture mode and odd ones in functional mode.
    for (int pattern = 0; pattern <= patterns; pattern++) begin
      bit functional;
      if (pattern < patterns) begin
        for (int flop = 0; flop < FLOPS; flop++) begin
          state[flop] = random_bit();
        end
      end
      shift(pattern < patterns, pattern > 0);
      if (pattern > 0) begin
        $display("Pattern %0d unloaded: %0d flops compared so far", pattern - 1, compared);
      end
      if (pattern == patterns) begin
        break;
      end
      deposit_reference();
      functional = pattern % 2 == 1;
      $display("Pattern %0d loaded, capture in %s mode", pattern, functional ? "functional" : "capture");
      if (functional) begin
        capture(pattern, FUNCTIONAL_SCAN_EN, FUNCTIONAL_TEST_MODE);
      end else begin
        capture(pattern, CAPTURE_SCAN_EN, CAPTURE_TEST_MODE);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %2d: %4d flops, %0d mismatches", chain, CHAIN_LENGTH[chain], mismatches[chain]);
      if (mismatches[chain] != 0) begin
        failures++;
      end
    end
    if (compared != patterns * FLOPS) begin
      $display("Compared %0d flops, not %0d", compared, patterns * FLOPS);
      failures++;
    end
    if (failures != 0) begin
      $error("CAPTURE FAIL: %0d failures in %0d patterns", failures, patterns);
    end else begin
      $display("CAPTURE PASS: %0d patterns, %0d flops and %0d outputs compared in each, read data of %0d memories set, 0 flops masked",
               patterns, FLOPS, OUTPUT_BITS, MEMORIES);
    end
    $finish;
  end

endmodule
