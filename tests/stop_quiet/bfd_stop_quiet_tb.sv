// Quiet memories after stop

module bfd_stop_quiet_tb;
  import bfd_model_pkg::*;

  localparam string CODE_TABLE = "tests/cases/code_table.txt";
  localparam string ENCODE_VECTORS = "tests/cases/encode_vectors.txt";
  localparam int CLASSES = 6;
  localparam int MIN_STOPS_EACH_RESULT = 8;
  localparam int MIN_FIRST_BOUNDARY_STOPS = 8;
  localparam int MIN_STOPS_AFTER_RESTORE = 4;
  localparam int WRITE_LINES = 12;
  localparam int WATCHDOG_CYCLES = 20000;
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

  bfd_model model;

  // Run settings
  realtime core_half_period;
  int codewords;
  int seed;
  int ready_percent;
  longint unsigned random_state;
  longint unsigned ready_state;

  // Stop windows
  logic window_open;
  longint cycle;
  longint stop_cycle;
  longint last_event_cycle;
  logic [bfd_pkg::ROWS-1:0][bfd_pkg::LANES-1:0] rows_at_stop;
  int stops;
  int windows_closed;
  int window_writes;
  int writes;
  int stops_with_writes;
  int failures;
  int frames;
  logic status_since_stop;
  int stops_since_frame;
  int result_count[4];
  int first_boundary_stops;
  int stops_after_restore;
  logic [1:0] last_result;
  int last_iterations;
  int last_restores;

  // Draw from a stream of its own for the codewords and for dec_ready
  // Register writes take a number of core cycles that depends on the period, so a shared stream
  // would give each period other codewords.
  function automatic longint unsigned next_random(ref longint unsigned state);
    longint unsigned mixed;
    state += 64'h9e3779b97f4a7c15;
    mixed = state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic longint unsigned random64();
    return next_random(random_state);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random64() % longint'(high - low + 1));
  endfunction

  function automatic void fail(string message);
    failures++;
    $display("FAIL: %s", message);
  endfunction

  // Note one write inside a stop window
  // Only the first writes are printed, since the mutant writes after every stop.
  function automatic void note_write(string what);
    writes++;
    window_writes++;
    if (writes <= WRITE_LINES) begin
      fail($sformatf("stop %0d: %s %0d cycles after stop (core cycle %0d)", stops, what, cycle - stop_cycle,
                     cycle));
    end else begin
      failures++;
    end
  endfunction

  // Clocks
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period)) begin
      period = 0.941;
    end
    core_half_period = period * 0.5ns;
    core_clk = 1'b0;
    forever #(core_half_period) core_clk = ~core_clk;
  end

  initial begin
    fab_clk = 1'b0;
    forever #(FAB_HALF_PERIOD) fab_clk = ~fab_clk;
  end

  // Watch the write enables from each stop to the next load
  // Signals are read at the rising edge that ends the cycle, before it acts. A beat's own
  // writes start in the cycle after it is accepted, so the cycle of the accepted beat is
  // still checked.
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1) begin
      if (dut.u_restart.stop !== 1'b0) begin
        if (window_open) begin
          fail($sformatf("stop %0d: a second stop before any load (core cycle %0d)", stops, cycle));
        end
        stops++;
        stops_since_frame++;
        window_open = 1'b1;
        stop_cycle = cycle;
        last_event_cycle = cycle;
        window_writes = 0;
        status_since_stop = 1'b0;
        rows_at_stop = dut.rows;
      end

      if (window_open) begin
        if (dut.u_dec_mem0.write_enable !== 1'b0 || dut.u_dec_mem1.write_enable !== 1'b0) begin
          note_write($sformatf("decision memory written at column %0d", dut.write_column));
        end
        if (dut.u_osc_mem0.write_enable !== 1'b0 || dut.u_osc_mem1.write_enable !== 1'b0
            || dut.u_osc_mem2.write_enable !== 1'b0 || dut.u_osc_mem3.write_enable !== 1'b0) begin
          note_write($sformatf("counter memory written at column %0d", dut.write_column));
        end
        if (dut.u_synd_rf.write_valid !== 1'b0) begin
          note_write("syndrome write_valid");
        end
        if (dut.u_synd_rf.write_select_w !== '0 || dut.u_synd_rf.clear_row !== '0
            || dut.u_synd_rf.restore_row !== '0) begin
          note_write("syndrome rows selected for a write, clear or restore");
        end
        if (dut.rows !== rows_at_stop) begin
          note_write("syndrome rows changed");
          rows_at_stop = dut.rows;
        end

        // Close the window at the first accepted beat
        if (dut.u_load.load_write === 1'b1) begin
          window_open = 1'b0;
          windows_closed++;
          if (window_writes != 0) begin
            stops_with_writes++;
          end
          if (!status_since_stop) begin
            fail($sformatf("stop %0d: the next load began before the status beat", stops));
          end
          $display("stop %0d: result %0d after %0d iterations and %0d restores, %0d cycles to the next load, %0d writes",
                   stops, last_result, last_iterations, last_restores, cycle - stop_cycle, window_writes);
        end
      end

      // Take the status beat
      if (dec_valid === 1'b1 && dec_ready === 1'b1 && dec_last === 1'b1) begin
        frames++;
        last_event_cycle = cycle;
        last_result = dec_data[1:0];
        last_iterations = dec_data[15:8];
        last_restores = dec_data[19:16];
        if (last_result != 2'd3 && stops_since_frame != 1) begin
          fail($sformatf("frame %0d: result %0d after %0d stops", frames, last_result, stops_since_frame));
        end
        if (last_result != 2'd3) begin
          result_count[last_result]++;
          first_boundary_stops += last_iterations == 0;
          stops_after_restore += last_restores != 0;
        end
        status_since_stop = 1'b1;
        stops_since_frame = 0;
      end

      if (cycle - last_event_cycle > WATCHDOG_CYCLES) begin
        $display("STOP QUIET FAIL: no stop and no status beat for %0d cycles, at stop %0d", WATCHDOG_CYCLES,
                 stops);
        $finish;
      end
      cycle++;
    end
  end

  // Hold dec_ready low at random, so that the unload and the window vary
  always @(negedge core_clk) begin
    dec_ready <= next_random(ready_state) % 100 < ready_percent;
  end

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

  task automatic set_config(int threshold, int max_iterations, int max_restarts, int stall_window);
    write_register(8'h01, threshold);
    write_register(8'h02, max_iterations);
    write_register(8'h03, max_restarts);
    write_register(8'h04, stall_window);
  endtask

  // Encode random data and put bits in error
  function automatic void make_codeword(ref column_t word[BLOCK_COLUMNS], input int errors);
    column_t clean[BLOCK_COLUMNS];
    int position;
    for (int column = 0; column < DATA_COLUMNS; column++) begin
      clean[column] = {random64(), random64()};
    end
    model.encode(clean);
    word = clean;
    for (int error = 0; error < errors; error++) begin
      do begin
        position = int'(random64() % CODE_BITS);
      end while (word[position / CIRCULANT][position % CIRCULANT] != clean[position / CIRCULANT][position % CIRCULANT]);
      word[position / CIRCULANT][position % CIRCULANT] ^= 1'b1;
    end
  endfunction

  task automatic send_codeword(ref column_t word[BLOCK_COLUMNS]);
    for (int column = 0; column < BLOCK_COLUMNS; column++) begin
      @(negedge core_clk);
      cw_valid = 1'b1;
      cw_data = word[column];
      cw_last = column == BLOCK_COLUMNS - 1;
      @(posedge core_clk);
      while (cw_ready !== 1'b1) begin
        @(posedge core_clk);
      end
    end
    @(negedge core_clk);
    cw_valid = 1'b0;
    cw_last = 1'b0;
  endtask

  // Pick the errors and settings of a codeword by class
  // The classes aim at a stop at the first boundary with and without errors, corrections,
  // the iteration limit and stalls with and without restores. The outcome is read from the
  // status beat.
  task automatic draw_codeword(input int class_index, output int errors, output int threshold,
                               output int max_iterations, output int max_restarts, output int stall_window);
    threshold = 4;
    max_iterations = 40;
    max_restarts = 8;
    stall_window = 3;
    case (class_index)
      0: errors = 0;
      1: errors = random_range(2, 20);
      2: begin
        errors = random_range(1, 40);
        max_iterations = 0;
      end
      3: begin
        errors = random_range(40, 70);
        threshold = 3;
        max_iterations = random_range(1, 6);
      end
      4: begin
        errors = random_range(45, 70);
        threshold = 3;
        max_restarts = 0;
        stall_window = random_range(1, 2);
      end
      default: begin
        errors = random_range(30, 50);
        threshold = 3;
        max_restarts = random_range(1, 3);
        stall_window = random_range(1, 3);
      end
    endcase
  endtask

  initial begin
    column_t word[BLOCK_COLUMNS];
    int errors;
    int threshold;
    int max_iterations;
    int max_restarts;
    int stall_window;
    int class_index;

    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("codewords=%d", codewords)) begin
      codewords = 192;
    end
    random_state = 64'(seed);
    ready_state = ~64'(seed);
    ready_percent = 100;
    window_open = 1'b0;
    cycle = 0;
    stop_cycle = 0;
    last_event_cycle = 0;
    stops = 0;
    windows_closed = 0;
    window_writes = 0;
    writes = 0;
    stops_with_writes = 0;
    failures = 0;
    frames = 0;
    status_since_stop = 1'b0;
    stops_since_frame = 0;
    result_count = '{0, 0, 0, 0};
    first_boundary_stops = 0;
    stops_after_restore = 0;
    last_result = '0;
    last_iterations = 0;
    last_restores = 0;

    // Build the encoder
    model = new();
    if (!model.load_table(CODE_TABLE) || !model.build_encoder() || !model.check_vectors(ENCODE_VECTORS)) begin
      $display("STOP QUIET FAIL: the code table, the encoder or the known-answer codewords failed");
      $finish;
    end

    // Reset in functional mode
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    cw_valid = 1'b0;
    cw_data = '0;
    cw_last = 1'b0;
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
    $display("Seed %0d, %0d codewords, core_clk half period %0t", seed, codewords, core_half_period);

    // Send the codewords one after the other
    // The working set of the next codeword is written while the current one decodes, since
    // it is copied only at the first beat.
    class_index = 0;
    draw_codeword(class_index, errors, threshold, max_iterations, max_restarts, stall_window);
    set_config(threshold, max_iterations, max_restarts, stall_window);
    for (int index = 1; index <= codewords; index++) begin
      int frames_before;
      make_codeword(word, errors);
      $display("Codeword %0d: class %0d, %0d errors, T %0d, N %0d, MAX_RESTARTS %0d, W %0d", index, class_index,
               errors, threshold, max_iterations, max_restarts, stall_window);
      frames_before = frames;
      ready_percent = (index % 3 == 0) ? 100 : random_range(30, 95);
      send_codeword(word);

      class_index = (class_index + 1) % CLASSES;
      draw_codeword(class_index, errors, threshold, max_iterations, max_restarts, stall_window);
      set_config(threshold, max_iterations, max_restarts, stall_window);
      while (frames == frames_before) begin
        @(posedge core_clk);
      end
      if (index % 2 == 1) begin
        repeat (random_range(1, 40)) @(posedge core_clk);
      end
    end
    repeat (100) @(posedge core_clk);

    // Verdict
    $display("Stops: %0d, %0d closed by a load and %0d open at the end; results %0d corrected, %0d iteration limit, %0d stalled; %0d at the first boundary, %0d after a restore",
             stops, windows_closed, stops - windows_closed, result_count[0], result_count[1], result_count[2],
             first_boundary_stops, stops_after_restore);
    if (stops == 0 || stops != frames) begin
      fail($sformatf("%0d stops for %0d frames", stops, frames));
    end
    for (int result = 0; result < 3; result++) begin
      if (result_count[result] < MIN_STOPS_EACH_RESULT) begin
        fail($sformatf("%0d stops with result %0d, fewer than %0d", result_count[result], result,
                       MIN_STOPS_EACH_RESULT));
      end
    end
    if (first_boundary_stops < MIN_FIRST_BOUNDARY_STOPS) begin
      fail($sformatf("%0d stops at the first boundary, fewer than %0d", first_boundary_stops,
                     MIN_FIRST_BOUNDARY_STOPS));
    end
    if (stops_after_restore < MIN_STOPS_AFTER_RESTORE) begin
      fail($sformatf("%0d stops after a restore, fewer than %0d", stops_after_restore, MIN_STOPS_AFTER_RESTORE));
    end
    if (writes != 0) begin
      $display("STOP QUIET FAIL: %0d writes after stop in %0d of %0d stops", writes,
               stops_with_writes + (window_open && window_writes != 0), stops);
    end else if (failures != 0) begin
      $display("STOP QUIET FAIL: %0d failures", failures);
    end else begin
      $display("STOP QUIET PASS: %0d stops, no decision, counter or syndrome write from stop to the next load",
               stops);
    end
    $finish;
  end

endmodule
