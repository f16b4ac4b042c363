// Issue to syndrome update latency

module bfd_latency_tb;

  localparam int LATENCY_LIMIT = 7;
  localparam int COLUMNS = 72;
  localparam int LANES = 128;
  localparam int ERRORS = 2;
  localparam int MIN_UPDATES = 200;
  localparam int FLIP_THRESHOLD = 3;
  localparam int RANDOM_FRAMES = 2;
  localparam int WATCHDOG_CYCLES = 40000;
  localparam realtime CORE_HALF_PERIOD = 0.47ns;
  localparam realtime FAB_HALF_PERIOD = 2ns;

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

  // Decoding issues by cycle, and the row updates that each candidate latency explains
  // An update is the set of rows that one edge changes by flips. A column's flips change
  // exactly the four rows of its circulants, so the true latency explains every update.
  localparam int MAX_LATENCY = 16;
  localparam int ROWS = bfd_pkg::ROWS;

  logic [ROWS-1:0] issued_rows [longint];
  int explained [1:MAX_LATENCY];
  int unexplained [1:MAX_LATENCY];
  logic [ROWS-1:0][LANES-1:0] rows_before;
  logic rows_replaced;
  longint cycle;
  longint last_issue;
  int issues;
  int updates;
  int other_updates;
  int failures;
  int frames;
  longint unsigned random_state;

  function automatic longint unsigned random64();
    longint unsigned mixed;
    random_state += 64'h9e3779b97f4a7c15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("FAIL: %s", message);
  endfunction

  // Turn a column's row selects into the set of rows it writes
  function automatic logic [ROWS-1:0] select_rows(bfd_pkg::row_select_t select);
    logic [ROWS-1:0] found;
    found = '0;
    for (int k = 0; k < bfd_pkg::WEIGHT; k++) begin
      for (int choice = 0; choice < bfd_pkg::ROW_CHOICES; choice++) begin
        if (select[k][choice]) begin
          found[k + choice] = 1'b1;
        end
      end
    end
    return found;
  endfunction

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_HALF_PERIOD) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #(FAB_HALF_PERIOD) fab_clk = ~fab_clk;
  end

  // Probe the column issue and the row updates
  // Signals are read at the rising edge that ends the cycle, before it acts. The rows that
  // differ from those of the cycle before were written by the edge that ended that cycle.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      logic [ROWS-1:0] changed;
      longint update;

      // Note a decoding issue with the rows of its column
      if (dut.u_sched.valid_i && !dut.u_sched.restore_i && !dut.u_sched.unload_i) begin
        issued_rows[cycle] = select_rows(dut.table_row_select);
        last_issue = cycle;
        issues++;
      end

      // Find the rows that the last edge changed
      changed = '0;
      for (int row = 0; row < ROWS; row++) begin
        changed[row] = dut.rows[row] !== rows_before[row];
      end
      update = cycle - 1;

      // Credit the update to the issue that each latency points at
      // Restores and clears replace whole rows, and updates long after any issue come from
      // the load unit; neither is a column's update.
      if (changed != '0 && cycle > 1) begin
        if (rows_replaced || update - last_issue > MAX_LATENCY) begin
          other_updates++;
        end else begin
          updates++;
          for (int latency = 1; latency <= MAX_LATENCY; latency++) begin
            longint issue;
            issue = update - latency + 1;
            if (issued_rows.exists(issue) && issued_rows[issue] == changed) begin
              explained[latency]++;
            end else begin
              unexplained[latency]++;
            end
          end
        end
      end
      rows_before = dut.rows;
      rows_replaced = dut.u_synd_rf.restore_row != '0 || dut.u_synd_rf.clear_row != '0;
      cycle++;
    end
  end

  // Send a codeword of zeros with some bits in error, or of random bits
  task automatic send_codeword(bit random_bits);
    logic [COLUMNS-1:0][LANES-1:0] word;
    for (int column = 0; column < COLUMNS; column++) begin
      for (int part = 0; part < LANES / 64; part++) begin
        word[column][64 * part +: 64] = random_bits ? random64() : 64'd0;
      end
    end
    if (!random_bits) begin
      for (int error = 0; error < ERRORS; error++) begin
        int position;
        position = int'(random64() % (COLUMNS * LANES));
        word[position / LANES][position % LANES] ^= 1'b1;
      end
    end
    for (int column = 0; column < COLUMNS; column++) begin
      @(negedge core_clk);
      cw_valid = 1'b1;
      cw_data = word[column];
      cw_last = column == COLUMNS - 1;
      @(posedge core_clk);
      while (cw_ready !== 1'b1) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    cw_valid = 1'b0;
    cw_last = 1'b0;
  endtask

  // Write a register through the four-phase port
  task automatic write_register(logic [7:0] address, logic [31:0] data);
    @(negedge fab_clk);
    reg_req = 1'b1;
    reg_we = 1'b1;
    reg_addr = address;
    reg_wdata = data;
    do begin
      @(posedge fab_clk);
    end while (reg_ack !== 1'b1);
    @(negedge fab_clk);
    reg_req = 1'b0;
    reg_we = 1'b0;
    do begin
      @(posedge fab_clk);
    end while (reg_ack !== 1'b0);
  endtask

  // Wait for the status beat of a frame
  task automatic wait_frame();
    do begin
      @(posedge core_clk);
    end while (!(dec_valid === 1'b1 && dec_ready === 1'b1 && dec_last === 1'b1));
    frames++;
    $display("Frame %0d: result %0d after %0d iterations, %0d issues and %0d column updates so far", frames,
             dec_data[1:0], dec_data[15:8], issues, updates);
  endtask

  // Watchdog
  initial begin
    #(WATCHDOG_CYCLES * 2 * CORE_HALF_PERIOD);
    $fatal(1, "LATENCY FAIL: no end after %0d cycles", WATCHDOG_CYCLES);
  end

  initial begin
    random_state = 64'd7;
    cycle = 0;
    last_issue = -1000;
    issues = 0;
    updates = 0;
    other_updates = 0;
    failures = 0;
    frames = 0;
    rows_replaced = 1'b0;
    for (int latency = 1; latency <= MAX_LATENCY; latency++) begin
      explained[latency] = 0;
      unexplained[latency] = 0;
    end

    // Reset in functional mode
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cw_valid = 1'b0;
    cw_data = '0;
    cw_last = 1'b0;
    dec_ready = 1'b1;
    reg_req = 1'b0;
    reg_we = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    repeat (8) @(posedge fab_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    repeat (8) @(posedge core_clk);

    // Lower the flip threshold, so that more columns flip
    write_register(8'h01, FLIP_THRESHOLD);
    $display("Flip threshold set to %0d", FLIP_THRESHOLD);

    // Decode a correctable codeword, which stops early, then random bits, which restart
    $display("Sending a codeword with %0d bits in error", ERRORS);
    send_codeword(1'b0);
    wait_frame();
    repeat (RANDOM_FRAMES) begin
      $display("Sending a codeword of random bits");
      send_codeword(1'b1);
      wait_frame();
    end
    repeat (20) @(posedge core_clk);

    // Verdict
    $display("Latency: %0d issues, %0d column updates, %0d restores, clears and loads", issues, updates,
             other_updates);
    begin
      int found;
      int latency_found;
      int best;
      found = 0;
      latency_found = 0;
      best = 1;
      for (int latency = 1; latency <= MAX_LATENCY; latency++) begin
        if (explained[latency] > 0) begin
          $display("  latency %2d cycles explains %0d updates, not %0d", latency, explained[latency],
                   unexplained[latency]);
        end
        if (unexplained[latency] == 0 && explained[latency] >= MIN_UPDATES) begin
          found++;
          latency_found = latency;
        end
        best = explained[latency] > explained[best] ? latency : best;
      end
      if (found != 1) begin
        fail($sformatf("%0d latencies explain all %0d column updates, %0d cycles the most", found, updates,
                       best));
      end else if (latency_found > LATENCY_LIMIT) begin
        fail($sformatf("issue to syndrome update takes %0d cycles, over the limit of %0d", latency_found,
                       LATENCY_LIMIT));
      end
      if (failures != 0) begin
        $error("LATENCY FAIL: %0d failures", failures);
      end else begin
        $display("LATENCY PASS: issue to syndrome update in %0d cycles, limit %0d", latency_found,
                 LATENCY_LIMIT);
      end
    end
    $finish;
  end

endmodule
