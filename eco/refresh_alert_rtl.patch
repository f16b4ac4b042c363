--- a/rtl/bfd_load.sv
+++ b/rtl/bfd_load.sv
@@ -12,10 +12,12 @@
   input  logic [7:0]             cfg_max_iterations,
   input  logic [3:0]             cfg_max_restarts,
   input  logic [3:0]             cfg_stall_window,
+  input  logic [13:0]            cfg_refresh_threshold,
   output logic [2:0]             threshold,
   output logic [7:0]             max_iterations,
   output logic [3:0]             max_trials,
   output logic [3:0]             stall_window,
+  output logic [13:0]            refresh_threshold,
   input  logic                   frame_done,
   output logic                   load_write,
   output logic                   load_first,
@@ -79,11 +81,13 @@
       max_iterations <= '0;
       max_trials <= '0;
       stall_window <= '0;
+      refresh_threshold <= '0;
     end else if (load_first) begin
       threshold <= cfg_threshold;
       max_iterations <= cfg_max_iterations;
       max_trials <= cfg_max_restarts > 4'd8 ? 4'd8 : cfg_max_restarts;
       stall_window <= cfg_stall_window;
+      refresh_threshold <= cfg_refresh_threshold;
     end
   end
 
--- a/rtl/bfd_regs.sv
+++ b/rtl/bfd_regs.sv
@@ -15,6 +15,8 @@
   output logic [7:0]  cfg_max_iterations,
   output logic [3:0]  cfg_max_restarts,
   output logic [3:0]  cfg_stall_window,
+  output logic [13:0] cfg_refresh_threshold,
+  input  logic [13:0] refresh_threshold,
   input  logic        status_valid,
   input  logic [1:0]  status_result,
   input  logic [7:0]  status_iterations,
@@ -29,6 +31,7 @@
   localparam logic [7:0] ADDR_MAX_ITERATIONS = 8'h02;
   localparam logic [7:0] ADDR_MAX_RESTARTS = 8'h03;
   localparam logic [7:0] ADDR_STALL_WINDOW = 8'h04;
+  localparam logic [7:0] ADDR_REFRESH_THRESHOLD = 8'h05;
   localparam logic [7:0] ADDR_IRQ_STATUS = 8'h08;
   localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h09;
   localparam logic [7:0] ADDR_CODEWORDS = 8'h10;
@@ -37,36 +40,45 @@
   localparam logic [7:0] ADDR_ITERATIONS = 8'h13;
   localparam logic [7:0] ADDR_RESTORES = 8'h14;
   localparam logic [7:0] ADDR_CORRECTED_BITS = 8'h15;
+  localparam logic [7:0] ADDR_REFRESH_ALERTS = 8'h16;
 
   localparam logic [31:0] BLOCK_ID = 32'h4246_4431;
 
   // Result codes
+  localparam logic [1:0] RESULT_CORRECTED = 2'd0;
   localparam logic [1:0] RESULT_ITERATION_LIMIT = 2'd1;
   localparam logic [1:0] RESULT_STALLED = 2'd2;
   localparam logic [1:0] RESULT_FRAMING_ERROR = 2'd3;
 
-  logic [1:0]  irq_status;
-  logic [1:0]  irq_enable;
+  logic [2:0]  irq_status;
+  logic [2:0]  irq_enable;
   logic [31:0] codewords;
   logic [31:0] failures;
   logic [31:0] framing_errors;
   logic [31:0] iterations;
   logic [31:0] restores;
   logic [31:0] corrected_bits;
+  logic [31:0] refresh_alerts;
 
   logic write_strobe;
   logic failed;
   logic framing_error;
-  logic [1:0] irq_set;
-  logic [1:0] irq_clear;
+  logic threshold_reached;
+  logic refresh_event;
+  logic refresh_alert;
+  logic [2:0] irq_set;
+  logic [2:0] irq_clear;
 
   assign write_strobe = access_valid & access_write;
 
   // Decode the status beat
   assign failed = status_valid & ((status_result == RESULT_ITERATION_LIMIT) | (status_result == RESULT_STALLED));
   assign framing_error = status_valid & (status_result == RESULT_FRAMING_ERROR);
-  assign irq_set = {framing_error, failed};
-  assign irq_clear = (write_strobe & (access_addr == ADDR_IRQ_STATUS)) ? access_wdata[1:0] : 2'b00;
+  assign threshold_reached = (refresh_threshold != 14'd0) & (status_corrected >= refresh_threshold);
+  assign refresh_event = (status_result == RESULT_CORRECTED) & ((status_restores != 4'd0) | threshold_reached);
+  assign refresh_alert = status_valid & refresh_event;
+  assign irq_set = {refresh_alert, framing_error, failed};
+  assign irq_clear = (write_strobe & (access_addr == ADDR_IRQ_STATUS)) ? access_wdata[2:0] : 3'b000;
 
   // Configuration registers
   always_ff @(posedge clk) begin
@@ -75,14 +87,16 @@
       cfg_max_iterations <= 8'd40;
       cfg_max_restarts <= 4'd8;
       cfg_stall_window <= 4'd3;
-      irq_enable <= 2'b00;
+      cfg_refresh_threshold <= 14'd0;
+      irq_enable <= 3'b000;
     end else if (write_strobe) begin
       case (access_addr)
         ADDR_FLIP_THRESHOLD: cfg_threshold <= access_wdata[2:0];
         ADDR_MAX_ITERATIONS: cfg_max_iterations <= access_wdata[7:0];
         ADDR_MAX_RESTARTS: cfg_max_restarts <= access_wdata[3:0];
         ADDR_STALL_WINDOW: cfg_stall_window <= access_wdata[3:0];
-        ADDR_IRQ_ENABLE: irq_enable <= access_wdata[1:0];
+        ADDR_REFRESH_THRESHOLD: cfg_refresh_threshold <= access_wdata[13:0];
+        ADDR_IRQ_ENABLE: irq_enable <= access_wdata[2:0];
         default: ;
       endcase
     end
@@ -91,7 +105,7 @@
   // Interrupt status, a new event wins over a clear
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      irq_status <= 2'b00;
+      irq_status <= 3'b000;
     end else begin
       irq_status <= (irq_status & ~irq_clear) | irq_set;
     end
@@ -106,6 +120,7 @@
       iterations <= '0;
       restores <= '0;
       corrected_bits <= '0;
+      refresh_alerts <= '0;
     end else if (status_valid) begin
       codewords <= codewords + {31'd0, status_result != RESULT_FRAMING_ERROR};
       failures <= failures + {31'd0, failed};
@@ -113,6 +128,10 @@
       iterations <= iterations + {24'd0, status_iterations};
       restores <= restores + {28'd0, status_restores};
       corrected_bits <= corrected_bits + {18'd0, status_corrected};
+      // Count the alert by an enable, so that the compare does not ripple through the adder
+      if (refresh_event) begin
+        refresh_alerts <= refresh_alerts + 32'd1;
+      end
     end
   end
 
@@ -135,14 +154,16 @@
         ADDR_MAX_ITERATIONS: access_rdata = {24'd0, cfg_max_iterations};
         ADDR_MAX_RESTARTS: access_rdata = {28'd0, cfg_max_restarts};
         ADDR_STALL_WINDOW: access_rdata = {28'd0, cfg_stall_window};
-        ADDR_IRQ_STATUS: access_rdata = {30'd0, irq_status};
-        ADDR_IRQ_ENABLE: access_rdata = {30'd0, irq_enable};
+        ADDR_REFRESH_THRESHOLD: access_rdata = {18'd0, cfg_refresh_threshold};
+        ADDR_IRQ_STATUS: access_rdata = {29'd0, irq_status};
+        ADDR_IRQ_ENABLE: access_rdata = {29'd0, irq_enable};
         ADDR_CODEWORDS: access_rdata = codewords;
         ADDR_FAILURES: access_rdata = failures;
         ADDR_FRAMING_ERRORS: access_rdata = framing_errors;
         ADDR_ITERATIONS: access_rdata = iterations;
         ADDR_RESTORES: access_rdata = restores;
         ADDR_CORRECTED_BITS: access_rdata = corrected_bits;
+        ADDR_REFRESH_ALERTS: access_rdata = refresh_alerts;
         default: access_rdata = '0;
       endcase
     end
--- a/rtl/hotelier_bfd.sv
+++ b/rtl/hotelier_bfd.sv
@@ -48,12 +48,14 @@
   logic [7:0]                            cfg_max_iterations;
   logic [3:0]                            cfg_max_restarts;
   logic [3:0]                            cfg_stall_window;
+  logic [13:0]                           cfg_refresh_threshold;
 
   logic                                  cw_ready_q;
   logic [2:0]                            threshold;
   logic [7:0]                            max_iterations;
   logic [3:0]                            max_trials;
   logic [3:0]                            stall_window;
+  logic [13:0]                           refresh_threshold;
   logic                                  load_write;
   logic                                  load_first;
   logic [COLUMN_BITS-1:0]                load_column;
@@ -185,47 +187,51 @@
   assign status_corrected = dec_data[77:64];
 
   bfd_regs u_regs (
-    .clk                (core_clk),
-    .rst_n              (core_rst_sync_n),
-    .access_valid       (access_valid),
-    .access_write       (access_write),
-    .access_addr        (access_addr),
-    .access_wdata       (access_wdata),
-    .access_rdata       (access_rdata),
-    .cfg_threshold      (cfg_threshold),
-    .cfg_max_iterations (cfg_max_iterations),
-    .cfg_max_restarts   (cfg_max_restarts),
-    .cfg_stall_window   (cfg_stall_window),
-    .status_valid       (frame_done),
-    .status_result      (status_result),
-    .status_iterations  (status_iterations),
-    .status_restores    (status_restores),
-    .status_corrected   (status_corrected),
-    .irq                (irq)
+    .clk                   (core_clk),
+    .rst_n                 (core_rst_sync_n),
+    .access_valid          (access_valid),
+    .access_write          (access_write),
+    .access_addr           (access_addr),
+    .access_wdata          (access_wdata),
+    .access_rdata          (access_rdata),
+    .cfg_threshold         (cfg_threshold),
+    .cfg_max_iterations    (cfg_max_iterations),
+    .cfg_max_restarts      (cfg_max_restarts),
+    .cfg_stall_window      (cfg_stall_window),
+    .cfg_refresh_threshold (cfg_refresh_threshold),
+    .refresh_threshold     (refresh_threshold),
+    .status_valid          (frame_done),
+    .status_result         (status_result),
+    .status_iterations     (status_iterations),
+    .status_restores       (status_restores),
+    .status_corrected      (status_corrected),
+    .irq                   (irq)
   );
 
   // Load unit
   bfd_load u_load (
-    .clk                (core_clk),
-    .rst_n              (core_rst_sync_n),
-    .cw_valid           (cw_valid),
-    .cw_last            (cw_last),
-    .cw_ready           (cw_ready_q),
-    .cfg_threshold      (cfg_threshold),
-    .cfg_max_iterations (cfg_max_iterations),
-    .cfg_max_restarts   (cfg_max_restarts),
-    .cfg_stall_window   (cfg_stall_window),
-    .threshold          (threshold),
-    .max_iterations     (max_iterations),
-    .max_trials         (max_trials),
-    .stall_window       (stall_window),
-    .frame_done         (frame_done),
-    .load_write         (load_write),
-    .load_first         (load_first),
-    .load_column        (load_column),
-    .load_done          (load_done),
-    .load_error         (load_error),
-    .frame_error        (frame_error)
+    .clk                   (core_clk),
+    .rst_n                 (core_rst_sync_n),
+    .cw_valid              (cw_valid),
+    .cw_last               (cw_last),
+    .cw_ready              (cw_ready_q),
+    .cfg_threshold         (cfg_threshold),
+    .cfg_max_iterations    (cfg_max_iterations),
+    .cfg_max_restarts      (cfg_max_restarts),
+    .cfg_stall_window      (cfg_stall_window),
+    .cfg_refresh_threshold (cfg_refresh_threshold),
+    .threshold             (threshold),
+    .max_iterations        (max_iterations),
+    .max_trials            (max_trials),
+    .stall_window          (stall_window),
+    .refresh_threshold     (refresh_threshold),
+    .frame_done            (frame_done),
+    .load_write            (load_write),
+    .load_first            (load_first),
+    .load_column           (load_column),
+    .load_done             (load_done),
+    .load_error            (load_error),
+    .frame_error           (frame_error)
   );
 
   // Column sequencer and code table
