// Lock-step pair of releases 2.1 and 2.2

module hotelier_bfd (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic [127:0] cw_data,
  input  logic         cw_last,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  output logic         dec_last,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int MISMATCH_PRINTS = 20;
  localparam int MACRO_PINS = 16;

  logic         r21_cw_ready;
  logic         r21_dec_valid;
  logic [127:0] r21_dec_data;
  logic         r21_dec_last;
  logic         r21_reg_ack;
  logic [31:0]  r21_reg_rdata;
  logic         r21_reg_irq;
  logic [15:0]  r21_scan_out;

  // Release 2.1
  r21_hotelier_bfd u_r21 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .cw_valid   (cw_valid),
    .cw_ready   (r21_cw_ready),
    .cw_data    (cw_data),
    .cw_last    (cw_last),
    .dec_valid  (r21_dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (r21_dec_data),
    .dec_last   (r21_dec_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (r21_reg_ack),
    .reg_rdata  (r21_reg_rdata),
    .reg_irq    (r21_reg_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (r21_scan_out)
  );

  // Release 2.2, which drives the outputs
  r22_hotelier_bfd u_r22 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .fab_clk    (fab_clk),
    .fab_rst_n  (fab_rst_n),
    .cw_valid   (cw_valid),
    .cw_ready   (cw_ready),
    .cw_data    (cw_data),
    .cw_last    (cw_last),
    .dec_valid  (dec_valid),
    .dec_ready  (dec_ready),
    .dec_data   (dec_data),
    .dec_last   (dec_last),
    .reg_req    (reg_req),
    .reg_we     (reg_we),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .reg_irq    (reg_irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  //--------------------------------------------------------------------------
  // Lock-step comparison

  longint core_cycles = 0;
  longint fab_cycles = 0;
  longint mismatches = 0;
  string first_mismatch = "";

  // Compare one port
  // The check uses !==, so X against X matches and X against 0 or 1 is a mismatch. Flops without
  // a reset start at X in the four-state simulator, and must do so in both releases alike.
  function automatic void compare_port(string clock_edge, string port, logic [127:0] r21_value,
                                       logic [127:0] r22_value);
    string text;
    if (r21_value === r22_value)
      return;
    mismatches++;
    text = $sformatf("[%0t] %0s, %0s: release 2.1 %0h, release 2.2 %0h", $realtime, clock_edge, port,
                     r21_value, r22_value);
    if (mismatches == 1)
      first_mismatch = text;
    if (mismatches <= MISMATCH_PRINTS)
      $display("LOCKSTEP MISMATCH %0s", text);
    if (mismatches == MISMATCH_PRINTS)
      $display("LOCKSTEP: %0d mismatches, the rest are counted only", MISMATCH_PRINTS);
  endfunction

  // Compare every output port
  function automatic void compare_outputs(string clock_edge);
    compare_port(clock_edge, "cw_ready", 128'(r21_cw_ready), 128'(cw_ready));
    compare_port(clock_edge, "dec_valid", 128'(r21_dec_valid), 128'(dec_valid));
    compare_port(clock_edge, "dec_data", r21_dec_data, dec_data);
    compare_port(clock_edge, "dec_last", 128'(r21_dec_last), 128'(dec_last));
    compare_port(clock_edge, "reg_ack", 128'(r21_reg_ack), 128'(reg_ack));
    compare_port(clock_edge, "reg_rdata", 128'(r21_reg_rdata), 128'(reg_rdata));
    compare_port(clock_edge, "reg_irq", 128'(r21_reg_irq), 128'(reg_irq));
    compare_port(clock_edge, "scan_out", 128'(r21_scan_out), 128'(scan_out));
  endfunction

  // Check at both edges of both clocks
  // Each check reads the values held up to the edge, because the flops' updates at that edge
  // land later in the same time step.
  always @(posedge core_clk) begin
    core_cycles++;
    compare_outputs("core_clk rise");
  end

  always @(negedge core_clk)
    compare_outputs("core_clk fall");

  always @(posedge fab_clk) begin
    fab_cycles++;
    compare_outputs("fab_clk rise");
  end

  always @(negedge fab_clk)
    compare_outputs("fab_clk fall");

  //--------------------------------------------------------------------------
  // Access duty of release 2.1's macros and pulses of release 2.2's gated clocks

  logic [MACRO_PINS-1:0] pin_used;
  string pin_macro [MACRO_PINS] = '{
    "u_chan_mem0", "u_chan_mem1", "u_ckpt_mem0", "u_ckpt_mem1",
    "u_dec_mem0", "u_dec_mem0", "u_dec_mem1", "u_dec_mem1",
    "u_osc_mem0", "u_osc_mem0", "u_osc_mem1", "u_osc_mem1",
    "u_osc_mem2", "u_osc_mem2", "u_osc_mem3", "u_osc_mem3"
  };
  string pin_name [MACRO_PINS] = '{
    "clk", "clk", "clk", "clk",
    "rclk", "wclk", "rclk", "wclk",
    "rclk", "wclk", "rclk", "wclk",
    "rclk", "wclk", "rclk", "wclk"
  };
  bit duty_started = 0;
  longint duty_total = 0;
  longint duty_cycles [MACRO_PINS];
  logic [MACRO_PINS-1:0] gated_clock;
  longint gated_pulses [MACRO_PINS];

  // Take the enable of each clock pin
  assign pin_used[0] = u_r21.u_chan_mem0.u_macro.ce_in;
  assign pin_used[1] = u_r21.u_chan_mem1.u_macro.ce_in;
  assign pin_used[2] = u_r21.u_ckpt_mem0.u_macro.ce_in;
  assign pin_used[3] = u_r21.u_ckpt_mem1.u_macro.ce_in;
  assign pin_used[4] = u_r21.u_dec_mem0.u_macro.ren_in;
  assign pin_used[5] = u_r21.u_dec_mem0.u_macro.wen_in;
  assign pin_used[6] = u_r21.u_dec_mem1.u_macro.ren_in;
  assign pin_used[7] = u_r21.u_dec_mem1.u_macro.wen_in;
  assign pin_used[8] = u_r21.u_osc_mem0.u_macro.ren_in;
  assign pin_used[9] = u_r21.u_osc_mem0.u_macro.wen_in;
  assign pin_used[10] = u_r21.u_osc_mem1.u_macro.ren_in;
  assign pin_used[11] = u_r21.u_osc_mem1.u_macro.wen_in;
  assign pin_used[12] = u_r21.u_osc_mem2.u_macro.ren_in;
  assign pin_used[13] = u_r21.u_osc_mem2.u_macro.wen_in;
  assign pin_used[14] = u_r21.u_osc_mem3.u_macro.ren_in;
  assign pin_used[15] = u_r21.u_osc_mem3.u_macro.wen_in;

  // Count from the first release of core reset on
  always @(posedge core_clk) begin
    if (core_rst_n === 1'b1)
      duty_started = 1;
    if (duty_started) begin
      duty_total++;
      for (int pin = 0; pin < MACRO_PINS; pin++)
        if (pin_used[pin] === 1'b1)
          duty_cycles[pin]++;
    end
  end

  // Take release 2.2's gated clock of each pin
  assign gated_clock[0] = u_r22.u_chan_mem0.u_macro.clk;
  assign gated_clock[1] = u_r22.u_chan_mem1.u_macro.clk;
  assign gated_clock[2] = u_r22.u_ckpt_mem0.u_macro.clk;
  assign gated_clock[3] = u_r22.u_ckpt_mem1.u_macro.clk;
  assign gated_clock[4] = u_r22.u_dec_mem0.u_macro.rclk;
  assign gated_clock[5] = u_r22.u_dec_mem0.u_macro.wclk;
  assign gated_clock[6] = u_r22.u_dec_mem1.u_macro.rclk;
  assign gated_clock[7] = u_r22.u_dec_mem1.u_macro.wclk;
  assign gated_clock[8] = u_r22.u_osc_mem0.u_macro.rclk;
  assign gated_clock[9] = u_r22.u_osc_mem0.u_macro.wclk;
  assign gated_clock[10] = u_r22.u_osc_mem1.u_macro.rclk;
  assign gated_clock[11] = u_r22.u_osc_mem1.u_macro.wclk;
  assign gated_clock[12] = u_r22.u_osc_mem2.u_macro.rclk;
  assign gated_clock[13] = u_r22.u_osc_mem2.u_macro.wclk;
  assign gated_clock[14] = u_r22.u_osc_mem3.u_macro.rclk;
  assign gated_clock[15] = u_r22.u_osc_mem3.u_macro.wclk;

  // Count the pulses of the gated clocks over the same cycles
  // The gated edge follows core_clk's in the same time step, so the start is tested on the reset
  // pin too, whatever order the two processes run in.
  for (genvar pin = 0; pin < MACRO_PINS; pin++) begin : gen_pulses
    always @(posedge gated_clock[pin])
      if (duty_started || core_rst_n === 1'b1)
        gated_pulses[pin]++;
  end

  //--------------------------------------------------------------------------
  // Report

  final begin
    $display("DUTY macro pin cycles total share");
    for (int pin = 0; pin < MACRO_PINS; pin++)
      $display("DUTY %0s %0s %0d %0d %0.2f%%", pin_macro[pin], pin_name[pin], duty_cycles[pin], duty_total,
               duty_total == 0 ? 0.0 : 100.0 * real'(duty_cycles[pin]) / real'(duty_total));
    for (int pin = 0; pin < MACRO_PINS; pin++)
      $display("GATE %0s %0s %0d", pin_macro[pin], pin_name[pin], gated_pulses[pin]);
    if (mismatches == 0 && core_cycles > 0 && fab_cycles > 0) begin
      $display("LOCKSTEP PASS: %0d core_clk cycles and %0d fab_clk cycles compared, 0 mismatches",
               core_cycles, fab_cycles);
    end else begin
      $display("LOCKSTEP FAIL: %0d core_clk cycles and %0d fab_clk cycles compared, %0d mismatches, first %0s",
               core_cycles, fab_cycles, mismatches, mismatches == 0 ? "none" : first_mismatch);
      // Raise an error too, so that the simulator's exit status is 1
      $error("lock step of releases 2.1 and 2.2 failed");
    end
  end

endmodule
