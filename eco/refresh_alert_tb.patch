--- a/tb/bfd_tb.sv
+++ b/tb/bfd_tb.sv
@@ -7,7 +7,7 @@
   localparam int MODEL_D = 5;
   localparam int MODEL_LANES = 128;
   localparam int MAX_CANDIDATES = 8;
-  localparam int REGISTERS = 13;
+  localparam int REGISTERS = 15;
   localparam int REGISTER_TIMEOUT = 400;
   localparam int MAX_ERRORS = 20;
   localparam int MAX_VALUES = 8;
@@ -23,6 +23,7 @@
   localparam logic [7:0] ADDRESS_MAX_ITERATIONS = 8'h02;
   localparam logic [7:0] ADDRESS_MAX_RESTARTS = 8'h03;
   localparam logic [7:0] ADDRESS_STALL_WINDOW = 8'h04;
+  localparam logic [7:0] ADDRESS_REFRESH_THRESHOLD = 8'h05;
   localparam logic [7:0] ADDRESS_IRQ_STATUS = 8'h08;
   localparam logic [7:0] ADDRESS_IRQ_ENABLE = 8'h09;
   localparam logic [7:0] ADDRESS_CODEWORDS = 8'h10;
@@ -31,6 +32,7 @@
   localparam logic [7:0] ADDRESS_ITERATIONS = 8'h13;
   localparam logic [7:0] ADDRESS_RESTORES = 8'h14;
   localparam logic [7:0] ADDRESS_CORRECTED_BITS = 8'h15;
+  localparam logic [7:0] ADDRESS_REFRESH_ALERTS = 8'h16;
   localparam logic [31:0] ID_VALUE = 32'h42464431;
 
   // Register table rows, in map order
@@ -39,14 +41,19 @@
   localparam int INDEX_ITERATIONS_LIMIT = 2;
   localparam int INDEX_RESTARTS = 3;
   localparam int INDEX_STALL = 4;
-  localparam int INDEX_IRQ_STATUS = 5;
-  localparam int INDEX_IRQ_ENABLE = 6;
-  localparam int INDEX_CODEWORDS = 7;
-  localparam int INDEX_FAILURES = 8;
-  localparam int INDEX_FRAMING = 9;
-  localparam int INDEX_ITERATIONS = 10;
-  localparam int INDEX_RESTORES = 11;
-  localparam int INDEX_CORRECTED = 12;
+  localparam int INDEX_REFRESH_THRESHOLD = 5;
+  localparam int INDEX_IRQ_STATUS = 6;
+  localparam int INDEX_IRQ_ENABLE = 7;
+  localparam int INDEX_CODEWORDS = 8;
+  localparam int INDEX_FAILURES = 9;
+  localparam int INDEX_FRAMING = 10;
+  localparam int INDEX_ITERATIONS = 11;
+  localparam int INDEX_RESTORES = 12;
+  localparam int INDEX_CORRECTED = 13;
+  localparam int INDEX_REFRESH_ALERTS = 14;
+  localparam int CONFIG_FIELDS = 5;
+  localparam int REFRESH_LIMIT = 16383;
+  localparam logic [31:0] ALERT_BIT = 32'h4;
 
   // Clocks and resets
   logic core_clk;
@@ -109,9 +116,11 @@
 
   // Run settings
   string test_name;
+  string test_list[$];
   int seed;
   bit verbose;
   int errors;
+  int error_limit = MAX_ERRORS;
   longint core_cycle = 0;
   longint run_start_cycle;
   longint cycle_limit;
@@ -146,7 +155,7 @@
   function automatic void fail(string message);
     errors++;
     $display("ERROR [%0t] core cycle %0d: %s", $realtime, core_cycle, message);
-    if (errors >= MAX_ERRORS) begin
+    if (errors >= error_limit) begin
       $display("bfd_tb: %0d errors, stopping", errors);
       $display("BENCH FAIL");
       regress_verdict();
@@ -223,6 +232,7 @@
       ADDRESS_MAX_ITERATIONS: return INDEX_ITERATIONS_LIMIT;
       ADDRESS_MAX_RESTARTS: return INDEX_RESTARTS;
       ADDRESS_STALL_WINDOW: return INDEX_STALL;
+      ADDRESS_REFRESH_THRESHOLD: return INDEX_REFRESH_THRESHOLD;
       ADDRESS_IRQ_STATUS: return INDEX_IRQ_STATUS;
       ADDRESS_IRQ_ENABLE: return INDEX_IRQ_ENABLE;
       ADDRESS_CODEWORDS: return INDEX_CODEWORDS;
@@ -231,6 +241,7 @@
       ADDRESS_ITERATIONS: return INDEX_ITERATIONS;
       ADDRESS_RESTORES: return INDEX_RESTORES;
       ADDRESS_CORRECTED_BITS: return INDEX_CORRECTED;
+      ADDRESS_REFRESH_ALERTS: return INDEX_REFRESH_ALERTS;
       default: return -1;
     endcase
   endfunction
@@ -253,7 +264,8 @@
       INDEX_ITERATIONS_LIMIT: return 32'hff;
       INDEX_RESTARTS: return 32'hf;
       INDEX_STALL: return 32'hf;
-      INDEX_IRQ_ENABLE: return 32'h3;
+      INDEX_REFRESH_THRESHOLD: return 32'h3fff;
+      INDEX_IRQ_ENABLE: return 32'h7;
       default: return 0;
     endcase
   endfunction
@@ -305,6 +317,27 @@
     end
   endfunction
 
+  // Keep every candidate of a counter and add one with the amount added
+  function automatic void counter_either(int index, int amount);
+    logic [31:0] values[MAX_VALUES];
+    int count;
+    values = register_value[index];
+    count = register_count[index];
+    for (int k = 0; k < count; k++)
+      register_add(index, values[k] + amount);
+  endfunction
+
+  // Keep every candidate of IRQ_STATUS and add one with the bits set
+  function automatic void irq_either(logic [31:0] bits);
+    logic [31:0] values[MAX_VALUES];
+    int count;
+    values = register_value[INDEX_IRQ_STATUS];
+    count = register_count[INDEX_IRQ_STATUS];
+    for (int k = 0; k < count; k++)
+      register_add(INDEX_IRQ_STATUS, values[k] | bits);
+    irq_settle_time = $realtime;
+  endfunction
+
   // Set bits in every candidate of IRQ_STATUS
   function automatic void irq_set(logic [31:0] bits);
     logic [31:0] values[MAX_VALUES];
@@ -324,7 +357,7 @@
     level = -1;
     for (int s = 0; s < register_count[INDEX_IRQ_STATUS]; s++)
       for (int e = 0; e < register_count[INDEX_IRQ_ENABLE]; e++) begin
-        candidate = |(register_value[INDEX_IRQ_STATUS][s] & register_value[INDEX_IRQ_ENABLE][e] & 32'h3);
+        candidate = |(register_value[INDEX_IRQ_STATUS][s] & register_value[INDEX_IRQ_ENABLE][e] & 32'h7);
         if (level == -1)
           level = candidate;
         else if (level != candidate)
@@ -362,6 +395,7 @@
     int tag;
     int candidates;
     column_t beats[MAX_CANDIDATES][FRAME_BEATS];
+    bit alert[MAX_CANDIDATES];
     bfd_config_t setting[MAX_CANDIDATES];
     longint closed_cycle;
   } frame_t;
@@ -380,6 +414,16 @@
   int corrected_after_restore;
   int result_count[4];
 
+  // Refresh alerts, certain ones and those that depend on the working set
+  int alert_frames;
+  int alert_either_frames;
+  int alerts_since_reset;
+  bit alerts_exact;
+  int last_alert;
+  bit capture_met_refresh_write;
+  int frames_since_monitor;
+  longint last_status_cycle;
+
   // Regression bookkeeping
   bit regress_report = 0;
   int head_errors;
@@ -409,11 +453,12 @@
 
   // Candidate working sets of a codeword starting now
   function automatic void capture_settings();
-    logic [31:0] values[4][MAX_VALUES + 1];
-    int count[4];
+    logic [31:0] values[CONFIG_FIELDS][MAX_VALUES + 1];
+    int count[CONFIG_FIELDS];
     int index;
     bfd_config_t setting;
-    for (int field = 0; field < 4; field++) begin
+    capture_met_refresh_write = write_in_progress && write_index == INDEX_REFRESH_THRESHOLD;
+    for (int field = 0; field < CONFIG_FIELDS; field++) begin
       index = INDEX_THRESHOLD + field;
       count[field] = register_count[index];
       for (int k = 0; k < register_count[index]; k++)
@@ -428,14 +473,16 @@
       for (int b = 0; b < count[1]; b++)
         for (int c = 0; c < count[2]; c++)
           for (int d = 0; d < count[3]; d++)
-            if (input_setting_count < MAX_CANDIDATES) begin
-              setting.threshold = int'(values[0][a]);
-              setting.max_iterations = int'(values[1][b]);
-              setting.max_restarts = int'(values[2][c]);
-              setting.stall_window = int'(values[3][d]);
-              input_settings[input_setting_count] = setting;
-              input_setting_count++;
-            end
+            for (int e = 0; e < count[4]; e++)
+              if (input_setting_count < MAX_CANDIDATES) begin
+                setting.threshold = int'(values[0][a]);
+                setting.max_iterations = int'(values[1][b]);
+                setting.max_restarts = int'(values[2][c]);
+                setting.stall_window = int'(values[3][d]);
+                setting.refresh_threshold = int'(values[4][e]);
+                input_settings[input_setting_count] = setting;
+                input_setting_count++;
+              end
     if (input_setting_count > 1)
       $display("bfd_tb: codeword %0d starts with %0d possible working sets", frames_started, input_setting_count);
   endfunction
@@ -452,6 +499,8 @@
     if (frame.framing) begin
       frame.candidates = 1;
       frame.beats[0][0] = status_beat(RESULT_FRAMING, 0, 0, 0, 0);
+      frame.alert[0] = 0;
+      frame.setting[0] = input_settings[0];
     end else begin
       for (int c = 0; c < input_setting_count; c++) begin
         model.channel = input_beats;
@@ -459,9 +508,10 @@
         for (int k = 0; k < FRAME_BEATS; k++)
           frame.beats[frame.candidates][k] = model.output_beat(k);
         frame.setting[frame.candidates] = input_settings[c];
+        frame.alert[frame.candidates] = model.refresh_alert();
         same = 0;
         for (int p = 0; p < frame.candidates; p++)
-          if (frame.beats[p] == frame.beats[frame.candidates])
+          if (frame.beats[p] == frame.beats[frame.candidates] && frame.alert[p] == frame.alert[frame.candidates])
             same = 1;
         if (!same)
           frame.candidates++;
@@ -492,12 +542,17 @@
 
   int sink_ready_percent;
   int sink_stall_left;
+  bit status_hold;
+  longint status_release_cycle;
+  bit irq_check_paused;
 
   function automatic void frame_done(column_t beat, frame_t frame);
     int result;
     int iterations;
     int restores;
     int corrected;
+    bit alert_some;
+    bit alert_all;
     result = beat[1:0];
     iterations = beat[15:8];
     restores = beat[19:16];
@@ -524,6 +579,37 @@
       irq_set(event_bits);
     end
 
+    // Refresh alert of the working sets that still match the frame
+    alert_some = 0;
+    alert_all = 1;
+    for (int c = 0; c < frame.candidates; c++)
+      if (head_alive[c]) begin
+        alert_some |= frame.alert[c];
+        alert_all &= frame.alert[c];
+      end
+    if (!alert_some)
+      last_alert = 0;
+    else begin
+      event_time.push_back($realtime);
+      event_value.push_back(ALERT_BIT);
+      if (alert_all) begin
+        last_alert = 1;
+        alert_frames++;
+        alerts_since_reset++;
+        counter_add(INDEX_REFRESH_ALERTS, 1);
+        irq_set(ALERT_BIT);
+      end else begin
+        last_alert = 2;
+        alert_either_frames++;
+        alerts_exact = 0;
+        counter_either(INDEX_REFRESH_ALERTS, 1);
+        irq_either(ALERT_BIT);
+        $display("bfd_tb: codeword %0d raises the refresh alert under one working set and not under another", frame.number);
+      end
+    end
+    frames_since_monitor++;
+    last_status_cycle = core_cycle;
+
     // Keep the figures of well-formed codewords
     if (result != RESULT_FRAMING) begin
       stat_iterations.push_back(iterations);
@@ -566,10 +652,11 @@
       end
     if (matched == '0) begin
       string place;
-      place = $sformatf("codeword %0d (source codeword %0d, %0d errors, T %0d N %0d MAX_RESTARTS %0d W %0d%0s)",
+      place = $sformatf("codeword %0d (source codeword %0d, %0d errors, T %0d N %0d MAX_RESTARTS %0d W %0d REFRESH_THRESHOLD %0d%0s)",
                           frame.number, frame.tag, tag_errors.exists(frame.tag) ? tag_errors[frame.tag] : -1,
                           frame.setting[0].threshold, frame.setting[0].max_iterations,
                           frame.setting[0].max_restarts, frame.setting[0].stall_window,
+                          frame.setting[0].refresh_threshold,
                           (frame.candidates > 1) ? ", or another working set" : "");
       if (output_index == frame_beats - 1)
         fail($sformatf("%0s status beat: expected %0s, seen %0s", place, status_text(expected), status_text(data)));
@@ -666,7 +753,9 @@
     if (sink_stall_left > 0) begin
       sink_stall_left--;
       dec_ready <= #(DRIVE_SKEW_PS * 1ps) 0;
-    end else
+    end else if (status_hold && output_index == FRAME_BEATS - 1 && core_cycle < status_release_cycle)
+      dec_ready <= #(DRIVE_SKEW_PS * 1ps) 0;
+    else
       dec_ready <= #(DRIVE_SKEW_PS * 1ps) chance(sink_ready_percent);
   end
 
@@ -720,7 +809,7 @@
   always @(posedge fab_clk) begin
     int level;
     level = irq_level();
-    if (fab_rst_n === 1'b1 && level >= 0
+    if (fab_rst_n === 1'b1 && level >= 0 && !irq_check_paused
         && $realtime - irq_settle_time > 4 * FAB_PERIOD_NS + 3 * core_period_ns
         && $realtime - fab_release_time > 4 * FAB_PERIOD_NS
         && reg_irq !== level[0])
@@ -763,7 +852,7 @@
 
     // Write 1 to clear, where an event in the access may survive
     if (index == INDEX_IRQ_STATUS) begin
-      clear = data & 32'h3;
+      clear = data & 32'h7;
       events = 0;
       for (int k = event_time.size() - 1; k >= 0 && event_time[k] >= start; k--)
         events |= event_value[k];
@@ -963,20 +1052,15 @@
   endtask
 
   // Read every mapped register
+  // The loop keeps the task small: Verilator inlines it, with each access, at every call.
   task automatic check_all_registers();
-    reg_check(ADDRESS_ID);
-    reg_check(ADDRESS_FLIP_THRESHOLD);
-    reg_check(ADDRESS_MAX_ITERATIONS);
-    reg_check(ADDRESS_MAX_RESTARTS);
-    reg_check(ADDRESS_STALL_WINDOW);
-    reg_check(ADDRESS_IRQ_STATUS);
-    reg_check(ADDRESS_IRQ_ENABLE);
-    reg_check(ADDRESS_CODEWORDS);
-    reg_check(ADDRESS_FAILURES);
-    reg_check(ADDRESS_FRAMING_ERRORS);
-    reg_check(ADDRESS_ITERATIONS);
-    reg_check(ADDRESS_RESTORES);
-    reg_check(ADDRESS_CORRECTED_BITS);
+    logic [7:0] addresses[REGISTERS];
+    addresses = '{ADDRESS_ID, ADDRESS_FLIP_THRESHOLD, ADDRESS_MAX_ITERATIONS, ADDRESS_MAX_RESTARTS,
+                  ADDRESS_STALL_WINDOW, ADDRESS_REFRESH_THRESHOLD, ADDRESS_IRQ_STATUS, ADDRESS_IRQ_ENABLE,
+                  ADDRESS_CODEWORDS, ADDRESS_FAILURES, ADDRESS_FRAMING_ERRORS, ADDRESS_ITERATIONS,
+                  ADDRESS_RESTORES, ADDRESS_CORRECTED_BITS, ADDRESS_REFRESH_ALERTS};
+    foreach (addresses[k])
+      reg_check(addresses[k]);
   endtask
 
   //--------------------------------------------------------------------------
@@ -992,6 +1076,8 @@
     output_index = 0;
     head_valid_seen = 0;
     registers_reset();
+    alerts_since_reset = 0;
+    alerts_exact = 1;
     if (!resume) begin
       source_data.delete();
       source_last.delete();
@@ -1134,12 +1220,14 @@
     model.decode(setting);
   endfunction
 
-  function automatic bfd_config_t make_config(int threshold, int max_iterations, int max_restarts, int stall_window);
+  function automatic bfd_config_t make_config(int threshold, int max_iterations, int max_restarts, int stall_window,
+                                              int refresh_threshold = 0);
     bfd_config_t setting;
     setting.threshold = threshold;
     setting.max_iterations = max_iterations;
     setting.max_restarts = max_restarts;
     setting.stall_window = stall_window;
+    setting.refresh_threshold = refresh_threshold;
     return setting;
   endfunction
 
@@ -1704,6 +1792,7 @@
       reg_write(ADDRESS_MAX_ITERATIONS, random64());
       reg_write(ADDRESS_MAX_RESTARTS, random64());
       reg_write(ADDRESS_STALL_WINDOW, random64());
+      reg_write(ADDRESS_REFRESH_THRESHOLD, random64());
       reg_write(ADDRESS_IRQ_ENABLE, random64());
       check_all_registers();
     end
@@ -1712,7 +1801,8 @@
     reg_write(ADDRESS_ID, 32'hffffffff);
     reg_write(ADDRESS_CODEWORDS, 32'h12345678);
     reg_write(ADDRESS_CORRECTED_BITS, 32'hffffffff);
-    unmapped = '{8'h05, 8'h07, 8'h0a, 8'h0f, 8'h16, 8'h20, 8'h81, 8'hff};
+    reg_write(ADDRESS_REFRESH_ALERTS, 32'hffffffff);
+    unmapped = '{8'h06, 8'h07, 8'h0a, 8'h0f, 8'h17, 8'h20, 8'h81, 8'hff};
     foreach (unmapped[k]) begin
       reg_write(unmapped[k], random64());
       reg_read(unmapped[k], data);
@@ -1742,16 +1832,17 @@
     // Counter reads while status beats go out
     $display("bfd_tb: counter reads during decodes");
     set_config(3, 8, 1, 1);
+    reg_write(ADDRESS_REFRESH_THRESHOLD, random_range(1, 30));
     for (int k = 0; k < 8; k++)
       send_codeword(random_range(10, 60));
     while (source_data.size() > 0 || expected_frames.size() > 0) begin
-      reg_check(ADDRESS_CODEWORDS + 8'(random_below(6)));
+      reg_check(ADDRESS_CODEWORDS + 8'(random_below(7)));
       if (chance(30))
         reg_check(ADDRESS_IRQ_STATUS);
       if (chance(20))
-        reg_write(ADDRESS_IRQ_STATUS, random_below(4));
+        reg_write(ADDRESS_IRQ_STATUS, random_below(8));
       if (chance(10))
-        reg_write(ADDRESS_IRQ_ENABLE, random_below(4));
+        reg_write(ADDRESS_IRQ_ENABLE, random_below(8));
     end
     settle();
     check_all_registers();
@@ -1817,7 +1908,7 @@
     endcase
     fork
       if (with_access)
-        register_op(chance(50), ADDRESS_FLIP_THRESHOLD + 8'(random_below(4)), random_range(1, 7), data);
+        register_op(chance(50), ADDRESS_FLIP_THRESHOLD + 8'(random_below(5)), random_range(1, 7), data);
       begin
         if (with_access)
           wait_core(random_range(0, 20));
@@ -1839,6 +1930,8 @@
     set_config(3, 20, 3, 2);
     for (int k = 0; k < 9; k++) begin
       set_config(random_range(3, 4), random_range(8, 24), random_range(1, 8), random_range(1, 3));
+      reg_write(ADDRESS_REFRESH_THRESHOLD, random_range(1, 40));
+      reg_write(ADDRESS_IRQ_ENABLE, random_below(8));
       send_codeword(random_range(0, 40));
       send_codeword(random_range(0, 40));
       core_reset_in_phase(k % 3, chance(50), chance(60));
@@ -1854,7 +1947,8 @@
     int scale;
 
     set_config(3, 16, 2, 2);
-    reg_write(ADDRESS_IRQ_ENABLE, 32'h3);
+    reg_write(ADDRESS_REFRESH_THRESHOLD, random_range(1, 20));
+    reg_write(ADDRESS_IRQ_ENABLE, 32'h7);
     sink_ready_percent = 90;
     for (int k = 0; k < 12; k++)
       send_codeword(random_range(5, 45));
@@ -2005,6 +2099,419 @@
     check_all_registers();
   endtask
 
+  //--------------------------------------------------------------------------
+  // Refresh alert
+
+  // Draw codewords until the model gives a wanted outcome, 1 when one is found
+  function automatic bit draw_outcome(bfd_config_t setting, int low, int high, int want_result, int least_restores,
+                                      int least_corrected, int attempts, output int error_weight);
+    for (int k = 0; k < attempts; k++) begin
+      error_weight = random_range(low, high);
+      make_codeword(error_weight);
+      predict(setting);
+      if (model.result == want_result && model.restores >= least_restores && model.corrected >= least_corrected)
+        return 1;
+    end
+    return 0;
+  endfunction
+
+  task automatic send_and_drain(column_t channel[BLOCK_COLUMNS], int error_weight);
+    word = channel;
+    send_word(error_weight);
+    wait_drained();
+  endtask
+
+  task automatic expect_read(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] value, input string what);
+    logic [31:0] data;
+    reg_read(address, data);
+    if ((data & mask) !== (value & mask))
+      fail($sformatf("%0s: read of %h gave %h, expected %h in bits %h", what, address, data, value & mask, mask));
+  endtask
+
+  // Check reg_irq once the synchronizer has passed the last access on
+  task automatic expect_irq(input bit level, input string what);
+    repeat (6)
+      @(posedge fab_clk);
+    if (reg_irq !== level)
+      fail($sformatf("%0s: reg_irq is %b, expected %b", what, reg_irq, level));
+    else
+      $display("bfd_tb: %0s: reg_irq %b", what, level);
+  endtask
+
+  // Read the alert and REFRESH_ALERTS after a frame, then clear IRQ_STATUS
+  task automatic check_alert(input bit expected, inout int expected_count, input string what);
+    logic [31:0] status;
+    logic [31:0] count;
+    if (expected)
+      expected_count++;
+    reg_read(ADDRESS_IRQ_STATUS, status);
+    reg_read(ADDRESS_REFRESH_ALERTS, count);
+    $display("bfd_tb: %0s: alert %0s, IRQ_STATUS %h, REFRESH_ALERTS %0d",
+             what, expected ? "expected" : "not expected", status, count);
+    if (status[2] !== expected)
+      fail($sformatf("%0s: IRQ_STATUS bit 2 is %b, the set condition gives %b", what, status[2], expected));
+    if (count !== expected_count)
+      fail($sformatf("%0s: REFRESH_ALERTS is %0d, %0d alerts were raised", what, count, expected_count));
+    reg_write(ADDRESS_IRQ_STATUS, 32'h7);
+  endtask
+
+  // Sweep the status beat over a write of 1 to bit 2. core_clk is slowed 32 times, so that a pulse of
+  // one core cycle on IRQ_STATUS shows on reg_irq. The status beat goes out at a chosen cycle, the
+  // write is launched at a fixed cycle, and the offset after the one-cycle pulse is the cycle of the clear.
+  task automatic refresh_clear_sweep(input column_t channel[BLOCK_COLUMNS], input int error_weight, inout int expected_count);
+    localparam int OFFSETS = 12;
+    real period;
+    int pulse[OFFSETS];
+    bit after[OFFSETS];
+    int ones;
+    bit last_level;
+    logic [31:0] data;
+    bit found;
+    longint align;
+    longint launch;
+    longint rise;
+    longint fall;
+
+    settle();
+    period = core_period_ns;
+    set_core_period(period * 32);
+    wait_core(4);
+    $display("bfd_tb: core_clk slowed to %0.3f ns for the clear sweep", core_period_ns);
+    reg_write(ADDRESS_REFRESH_THRESHOLD, 1);
+    reg_write(ADDRESS_IRQ_ENABLE, ALERT_BIT);
+    for (int offset = 0; offset < OFFSETS; offset++) begin
+      reg_write(ADDRESS_IRQ_STATUS, 32'h7);
+      expect_read(ADDRESS_IRQ_STATUS, 32'h7, 0, "clear sweep: IRQ_STATUS before the codeword");
+
+      // Hold the status beat, then release it at the offset
+      status_release_cycle = 64'h7fffffffffffffff;
+      status_hold = 1;
+      word = channel;
+      send_word(error_weight);
+      // Sample at falling edges, where dec_valid and the beat count are settled
+      do
+        @(negedge core_clk);
+      while (!(dec_valid === 1'b1 && output_index == FRAME_BEATS - 1));
+      @(negedge core_clk);
+      align = core_cycle;
+      status_release_cycle = align + offset;
+      irq_check_paused = 1;
+      ones = 0;
+      last_level = 0;
+      rise = -1;
+      fall = -1;
+      fork
+        begin
+          repeat (4)
+            @(negedge core_clk);
+          launch = core_cycle;
+          reg_write(ADDRESS_IRQ_STATUS, ALERT_BIT);
+        end
+        repeat (200) begin
+          @(posedge fab_clk);
+          if (reg_irq === 1'b1)
+            ones++;
+          if (reg_irq === 1'b1 && !last_level)
+            rise = core_cycle;
+          if (reg_irq !== 1'b1 && last_level)
+            fall = core_cycle;
+          last_level = (reg_irq === 1'b1);
+        end
+      join
+      $display("bfd_tb: clear sweep offset %0d: counted from core cycle %0d, status beat in cycle %0d, write launched in %0d, reg_irq rose in %0d and %0s",
+               offset, align, last_status_cycle - align, launch - align, rise - align,
+               (fall < 0) ? "stayed 1" : $sformatf("fell in %0d", fall - align));
+      status_hold = 0;
+      wait_drained();
+      expected_count++;
+      reg_read(ADDRESS_IRQ_STATUS, data);
+      after[offset] = data[2];
+      pulse[offset] = last_level ? -1 : int'($floor(ones * FAB_PERIOD_NS / core_period_ns + 0.5));
+      irq_check_paused = 0;
+      irq_settle_time = $realtime;
+      if (last_level != data[2])
+        fail($sformatf("clear sweep offset %0d: reg_irq ends at %b, IRQ_STATUS bit 2 reads %b", offset, last_level, data[2]));
+      if (pulse[offset] > 0)
+        $display("bfd_tb: clear sweep offset %0d: bit 2 pulsed for %0d core cycles and is 0 after the clear", offset, pulse[offset]);
+      else if (pulse[offset] == 0)
+        $display("bfd_tb: clear sweep offset %0d: bit 2 stays 0", offset);
+      else
+        $display("bfd_tb: clear sweep offset %0d: bit 2 is 1 after the clear", offset);
+    end
+
+    // The offset after a one-cycle pulse sets the bit in the cycle of the clear
+    found = 0;
+    for (int offset = 0; offset + 1 < OFFSETS; offset++) begin
+      if (pulse[offset] > 0 && pulse[offset + 1] > 0 && pulse[offset + 1] != pulse[offset] - 1)
+        fail($sformatf("clear sweep: pulses of %0d and %0d core cycles at offsets %0d and %0d, one cycle apart expected",
+                       pulse[offset], pulse[offset + 1], offset, offset + 1));
+      if (pulse[offset] == 1) begin
+        found = 1;
+        if (after[offset + 1] !== 1'b1)
+          fail($sformatf("clear sweep offset %0d: a write of 1 and the alert in the same core cycle left IRQ_STATUS bit 2 at 0, not 1",
+                         offset + 1));
+        else
+          $display("bfd_tb: clear sweep offset %0d: the alert and the write of 1 fall in one core cycle, and bit 2 stays 1",
+                   offset + 1);
+      end
+    end
+    if (!found)
+      fail("clear sweep: no offset set bit 2 one core cycle before the clear");
+
+    set_core_period(period);
+    wait_core(10);
+    $display("bfd_tb: core_clk back at %0.3f ns", core_period_ns);
+  endtask
+
+  // Thresholds, restores, results, writes around a decode, enables, clear against set, and both resets
+  task automatic run_refresh();
+    bfd_config_t setting;
+    column_t flipped[BLOCK_COLUMNS];
+    column_t channel[BLOCK_COLUMNS];
+    int flipped_weight;
+    int error_weight;
+    int corrected;
+    int thresholds[6];
+    int expected_count;
+    int old_value;
+    int new_value;
+    int met;
+    int applied_now;
+    int applied_next;
+    int first;
+    bit found;
+    bit took_new;
+    logic [31:0] data;
+
+    // Thresholds around the corrected count of a codeword without a restore
+    $display("bfd_tb: refresh thresholds around the corrected count");
+    setting = make_config(3, 40, 8, 3);
+    set_config(3, 40, 8, 3);
+    reg_write(ADDRESS_IRQ_STATUS, 32'h7);
+    expected_count = 0;
+    if (!draw_outcome(setting, 10, 30, RESULT_CORRECTED, 0, 3, 40, flipped_weight) || model.restores != 0) begin
+      fail("refresh: no codeword drawn that is corrected without a restore, with 3 or more corrected bits");
+      return;
+    end
+    flipped = word;
+    corrected = model.corrected;
+    thresholds = '{0, 1, corrected - 1, corrected, corrected + 1, REFRESH_LIMIT};
+    foreach (thresholds[k]) begin
+      reg_write(ADDRESS_REFRESH_THRESHOLD, thresholds[k]);
+      send_and_drain(flipped, flipped_weight);
+      check_alert(thresholds[k] != 0 && corrected >= thresholds[k], expected_count,
+                  $sformatf("result 0, no restore, %0d corrected, REFRESH_THRESHOLD %0d", corrected, thresholds[k]));
+    end
+
+    // Field width, and a codeword with nothing to correct
+    reg_write(ADDRESS_REFRESH_THRESHOLD, 32'hffffffff);
+    expect_read(ADDRESS_REFRESH_THRESHOLD, 32'hffffffff, REFRESH_LIMIT, "REFRESH_THRESHOLD after a write of all ones");
+    reg_write(ADDRESS_REFRESH_THRESHOLD, 1);
+    make_codeword(0);
+    channel = word;
+    send_and_drain(channel, 0);
+    check_alert(0, expected_count, "result 0, no restore, 0 corrected, REFRESH_THRESHOLD 1");
+
+    // Restores with the corrected count below the threshold, and with the comparison off
+    $display("bfd_tb: refresh alert after restores");
+    found = 0;
+    for (int k = 0; k < 40 && !found; k++) begin
+      setting = make_config(3, random_range(40, 100), random_range(8, 15), random_range(2, 3));
+      found = draw_outcome(setting, 28, 52, RESULT_CORRECTED, 1, 0, 15, error_weight);
+    end
+    if (!found)
+      fail("refresh: no codeword drawn that is corrected after a restore");
+    else begin
+      channel = word;
+      $display("bfd_tb: codeword corrected after %0d restores with %0d corrected bits", model.restores, model.corrected);
+      set_config(setting.threshold, setting.max_iterations, setting.max_restarts, setting.stall_window);
+      reg_write(ADDRESS_REFRESH_THRESHOLD, model.corrected + 1);
+      send_and_drain(channel, error_weight);
+      check_alert(1, expected_count, $sformatf("result 0, %0d restores, %0d corrected, REFRESH_THRESHOLD %0d",
+                                               model.restores, model.corrected, model.corrected + 1));
+      reg_write(ADDRESS_REFRESH_THRESHOLD, 0);
+      send_and_drain(channel, error_weight);
+      check_alert(1, expected_count, $sformatf("result 0, %0d restores, %0d corrected, REFRESH_THRESHOLD 0",
+                                               model.restores, model.corrected));
+    end
+
+    // Results 1, 2 and 3 with fields that would raise the alert under result 0
+    $display("bfd_tb: results 1, 2 and 3 with restores and corrected bits");
+    reg_write(ADDRESS_REFRESH_THRESHOLD, 1);
+    setting = make_config(3, 12, 8, 1);
+    if (!draw_outcome(setting, 40, 80, RESULT_ITERATION_LIMIT, 1, 1, 40, error_weight))
+      fail("refresh: no codeword drawn that reaches the iteration limit after a restore");
+    else begin
+      channel = word;
+      set_config(3, 12, 8, 1);
+      send_and_drain(channel, error_weight);
+      check_alert(0, expected_count, $sformatf("result 1, %0d restores, %0d corrected, REFRESH_THRESHOLD 1",
+                                               model.restores, model.corrected));
+    end
+    setting = make_config(3, 200, 2, 1);
+    if (!draw_outcome(setting, 40, 100, RESULT_STALLED, 1, 1, 40, error_weight))
+      fail("refresh: no codeword drawn that stalls after its trials");
+    else begin
+      channel = word;
+      set_config(3, 200, 2, 1);
+      send_and_drain(channel, error_weight);
+      check_alert(0, expected_count, $sformatf("result 2, %0d restores, %0d corrected, REFRESH_THRESHOLD 1",
+                                               model.restores, model.corrected));
+    end
+    send_malformed(random_range(2, 70), -1);
+    source_last[source_last.size() - 1] = 1;
+    wait_drained();
+    check_alert(0, expected_count, "result 3, REFRESH_THRESHOLD 1");
+
+    // Writes that meet the first beat may apply to this codeword or the next one
+    $display("bfd_tb: REFRESH_THRESHOLD writes around the first beat");
+    set_config(3, 40, 8, 3);
+    reg_write(ADDRESS_REFRESH_THRESHOLD, corrected + 1);
+    met = 0;
+    applied_now = 0;
+    applied_next = 0;
+    for (int k = 0; k < 16; k++) begin
+      settle();
+      reg_write(ADDRESS_IRQ_STATUS, 32'h7);
+      old_value = (k % 2 == 0) ? corrected + 1 : corrected;
+      new_value = (k % 2 == 0) ? corrected : corrected + 1;
+      fork
+        reg_write(ADDRESS_REFRESH_THRESHOLD, new_value);
+        begin
+          wait_core(2 * k);
+          word = flipped;
+          send_word(flipped_weight);
+          wait_started(frames_closed + 1);
+        end
+      join
+      wait_drained();
+      reg_read(ADDRESS_IRQ_STATUS, data);
+      reg_check(ADDRESS_REFRESH_ALERTS);
+      expected_count += data[2];
+      took_new = (data[2] == (corrected >= new_value));
+      if (capture_met_refresh_write) begin
+        met++;
+        if (took_new)
+          applied_now++;
+        else
+          applied_next++;
+        $display("bfd_tb: write of %0d met the first beat offered %0d core cycles after it started, and applied to %0s",
+                 new_value, 2 * k, took_new ? "that codeword" : "the next one");
+      end else
+        $display("bfd_tb: write of %0d did not meet the first beat offered %0d core cycles after it started, the codeword took %0d",
+                 new_value, 2 * k, took_new ? new_value : old_value);
+    end
+    $display("bfd_tb: %0d REFRESH_THRESHOLD writes met a first beat, %0d applied to that codeword and %0d to the next one",
+             met, applied_now, applied_next);
+    if (met == 0)
+      fail("refresh: no REFRESH_THRESHOLD write met the first beat of a codeword");
+    reg_write(ADDRESS_IRQ_STATUS, 32'h7);
+
+    // A write after the first beat leaves the codeword alone
+    $display("bfd_tb: REFRESH_THRESHOLD write during a decode");
+    reg_write(ADDRESS_REFRESH_THRESHOLD, corrected + 1);
+    sink_ready_percent = 0;
+    word = flipped;
+    send_word(flipped_weight);
+    wait_started(frames_closed + 1);
+    wait_core(4);
+    reg_write(ADDRESS_REFRESH_THRESHOLD, 1);
+    sink_ready_percent = 100;
+    wait_drained();
+    check_alert(0, expected_count, $sformatf("REFRESH_THRESHOLD written from %0d to 1 after the first beat", corrected + 1));
+    send_and_drain(flipped, flipped_weight);
+    check_alert(1, expected_count, "the next codeword, REFRESH_THRESHOLD 1");
+
+    // Enable bit 2 and reg_irq
+    $display("bfd_tb: IRQ_ENABLE bit 2 and reg_irq");
+    reg_write(ADDRESS_IRQ_ENABLE, 0);
+    send_and_drain(flipped, flipped_weight);
+    expected_count++;
+    expect_read(ADDRESS_IRQ_STATUS, 32'h7, ALERT_BIT, "IRQ_STATUS after an alert alone");
+    expect_irq(0, "IRQ_ENABLE 0 with bit 2 set");
+    reg_write(ADDRESS_IRQ_ENABLE, ALERT_BIT);
+    expect_irq(1, "IRQ_ENABLE 4 with bit 2 set");
+    reg_write(ADDRESS_IRQ_ENABLE, 32'h3);
+    expect_irq(0, "IRQ_ENABLE 3 with bit 2 set alone");
+    reg_write(ADDRESS_IRQ_ENABLE, 32'hffffffff);
+    expect_read(ADDRESS_IRQ_ENABLE, 32'hffffffff, 32'h7, "IRQ_ENABLE after a write of all ones");
+    expect_irq(1, "IRQ_ENABLE 7 with bit 2 set");
+    reg_write(ADDRESS_IRQ_STATUS, 32'h3);
+    expect_irq(1, "write of 1 to IRQ_STATUS bits 1:0");
+    reg_write(ADDRESS_IRQ_STATUS, ALERT_BIT);
+    expect_irq(0, "write of 1 to IRQ_STATUS bit 2");
+    expect_read(ADDRESS_IRQ_STATUS, 32'hffffffff, 0, "IRQ_STATUS after a write of 1 to bit 2");
+    expect_read(ADDRESS_REFRESH_ALERTS, 32'hffffffff, expected_count, "REFRESH_ALERTS after the enable steps");
+
+    // fab_rst_n alone while alerts are raised
+    $display("bfd_tb: fab_rst_n alone in traffic with the refresh alert set");
+    reg_write(ADDRESS_IRQ_ENABLE, 32'h7);
+    sink_ready_percent = 90;
+    first = alert_frames;
+    for (int k = 0; k < 6; k++)
+      send_codeword(random_range(5, 25));
+    while (alert_frames < first + 2)
+      @(posedge core_clk);
+    fork
+      reg_check(ADDRESS_REFRESH_ALERTS);
+      begin
+        @(posedge fab_clk);
+        repeat (random_range(0, 6))
+          @(posedge fab_clk);
+        fab_reset(random_range(8, 12));
+      end
+    join
+    $display("bfd_tb: fab reset during a read of REFRESH_ALERTS after %0d alerts", alert_frames - first);
+    expect_read(ADDRESS_REFRESH_THRESHOLD, 32'hffffffff, 1, "REFRESH_THRESHOLD after fab_rst_n alone");
+    expect_read(ADDRESS_IRQ_STATUS, ALERT_BIT, ALERT_BIT, "IRQ_STATUS bit 2 after fab_rst_n alone");
+    expect_irq(1, "reg_irq after fab_rst_n alone with bit 2 set and enabled");
+    wait_drained();
+    sink_ready_percent = 100;
+    expected_count += alert_frames - first;
+    expect_read(ADDRESS_REFRESH_ALERTS, 32'hffffffff, expected_count, "REFRESH_ALERTS after fab_rst_n alone");
+    reg_write(ADDRESS_IRQ_STATUS, 32'h7);
+
+    // A clear and a set in the same cycle
+    refresh_clear_sweep(flipped, flipped_weight, expected_count);
+    expect_read(ADDRESS_REFRESH_ALERTS, 32'hffffffff, expected_count, "REFRESH_ALERTS after the clear sweep");
+
+    // core_rst_n alone in a decode, with alerts counted
+    $display("bfd_tb: core_rst_n alone in traffic with refresh alerts counted");
+    reg_write(ADDRESS_IRQ_ENABLE, ALERT_BIT);
+    reg_write(ADDRESS_IRQ_STATUS, 32'h7);
+    first = alert_frames;
+    for (int k = 0; k < 4; k++)
+      send_codeword(random_range(5, 25));
+    while (alert_frames < first + 2 || expected_frames.size() == 0)
+      @(posedge core_clk);
+    wait_core(random_range(0, 60));
+    $display("bfd_tb: core reset with %0d alerts counted", alerts_since_reset);
+    core_reset(random_range(32, 40), 0);
+    expect_read(ADDRESS_REFRESH_ALERTS, 32'hffffffff, 0, "REFRESH_ALERTS after core_rst_n alone");
+    expect_read(ADDRESS_IRQ_STATUS, 32'hffffffff, 0, "IRQ_STATUS after core_rst_n alone");
+    expect_read(ADDRESS_REFRESH_THRESHOLD, 32'hffffffff, 0, "REFRESH_THRESHOLD after core_rst_n alone");
+    expect_read(ADDRESS_IRQ_ENABLE, 32'hffffffff, 0, "IRQ_ENABLE after core_rst_n alone");
+    expect_irq(0, "reg_irq after core_rst_n alone");
+    expected_count = 0;
+    set_config(3, 40, 8, 3);
+    send_and_drain(flipped, flipped_weight);
+    check_alert(0, expected_count, $sformatf("after the core reset, %0d corrected, REFRESH_THRESHOLD 0", corrected));
+    reg_write(ADDRESS_REFRESH_THRESHOLD, 1);
+    send_and_drain(flipped, flipped_weight);
+    check_alert(1, expected_count, $sformatf("after the core reset, %0d corrected, REFRESH_THRESHOLD 1", corrected));
+  endtask
+
+  // Run the refresh test in a process of its own. Verilator inlines every task into its caller, and
+  // inside the main process the test made one C++ function that took the compiler over half an hour.
+  event refresh_start;
+  bit refresh_finished = 0;
+
+  initial begin
+    @(refresh_start);
+    run_refresh();
+    refresh_finished = 1;
+  end
+
   // Classes of regression codewords, by the outcome they aim at
   localparam int CLASS_FLIP = 0;
   localparam int CLASS_RESTORE = 1;
@@ -2100,6 +2607,22 @@
     endcase
   endfunction
 
+  // Refresh threshold near the corrected count, or off, or anywhere in its field
+  function automatic int draw_refresh_threshold(int corrected);
+    int pick;
+    int threshold;
+    pick = random_below(100);
+    if (pick < 40)
+      return 0;
+    if (pick < 80 && corrected > 0) begin
+      threshold = corrected + random_range(-1, 1);
+      return (threshold < 1) ? 1 : threshold;
+    end
+    if (pick < 92)
+      return random_range(1, 60);
+    return random_range(61, REFRESH_LIMIT);
+  endfunction
+
   // Write the fields of the working set that differ from the registers
   task automatic update_config(inout bfd_config_t current, input bfd_config_t setting);
     if (setting.threshold != current.threshold)
@@ -2110,6 +2633,8 @@
       reg_write(ADDRESS_MAX_RESTARTS, setting.max_restarts);
     if (setting.stall_window != current.stall_window)
       reg_write(ADDRESS_STALL_WINDOW, setting.stall_window);
+    if (setting.refresh_threshold != current.refresh_threshold)
+      reg_write(ADDRESS_REFRESH_THRESHOLD, setting.refresh_threshold);
     current = setting;
   endtask
 
@@ -2134,13 +2659,33 @@
       most_iterations = iterations;
     if (restores > most_restores)
       most_restores = restores;
-    $display("REGRESS frame %0d class %0s errors %0d T %0d N %0d R %0d W %0d result %0d iterations %0d restores %0d weight %0d corrected %0d %0s",
+    $display("REGRESS frame %0d class %0s errors %0d T %0d N %0d R %0d W %0d refresh %0d result %0d iterations %0d restores %0d weight %0d corrected %0d alert %0d %0s",
              frame.number, class_name(kind), tag_errors.exists(frame.tag) ? tag_errors[frame.tag] : -1,
              frame.setting[0].threshold, frame.setting[0].max_iterations, frame.setting[0].max_restarts,
-             frame.setting[0].stall_window, beat[1:0], iterations, restores, beat[42:32], beat[77:64],
-             mismatch ? "MISMATCH" : "match");
+             frame.setting[0].stall_window, frame.setting[0].refresh_threshold, beat[1:0], iterations, restores,
+             beat[42:32], beat[77:64], last_alert, mismatch ? "MISMATCH" : "match");
   endfunction
 
+  // Read IRQ_STATUS and REFRESH_ALERTS after every status beat, then clear the bits read
+  bit monitor_stop;
+  bit monitor_done;
+
+  task automatic regress_monitor();
+    logic [31:0] data;
+    monitor_done = 0;
+    forever begin
+      wait (frames_since_monitor > 0 || monitor_stop);
+      if (monitor_stop)
+        break;
+      frames_since_monitor = 0;
+      reg_read(ADDRESS_IRQ_STATUS, data);
+      reg_check(ADDRESS_REFRESH_ALERTS);
+      if (data != 0)
+        reg_write(ADDRESS_IRQ_STATUS, data);
+    end
+    monitor_done = 1;
+  endtask
+
   // Many codewords over the whole range of error weights, each class aimed by the model
   task automatic run_regress();
     int codewords;
@@ -2158,6 +2703,7 @@
     column_t channel[BLOCK_COLUMNS];
     column_t fallback[BLOCK_COLUMNS];
     int fallback_weight;
+    bit fallback_taken;
 
     if (!$value$plusargs("codewords=%d", codewords))
       codewords = 200;
@@ -2174,8 +2720,13 @@
              codewords, sink_ready_percent, source_gap_percent);
 
     current = make_config(reset_value(INDEX_THRESHOLD), reset_value(INDEX_ITERATIONS_LIMIT),
-                          reset_value(INDEX_RESTARTS), reset_value(INDEX_STALL));
+                          reset_value(INDEX_RESTARTS), reset_value(INDEX_STALL), reset_value(INDEX_REFRESH_THRESHOLD));
     first_frame = frames_started;
+    monitor_stop = 0;
+    frames_since_monitor = 0;
+    fork
+      regress_monitor();
+    join_none
     for (int k = 0; k < codewords; k++) begin
       kind = draw_class();
 
@@ -2216,10 +2767,14 @@
         end
       end while (attempts < limit && !aimed(kind, want_corrected));
       channel = word;
-      if (!aimed(kind, want_corrected) && fallback_weight >= 0) begin
+      fallback_taken = !aimed(kind, want_corrected) && fallback_weight >= 0;
+      if (fallback_taken) begin
         channel = fallback;
         error_weight = fallback_weight;
+        word = channel;
+        predict(setting);
       end
+      setting.refresh_threshold = draw_refresh_threshold(model.corrected);
 
       // Write the working set once the previous frame has started
       wait_started(first_frame + k);
@@ -2230,6 +2785,8 @@
       send_word(error_weight);
     end
     wait_drained();
+    monitor_stop = 1;
+    wait (monitor_done);
   endtask
 
   //--------------------------------------------------------------------------
@@ -2247,6 +2804,8 @@
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
     verbose = $test$plusargs("verbose");
+    if (!$value$plusargs("max_errors=%d", error_limit))
+      error_limit = MAX_ERRORS;
     random_state = longint'(seed) * 64'h2545f4914f6cdd1d + 64'h1234567;
 
     // Quiet inputs
@@ -2280,6 +2839,16 @@
     head_alive = '0;
     restored_frames = 0;
     corrected_after_restore = 0;
+    alert_frames = 0;
+    alert_either_frames = 0;
+    alerts_since_reset = 0;
+    alerts_exact = 1;
+    last_alert = 0;
+    capture_met_refresh_write = 0;
+    frames_since_monitor = 0;
+    status_hold = 0;
+    status_release_cycle = 0;
+    irq_check_paused = 0;
     result_count = '{0, 0, 0, 0};
     write_in_progress = 0;
     register_busy = 0;
@@ -2321,37 +2890,56 @@
     reg_read(ADDRESS_ID, data);
     $display("bfd_tb: out of reset, ID %h", data);
 
-    case (test_name)
-      "workload": run_workload();
-      "restarts": run_restarts();
-      "restore_workload": run_restore_workload();
-      "limits": run_limits();
-      "suspects": run_suspects(0);
-      "suspect_lanes": begin
-        run_suspects(1);
-        run_cases(SUSPECT_CASES);
-      end
-      "backpressure": run_backpressure();
-      "framing": run_framing();
-      "registers": run_registers();
-      "core_reset": run_core_reset();
-      "fab_reset": run_fab_reset();
-      "reset_length": run_reset_length();
-      "regress": run_regress();
-      default: fail($sformatf("unknown test %0s", test_name));
-    endcase
+    // Run each test of a comma-separated list in turn
+    test_list.delete();
+    begin
+      int first;
+      first = 0;
+      for (int k = 0; k <= test_name.len(); k++)
+        if (k == test_name.len() || test_name[k] == ",") begin
+          test_list.push_back(test_name.substr(first, k - 1));
+          first = k + 1;
+        end
+    end
+    foreach (test_list[t]) begin
+      if (test_list.size() > 1)
+        $display("bfd_tb: test %0s", test_list[t]);
+      case (test_list[t])
+        "workload": run_workload();
+        "restarts": run_restarts();
+        "restore_workload": run_restore_workload();
+        "limits": run_limits();
+        "suspects": run_suspects(0);
+        "suspect_lanes": begin
+          run_suspects(1);
+          run_cases(SUSPECT_CASES);
+        end
+        "backpressure": run_backpressure();
+        "framing": run_framing();
+        "registers": run_registers();
+        "refresh": begin
+          -> refresh_start;
+          wait (refresh_finished);
+        end
+        "core_reset": run_core_reset();
+        "fab_reset": run_fab_reset();
+        "reset_length": run_reset_length();
+        "regress": run_regress();
+        default: fail($sformatf("unknown test %0s", test_list[t]));
+      endcase
+    end
 
     // Final counters
     settle();
     wait_core(20);
     check_all_registers();
-    $display("bfd_tb: %0d frames, results %0d corrected, %0d iteration limit, %0d stalled, %0d framing; %0d with restores, %0d corrected after a restore; %0d register accesses",
+    $display("bfd_tb: %0d frames, results %0d corrected, %0d iteration limit, %0d stalled, %0d framing; %0d with restores, %0d corrected after a restore; %0d refresh alerts, %0d more by working set; %0d register accesses",
              frames_done, result_count[0], result_count[1], result_count[2], result_count[3],
-             restored_frames, corrected_after_restore, register_accesses);
+             restored_frames, corrected_after_restore, alert_frames, alert_either_frames, register_accesses);
     if (regress_report)
-      $display("REGRESS SUMMARY seed %0d: %0d frames, %0d corrected (%0d after a restore), %0d iteration limit, %0d stalled, %0d framing; iterations up to %0d, restores up to %0d; %0d mismatched frames, %0d errors",
+      $display("REGRESS SUMMARY seed %0d: %0d frames, %0d corrected (%0d after a restore), %0d iteration limit, %0d stalled, %0d framing; iterations up to %0d, restores up to %0d, %0d refresh alerts; %0d mismatched frames, %0d errors",
                seed, frames_done, result_count[0], corrected_after_restore, result_count[1], result_count[2],
-               result_count[3], most_iterations, most_restores, mismatched_frames, errors);
+               result_count[3], most_iterations, most_restores, alert_frames, mismatched_frames, errors);
     $display("FIGURE cycles %0d", core_cycle - run_start_cycle);
     if (errors == 0)
       $display("BENCH PASS");
