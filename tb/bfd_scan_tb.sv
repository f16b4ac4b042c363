// Scan shift test of the stitched netlist

module bfd_scan_tb;

  localparam int CHAINS = 16;
  localparam int MAX_LENGTH = 1024;
  localparam int EXTRA_BITS = 64;
  localparam realtime HALF_PERIOD = 5ns;

  // Ports
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  logic cw_valid;
  logic cw_ready;
  logic [127:0] cw_data;
  logic cw_last;
  logic dec_valid;
  logic dec_ready;
  logic [127:0] dec_data;
  logic dec_last;
  logic reg_req;
  logic reg_we;
  logic [7:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  hotelier_bfd dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .cw_valid(cw_valid),
    .cw_ready(cw_ready),
    .cw_data(cw_data),
    .cw_last(cw_last),
    .dec_valid(dec_valid),
    .dec_ready(dec_ready),
    .dec_data(dec_data),
    .dec_last(dec_last),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain lengths and patterns
  int length [CHAINS];
  int inverts [CHAINS];
  bit pattern [CHAINS][MAX_LENGTH + EXTRA_BITS];
  int compared [CHAINS];
  int mismatches [CHAINS];
  int longest;
  int failures;
  longint unsigned random_state;

  // Draw pattern bits (SplitMix64), the same in every simulator
  function automatic bit random_bit();
    longint unsigned mixed;
    random_state += 64'h9e3779b97f4a7c15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    mixed = mixed ^ (mixed >> 31);
    return mixed[17];
  endfunction

  // Read the chain lengths
  task automatic read_lengths();
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", chain), length[chain]) ||
          !$value$plusargs($sformatf("chain_inverts_%0d=%%d", chain), inverts[chain])) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      if (length[chain] < 1 || length[chain] > MAX_LENGTH) begin
        $fatal(1, "chain %0d has length %0d", chain, length[chain]);
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    $display("Read %0d chain lengths, the longest %0d flops", CHAINS, longest);
  endtask

  // Compare each chain's output with the bit shifted in length cycles before
  task automatic compare_outputs(int shifts);
    for (int chain = 0; chain < CHAINS; chain++) begin
      int index;
      logic expected;
      index = shifts - length[chain];
      if (index < 0) begin
        continue;
      end
      expected = pattern[chain][index] ^ inverts[chain][0];
      compared[chain]++;
      if (scan_out[chain] !== expected) begin
        mismatches[chain]++;
        if (mismatches[chain] <= 3) begin
          $display("Chain %0d after %0d shifts: scan_out %b, expected %b", chain, shifts,
                   scan_out[chain], expected);
        end
      end
    end
  endtask

  initial begin
    random_state = 64'd1;
    failures = 0;
    read_lengths();

    // Hold the functional inputs and enter scan shift mode
    core_clk = 1'b0;
    fab_clk = 1'b0;
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    cw_valid = 1'b0;
    cw_data = '0;
    cw_last = 1'b0;
    dec_ready = 1'b0;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    scan_in = '0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared[chain] = 0;
      mismatches[chain] = 0;
      for (int bit_index = 0; bit_index < MAX_LENGTH + EXTRA_BITS; bit_index++) begin
        pattern[chain][bit_index] = random_bit();
      end
    end

    // Shift the patterns through all chains at once
    // Bit k enters at the rising edge that ends cycle k, and after length[chain] more edges it
    // stands on scan_out, so it is compared on the falling edge of that cycle.
    for (int cycle = 0; cycle < longest + EXTRA_BITS; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][cycle];
      end
      #(HALF_PERIOD);
      core_clk = 1'b1;
      fab_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      fab_clk = 1'b0;
      compare_outputs(cycle + 1);
      if ((cycle + 1) % 100 == 0) begin
        $display("Shifted %0d cycles", cycle + 1);
      end
    end

    // Report each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("Chain %2d: %4d flops, %4d bits compared, %0d mismatches", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0 || compared[chain] < EXTRA_BITS) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
