--- /dev/null
+++ b/tb/bfd_refresh_wrap_tb.sv
@@ -0,0 +1,88 @@
+// Refresh alert counter wrap
+
+module bfd_refresh_wrap_tb;
+  logic        clk = 1'b0;
+  logic        rst_n = 1'b0;
+  logic        access_valid = 1'b0;
+  logic        access_write = 1'b0;
+  logic [7:0]  access_addr = 8'h16;
+  logic [31:0] access_wdata = '0;
+  logic [31:0] access_rdata;
+  logic [2:0]  cfg_threshold;
+  logic [7:0]  cfg_max_iterations;
+  logic [3:0]  cfg_max_restarts;
+  logic [3:0]  cfg_stall_window;
+  logic [13:0] cfg_refresh_threshold;
+  logic        status_valid = 1'b0;
+  logic        irq;
+  int          errors = 0;
+
+  bfd_regs dut (
+    .clk                   (clk),
+    .rst_n                 (rst_n),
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
+    .refresh_threshold     (14'd0),
+    .status_valid          (status_valid),
+    .status_result         (2'd0),
+    .status_iterations     (8'd3),
+    .status_restores       (4'd1),
+    .status_corrected      (14'd5),
+    .irq                   (irq)
+  );
+
+  always #1 clk = ~clk;
+
+  // Count one alert: a status beat with result 0 after a restore
+  task automatic alert();
+    @(negedge clk);
+    status_valid = 1'b1;
+    @(negedge clk);
+    status_valid = 1'b0;
+  endtask
+
+  task automatic expect_count(input logic [31:0] value);
+    @(negedge clk);
+    if (access_rdata !== value) begin
+      $error("REFRESH_ALERTS reads %h, expected %h", access_rdata, value);
+      errors++;
+    end else begin
+      $display("wrap: REFRESH_ALERTS reads %h", access_rdata);
+    end
+  endtask
+
+  initial begin
+    repeat (4) @(negedge clk);
+    rst_n = 1'b1;
+    expect_count(32'h0000_0000);
+
+    // Start the counter one below its top, since no run can count 2^32 alerts
+    // The bench sets the counter register by its RTL name and releases it at once.
+    @(negedge clk);
+    force dut.refresh_alerts = 32'hFFFF_FFFE;
+    @(negedge clk);
+    release dut.refresh_alerts;
+    expect_count(32'hFFFF_FFFE);
+    alert();
+    expect_count(32'hFFFF_FFFF);
+    alert();
+    expect_count(32'h0000_0000);
+    alert();
+    expect_count(32'h0000_0001);
+
+    if (errors == 0) begin
+      $display("WRAP PASS: REFRESH_ALERTS wraps from FFFFFFFF to 0");
+    end else begin
+      $display("WRAP FAIL: %0d errors", errors);
+    end
+    $finish;
+  end
+endmodule
