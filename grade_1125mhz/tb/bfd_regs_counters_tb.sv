// Register unit counter bench

module bfd_regs_counters_tb;

  localparam int MAX_REPORTS = 12;
  localparam int WATCHDOG_CYCLES = 1200000;
  localparam int MAX_CORRECTED = 8192;
  localparam int MAX_RESTORES = 8;

  // Register map
  localparam logic [7:0] ID = 8'h00;
  localparam logic [7:0] FLIP_THRESHOLD = 8'h01;
  localparam logic [7:0] MAX_ITERATIONS = 8'h02;
  localparam logic [7:0] MAX_RESTARTS = 8'h03;
  localparam logic [7:0] STALL_WINDOW = 8'h04;
  localparam logic [7:0] REFRESH_THRESHOLD = 8'h05;
  localparam logic [7:0] IRQ_STATUS = 8'h08;
  localparam logic [7:0] IRQ_ENABLE = 8'h09;
  localparam logic [7:0] CODEWORDS = 8'h10;
  localparam logic [7:0] FAILURES = 8'h11;
  localparam logic [7:0] FRAMING_ERRORS = 8'h12;
  localparam logic [7:0] ITERATIONS = 8'h13;
  localparam logic [7:0] RESTORES = 8'h14;
  localparam logic [7:0] CORRECTED_BITS = 8'h15;
  localparam logic [7:0] REFRESH_ALERTS = 8'h16;
  localparam logic [7:0] READ_ADDRESSES [20] = '{
    8'h00, 8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h08, 8'h09,
    8'h10, 8'h11, 8'h12, 8'h13, 8'h14, 8'h15, 8'h16,
    8'h06, 8'h0a, 8'h17, 8'h80, 8'hff
  };
  localparam logic [7:0] COUNTER_ADDRESSES [7] = '{
    CODEWORDS, FAILURES, FRAMING_ERRORS, ITERATIONS, RESTORES, CORRECTED_BITS, REFRESH_ALERTS
  };
  localparam int THRESHOLDS [7] = '{0, 1, 11, 12, 13, 8192, 16383};
  localparam int CORRECTED_COUNTS [8] = '{0, 1, 10, 11, 12, 13, 8191, 8192};
  localparam logic [1:0] SETTING_RESULTS [3] = '{2'd1, 2'd3, 2'd0};
  localparam logic [1:0] IRQ_RESULTS [3] = '{2'd2, 2'd3, 2'd0};

  // Unit ports
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        access_valid = 1'b0;
  logic        access_write = 1'b0;
  logic [7:0]  access_addr = '0;
  logic [31:0] access_wdata = '0;
  logic [31:0] access_rdata;
  logic [2:0]  cfg_threshold;
  logic [7:0]  cfg_max_iterations;
  logic [3:0]  cfg_max_restarts;
  logic [3:0]  cfg_stall_window;
  logic [13:0] cfg_refresh_threshold;
  logic [13:0] refresh_threshold = '0;
  logic        status_valid = 1'b0;
  logic [1:0]  status_result = '0;
  logic [7:0]  status_iterations = '0;
  logic [3:0]  status_restores = '0;
  logic [13:0] status_corrected = '0;
  logic        irq;

  bfd_regs dut (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .access_valid          (access_valid),
    .access_write          (access_write),
    .access_addr           (access_addr),
    .access_wdata          (access_wdata),
    .access_rdata          (access_rdata),
    .cfg_threshold         (cfg_threshold),
    .cfg_max_iterations    (cfg_max_iterations),
    .cfg_max_restarts      (cfg_max_restarts),
    .cfg_stall_window      (cfg_stall_window),
    .cfg_refresh_threshold (cfg_refresh_threshold),
    .refresh_threshold     (refresh_threshold),
    .status_valid          (status_valid),
    .status_result         (status_result),
    .status_iterations     (status_iterations),
    .status_restores       (status_restores),
    .status_corrected      (status_corrected),
    .irq                   (irq)
  );

  always #5 clk = ~clk;

  // Inputs of the next cycle, idle unless a step sets them
  typedef struct {
    logic        reset;
    logic        status;
    logic [1:0]  result;
    logic [7:0]  iterations;
    logic [3:0]  restores;
    logic [13:0] corrected;
    logic [13:0] threshold;
    logic        access;
    logic        write;
    logic [7:0]  addr;
    logic [31:0] wdata;
  } inputs_t;

  inputs_t next;

  // Register state that the interface description gives
  logic [31:0] model [logic [7:0]];
  logic        model_irq;
  logic [13:0] working_threshold = '0;

  int          cycle = 0;
  int          errors = 0;
  int          compares = 0;
  int          beats = 0;
  int          alerts = 0;
  int          full_check_every = 1;
  string       phase = "reset";

  function automatic void model_reset();
    model.delete();
    model[ID] = 32'h4246_4431;
    model[FLIP_THRESHOLD] = 32'd4;
    model[MAX_ITERATIONS] = 32'd40;
    model[MAX_RESTARTS] = 32'd8;
    model[STALL_WINDOW] = 32'd3;
    model[REFRESH_THRESHOLD] = 32'd0;
    model[IRQ_STATUS] = 32'd0;
    model[IRQ_ENABLE] = 32'd0;
    foreach (COUNTER_ADDRESSES[k]) begin
      model[COUNTER_ADDRESSES[k]] = 32'd0;
    end
    model_irq = 1'b0;
  endfunction

  function automatic logic [31:0] expected_read(input logic [7:0] addr);
    return model.exists(addr) ? model[addr] : 32'd0;
  endfunction

  // Advance the model over one clock edge with the given inputs
  function automatic void model_edge(input inputs_t in);
    logic [2:0] set;
    logic [2:0] clear;
    logic       alert;
    if (in.reset) begin
      model_reset();
      return;
    end
    model_irq = |(model[IRQ_STATUS][2:0] & model[IRQ_ENABLE][2:0]);

    alert = in.status && in.result == 2'd0
            && (in.restores != 0 || (in.threshold != 0 && in.corrected >= in.threshold));
    set = {alert, in.status && in.result == 2'd3, in.status && (in.result == 2'd1 || in.result == 2'd2)};
    clear = (in.access && in.write && in.addr == IRQ_STATUS) ? in.wdata[2:0] : 3'b000;
    model[IRQ_STATUS] = {29'd0, (model[IRQ_STATUS][2:0] & ~clear) | set};

    if (in.status) begin
      beats++;
      alerts += alert;
      model[CODEWORDS] += (in.result != 2'd3);
      model[FAILURES] += (in.result == 2'd1 || in.result == 2'd2);
      model[FRAMING_ERRORS] += (in.result == 2'd3);
      model[ITERATIONS] += in.iterations;
      model[RESTORES] += in.restores;
      model[CORRECTED_BITS] += in.corrected;
      model[REFRESH_ALERTS] += alert;
    end

    if (in.access && in.write) begin
      case (in.addr)
        FLIP_THRESHOLD: model[FLIP_THRESHOLD] = {29'd0, in.wdata[2:0]};
        MAX_ITERATIONS: model[MAX_ITERATIONS] = {24'd0, in.wdata[7:0]};
        MAX_RESTARTS: model[MAX_RESTARTS] = {28'd0, in.wdata[3:0]};
        STALL_WINDOW: model[STALL_WINDOW] = {28'd0, in.wdata[3:0]};
        REFRESH_THRESHOLD: model[REFRESH_THRESHOLD] = {18'd0, in.wdata[13:0]};
        IRQ_ENABLE: model[IRQ_ENABLE] = {29'd0, in.wdata[2:0]};
        default: ;
      endcase
    end
  endfunction

  task automatic report(input string what, input logic [31:0] seen, input logic [31:0] wanted);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("regs: FAIL in cycle %0d (%s): %s reads %h, expected %h", cycle, phase, what, seen, wanted);
    end
  endtask

  // Read every register in the current cycle and compare the outputs
  // The read data is combinational on the address while an access is valid,
  // so every address is read once in the cycle before the inputs are set.
  task automatic check_all();
    compares++;
    access_valid = 1'b1;
    access_write = 1'b0;
    foreach (READ_ADDRESSES[k]) begin
      access_addr = READ_ADDRESSES[k];
      #0.1;
      if (access_rdata !== expected_read(READ_ADDRESSES[k])) begin
        report($sformatf("address %h", READ_ADDRESSES[k]), access_rdata, expected_read(READ_ADDRESSES[k]));
      end
    end
    if (irq !== model_irq) report("irq", 32'(irq), 32'(model_irq));
    if (cfg_threshold !== model[FLIP_THRESHOLD][2:0]) report("cfg_threshold", 32'(cfg_threshold), model[FLIP_THRESHOLD]);
    if (cfg_max_iterations !== model[MAX_ITERATIONS][7:0]) report("cfg_max_iterations", 32'(cfg_max_iterations), model[MAX_ITERATIONS]);
    if (cfg_max_restarts !== model[MAX_RESTARTS][3:0]) report("cfg_max_restarts", 32'(cfg_max_restarts), model[MAX_RESTARTS]);
    if (cfg_stall_window !== model[STALL_WINDOW][3:0]) report("cfg_stall_window", 32'(cfg_stall_window), model[STALL_WINDOW]);
    if (cfg_refresh_threshold !== model[REFRESH_THRESHOLD][13:0]) report("cfg_refresh_threshold", 32'(cfg_refresh_threshold), model[REFRESH_THRESHOLD]);
  endtask

  // Run one cycle: compare, apply the next inputs, advance the model
  task automatic step();
    @(negedge clk);
    cycle++;
    if (rst_n && cycle % full_check_every == 0) check_all();
    rst_n = !next.reset;
    status_valid = next.status;
    status_result = next.result;
    status_iterations = next.iterations;
    status_restores = next.restores;
    status_corrected = next.corrected;
    refresh_threshold = next.threshold;
    access_valid = next.access;
    access_write = next.write;
    access_addr = next.addr;
    access_wdata = next.wdata;
    model_edge(next);
    next.reset = 1'b0;
    next.status = 1'b0;
    next.access = 1'b0;
    next.result = $urandom;
    next.iterations = $urandom;
    next.restores = $urandom;
    next.corrected = $urandom;
    next.write = $urandom;
    next.addr = $urandom;
    next.wdata = $urandom;
  endtask

  task automatic idle(input int cycles);
    repeat (cycles) step();
  endtask

  // Set a status beat of the next cycle
  // A framing error carries no other field, as on the decoder's output.
  task automatic beat(input logic [1:0] result, input int iterations, input int restores, input int corrected);
    next.status = 1'b1;
    next.result = result;
    next.iterations = result == 2'd3 ? 8'd0 : 8'(iterations);
    next.restores = result == 2'd3 ? 4'd0 : 4'(restores);
    next.corrected = result == 2'd3 ? 14'd0 : 14'(corrected);
    next.threshold = working_threshold;
  endtask

  task automatic random_beat();
    int restores;
    restores = $urandom_range(3) == 0 ? $urandom_range(1, MAX_RESTORES) : 0;
    beat(2'($urandom_range(3)), $urandom_range(255), restores, $urandom_range(MAX_CORRECTED));
  endtask

  task automatic write(input logic [7:0] addr, input logic [31:0] wdata);
    next.access = 1'b1;
    next.write = 1'b1;
    next.addr = addr;
    next.wdata = wdata;
  endtask

  task automatic read(input logic [7:0] addr);
    next.access = 1'b1;
    next.write = 1'b0;
    next.addr = addr;
  endtask

  task automatic start_phase(input string name);
    phase = name;
    $display("regs: %s", name);
  endtask

  // Set a counter by its RTL name, in the model too
  logic [31:0] forced_value;

  task automatic force_counter(input logic [7:0] addr, input logic [31:0] value);
    @(negedge clk);
    forced_value = value;
    case (addr)
      CODEWORDS: force dut.codewords = forced_value;
      FAILURES: force dut.failures = forced_value;
      FRAMING_ERRORS: force dut.framing_errors = forced_value;
      ITERATIONS: force dut.iterations = forced_value;
      RESTORES: force dut.restores = forced_value;
      CORRECTED_BITS: force dut.corrected_bits = forced_value;
      REFRESH_ALERTS: force dut.refresh_alerts = forced_value;
      default: ;
    endcase
    @(posedge clk);
    #1;
    case (addr)
      CODEWORDS: release dut.codewords;
      FAILURES: release dut.failures;
      FRAMING_ERRORS: release dut.framing_errors;
      ITERATIONS: release dut.iterations;
      RESTORES: release dut.restores;
      CORRECTED_BITS: release dut.corrected_bits;
      REFRESH_ALERTS: release dut.refresh_alerts;
      default: ;
    endcase
    model[addr] = value;
  endtask

  int unsigned seed = 1;

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("regs: seed %0d, every register compared in every cycle", seed);
    next = '{default: '0};
    model_reset();
    next.reset = 1'b1;
    idle(4);
    idle(3);

    // Spaced beats of each result code
    start_phase("spaced status beats of each result");
    for (int result = 0; result < 4; result++) begin
      for (int trial = 0; trial < 6; trial++) begin
        beat(2'(result), $urandom_range(255), trial % 3 == 0 ? $urandom_range(1, MAX_RESTORES) : 0,
             $urandom_range(MAX_CORRECTED));
        idle(1 + $urandom_range(8));
      end
    end
    beat(2'd0, 255, MAX_RESTORES, MAX_CORRECTED);
    idle(3);
    beat(2'd1, 0, 0, 0);
    idle(3);

    // Beats in consecutive cycles, and alternating with idle cycles
    start_phase("status beats back to back");
    repeat (40) begin
      random_beat();
      step();
    end
    repeat (20) begin
      random_beat();
      step();
      step();
    end
    repeat (4) begin
      beat(2'd3, 0, 0, 0);
      step();
    end
    repeat (4) begin
      beat(2'd0, 1, 1, 1);
      step();
    end
    idle(2);

    // Working threshold at 0, 1, at the corrected count and one above
    start_phase("refresh threshold against the corrected field");
    write(REFRESH_THRESHOLD, 32'd12);
    step();
    for (int k = 0; k < 7; k++) begin
      working_threshold = 14'(THRESHOLDS[k]);
      for (int c = 0; c < 8; c++) begin
        for (int result = 0; result < 3; result++) begin
          beat(2'(result), 5, 0, CORRECTED_COUNTS[c]);
          idle(1 + $urandom_range(2));
        end
        beat(2'd0, 7, 1, CORRECTED_COUNTS[c]);
        idle(1);
      end
    end
    working_threshold = 14'd12;
    // The alert reads the working threshold, which a register write does not change
    write(REFRESH_THRESHOLD, 32'd0);
    beat(2'd0, 2, 0, 12);
    idle(2);
    write(REFRESH_THRESHOLD, 32'h3fff);
    beat(2'd0, 2, 0, 11);
    idle(2);

    // Restores field from 0 to 8 under each result
    start_phase("restores field under each result");
    working_threshold = 14'd0;
    for (int restores = 0; restores <= MAX_RESTORES; restores++) begin
      for (int result = 0; result < 3; result++) begin
        beat(2'(result), $urandom_range(255), restores, $urandom_range(MAX_CORRECTED));
        idle(1);
      end
    end
    idle(2);

    // A write of 1 to a status bit in the cycle of a new event keeps the bit
    start_phase("IRQ_STATUS clear and set in the same cycle");
    write(IRQ_ENABLE, 32'h7);
    idle(2);
    for (int bit_index = 0; bit_index < 3; bit_index++) begin
      for (int offset = -2; offset <= 2; offset++) begin
        write(IRQ_STATUS, 32'h7);
        idle(2);
        for (int k = -3; k <= 3; k++) begin
          if (k == 0) beat(SETTING_RESULTS[bit_index], 3, bit_index == 2 ? 1 : 0, 4);
          if (k == offset) write(IRQ_STATUS, 32'(1 << bit_index));
          step();
        end
        idle(2);
      end
      // Clear the other bits in the cycle of the event
      write(IRQ_STATUS, 32'h7);
      idle(1);
      beat(SETTING_RESULTS[bit_index], 3, bit_index == 2 ? 1 : 0, 4);
      write(IRQ_STATUS, 32'h7 & ~(32'(1 << bit_index)));
      step();
      idle(2);
    end
    // Two events and a clear of all three bits in one cycle
    write(IRQ_STATUS, 32'hffff_fff8);
    idle(2);
    write(IRQ_ENABLE, 32'h0);
    beat(2'd2, 40, 8, 100);
    write(IRQ_STATUS, 32'h7);
    step();
    idle(2);

    // Interrupt output under each enable
    start_phase("IRQ_ENABLE and the interrupt output");
    for (int enable = 0; enable < 8; enable++) begin
      write(IRQ_ENABLE, 32'(enable));
      step();
      for (int bit_index = 0; bit_index < 3; bit_index++) begin
        beat(IRQ_RESULTS[bit_index], 9, bit_index == 2 ? 2 : 0, 4);
        idle(3);
        write(IRQ_STATUS, 32'(1 << bit_index));
        idle(3);
      end
    end

    // Writes to read-only and unmapped addresses, and configuration writes
    start_phase("writes to counters, ID and unmapped addresses, configuration writes");
    for (int k = 0; k < 7; k++) begin
      write(COUNTER_ADDRESSES[k], 32'hffff_ffff);
      if (k % 2 == 0) random_beat();
      step();
      idle(1);
    end
    write(ID, 32'h0);
    step();
    foreach (READ_ADDRESSES[k]) begin
      write(READ_ADDRESSES[k], $urandom);
      step();
    end
    repeat (200) begin
      if ($urandom_range(1)) write(8'($urandom_range(5)), $urandom);
      else if ($urandom_range(1)) read(8'($urandom_range(8'h17)));
      if ($urandom_range(2) == 0) random_beat();
      step();
    end

    // Random traffic with beats, writes and reads in any cycle
    start_phase("random beats, writes and reads");
    repeat (3000) begin
      int pick;
      pick = $urandom_range(9);
      working_threshold = $urandom_range(3) == 0 ? 14'd0 : 14'($urandom_range(40));
      if (pick < 4) begin
        beat(2'($urandom_range(3)), $urandom_range(255), $urandom_range(1) ? $urandom_range(MAX_RESTORES) : 0,
             $urandom_range(60));
      end
      if (pick > 6) write(8'($urandom_range(3) == 0 ? IRQ_STATUS : 8'($urandom_range(10))), $urandom);
      else if (pick > 4) read(8'($urandom_range(8'h17)));
      step();
    end

    // Counter wrap from forced start values
    // A run cannot count 2^32 beats, so each counter is set near its top by its RTL name.
    start_phase("counter wrap from forced values");
    idle(2);
    force_counter(CODEWORDS, 32'hffff_fffe);
    force_counter(FAILURES, 32'hffff_fffe);
    force_counter(FRAMING_ERRORS, 32'hffff_ffff);
    force_counter(ITERATIONS, 32'hffff_ff80);
    force_counter(RESTORES, 32'hffff_fffc);
    force_counter(CORRECTED_BITS, 32'hffff_f000);
    force_counter(REFRESH_ALERTS, 32'hffff_fffe);
    idle(2);
    beat(2'd0, 200, 3, 4095);
    step();
    beat(2'd1, 255, 8, 8192);
    step();
    beat(2'd3, 0, 0, 0);
    step();
    idle(1);
    beat(2'd0, 1, 1, 1);
    step();
    beat(2'd2, 7, 0, 0);
    step();
    idle(3);

    // CORRECTED_BITS wraps by counting alone, in 524,288 beats of 8,192
    start_phase("CORRECTED_BITS wrap by counting, 524288 beats");
    working_threshold = 14'd0;
    force_counter(CORRECTED_BITS, 32'h0000_0000);
    idle(1);
    full_check_every = 4096;
    for (int k = 0; k < 524288 + 4; k++) begin
      if (k == 524288 - 8) full_check_every = 1;
      beat(2'(k % 3), k % 256, 0, MAX_CORRECTED);
      step();
    end
    full_check_every = 1;
    idle(2);

    // A core reset clears every counter and IRQ_STATUS
    start_phase("reset after traffic");
    beat(2'd0, 1, 1, 1);
    next.reset = 1'b1;
    step();
    next.reset = 1'b1;
    step();
    idle(3);
    beat(2'd2, 5, 2, 7);
    step();
    idle(3);

    if (errors == 0) begin
      $display("REGS PASS: %0d status beats, %0d refresh alerts, every register compared in %0d cycles",
               beats, alerts, compares);
    end else begin
      $error("REGS FAIL: %0d errors in %0d compared cycles", errors, compares);
    end
    $finish;
  end

  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $fatal(1, "REGS FAIL: watchdog after %0d cycles in %s", WATCHDOG_CYCLES, phase);
  end

endmodule
