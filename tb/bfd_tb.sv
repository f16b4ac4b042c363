// Decoder top-level testbench

module bfd_tb;

  import bfd_model_pkg::*;

  localparam int MODEL_D = 5;
  localparam int MODEL_LANES = 128;
  localparam int MAX_CANDIDATES = 8;
  localparam int REGISTERS = 13;
  localparam int REGISTER_TIMEOUT = 400;
  localparam int MAX_ERRORS = 20;
  localparam int MAX_VALUES = 8;
  localparam real FAB_PERIOD_NS = 4.0;
  localparam int DRIVE_SKEW_PS = 100;
  localparam string CODE_TABLE = "tests/cases/code_table.txt";
  localparam string ENCODE_VECTORS = "tests/cases/encode_vectors.txt";
  localparam string SUSPECT_CASES = "tests/cases/suspect_cases.txt";

  // Register addresses
  localparam logic [7:0] ADDRESS_ID = 8'h00;
  localparam logic [7:0] ADDRESS_FLIP_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDRESS_MAX_ITERATIONS = 8'h02;
  localparam logic [7:0] ADDRESS_MAX_RESTARTS = 8'h03;
  localparam logic [7:0] ADDRESS_STALL_WINDOW = 8'h04;
  localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h08;
  localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h09;
  localparam logic [7:0] ADDRESS_CODEWORDS = 8'h10;
  localparam logic [7:0] ADDRESS_FAILURES = 8'h11;
  localparam logic [7:0] ADDRESS_FRAMING_ERRORS = 8'h12;
  localparam logic [7:0] ADDRESS_ITERATIONS = 8'h13;
  localparam logic [7:0] ADDRESS_RESTORES = 8'h14;
  localparam logic [7:0] ADDRESS_CORRECTED_BITS = 8'h15;
  localparam logic [31:0] ID_VALUE = 32'h42464431;

  // Register table rows, in map order
  localparam int INDEX_ID = 0;
  localparam int INDEX_THRESHOLD = 1;
  localparam int INDEX_ITERATIONS_LIMIT = 2;
  localparam int INDEX_RESTARTS = 3;
  localparam int INDEX_STALL = 4;
  localparam int INDEX_IRQ_STATUS = 5;
  localparam int INDEX_IRQ_ENABLE = 6;
  localparam int INDEX_CODEWORDS = 7;
  localparam int INDEX_FAILURES = 8;
  localparam int INDEX_FRAMING = 9;
  localparam int INDEX_ITERATIONS = 10;
  localparam int INDEX_RESTORES = 11;
  localparam int INDEX_CORRECTED = 12;

  // Clocks and resets
  logic core_clk;
  logic fab_clk;
  logic core_rst_n;
  logic fab_rst_n;
  real core_period_ns;
  int core_high_ps;
  int core_low_ps;
  int fab_phase_ps;

  // Ports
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

  bfd_model #(.D(MODEL_D), .LANES(MODEL_LANES)) model;

  // Run settings
  string test_name;
  int seed;
  bit verbose;
  int errors;
  longint core_cycle = 0;
  longint run_start_cycle;
  longint cycle_limit;

  // Random numbers (SplitMix64), the same in every simulator
  longint unsigned random_state;

  function automatic longint unsigned random64();
    longint unsigned mixed;
    random_state += 64'h9e3779b97f4a7c15;
    mixed = random_state;
    mixed = (mixed ^ (mixed >> 30)) * 64'hbf58476d1ce4e5b9;
    mixed = (mixed ^ (mixed >> 27)) * 64'h94d049bb133111eb;
    return mixed ^ (mixed >> 31);
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % longint'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  function automatic bit chance(int percent);
    return random_below(100) < percent;
  endfunction

  // Report a failed check
  function automatic void fail(string message);
    errors++;
    $display("ERROR [%0t] core cycle %0d: %s", $realtime, core_cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("bfd_tb: %0d errors, stopping", errors);
      $display("BENCH FAIL");
      regress_verdict();
      $finish;
    end
  endfunction

  function automatic string status_text(column_t beat);
    return $sformatf("result %0d, %0d iterations, %0d restores, weight %0d, %0d corrected%0s",
                     beat[1:0], beat[15:8], beat[19:16], beat[42:32], beat[77:64],
                     ((beat & ~status_beat(3, 255, 15, 2047, 16383)) == '0) ? "" : ", other bits set");
  endfunction

  //--------------------------------------------------------------------------
  // Clocks

  // Change the core_clk period from the next half cycle on
  function automatic void set_core_period(real period);
    core_period_ns = period;
    core_high_ps = int'(period * 1000.0) / 2;
    core_low_ps = int'(period * 1000.0) - core_high_ps;
  endfunction

  // Take the period here, so that no other initial block has to run first
  initial begin
    real period;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    set_core_period(period);
    core_clk = 0;
    forever begin
      #(core_low_ps * 1ps);
      core_clk = 1;
      #(core_high_ps * 1ps);
      core_clk = 0;
    end
  end

  // Vary the phase between the clocks with the seed
  initial begin
    int phase_seed;
    if (!$value$plusargs("seed=%d", phase_seed))
      phase_seed = 1;
    fab_phase_ps = (phase_seed * 1237 + 311) % 4000;
    fab_clk = 0;
    #(fab_phase_ps * 1ps);
    forever begin
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 1;
      #(FAB_PERIOD_NS / 2.0);
      fab_clk = 0;
    end
  end

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  //--------------------------------------------------------------------------
  // Register expectations

  logic [31:0] register_value[REGISTERS][MAX_VALUES];
  int register_count[REGISTERS];
  realtime log_time[$];
  int log_index[$];
  logic [31:0] log_value[$];
  realtime irq_settle_time;
  realtime event_time[$];
  logic [31:0] event_value[$];

  function automatic int register_index(logic [7:0] address);
    case (address)
      ADDRESS_ID: return INDEX_ID;
      ADDRESS_FLIP_THRESHOLD: return INDEX_THRESHOLD;
      ADDRESS_MAX_ITERATIONS: return INDEX_ITERATIONS_LIMIT;
      ADDRESS_MAX_RESTARTS: return INDEX_RESTARTS;
      ADDRESS_STALL_WINDOW: return INDEX_STALL;
      ADDRESS_IRQ_STATUS: return INDEX_IRQ_STATUS;
      ADDRESS_IRQ_ENABLE: return INDEX_IRQ_ENABLE;
      ADDRESS_CODEWORDS: return INDEX_CODEWORDS;
      ADDRESS_FAILURES: return INDEX_FAILURES;
      ADDRESS_FRAMING_ERRORS: return INDEX_FRAMING;
      ADDRESS_ITERATIONS: return INDEX_ITERATIONS;
      ADDRESS_RESTORES: return INDEX_RESTORES;
      ADDRESS_CORRECTED_BITS: return INDEX_CORRECTED;
      default: return -1;
    endcase
  endfunction

  function automatic logic [31:0] reset_value(int index);
    case (index)
      INDEX_ID: return ID_VALUE;
      INDEX_THRESHOLD: return 4;
      INDEX_ITERATIONS_LIMIT: return 40;
      INDEX_RESTARTS: return 8;
      INDEX_STALL: return 3;
      default: return 0;
    endcase
  endfunction

  // Field mask of a read-write register, 0 for the others
  function automatic logic [31:0] write_mask(int index);
    case (index)
      INDEX_THRESHOLD: return 32'h7;
      INDEX_ITERATIONS_LIMIT: return 32'hff;
      INDEX_RESTARTS: return 32'hf;
      INDEX_STALL: return 32'hf;
      INDEX_IRQ_ENABLE: return 32'h3;
      default: return 0;
    endcase
  endfunction

  function automatic bit has_value(int index, logic [31:0] value);
    for (int k = 0; k < register_count[index]; k++)
      if (register_value[index][k] == value)
        return 1;
    return 0;
  endfunction

  function automatic void log_change(int index, logic [31:0] value);
    log_time.push_back($realtime);
    log_index.push_back(index);
    log_value.push_back(value);
  endfunction

  // Replace the candidates of a register with one value
  function automatic void register_set(int index, logic [31:0] value);
    register_value[index][0] = value;
    register_count[index] = 1;
    log_change(index, value);
  endfunction

  // Add a candidate to a register
  function automatic void register_add(int index, logic [31:0] value);
    if (has_value(index, value))
      return;
    if (register_count[index] == MAX_VALUES) begin
      fail($sformatf("more than %0d possible values of register %0d", MAX_VALUES, index));
      return;
    end
    register_value[index][register_count[index]] = value;
    register_count[index]++;
    log_change(index, value);
  endfunction

  function automatic void registers_reset();
    for (int index = 0; index < REGISTERS; index++)
      register_set(index, reset_value(index));
    irq_settle_time = $realtime;
  endfunction

  // Add to every candidate of a counter
  function automatic void counter_add(int index, int amount);
    for (int k = 0; k < register_count[index]; k++) begin
      register_value[index][k] += amount;
      log_change(index, register_value[index][k]);
    end
  endfunction

  // Set bits in every candidate of IRQ_STATUS
  function automatic void irq_set(logic [31:0] bits);
    logic [31:0] values[MAX_VALUES];
    int count;
    values = register_value[INDEX_IRQ_STATUS];
    count = register_count[INDEX_IRQ_STATUS];
    register_count[INDEX_IRQ_STATUS] = 0;
    for (int k = 0; k < count; k++)
      register_add(INDEX_IRQ_STATUS, values[k] | bits);
    irq_settle_time = $realtime;
  endfunction

  // Level of reg_irq, -1 while the candidates disagree
  function automatic int irq_level();
    int level;
    int candidate;
    level = -1;
    for (int s = 0; s < register_count[INDEX_IRQ_STATUS]; s++)
      for (int e = 0; e < register_count[INDEX_IRQ_ENABLE]; e++) begin
        candidate = |(register_value[INDEX_IRQ_STATUS][s] & register_value[INDEX_IRQ_ENABLE][e] & 32'h3);
        if (level == -1)
          level = candidate;
        else if (level != candidate)
          return -1;
      end
    return level;
  endfunction

  //--------------------------------------------------------------------------
  // Codeword source

  column_t source_data[$];
  bit source_last[$];
  int source_tag[$];
  int source_gap_percent;
  bit idle_noise;
  bit source_flushed;
  int tag_errors[int];
  int next_tag;

  // Input framing
  column_t input_beats[BLOCK_COLUMNS];
  int input_count;
  int input_tag;
  bfd_config_t input_settings[MAX_CANDIDATES];
  int input_setting_count;
  int frames_started;
  int frames_closed;
  int frames_done;

  // Expected frames
  typedef struct {
    bit framing;
    int number;
    int tag;
    int candidates;
    column_t beats[MAX_CANDIDATES][FRAME_BEATS];
    bfd_config_t setting[MAX_CANDIDATES];
    longint closed_cycle;
  } frame_t;

  frame_t expected_frames[$];
  bit [MAX_CANDIDATES-1:0] head_alive;
  int output_index;
  longint head_first_valid;
  bit head_valid_seen;

  // Decode statistics
  int stat_iterations[$];
  int stat_restores[$];
  longint stat_cycles[$];
  int restored_frames;
  int corrected_after_restore;
  int result_count[4];

  // Regression bookkeeping
  bit regress_report = 0;
  int head_errors;
  int tag_class[int];
  int tag_beats[int];
  int mismatched_frames;
  int most_iterations;
  int most_restores;

  // End a regression run that saw an error with a nonzero exit status
  function automatic void regress_verdict();
    if (regress_report && errors != 0)
      $error("bfd_tb: regression seed %0d ends with %0d errors", seed, errors);
  endfunction

  // Write in progress, for the working-set capture
  bit write_in_progress;
  int write_index;
  logic [31:0] write_value;

  // Reset bookkeeping
  int core_edges_since_release;
  bit dec_hold;
  column_t dec_hold_data;
  logic dec_hold_last;
  longint last_activity_cycle;

  // Candidate working sets of a codeword starting now
  function automatic void capture_settings();
    logic [31:0] values[4][MAX_VALUES + 1];
    int count[4];
    int index;
    bfd_config_t setting;
    for (int field = 0; field < 4; field++) begin
      index = INDEX_THRESHOLD + field;
      count[field] = register_count[index];
      for (int k = 0; k < register_count[index]; k++)
        values[field][k] = register_value[index][k];
      if (write_in_progress && write_index == index && !has_value(index, write_value)) begin
        values[field][count[field]] = write_value;
        count[field]++;
      end
    end
    input_setting_count = 0;
    for (int a = 0; a < count[0]; a++)
      for (int b = 0; b < count[1]; b++)
        for (int c = 0; c < count[2]; c++)
          for (int d = 0; d < count[3]; d++)
            if (input_setting_count < MAX_CANDIDATES) begin
              setting.threshold = int'(values[0][a]);
              setting.max_iterations = int'(values[1][b]);
              setting.max_restarts = int'(values[2][c]);
              setting.stall_window = int'(values[3][d]);
              input_settings[input_setting_count] = setting;
              input_setting_count++;
            end
    if (input_setting_count > 1)
      $display("bfd_tb: codeword %0d starts with %0d possible working sets", frames_started, input_setting_count);
  endfunction

  // Close an input frame and predict its output
  function automatic void close_frame();
    frame_t frame;
    bit same;
    frame.framing = (input_count != BLOCK_COLUMNS);
    frame.number = frames_closed;
    frame.tag = input_tag;
    frame.closed_cycle = core_cycle;
    frame.candidates = 0;
    if (frame.framing) begin
      frame.candidates = 1;
      frame.beats[0][0] = status_beat(RESULT_FRAMING, 0, 0, 0, 0);
    end else begin
      for (int c = 0; c < input_setting_count; c++) begin
        model.channel = input_beats;
        model.decode(input_settings[c]);
        for (int k = 0; k < FRAME_BEATS; k++)
          frame.beats[frame.candidates][k] = model.output_beat(k);
        frame.setting[frame.candidates] = input_settings[c];
        same = 0;
        for (int p = 0; p < frame.candidates; p++)
          if (frame.beats[p] == frame.beats[frame.candidates])
            same = 1;
        if (!same)
          frame.candidates++;
      end
    end
    expected_frames.push_back(frame);
    frames_closed++;
  endfunction

  // Take one accepted input beat
  function automatic void input_beat(column_t data, logic last, int tag);
    if (input_count == 0) begin
      frames_started++;
      input_tag = tag;
      capture_settings();
    end
    if (input_count < BLOCK_COLUMNS)
      input_beats[input_count] = data;
    input_count++;
    if (last) begin
      close_frame();
      input_count = 0;
    end
  endfunction

  //--------------------------------------------------------------------------
  // Output sink and comparison

  int sink_ready_percent;
  int sink_stall_left;

  function automatic void frame_done(column_t beat, frame_t frame);
    int result;
    int iterations;
    int restores;
    int corrected;
    result = beat[1:0];
    iterations = beat[15:8];
    restores = beat[19:16];
    corrected = beat[77:64];
    frames_done++;
    result_count[result]++;

    // Update every counter in the status beat's cycle
    if (result == RESULT_FRAMING)
      counter_add(INDEX_FRAMING, 1);
    else begin
      counter_add(INDEX_CODEWORDS, 1);
      counter_add(INDEX_ITERATIONS, iterations);
      counter_add(INDEX_RESTORES, restores);
      counter_add(INDEX_CORRECTED, corrected);
      if (result == RESULT_ITERATION_LIMIT || result == RESULT_STALLED)
        counter_add(INDEX_FAILURES, 1);
    end
    if (result != RESULT_CORRECTED) begin
      logic [31:0] event_bits;
      event_bits = (result == RESULT_FRAMING) ? 32'h2 : 32'h1;
      event_time.push_back($realtime);
      event_value.push_back(event_bits);
      irq_set(event_bits);
    end

    // Keep the figures of well-formed codewords
    if (result != RESULT_FRAMING) begin
      stat_iterations.push_back(iterations);
      stat_restores.push_back(restores);
      stat_cycles.push_back(head_valid_seen ? head_first_valid - frame.closed_cycle : -1);
      if (restores > 0)
        restored_frames++;
      if (restores > 0 && result == RESULT_CORRECTED)
        corrected_after_restore++;
    end
    if (regress_report)
      report_frame(beat, frame);
  endfunction

  // Compare one transferred output beat
  function automatic void output_beat(column_t data, logic last);
    frame_t frame;
    int frame_beats;
    bit [MAX_CANDIDATES-1:0] matched;
    column_t expected;
    if (expected_frames.size() == 0) begin
      fail($sformatf("output beat %h with no codeword expected", data));
      return;
    end
    frame = expected_frames[0];
    frame_beats = frame.framing ? 1 : FRAME_BEATS;
    if (output_index == 0) begin
      head_alive = (MAX_CANDIDATES'(1) << frame.candidates) - 1;
      head_errors = errors;
    end
    matched = '0;
    for (int c = 0; c < frame.candidates; c++)
      if (head_alive[c] && frame.beats[c][frame.framing ? 0 : output_index] == data)
        matched[c] = 1;
    expected = frame.beats[0][frame.framing ? 0 : output_index];
    for (int c = 0; c < frame.candidates; c++)
      if (head_alive[c]) begin
        expected = frame.beats[c][frame.framing ? 0 : output_index];
        break;
      end
    if (matched == '0) begin
      string place;
      place = $sformatf("codeword %0d (source codeword %0d, %0d errors, T %0d N %0d MAX_RESTARTS %0d W %0d%0s)",
                          frame.number, frame.tag, tag_errors.exists(frame.tag) ? tag_errors[frame.tag] : -1,
                          frame.setting[0].threshold, frame.setting[0].max_iterations,
                          frame.setting[0].max_restarts, frame.setting[0].stall_window,
                          (frame.candidates > 1) ? ", or another working set" : "");
      if (output_index == frame_beats - 1)
        fail($sformatf("%0s status beat: expected %0s, seen %0s", place, status_text(expected), status_text(data)));
      else
        fail($sformatf("%0s beat %0d: expected %h, seen %h, %0d bits differ",
                       place, output_index, expected, data, $countones(expected ^ data)));
      matched = head_alive;
    end
    head_alive = matched;
    if (last !== (output_index == frame_beats - 1))
      fail($sformatf("codeword %0d beat %0d: dec_last is %b", frame.number, output_index, last));
    output_index++;
    if (output_index == frame_beats || last === 1'b1) begin
      void'(expected_frames.pop_front());
      frame_done(data, frame);
      output_index = 0;
      head_valid_seen = 0;
    end
  endfunction

  // Stream edge: checks on the values before the edge, then both transfers, then the drives
  always @(posedge core_clk) begin
    bit holding;
    holding = (cw_valid === 1'b1) && !source_flushed;
    source_flushed = 0;

    // Check the reset gating and the ready and valid levels
    if (core_rst_n !== 1'b1) begin
      core_edges_since_release = 0;
      if (cw_ready !== 1'b0)
        fail("cw_ready is not 0 at an edge with core_rst_n low");
      if (dec_valid !== 1'b0)
        fail("dec_valid is not 0 at an edge with core_rst_n low");
      dec_hold = 0;
    end else begin
      core_edges_since_release++;
      if (cw_ready !== 1'b0 && cw_ready !== 1'b1)
        fail("cw_ready is unknown");
      if (dec_valid !== 1'b0 && dec_valid !== 1'b1)
        fail("dec_valid is unknown");
      if (core_edges_since_release > 4) begin
        if (frames_closed > frames_done && cw_ready === 1'b1)
          fail($sformatf("cw_ready is 1 while codeword %0d waits for its status beat", frames_done));
        if (frames_closed == frames_done && cw_ready !== 1'b1)
          fail($sformatf("cw_ready is 0 while the decoder waits for or loads codeword %0d", frames_closed));
      end
      if (dec_hold) begin
        if (dec_valid !== 1'b1)
          fail("dec_valid fell before its beat was transferred");
        else if (dec_data !== dec_hold_data || dec_last !== dec_hold_last)
          fail("dec_data or dec_last changed before the beat was transferred");
      end

      // Accept an input beat
      if (cw_valid === 1'b1 && cw_ready === 1'b1) begin
        if (source_data.size() == 0)
          fail("input beat accepted with no beat queued");
        else begin
          input_beat(source_data[0], source_last[0], source_tag[0]);
          void'(source_data.pop_front());
          void'(source_last.pop_front());
          void'(source_tag.pop_front());
        end
        holding = 0;
        last_activity_cycle = core_cycle;
      end

      // Take an output beat
      if (dec_valid === 1'b1 && !head_valid_seen && output_index == 0) begin
        head_valid_seen = 1;
        head_first_valid = core_cycle;
      end
      if (dec_valid === 1'b1 && dec_ready === 1'b1) begin
        output_beat(dec_data, dec_last);
        last_activity_cycle = core_cycle;
      end
      dec_hold = (dec_valid === 1'b1 && dec_ready !== 1'b1);
      dec_hold_data = dec_data;
      dec_hold_last = dec_last;
    end

    // Drive a little after the edge, so gated clocks inside see the old values
    if (!holding) begin
      if (source_data.size() > 0 && !chance(source_gap_percent)) begin
        cw_valid <= #(DRIVE_SKEW_PS * 1ps) 1;
        cw_data <= #(DRIVE_SKEW_PS * 1ps) source_data[0];
        cw_last <= #(DRIVE_SKEW_PS * 1ps) source_last[0];
      end else begin
        cw_valid <= #(DRIVE_SKEW_PS * 1ps) 0;
        cw_data <= #(DRIVE_SKEW_PS * 1ps) (idle_noise ? {random64(), random64()} : '0);
        cw_last <= #(DRIVE_SKEW_PS * 1ps) (idle_noise ? chance(50) : 1'b0);
      end
    end
    if (sink_stall_left > 0) begin
      sink_stall_left--;
      dec_ready <= #(DRIVE_SKEW_PS * 1ps) 0;
    end else
      dec_ready <= #(DRIVE_SKEW_PS * 1ps) chance(sink_ready_percent);
  end

  //--------------------------------------------------------------------------
  // Register port

  bit register_busy;
  bit register_abort;
  int acks_this_request;
  logic [31:0] rdata_held;
  logic ack_was;
  int fab_edges_in_reset;
  realtime fab_release_time;
  bit core_reset_seen;
  int register_accesses;

  // Monitor the handshake, one reg_ack for each request
  always @(posedge fab_clk) begin
    if (fab_rst_n !== 1'b1) begin
      if (reg_ack !== 1'b0)
        fail("reg_ack is not 0 at an edge with fab_rst_n low");
      if (fab_edges_in_reset >= 2 && reg_rdata !== 32'h0)
        fail($sformatf("reg_rdata is %h during fab_rst_n", reg_rdata));
      if (fab_edges_in_reset >= 3 && reg_irq !== 1'b0)
        fail("reg_irq is not 0 during fab_rst_n");
      fab_edges_in_reset++;
      rdata_held = 32'h0;
      ack_was = 0;
    end else begin
      fab_edges_in_reset = 0;
      if (reg_ack !== 1'b0 && reg_ack !== 1'b1)
        fail("reg_ack is unknown");
      if (reg_irq !== 1'b0 && reg_irq !== 1'b1)
        fail("reg_irq is unknown");
      if (reg_ack === 1'b1 && ack_was !== 1'b1) begin
        if (reg_req !== 1'b1)
          fail("reg_ack rose with no request");
        else if (acks_this_request != 0)
          fail("a second reg_ack for one request");
        acks_this_request++;
        rdata_held = reg_rdata;
      end else if (reg_rdata !== rdata_held)
        fail($sformatf("reg_rdata changed from %h to %h without an access completing", rdata_held, reg_rdata));
      if (reg_ack !== 1'b1 && ack_was === 1'b1 && reg_req === 1'b1)
        fail("reg_ack fell while reg_req was 1");
      ack_was = reg_ack;
    end
  end

  // Check reg_irq once it has settled
  always @(posedge fab_clk) begin
    int level;
    level = irq_level();
    if (fab_rst_n === 1'b1 && level >= 0
        && $realtime - irq_settle_time > 4 * FAB_PERIOD_NS + 3 * core_period_ns
        && $realtime - fab_release_time > 4 * FAB_PERIOD_NS
        && reg_irq !== level[0])
      fail($sformatf("reg_irq is %b, IRQ_STATUS and IRQ_ENABLE give %0d", reg_irq, level));
  end

  // Values a read may return, from the start of the access on
  function automatic bit read_acceptable(int index, logic [31:0] start_values[MAX_VALUES], int start_count,
                                         realtime start, logic [31:0] data);
    for (int k = 0; k < start_count; k++)
      if (start_values[k] == data)
        return 1;
    for (int k = log_time.size() - 1; k >= 0 && log_time[k] >= start; k--)
      if (log_index[k] == index && log_value[k] == data)
        return 1;
    return 0;
  endfunction

  function automatic bit changed_since(int index, realtime start);
    for (int k = log_time.size() - 1; k >= 0 && log_time[k] >= start; k--)
      if (log_index[k] == index)
        return 1;
    return 0;
  endfunction

  // Apply a write to the expectations, certain or not
  function automatic void expect_write(int index, logic [31:0] data, realtime start, bit certain);
    logic [31:0] values[MAX_VALUES];
    int count;
    logic [31:0] clear;
    logic [31:0] events;
    if (index < 0)
      return;
    if (write_mask(index) != 0) begin
      if (certain)
        register_set(index, data & write_mask(index));
      else
        register_add(index, data & write_mask(index));
    end

    // Write 1 to clear, where an event in the access may survive
    if (index == INDEX_IRQ_STATUS) begin
      clear = data & 32'h3;
      events = 0;
      for (int k = event_time.size() - 1; k >= 0 && event_time[k] >= start; k--)
        events |= event_value[k];
      values = register_value[INDEX_IRQ_STATUS];
      count = register_count[INDEX_IRQ_STATUS];
      if (certain)
        register_count[INDEX_IRQ_STATUS] = 0;
      for (int k = 0; k < count; k++) begin
        register_add(INDEX_IRQ_STATUS, values[k] & ~clear);
        register_add(INDEX_IRQ_STATUS, (values[k] & ~clear) | (events & clear));
      end
    end
    if (index == INDEX_IRQ_STATUS || index == INDEX_IRQ_ENABLE)
      irq_settle_time = $realtime;
  endfunction

  // One access through the four-phase handshake
  task automatic register_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output bit completed, input bit now = 0);
    int index;
    int waited;
    realtime start;
    logic [31:0] start_values[MAX_VALUES];
    int start_count;

    register_busy = 1;
    if (!now)
      @(posedge fab_clk);
    while (fab_rst_n !== 1'b1)
      @(posedge fab_clk);

    // Drive a little after the edge, away from the sampling edge
    if (!now)
      #(DRIVE_SKEW_PS * 1ps);

    index = register_index(address);
    start_count = 0;
    if (index >= 0) begin
      start_values = register_value[index];
      start_count = register_count[index];
    end
    core_reset_seen = (core_rst_n !== 1'b1);
    register_abort = 0;
    acks_this_request = 0;
    reg_req = 1;
    reg_we = write;
    reg_addr = address;
    reg_wdata = data;
    start = $realtime;
    register_accesses++;
    if (write && index >= 0) begin
      write_in_progress = 1;
      write_index = index;
      write_value = data & write_mask(index);
    end

    // Wait for reg_ack
    waited = 0;
    completed = 0;
    read_data = 'x;
    forever begin
      @(posedge fab_clk);
      if (register_abort)
        break;
      if (reg_ack === 1'b1) begin
        completed = 1;
        read_data = reg_rdata;
        break;
      end
      waited++;
      if (waited > REGISTER_TIMEOUT) begin
        fail($sformatf("no reg_ack for %0s of address %h", write ? "a write" : "a read", address));
        break;
      end
    end
    write_in_progress = 0;
    if (write && !register_abort)
      expect_write(index, data, start, completed && !core_reset_seen && core_rst_n === 1'b1);

    // Check read data
    if (completed) begin
      if (write) begin
        if (read_data !== 32'h0)
          fail($sformatf("reg_rdata is %h after a write to %h", read_data, address));
      end else if (index < 0) begin
        if (read_data !== 32'h0)
          fail($sformatf("read of unmapped address %h returned %h", address, read_data));
      end else if (!read_acceptable(index, start_values, start_count, start, read_data)) begin
        string values;
        values = "";
        for (int k = 0; k < start_count; k++)
          values = {values, $sformatf(" %h", start_values[k])};
        for (int k = log_time.size() - 1; k >= 0 && log_time[k] >= start; k--)
          if (log_index[k] == index)
            values = {values, $sformatf(" %h", log_value[k])};
        fail($sformatf("read of address %h returned %h, expected one of%0s", address, read_data, values));
      end else if (!changed_since(index, start) && register_count[index] > 1) begin
        register_set(index, read_data);
        if (index == INDEX_IRQ_STATUS || index == INDEX_IRQ_ENABLE)
          irq_settle_time = $realtime;
      end
    end

    // Drop the request and wait for reg_ack to fall
    if (completed) begin
      #(DRIVE_SKEW_PS * 1ps);
      if (!register_abort)
        reg_req = 0;
      waited = 0;
      forever begin
        @(posedge fab_clk);
        if (register_abort || reg_ack !== 1'b1)
          break;
        waited++;
        if (waited > REGISTER_TIMEOUT) begin
          fail($sformatf("reg_ack stays 1 after reg_req fell, address %h", address));
          break;
        end
      end
    end
    if (verbose)
      $display("bfd_tb: [%0t] %0s %h data %h -> %h, %0s, started %0t%0s", $realtime, write ? "write" : "read", address, data, read_data,
               completed ? "acknowledged" : "dropped", start, core_reset_seen ? ", met a core reset" : "");
    register_busy = 0;
  endtask

  // Register port agent, the one process that drives the handshake
  typedef struct {
    bit write;
    logic [7:0] address;
    logic [31:0] data;
    bit now;
  } register_command_t;

  register_command_t register_commands[$];
  int register_issued = 0;
  int register_finished = 0;
  logic [31:0] register_results[int];
  event register_kick;
  event register_complete;

  initial begin
    register_command_t command;
    logic [31:0] read_data;
    bit completed;
    forever begin
      if (register_commands.size() == 0)
        @(register_kick);
      if (register_commands.size() > 0) begin
        command = register_commands.pop_front();
        register_access(command.write, command.address, command.data, read_data, completed, command.now);
        register_finished++;
        register_results[register_finished] = read_data;
        -> register_complete;
      end
    end
  end

  // Queue an access and wait for it
  task automatic register_op(input bit write, input logic [7:0] address, input logic [31:0] data,
                             output logic [31:0] read_data, input bit now = 0);
    register_command_t command;
    int ticket;
    command.write = write;
    command.address = address;
    command.data = data;
    command.now = now && !register_busy && register_commands.size() == 0;
    register_commands.push_back(command);
    register_issued++;
    ticket = register_issued;
    -> register_kick;
    while (register_finished < ticket)
      @(register_complete);
    read_data = register_results[ticket];
    register_results.delete(ticket);
  endtask

  task automatic reg_write(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] unused;
    register_op(1, address, data, unused);
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    register_op(0, address, 0, data);
  endtask

  task automatic reg_check(input logic [7:0] address);
    logic [31:0] data;
    register_op(0, address, 0, data);
  endtask

  task automatic set_config(int threshold, int max_iterations, int max_restarts, int stall_window);
    reg_write(ADDRESS_FLIP_THRESHOLD, threshold);
    reg_write(ADDRESS_MAX_ITERATIONS, max_iterations);
    reg_write(ADDRESS_MAX_RESTARTS, max_restarts);
    reg_write(ADDRESS_STALL_WINDOW, stall_window);
  endtask

  // Read every mapped register
  task automatic check_all_registers();
    reg_check(ADDRESS_ID);
    reg_check(ADDRESS_FLIP_THRESHOLD);
    reg_check(ADDRESS_MAX_ITERATIONS);
    reg_check(ADDRESS_MAX_RESTARTS);
    reg_check(ADDRESS_STALL_WINDOW);
    reg_check(ADDRESS_IRQ_STATUS);
    reg_check(ADDRESS_IRQ_ENABLE);
    reg_check(ADDRESS_CODEWORDS);
    reg_check(ADDRESS_FAILURES);
    reg_check(ADDRESS_FRAMING_ERRORS);
    reg_check(ADDRESS_ITERATIONS);
    reg_check(ADDRESS_RESTORES);
    reg_check(ADDRESS_CORRECTED_BITS);
  endtask

  //--------------------------------------------------------------------------
  // Resets

  // Drop everything the decoder holds
  function automatic void core_reset_asserted(bit resume);
    core_reset_seen = 1;
    expected_frames.delete();
    frames_done = frames_closed;
    frames_started = frames_closed;
    input_count = 0;
    output_index = 0;
    head_valid_seen = 0;
    registers_reset();
    if (!resume) begin
      source_data.delete();
      source_last.delete();
      source_tag.delete();
      source_flushed = 1;
    end
  endfunction

  // Pull core_rst_n low at a random point of a core_clk cycle
  task automatic core_reset_assert(bit resume);
    #(random_range(40, core_low_ps + core_high_ps - 40) * 1ps);
    core_rst_n = 0;
    core_reset_asserted(resume);
    if (verbose)
      $display("bfd_tb: [%0t] core_rst_n falls", $realtime);
  endtask

  // Release core_rst_n after a number of core_clk edges
  task automatic core_reset_release(int edges, bit resume);
    repeat (edges)
      @(posedge core_clk);
    #(random_range(40, core_high_ps - 40) * 1ps);
    core_rst_n = 1;
    $display("bfd_tb: [%0t] core_rst_n low for %0d edges, %0s the cut codeword", $realtime, edges, resume ? "resuming" : "dropping");
  endtask

  task automatic core_reset(int edges, bit resume);
    core_reset_assert(resume);
    core_reset_release(edges, resume);
  endtask

  // Drop the request in flight, whose write may or may not have been made
  function automatic void fab_reset_asserted();
    register_abort = 1;
    reg_req = 0;
    if (write_in_progress)
      expect_write(write_index, write_value, $realtime, 0);
    write_in_progress = 0;
  endfunction

  // Hold fab_rst_n low over a number of fab_clk edges
  task automatic fab_reset(int edges);
    #(random_range(100, 3900) * 1ps);
    fab_rst_n = 0;
    fab_reset_asserted();
    repeat (edges)
      @(posedge fab_clk);
    #(random_range(100, 1900) * 1ps);
    fab_rst_n = 1;
    fab_release_time = $realtime;
  endtask

  //--------------------------------------------------------------------------
  // Stimulus helpers

  column_t word[BLOCK_COLUMNS];
  column_t clean_word[BLOCK_COLUMNS];

  // Random data, encoded, with a number of distinct bit errors
  function automatic void make_codeword(int error_weight);
    int position;
    for (int j = 0; j < DATA_COLUMNS; j++)
      clean_word[j] = {random64(), random64()};
    model.encode(clean_word);
    word = clean_word;
    for (int e = 0; e < error_weight; e++) begin
      do
        position = random_below(CODE_BITS);
      while (word[position / CIRCULANT][position % CIRCULANT] != clean_word[position / CIRCULANT][position % CIRCULANT]);
      word[position / CIRCULANT][position % CIRCULANT] ^= 1;
    end
  endfunction

  // Errors in a few neighbouring columns only
  function automatic void make_codeword_in(int error_weight, int first_column, int columns);
    int column;
    int lane;
    for (int j = 0; j < DATA_COLUMNS; j++)
      clean_word[j] = {random64(), random64()};
    model.encode(clean_word);
    word = clean_word;
    for (int e = 0; e < error_weight; e++) begin
      do begin
        column = first_column + random_below(columns);
        lane = random_below(CIRCULANT);
      end while (word[column][lane] != clean_word[column][lane]);
      word[column][lane] ^= 1;
    end
  endfunction

  // Isolated errors crowded into eight lanes of one column, and a pair of errors on one check.
  // The pair never flips at a threshold of 4, so the decoder stalls with only the crowded counters set.
  function automatic void make_codeword_cluster(int column, int base_lane, int error_weight);
    int lane;
    int first_column;
    int first_lane;
    int second_column;
    int second_lane;
    int circulant;
    int row;
    int check_lane;
    bit found;
    for (int j = 0; j < DATA_COLUMNS; j++)
      clean_word[j] = {random64(), random64()};
    model.encode(clean_word);
    word = clean_word;
    for (int e = 0; e < error_weight && e < 8; e++) begin
      do
        lane = (base_lane + random_below(8)) % CIRCULANT;
      while (word[column][lane] != clean_word[column][lane]);
      word[column][lane] ^= 1;
    end

    // Pair of errors that share one check
    do
      first_column = random_below(BLOCK_COLUMNS);
    while (first_column == column);
    first_lane = random_below(CIRCULANT);
    circulant = random_below(COLUMN_WEIGHT);
    row = model.code_row[first_column][circulant];
    check_lane = (first_lane + model.code_shift[first_column][circulant]) % CIRCULANT;
    found = 0;
    while (!found) begin
      second_column = random_below(BLOCK_COLUMNS);
      if (second_column == first_column || second_column == column)
        continue;
      for (int c = 0; c < COLUMN_WEIGHT; c++)
        if (model.code_row[second_column][c] == row) begin
          second_lane = (check_lane - model.code_shift[second_column][c] + CIRCULANT) % CIRCULANT;
          found = 1;
        end
    end
    word[first_column][first_lane] ^= 1;
    word[second_column][second_lane] ^= 1;
  endfunction

  // Decode the current word in the model alone
  function automatic void predict(bfd_config_t setting);
    model.channel = word;
    model.decode(setting);
  endfunction

  function automatic bfd_config_t make_config(int threshold, int max_iterations, int max_restarts, int stall_window);
    bfd_config_t setting;
    setting.threshold = threshold;
    setting.max_iterations = max_iterations;
    setting.max_restarts = max_restarts;
    setting.stall_window = stall_window;
    return setting;
  endfunction

  function automatic void push_beat(column_t data, bit last);
    source_data.push_back(data);
    source_last.push_back(last);
    source_tag.push_back(next_tag);
  endfunction

  // Queue the current word as one codeword
  function automatic void send_word(int error_weight);
    for (int j = 0; j < BLOCK_COLUMNS; j++)
      push_beat(word[j], j == BLOCK_COLUMNS - 1);
    tag_errors[next_tag] = error_weight;
    next_tag++;
  endfunction

  function automatic void send_codeword(int error_weight);
    make_codeword(error_weight);
    send_word(error_weight);
  endfunction

  // Queue beats with cw_last on a chosen beat only
  function automatic void send_malformed(int beats, int last_beat);
    make_codeword(random_range(0, 10));
    for (int j = 0; j < beats; j++)
      push_beat(word[j % BLOCK_COLUMNS] ^ column_t'(j / BLOCK_COLUMNS), j == last_beat);
    tag_errors[next_tag] = -1;
    next_tag++;
  endfunction

  task automatic wait_core(int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // Wait until every queued codeword has been sent and answered
  task automatic wait_drained();
    while (source_data.size() > 0 || input_count > 0 || expected_frames.size() > 0)
      @(posedge core_clk);
    wait_core(2);
  endtask

  task automatic wait_started(int count);
    while (frames_started < count)
      @(posedge core_clk);
  endtask

  // Wait for the streams and the register port to go quiet
  task automatic settle();
    wait_drained();
    while (register_finished < register_issued)
      @(posedge fab_clk);
  endtask

  //--------------------------------------------------------------------------
  // Watchdog

  always @(posedge core_clk) begin
    if (core_cycle - run_start_cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeds %0d core cycles", cycle_limit));
      $display("BENCH FAIL");
      regress_verdict();
      $finish;
    end
    if ((expected_frames.size() > 0 || source_data.size() > 0) && core_cycle - last_activity_cycle > 30000) begin
      fail("watchdog: no stream transfer for 30000 core cycles");
      $display("BENCH FAIL");
      regress_verdict();
      $finish;
    end
    if (expected_frames.size() == 0 && source_data.size() == 0)
      last_activity_cycle = core_cycle;
  end

  //--------------------------------------------------------------------------
  // Runs

  // Back-to-back codewords decoded without restores
  task automatic run_workload();
    bfd_config_t setting;
    int bucket[64];
    int accepted;
    int attempts;
    int error_weight;
    real sum_n;
    real sum_t;
    real sum_nn;
    real sum_nt;
    real slope;
    real intercept;
    real residual;
    int samples;

    setting = make_config(3, 40, 8, 3);
    set_config(3, 40, 8, 3);
    foreach (bucket[n])
      bucket[n] = 0;
    accepted = 0;
    attempts = 0;
    while (accepted < 24 && attempts < 600) begin
      attempts++;
      error_weight = random_range(0, 44);
      make_codeword(error_weight);
      predict(setting);
      if (model.result != RESULT_CORRECTED || model.restores != 0 || bucket[model.iterations] >= 3)
        continue;
      bucket[model.iterations]++;
      send_word(error_weight);
      accepted++;
    end
    $display("bfd_tb: %0d codewords queued back to back (%0d drawn)", accepted, attempts);
    wait_drained();

    // Fit decode cycles against iterations
    sum_n = 0;
    sum_t = 0;
    sum_nn = 0;
    sum_nt = 0;
    samples = 0;
    foreach (stat_cycles[k])
      if (stat_restores[k] == 0 && stat_cycles[k] >= 0) begin
        sum_n += stat_iterations[k];
        sum_t += stat_cycles[k];
        sum_nn += stat_iterations[k] * stat_iterations[k];
        sum_nt += stat_iterations[k] * stat_cycles[k];
        samples++;
      end
    if (samples < 2 || samples * sum_nn - sum_n * sum_n == 0) begin
      fail("workload: too few iteration counts to measure an iteration");
      return;
    end
    slope = (samples * sum_nt - sum_n * sum_t) / (samples * sum_nn - sum_n * sum_n);
    intercept = (sum_t - slope * sum_n) / samples;
    residual = 0;
    foreach (stat_cycles[k])
      if (stat_restores[k] == 0 && stat_cycles[k] >= 0) begin
        real error_cycles;
        error_cycles = stat_cycles[k] - (intercept + slope * stat_iterations[k]);
        if (error_cycles < 0)
          error_cycles = -error_cycles;
        if (error_cycles > residual)
          residual = error_cycles;
        $display("bfd_tb: codeword %0d: %0d iterations, %0d cycles from last input beat to first output beat",
                 k, stat_iterations[k], stat_cycles[k]);
      end
    $display("bfd_tb: decode cycles = %0.2f + %0.2f per iteration over %0d codewords, largest residual %0.2f",
             intercept, slope, samples, residual);
    if (slope > model.iteration_goal())
      $display("bfd_tb: iteration takes %0.2f cycles, above the goal of %0d", slope, model.iteration_goal());
    if (residual < 0.01 && slope - $floor(slope + 0.5) < 0.01 && slope - $floor(slope + 0.5) > -0.01)
      $display("FIGURE iteration_cycles %0d", int'($floor(slope + 0.5)));
    else
      $display("FIGURE iteration_cycles %0.2f", slope);
  endtask

  // Codewords that stall, restore and walk the pin patterns
  task automatic run_restarts();
    bfd_config_t setting;
    column_t channel[BLOCK_COLUMNS];
    int threshold;
    int max_iterations;
    int max_restarts;
    int stall_window;
    int error_weight;
    int count;
    int attempts;
    bit want_restore;
    bit want_success;

    count = 0;
    while (count < 14 && core_cycle - run_start_cycle < 30000) begin
      threshold = chance(75) ? 3 : 4;
      stall_window = random_range(1, 3);
      max_restarts = chance(20) ? random_range(9, 15) : random_range(1, 8);
      max_iterations = random_range(16, 40);
      setting = make_config(threshold, max_iterations, max_restarts, stall_window);
      want_restore = !chance(15);
      want_success = want_restore && (count < 4);
      attempts = 0;
      do begin
        error_weight = (threshold == 3) ? random_range(18, 45) : random_range(3, 20);
        make_codeword(error_weight);
        predict(setting);
        attempts++;
      end while (attempts < 80 && ((model.restores > 0) != want_restore
                                   || (want_success && model.result != RESULT_CORRECTED)));
      $display("bfd_tb: codeword %0d: %0d errors, T %0d, N %0d, MAX_RESTARTS %0d, W %0d, model: result %0d, %0d iterations, %0d restores",
               count, error_weight, threshold, max_iterations, max_restarts, stall_window,
               model.result, model.iterations, model.restores);
      channel = word;

      // Write the working set once the previous codeword has started
      wait_started(count);
      set_config(threshold, max_iterations, max_restarts, stall_window);
      word = channel;
      send_word(error_weight);
      count++;
    end
    wait_drained();
    if (restored_frames == 0)
      fail("restarts: no codeword needed a restore");
  endtask

  // Back-to-back codewords at the heaviest weight that the regression saw corrected
  task automatic run_restore_workload();
    bfd_config_t setting;
    int error_weight;
    int accepted;
    int attempts;
    int by_restores[16];
    longint first_cycle;
    longint span;
    real mean[3];
    real sum[3][3];
    real determinant;
    real per_iteration;
    real per_restore;
    real intercept;
    real residual;
    int samples;

    if (!$value$plusargs("errors=%d", error_weight))
      error_weight = 52;
    setting = make_config(3, 40, 8, 3);
    set_config(3, 40, 8, 3);

    // Keep the draws that the model corrects only after a restore, about one in 5,000 at 52 errors
    accepted = 0;
    attempts = 0;
    while (accepted < 24 && attempts < 250000) begin
      attempts++;
      make_codeword(error_weight);
      predict(setting);
      if (model.result != RESULT_CORRECTED || model.restores == 0)
        continue;
      $display("bfd_tb: codeword %0d from draw %0d, model: %0d iterations, %0d restores",
               accepted, attempts, model.iterations, model.restores);
      send_word(error_weight);
      accepted++;
    end
    $display("bfd_tb: %0d codewords with %0d errors queued back to back (%0d drawn)", accepted, error_weight, attempts);

    // Seen to fail with a cap of 100,000 draws, which gave 20 codewords on seed 1
    if (accepted < 24)
      fail("restore_workload: too few draws corrected after a restore");
    first_cycle = core_cycle;
    wait_drained();
    span = core_cycle - first_cycle;

    // Count restores and the trial that corrected each codeword
    foreach (by_restores[m])
      by_restores[m] = 0;
    foreach (stat_restores[k])
      by_restores[stat_restores[k]]++;
    $display("bfd_tb: corrected by flipping alone %0d, in trial 0 with the suspects pinned %0d, by a pin pattern that flips suspects %0d",
             by_restores[0], by_restores[1], stat_restores.size() - by_restores[0] - by_restores[1]);
    foreach (by_restores[m])
      if (by_restores[m] > 0)
        $display("bfd_tb: %0d codewords with %0d restores", by_restores[m], m);
    if (corrected_after_restore != accepted)
      fail($sformatf("restore_workload: %0d of %0d codewords corrected after a restore",
                     corrected_after_restore, accepted));

    // Fit decode cycles against iterations and restores
    mean = '{0.0, 0.0, 0.0};
    foreach (sum[i, j])
      sum[i][j] = 0.0;
    samples = 0;
    foreach (stat_cycles[k])
      if (stat_cycles[k] >= 0) begin
        mean[0] += stat_iterations[k];
        mean[1] += stat_restores[k];
        mean[2] += stat_cycles[k];
        samples++;
      end
    if (samples < 3) begin
      fail("restore_workload: too few decodes to fit");
      return;
    end
    foreach (mean[i])
      mean[i] /= samples;
    foreach (stat_cycles[k])
      if (stat_cycles[k] >= 0) begin
        real point[3];
        point = '{stat_iterations[k] - mean[0], stat_restores[k] - mean[1], stat_cycles[k] - mean[2]};
        foreach (sum[i, j])
          sum[i][j] += point[i] * point[j];
      end
    determinant = sum[0][0] * sum[1][1] - sum[0][1] * sum[0][1];
    if (determinant == 0) begin
      fail("restore_workload: iterations and restores do not vary apart");
      return;
    end
    per_iteration = (sum[0][2] * sum[1][1] - sum[1][2] * sum[0][1]) / determinant;
    per_restore = (sum[1][2] * sum[0][0] - sum[0][2] * sum[0][1]) / determinant;
    intercept = mean[2] - per_iteration * mean[0] - per_restore * mean[1];
    residual = 0;
    foreach (stat_cycles[k])
      if (stat_cycles[k] >= 0) begin
        real error_cycles;
        error_cycles = stat_cycles[k] - (intercept + per_iteration * stat_iterations[k] + per_restore * stat_restores[k]);
        if (error_cycles < 0)
          error_cycles = -error_cycles;
        if (error_cycles > residual)
          residual = error_cycles;
        $display("bfd_tb: codeword %0d: %0d iterations, %0d restores, %0d cycles from last input beat to first output beat",
                 k, stat_iterations[k], stat_restores[k], stat_cycles[k]);
      end
    $display("bfd_tb: decode cycles = %0.2f + %0.2f per iteration + %0.2f per restore over %0d codewords, largest residual %0.2f",
             intercept, per_iteration, per_restore, samples, residual);
    $display("bfd_tb: %0d codewords in %0d cycles, %0.1f cycles each, %0.2f Gbit/s of data at %0.3f ns",
             stat_cycles.size(), span, real'(span) / stat_cycles.size(),
             real'(stat_cycles.size()) * DATA_BITS / (span * core_period_ns), core_period_ns);
  endtask

  // Short stalls that spread the suspects over the codeword, or sweep them over the lanes
  task automatic run_suspects(bit sweep);
    int thresholds[5];
    int threshold;
    int error_weight;
    int count;
    int attempts;
    int stall_window;
    int pattern;
    bit pattern_seen[64];
    column_t channel[BLOCK_COLUMNS];

    // Prefer suspect count patterns not seen yet
    thresholds = '{4, 4, 2, 3, 4};
    foreach (pattern_seen[k])
      pattern_seen[k] = 0;
    count = 0;
    while (count < 18 && core_cycle - run_start_cycle < 27000) begin
      threshold = sweep ? 4 : thresholds[count % 5];
      stall_window = sweep ? 1 : random_range(1, 2);
      attempts = 0;
      do begin

        // Walk a crowd of errors over the eight-lane groups of a column
        if (sweep) begin
          error_weight = random_range(1, 5);
          make_codeword_cluster(random_below(BLOCK_COLUMNS), 8 * (count % 16) + random_below(3), error_weight);
        end

        // Crowd the errors into a few columns, so that one column holds several suspects
        else if (count % 5 == 1) begin
          error_weight = random_range(8, 45);
          make_codeword_in(error_weight, random_range(0, 69), random_range(1, 3));
        end else if (count % 5 == 4) begin
          error_weight = random_range(1, 6);
          make_codeword_cluster(chance(30) ? 0 : random_below(BLOCK_COLUMNS), random_below(CIRCULANT), error_weight);
        end else begin
          error_weight = (threshold == 4) ? random_range(1, 14) : (threshold == 3) ? random_range(15, 40) : random_range(0, 8);
          make_codeword(error_weight);
        end
        predict(make_config(threshold, 24, 8, stall_window));
        pattern = 16 * model.suspect_count[0] + 4 * model.suspect_count[1] + model.suspect_count[2];
        attempts++;
      end while (attempts < 30 && (!model.suspects_chosen || (pattern_seen[pattern] && attempts < 15)));
      pattern_seen[pattern] = 1;
      $display("bfd_tb: codeword %0d: %0d errors, T %0d, W %0d, suspects %0d.%0d %0d.%0d %0d.%0d with counts %0d %0d %0d, model: result %0d, %0d iterations, %0d restores",
               count, error_weight, threshold, stall_window,
               model.suspect[0] / CIRCULANT, model.suspect[0] % CIRCULANT,
               model.suspect[1] / CIRCULANT, model.suspect[1] % CIRCULANT,
               model.suspect[2] / CIRCULANT, model.suspect[2] % CIRCULANT,
               model.suspect_count[0], model.suspect_count[1], model.suspect_count[2],
               model.result, model.iterations, model.restores);
      channel = word;

      // Write the working set once the previous codeword has started
      wait_started(count);
      set_config(threshold, 24, 8, stall_window);
      word = channel;
      send_word(error_weight);
      count++;
    end
    wait_drained();
    if (restored_frames < count / 2)
      fail($sformatf("suspects: only %0d of %0d codewords restored", restored_frames, count));
  endtask

  // Error patterns read from a case file, each on a fresh codeword
  task automatic run_cases(string path);
    int file;
    int items;
    int column;
    int lane;
    int count;
    int first_frame;
    int error_weight;
    bit open;
    string line;
    bfd_config_t setting;
    column_t channel[BLOCK_COLUMNS];

    file = $fopen(path, "r");
    if (file == 0) begin
      fail($sformatf("cannot open case file %0s", path));
      return;
    end
    count = 0;
    open = 0;
    error_weight = 0;
    first_frame = frames_closed;
    while (!$feof(file)) begin
      line = "";
      void'($fgets(line, file));
      if (line.len() == 0 || line[0] == "#" || line[0] == "\n")
        continue;

      // Start a codeword with its working set
      if (line.substr(0, 7) == "codeword") begin
        items = $sscanf(line, "codeword %d %d %d %d", setting.threshold, setting.max_iterations,
                        setting.max_restarts, setting.stall_window);
        if (items != 4 || open)
          fail($sformatf("case file %0s: bad line %0s", path, line));
        make_codeword(0);
        error_weight = 0;
        open = 1;
      end

      // Queue the codeword once the previous one has started
      else if (line.substr(0, 2) == "end") begin
        if (!open)
          fail($sformatf("case file %0s: end without codeword", path));
        predict(setting);
        $display("bfd_tb: case %0d: %0d errors, T %0d, N %0d, MAX_RESTARTS %0d, W %0d, suspects %0d.%0d %0d.%0d %0d.%0d with counts %0d %0d %0d, model: result %0d, %0d iterations, %0d restores",
                 count, error_weight, setting.threshold, setting.max_iterations, setting.max_restarts, setting.stall_window,
                 model.suspect[0] / CIRCULANT, model.suspect[0] % CIRCULANT,
                 model.suspect[1] / CIRCULANT, model.suspect[1] % CIRCULANT,
                 model.suspect[2] / CIRCULANT, model.suspect[2] % CIRCULANT,
                 model.suspect_count[0], model.suspect_count[1], model.suspect_count[2],
                 model.result, model.iterations, model.restores);
        if (!model.suspects_chosen)
          fail($sformatf("case file %0s: case %0d never selects suspects in the model", path, count));
        channel = word;
        wait_started(first_frame + count);
        set_config(setting.threshold, setting.max_iterations, setting.max_restarts, setting.stall_window);
        word = channel;
        send_word(error_weight);
        count++;
        open = 0;
      end

      // Flip one bit, given by block column and lane
      else begin
        items = $sscanf(line, "%d %d", column, lane);
        if (items != 2 || !open || column < 0 || column >= BLOCK_COLUMNS || lane < 0 || lane >= CIRCULANT)
          fail($sformatf("case file %0s: bad line %0s", path, line));
        else begin
          word[column][lane] ^= 1;
          error_weight++;
        end
      end
    end
    $fclose(file);
    wait_drained();
    if (count == 0)
      fail($sformatf("case file %0s holds no codeword", path));
    $display("bfd_tb: %0d codewords from %0s", count, path);
  endtask

  // Iteration limit, restart limit and extreme settings
  task automatic run_limits();
    int cases[13][5];
    cases = '{
      '{4, 0, 8, 3, 0},
      '{4, 0, 8, 3, 30},
      '{3, 6, 8, 0, 60},
      '{3, 40, 0, 2, 50},
      '{3, 30, 9, 1, 40},
      '{3, 30, 15, 1, 40},
      '{3, 30, 8, 1, 40},
      '{3, 12, 1, 1, 45},
      '{0, 3, 2, 1, 10},
      '{6, 5, 1, 1, 5},
      '{7, 4, 0, 0, 5},
      '{3, 10, 8, 1, 45},
      '{3, 135, 8, 0, 60}
    };
    foreach (cases[k]) begin
      wait_started(k);
      set_config(cases[k][0], cases[k][1], cases[k][2], cases[k][3]);
      make_codeword(cases[k][4]);
      predict(make_config(cases[k][0], cases[k][1], cases[k][2], cases[k][3]));
      $display("bfd_tb: limit case %0d: T %0d, N %0d, MAX_RESTARTS %0d, W %0d, %0d errors, model: result %0d, %0d iterations, %0d restores",
               k, cases[k][0], cases[k][1], cases[k][2], cases[k][3], cases[k][4],
               model.result, model.iterations, model.restores);
      send_word(cases[k][4]);
    end
    wait_drained();
    if (result_count[RESULT_ITERATION_LIMIT] == 0 || result_count[RESULT_STALLED] == 0)
      fail("limits: the iteration limit or the restart limit was never reached");
  endtask

  // Random output backpressure and input gaps
  task automatic run_backpressure();
    set_config(3, 30, 4, 2);
    source_gap_percent = 30;
    sink_ready_percent = 50;
    idle_noise = 1;
    for (int k = 0; k < 14; k++)
      send_codeword(random_range(0, 40));
    while (frames_closed < 6)
      @(posedge core_clk);
    sink_stall_left = 600;
    $display("bfd_tb: dec_ready held at 0 for 600 cycles");
    wait_drained();
    source_gap_percent = 0;
    sink_ready_percent = 100;
  endtask

  // Early, late and missing cw_last
  task automatic run_framing();
    reg_write(ADDRESS_IRQ_ENABLE, 32'h2);
    set_config(3, 30, 8, 3);
    send_codeword(10);
    send_malformed(random_range(2, 70), -1);
    source_last[source_last.size() - 1] = 1;
    send_codeword(20);
    send_malformed(1, 0);
    send_codeword(5);
    send_malformed(71, 70);
    send_codeword(15);
    send_malformed(73, 72);
    send_codeword(25);
    send_malformed(72 + random_range(2, 20), -1);
    source_last[source_last.size() - 1] = 1;
    send_codeword(0);
    $display("bfd_tb: codeword with beat 71 missing cw_last, followed by a whole codeword");
    send_malformed(72, -1);
    send_codeword(12);
    send_codeword(30);
    wait_drained();
    reg_check(ADDRESS_FRAMING_ERRORS);
    reg_check(ADDRESS_IRQ_STATUS);
    wait_core(40);
    reg_write(ADDRESS_IRQ_STATUS, 32'h2);
    reg_check(ADDRESS_IRQ_STATUS);
    source_gap_percent = 20;
    send_malformed(random_range(2, 70), -1);
    source_last[source_last.size() - 1] = 1;
    send_codeword(18);
    wait_drained();
    source_gap_percent = 0;
    if (result_count[RESULT_FRAMING] != 7)
      fail($sformatf("framing: %0d framing errors reported, 7 sent", result_count[RESULT_FRAMING]));
  endtask

  // Register map, read-back and accesses during decodes
  task automatic run_registers();
    logic [31:0] data;
    logic [7:0] unmapped[8];
    int delay;

    $display("bfd_tb: register map");
    reg_check(ADDRESS_ID);
    check_all_registers();
    for (int k = 0; k < 3; k++) begin
      reg_write(ADDRESS_FLIP_THRESHOLD, random64());
      reg_write(ADDRESS_MAX_ITERATIONS, random64());
      reg_write(ADDRESS_MAX_RESTARTS, random64());
      reg_write(ADDRESS_STALL_WINDOW, random64());
      reg_write(ADDRESS_IRQ_ENABLE, random64());
      check_all_registers();
    end

    // Read-only and unmapped addresses
    reg_write(ADDRESS_ID, 32'hffffffff);
    reg_write(ADDRESS_CODEWORDS, 32'h12345678);
    reg_write(ADDRESS_CORRECTED_BITS, 32'hffffffff);
    unmapped = '{8'h05, 8'h07, 8'h0a, 8'h0f, 8'h16, 8'h20, 8'h81, 8'hff};
    foreach (unmapped[k]) begin
      reg_write(unmapped[k], random64());
      reg_read(unmapped[k], data);
    end
    check_all_registers();

    // Working set against writes near the first beat
    $display("bfd_tb: threshold writes around the first beat of a codeword");
    set_config(3, 20, 2, 2);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3);
    for (int k = 0; k < 12; k++) begin
      settle();
      make_codeword(random_range(12, 30));
      delay = random_range(0, 30);
      fork
        reg_write(ADDRESS_FLIP_THRESHOLD, (k % 2 == 0) ? 4 : 3);
        begin
          wait_core(delay);
          send_word(-1);
          wait_started(frames_closed + 1);
        end
      join
      if (k % 3 == 0)
        reg_write(ADDRESS_MAX_ITERATIONS, random_range(5, 30));
    end

    // Counter reads while status beats go out
    $display("bfd_tb: counter reads during decodes");
    set_config(3, 8, 1, 1);
    for (int k = 0; k < 8; k++)
      send_codeword(random_range(10, 60));
    while (source_data.size() > 0 || expected_frames.size() > 0) begin
      reg_check(ADDRESS_CODEWORDS + 8'(random_below(6)));
      if (chance(30))
        reg_check(ADDRESS_IRQ_STATUS);
      if (chance(20))
        reg_write(ADDRESS_IRQ_STATUS, random_below(4));
      if (chance(10))
        reg_write(ADDRESS_IRQ_ENABLE, random_below(4));
    end
    settle();
    check_all_registers();

    // Interrupt clear and enable
    $display("bfd_tb: interrupt enable and clear");
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1);
    wait_core(30);
    reg_write(ADDRESS_IRQ_STATUS, 32'h3);
    reg_check(ADDRESS_IRQ_STATUS);
    wait_core(30);
    set_config(3, 2, 0, 0);
    send_codeword(60);
    wait_drained();
    reg_check(ADDRESS_IRQ_STATUS);
    wait_core(30);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h2);
    wait_core(30);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h1);
    wait_core(30);
    reg_write(ADDRESS_IRQ_STATUS, 32'h2);
    wait_core(30);
    reg_write(ADDRESS_IRQ_STATUS, 32'h1);
    wait_core(30);
    reg_check(ADDRESS_IRQ_STATUS);

    // Clear requests that meet a new event
    for (int k = 0; k < 6; k++) begin
      send_codeword(60);
      while (expected_frames.size() == 0)
        @(posedge core_clk);
      wait_core(random_range(0, 40));
      register_op(1, ADDRESS_IRQ_STATUS, 32'h1, data);
      settle();
      reg_check(ADDRESS_IRQ_STATUS);
    end
    check_all_registers();
  endtask

  // Pick a codeword phase and reset the core in it
  task automatic core_reset_in_phase(int phase, bit resume, bit with_access);
    int target;
    logic [31:0] data;
    case (phase)
      0: begin
        target = random_range(1, 71);
        while (input_count < target)
          @(posedge core_clk);
        $display("bfd_tb: core reset during load after %0d beats", input_count);
      end
      1: begin
        while (expected_frames.size() == 0)
          @(posedge core_clk);
        wait_core(random_range(0, 300));
        $display("bfd_tb: core reset during decode");
      end
      default: begin
        target = random_range(0, 64);
        while (expected_frames.size() == 0 || !head_valid_seen || output_index < target)
          @(posedge core_clk);
        $display("bfd_tb: core reset during unload after %0d beats", output_index);
      end
    endcase
    fork
      if (with_access)
        register_op(chance(50), ADDRESS_FLIP_THRESHOLD + 8'(random_below(4)), random_range(1, 7), data);
      begin
        if (with_access)
          wait_core(random_range(0, 20));
        core_reset_assert(resume);

        // Offer the next codeword before the reset ends
        if (!resume) begin
          make_codeword(random_range(0, 30));
          send_word(-1);
        end
        core_reset_release(random_range(32, 40), resume);
        register_op(phase == 1, (phase == 1) ? ADDRESS_STALL_WINDOW : ADDRESS_ID, random_range(4, 15), data, 1);
      end
    join
  endtask

  // Core resets at random points of traffic
  task automatic run_core_reset();
    set_config(3, 20, 3, 2);
    for (int k = 0; k < 9; k++) begin
      set_config(random_range(3, 4), random_range(8, 24), random_range(1, 8), random_range(1, 3));
      send_codeword(random_range(0, 40));
      send_codeword(random_range(0, 40));
      core_reset_in_phase(k % 3, chance(50), chance(60));
      wait_drained();
      check_all_registers();
    end
  endtask

  // Fab resets at every phase of an access while the streams run
  task automatic run_fab_reset();
    logic [31:0] data;
    int offset;
    int scale;

    set_config(3, 16, 2, 2);
    reg_write(ADDRESS_IRQ_ENABLE, 32'h3);
    sink_ready_percent = 90;
    for (int k = 0; k < 12; k++)
      send_codeword(random_range(5, 45));
    for (int k = 0; k < 16; k++) begin
      offset = k % 8;
      fork
        register_op(k % 2, (k % 4 < 2) ? ADDRESS_MAX_ITERATIONS : ADDRESS_ITERATIONS, random_range(10, 30), data);
        begin
          @(posedge fab_clk);
          repeat (offset)
            @(posedge fab_clk);
          fab_reset(random_range(8, 12));
          $display("bfd_tb: fab reset %0d fab cycles into a %0s", offset, (k % 2) ? "write" : "read");
        end
      join
      register_op(k % 3 == 0, ADDRESS_MAX_ITERATIONS, random_range(10, 30), data, 1);
      reg_check(ADDRESS_MAX_ITERATIONS);
      reg_check(ADDRESS_ID);
      reg_check(ADDRESS_IRQ_STATUS);
      repeat (random_range(0, 40))
        @(posedge fab_clk);
    end
    wait_drained();
    sink_ready_percent = 100;
    check_all_registers();
    if ($value$plusargs("core_scale=%d", scale) && scale > 1)
      run_slow_core_accesses(scale);
  endtask

  // Accesses and fab resets with core_clk slowed down by a factor.
  // The core side then still holds its acknowledge when the next request
  // arrives, or when the fab side leaves a reset.
  task automatic run_slow_core_accesses(int scale);
    logic [31:0] data;
    real period;
    int offset;

    settle();
    period = core_period_ns;
    set_core_period(period * scale);
    $display("bfd_tb: core_clk slowed to %0.3f ns", core_period_ns);

    // Back-to-back accesses
    for (int k = 0; k < 4; k++) begin
      reg_write(ADDRESS_STALL_WINDOW, random_range(1, 15));
      reg_check(ADDRESS_ID);
      reg_check(ADDRESS_STALL_WINDOW);
      reg_check(ADDRESS_ID);
    end

    // Reset the fab side in every third fab cycle of an access, then read ID at once
    for (int k = 0; k < 14; k++) begin
      offset = 3 * k;
      fork
        register_op(k % 2, ADDRESS_STALL_WINDOW, random_range(1, 15), data);
        begin
          @(posedge fab_clk);
          repeat (offset)
            @(posedge fab_clk);
          fab_reset(8);
          $display("bfd_tb: fab reset %0d fab cycles into a %0s with the core slowed", offset, (k % 2) ? "write" : "read");
        end
      join
      register_op(0, ADDRESS_ID, 0, data, 1);
      reg_check(ADDRESS_STALL_WINDOW);
    end
    settle();
    set_core_period(period);
    $display("bfd_tb: core_clk back at %0.3f ns", core_period_ns);
    wait_core(10);
    check_all_registers();
  endtask

  // Minimum-length resets, alone and together, in each cycle of an access
  task automatic run_reset_length();
    logic [31:0] data;
    bit core_first;

    // From random traffic
    for (int k = 0; k < 3; k++) begin
      set_config(random_range(2, 5), random_range(1, 30), random_range(0, 15), random_range(0, 4));
      send_codeword(random_range(0, 50));
      wait_core(random_range(40, 500));
      $display("bfd_tb: both resets at minimum length from random traffic");
      fork
        core_reset(32, 0);
        fab_reset(8);
      join
      register_op(0, ADDRESS_ID, 0, data, 1);
      send_codeword(random_range(0, 20));
      wait_drained();
      check_all_registers();
    end

    // Core reset in each core cycle of an access
    $display("bfd_tb: core resets of 32 edges in each cycle of an access");
    for (int offset = 0; offset < 26; offset++) begin
      fork
        register_op(offset % 2, ADDRESS_FLIP_THRESHOLD + 8'(offset % 4), random_range(1, 7), data);
        begin
          @(posedge fab_clk);
          wait_core(offset);
          core_reset(32, 0);
          register_op(offset % 3 == 0, ADDRESS_MAX_RESTARTS, random_range(1, 15), data, 1);
        end
      join
      reg_check(ADDRESS_FLIP_THRESHOLD + 8'(offset % 4));
      reg_check(ADDRESS_CODEWORDS);
    end

    // Fab reset in each fab cycle of an access
    $display("bfd_tb: fab resets of 8 edges in each cycle of an access");
    for (int offset = 0; offset < 8; offset++) begin
      fork
        register_op(offset % 2, ADDRESS_STALL_WINDOW, random_range(0, 15), data);
        begin
          @(posedge fab_clk);
          repeat (offset)
            @(posedge fab_clk);
          fab_reset(8);
        end
      join
      register_op(0, ADDRESS_STALL_WINDOW, 0, data, 1);
      reg_check(ADDRESS_ID);
    end

    // Both resets in each fab cycle of an access, released in either order
    $display("bfd_tb: both resets in each cycle of an access");
    for (int offset = 0; offset < 8; offset++) begin
      core_first = offset % 2;
      fork
        register_op(offset % 2 == 0, ADDRESS_MAX_ITERATIONS, random_range(1, 50), data);
        begin
          @(posedge fab_clk);
          repeat (offset)
            @(posedge fab_clk);
          fork
            core_reset(core_first ? 32 : 40, 0);
            fab_reset(core_first ? 10 : 8);
          join
        end
      join
      register_op(1, ADDRESS_IRQ_ENABLE, 32'h3, data, 1);
      reg_check(ADDRESS_MAX_ITERATIONS);
    end
    send_codeword(random_range(0, 30));
    wait_drained();
    check_all_registers();
  endtask

  // Classes of regression codewords, by the outcome they aim at
  localparam int CLASS_FLIP = 0;
  localparam int CLASS_RESTORE = 1;
  localparam int CLASS_ITERATION_LIMIT = 2;
  localparam int CLASS_TRIAL_LIMIT = 3;
  localparam int CLASS_FRAMING = 4;
  localparam int CLASS_SETTINGS = 5;

  function automatic string class_name(int kind);
    case (kind)
      CLASS_FLIP: return "flip";
      CLASS_RESTORE: return "restore";
      CLASS_ITERATION_LIMIT: return "iteration_limit";
      CLASS_TRIAL_LIMIT: return "trial_limit";
      CLASS_FRAMING: return "framing";
      default: return "settings";
    endcase
  endfunction

  // Draw a class by its share in percent
  function automatic int draw_class();
    int pick;
    pick = random_below(100);
    if (pick < 34)
      return CLASS_FLIP;
    if (pick < 60)
      return CLASS_RESTORE;
    if (pick < 72)
      return CLASS_ITERATION_LIMIT;
    if (pick < 84)
      return CLASS_TRIAL_LIMIT;
    if (pick < 92)
      return CLASS_FRAMING;
    return CLASS_SETTINGS;
  endfunction

  // Working set and error weight range of a class
  function automatic bfd_config_t draw_setting(int kind, output int low, output int high);
    int threshold;
    int max_iterations;
    int max_restarts;
    int stall_window;
    threshold = chance(75) ? 3 : 4;
    case (kind)
      CLASS_FLIP: begin
        low = 0;
        high = (threshold == 3) ? 55 : 22;
        max_iterations = random_range(20, 80);
        max_restarts = random_range(0, 15);
        stall_window = random_range(1, 4);
      end
      CLASS_RESTORE: begin
        low = (threshold == 3) ? 20 : 4;
        high = (threshold == 3) ? 65 : 28;
        max_iterations = random_range(20, 100);
        max_restarts = random_range(1, 15);
        stall_window = random_range(1, 3);
      end
      CLASS_ITERATION_LIMIT: begin
        low = (threshold == 3) ? 30 : 10;
        high = (threshold == 3) ? 120 : 60;
        max_iterations = random_range(1, 20);
        max_restarts = random_range(0, 15);
        stall_window = chance(50) ? 0 : random_range(1, 15);
      end
      CLASS_TRIAL_LIMIT: begin
        low = (threshold == 3) ? 40 : 15;
        high = (threshold == 3) ? 120 : 60;
        max_iterations = random_range(60, 200);
        max_restarts = chance(20) ? 0 : random_range(1, 4);
        stall_window = random_range(1, 3);
      end
      default: begin
        low = 0;
        high = 150;
        threshold = random_range(0, 7);
        max_iterations = chance(30) ? random_range(136, 255) : random_range(0, 135);
        max_restarts = random_range(0, 15);
        stall_window = chance(30) ? 0 : random_range(1, 15);
      end
    endcase
    return make_config(threshold, max_iterations, max_restarts, stall_window);
  endfunction

  // Whether the model's outcome is the one the class aims at
  function automatic bit aimed(int kind, bit want_corrected);
    case (kind)
      CLASS_FLIP: return model.result == RESULT_CORRECTED && model.restores == 0;
      CLASS_RESTORE: return model.restores > 0 && (!want_corrected || model.result == RESULT_CORRECTED);
      CLASS_ITERATION_LIMIT: return model.result == RESULT_ITERATION_LIMIT;
      CLASS_TRIAL_LIMIT: return model.result == RESULT_STALLED;
      default: return 1;
    endcase
  endfunction

  // Write the fields of the working set that differ from the registers
  task automatic update_config(inout bfd_config_t current, input bfd_config_t setting);
    if (setting.threshold != current.threshold)
      reg_write(ADDRESS_FLIP_THRESHOLD, setting.threshold);
    if (setting.max_iterations != current.max_iterations)
      reg_write(ADDRESS_MAX_ITERATIONS, setting.max_iterations);
    if (setting.max_restarts != current.max_restarts)
      reg_write(ADDRESS_MAX_RESTARTS, setting.max_restarts);
    if (setting.stall_window != current.stall_window)
      reg_write(ADDRESS_STALL_WINDOW, setting.stall_window);
    current = setting;
  endtask

  // Print the outcome of one frame of the regression
  function automatic void report_frame(column_t beat, frame_t frame);
    int kind;
    int iterations;
    int restores;
    bit mismatch;
    kind = tag_class.exists(frame.tag) ? tag_class[frame.tag] : -1;
    iterations = beat[15:8];
    restores = beat[19:16];
    mismatch = (errors != head_errors);
    if (mismatch)
      mismatched_frames++;
    if (frame.framing) begin
      $display("REGRESS frame %0d class %0s beats %0d result %0d %0s", frame.number, class_name(kind),
               tag_beats.exists(frame.tag) ? tag_beats[frame.tag] : -1, beat[1:0], mismatch ? "MISMATCH" : "match");
      return;
    end
    if (iterations > most_iterations)
      most_iterations = iterations;
    if (restores > most_restores)
      most_restores = restores;
    $display("REGRESS frame %0d class %0s errors %0d T %0d N %0d R %0d W %0d result %0d iterations %0d restores %0d weight %0d corrected %0d %0s",
             frame.number, class_name(kind), tag_errors.exists(frame.tag) ? tag_errors[frame.tag] : -1,
             frame.setting[0].threshold, frame.setting[0].max_iterations, frame.setting[0].max_restarts,
             frame.setting[0].stall_window, beat[1:0], iterations, restores, beat[42:32], beat[77:64],
             mismatch ? "MISMATCH" : "match");
  endfunction

  // Many codewords over the whole range of error weights, each class aimed by the model
  task automatic run_regress();
    int codewords;
    int first_frame;
    int kind;
    int error_weight;
    int low;
    int high;
    int attempts;
    int limit;
    int beats;
    bit want_corrected;
    bfd_config_t setting;
    bfd_config_t current;
    column_t channel[BLOCK_COLUMNS];
    column_t fallback[BLOCK_COLUMNS];
    int fallback_weight;

    if (!$value$plusargs("codewords=%d", codewords))
      codewords = 200;
    cycle_limit = longint'(codewords) * 25000 + 100000;
    regress_report = 1;
    mismatched_frames = 0;
    most_iterations = 0;
    most_restores = 0;

    // Stream conditions of the seed
    sink_ready_percent = chance(25) ? random_range(60, 95) : 100;
    source_gap_percent = chance(25) ? random_range(5, 30) : 0;
    $display("bfd_tb: regression of %0d codewords, dec_ready %0d%% of cycles, cw_valid gaps %0d%%",
             codewords, sink_ready_percent, source_gap_percent);

    current = make_config(reset_value(INDEX_THRESHOLD), reset_value(INDEX_ITERATIONS_LIMIT),
                          reset_value(INDEX_RESTARTS), reset_value(INDEX_STALL));
    first_frame = frames_started;
    for (int k = 0; k < codewords; k++) begin
      kind = draw_class();

      // Short or long frame
      if (kind == CLASS_FRAMING) begin
        beats = chance(50) ? random_range(1, BLOCK_COLUMNS - 1) : random_range(BLOCK_COLUMNS + 1, 160);
        wait_started(first_frame + k);
        tag_class[next_tag] = kind;
        tag_beats[next_tag] = beats;
        send_malformed(beats, beats - 1);
        continue;
      end

      // Draw error patterns until the model gives the class's outcome. A restore that
      // ends in a correction is rare, so a restored pattern is kept in case none does.
      setting = draw_setting(kind, low, high);
      want_corrected = (kind == CLASS_RESTORE) && chance(50);
      limit = 12;

      // Take every trial and the weights near the edge of bit flipping to aim at a correction
      if (want_corrected) begin
        setting.max_restarts = random_range(8, 15);
        setting.stall_window = random_range(2, 3);
        low = (setting.threshold == 3) ? 28 : 10;
        high = (setting.threshold == 3) ? 52 : 20;
        limit = 60;
      end
      attempts = 0;
      fallback_weight = -1;
      do begin
        error_weight = random_range(low, high);
        make_codeword(error_weight);
        predict(setting);
        attempts++;
        if (fallback_weight < 0 && aimed(kind, 0)) begin
          fallback = word;
          fallback_weight = error_weight;
        end
      end while (attempts < limit && !aimed(kind, want_corrected));
      channel = word;
      if (!aimed(kind, want_corrected) && fallback_weight >= 0) begin
        channel = fallback;
        error_weight = fallback_weight;
      end

      // Write the working set once the previous frame has started
      wait_started(first_frame + k);
      update_config(current, setting);
      word = channel;
      tag_class[next_tag] = kind;
      tag_beats[next_tag] = BLOCK_COLUMNS;
      send_word(error_weight);
    end
    wait_drained();
  endtask

  //--------------------------------------------------------------------------
  // Main sequence

  initial begin
    logic [31:0] data;

    // Settings of the run
    errors = 0;
    run_start_cycle = 0;
    cycle_limit = 400000;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    verbose = $test$plusargs("verbose");
    random_state = longint'(seed) * 64'h2545f4914f6cdd1d + 64'h1234567;

    // Quiet inputs
    core_rst_n = 0;
    fab_rst_n = 0;
    cw_valid = 0;
    cw_data = '0;
    cw_last = 0;
    dec_ready = 0;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 0;
    test_mode = 0;
    scan_in = '0;

    // Bench state
    source_gap_percent = 0;
    idle_noise = 0;
    source_flushed = 0;
    sink_ready_percent = 100;
    sink_stall_left = 0;
    next_tag = 0;
    input_count = 0;
    frames_started = 0;
    frames_closed = 0;
    frames_done = 0;
    output_index = 0;
    head_valid_seen = 0;
    head_alive = '0;
    restored_frames = 0;
    corrected_after_restore = 0;
    result_count = '{0, 0, 0, 0};
    write_in_progress = 0;
    register_busy = 0;
    register_abort = 0;
    acks_this_request = 0;
    rdata_held = 0;
    ack_was = 0;
    dec_hold = 0;
    core_edges_since_release = 0;
    fab_edges_in_reset = 0;
    fab_release_time = 0;
    irq_settle_time = 0;
    last_activity_cycle = 0;
    register_accesses = 0;
    registers_reset();

    $display("bfd_tb: test %0s, seed %0d, core_clk %0d ps, fab_clk 4000 ps at phase %0d ps",
             test_name, seed, core_high_ps + core_low_ps, fab_phase_ps);

    // Model and encoder
    model = new();
    if (!model.load_table(CODE_TABLE) || !model.build_encoder() || !model.check_vectors(ENCODE_VECTORS)) begin
      fail("model: code table, encoder or known-answer codewords failed");
      $display("BENCH FAIL");
      $finish;
    end

    // Both resets from power-up
    repeat (40)
      @(posedge core_clk);
    #(random_range(40, core_high_ps - 40) * 1ps);
    core_rst_n = 1;
    repeat (2)
      @(posedge fab_clk);
    #(random_range(100, 1900) * 1ps);
    fab_rst_n = 1;
    fab_release_time = $realtime;
    run_start_cycle = core_cycle;
    reg_read(ADDRESS_ID, data);
    $display("bfd_tb: out of reset, ID %h", data);

    case (test_name)
      "workload": run_workload();
      "restarts": run_restarts();
      "restore_workload": run_restore_workload();
      "limits": run_limits();
      "suspects": run_suspects(0);
      "suspect_lanes": begin
        run_suspects(1);
        run_cases(SUSPECT_CASES);
      end
      "backpressure": run_backpressure();
      "framing": run_framing();
      "registers": run_registers();
      "core_reset": run_core_reset();
      "fab_reset": run_fab_reset();
      "reset_length": run_reset_length();
      "regress": run_regress();
      default: fail($sformatf("unknown test %0s", test_name));
    endcase

    // Final counters
    settle();
    wait_core(20);
    check_all_registers();
    $display("bfd_tb: %0d frames, results %0d corrected, %0d iteration limit, %0d stalled, %0d framing; %0d with restores, %0d corrected after a restore; %0d register accesses",
             frames_done, result_count[0], result_count[1], result_count[2], result_count[3],
             restored_frames, corrected_after_restore, register_accesses);
    if (regress_report)
      $display("REGRESS SUMMARY seed %0d: %0d frames, %0d corrected (%0d after a restore), %0d iteration limit, %0d stalled, %0d framing; iterations up to %0d, restores up to %0d; %0d mismatched frames, %0d errors",
               seed, frames_done, result_count[0], corrected_after_restore, result_count[1], result_count[2],
               result_count[3], most_iterations, most_restores, mismatched_frames, errors);
    $display("FIGURE cycles %0d", core_cycle - run_start_cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    regress_verdict();
    $finish;
  end

endmodule
