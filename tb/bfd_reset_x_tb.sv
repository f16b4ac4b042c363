// Reset unknown-state check

module bfd_reset_x_tb;

  localparam int CORE_HIGH_PS = 470;
  localparam int CORE_LOW_PS = 471;
  localparam int FAB_HALF_PS = 2000;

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
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  int failures;
  int core_checks;
  int fab_checks;
  bit core_armed;
  bit fab_armed;

  initial begin
    core_clk = 0;
    forever begin
      #(CORE_LOW_PS * 1ps);
      core_clk = 1;
      #(CORE_HIGH_PS * 1ps);
      core_clk = 0;
    end
  end

  initial begin
    fab_clk = 0;
    #1.3;
    forever begin
      #(FAB_HALF_PS * 1ps);
      fab_clk = ~fab_clk;
    end
  end

  // Check the core_clk outputs
  always @(posedge core_clk) begin
    if (core_armed) begin
      core_checks++;
      if ($isunknown({cw_ready, dec_valid, dec_last})) begin
        failures++;
        $error("unknown core output at %0t: cw_ready %b dec_valid %b dec_last %b", $realtime, cw_ready, dec_valid, dec_last);
      end
    end
    if (core_rst_n === 1'b0 && (cw_ready !== 1'b0 || dec_valid !== 1'b0)) begin
      failures++;
      $error("cw_ready %b or dec_valid %b not 0 during core_rst_n at %0t", cw_ready, dec_valid, $realtime);
    end
  end

  // Check the fab_clk outputs
  always @(posedge fab_clk) begin
    if (fab_armed) begin
      fab_checks++;
      if ($isunknown({reg_ack, reg_irq})) begin
        failures++;
        $error("unknown fab output at %0t: reg_ack %b reg_irq %b", $realtime, reg_ack, reg_irq);
      end
    end
    if (fab_rst_n === 1'b0 && reg_ack !== 1'b0) begin
      failures++;
      $error("reg_ack %b not 0 during fab_rst_n at %0t", reg_ack, $realtime);
    end
  end

  task automatic core_edges(int count);
    repeat (count)
      @(posedge core_clk);
  endtask

  task automatic fab_edges(int count);
    repeat (count)
      @(posedge fab_clk);
  endtask

  // Reset the core for its minimum length
  task automatic core_reset();
    #0.2;
    core_rst_n = 0;
    core_edges(32);
    #0.2;
    core_rst_n = 1;
    core_edges(4);
    core_armed = 1;
    $display("xcheck: core_rst_n released at %0t", $realtime);
  endtask

  // Reset the register port for its minimum length
  task automatic fab_reset();
    #0.7;
    fab_rst_n = 0;
    fab_edges(8);
    #0.7;
    fab_rst_n = 1;
    fab_edges(3);
    fab_armed = 1;
    $display("xcheck: fab_rst_n released at %0t", $realtime);
  endtask

  // Read one register through the handshake
  task automatic register_read(logic [7:0] address);
    @(posedge fab_clk);
    reg_req <= 1;
    reg_we <= 0;
    reg_addr <= address;
    for (int k = 0; k < 40 && reg_ack !== 1'b1; k++)
      @(posedge fab_clk);
    reg_req <= 0;
    for (int k = 0; k < 40 && reg_ack !== 1'b0; k++)
      @(posedge fab_clk);
    $display("xcheck: register %h reads %h", address, reg_rdata);
  endtask

  // Send a few beats of a codeword
  task automatic some_beats(int count);
    for (int k = 0; k < count; k++) begin
      @(posedge core_clk);
      cw_valid <= 1;
      cw_data <= {4{32'h9e3779b9 * (k + 1)}};
      cw_last <= 0;
    end
    @(posedge core_clk);
    cw_valid <= 0;
  endtask

  initial begin
    failures = 0;
    core_checks = 0;
    fab_checks = 0;
    core_armed = 0;
    fab_armed = 0;
    core_rst_n = 0;
    fab_rst_n = 0;
    cw_valid = 0;
    cw_data = '0;
    cw_last = 0;
    dec_ready = 1;
    reg_req = 0;
    reg_we = 0;
    reg_addr = '0;
    reg_wdata = '0;

    // Both resets from an unknown state
    $display("xcheck: both resets from power-up");
    fork
      core_reset();
      fab_reset();
    join
    register_read(8'h00);
    some_beats(20);

    // Core reset alone
    $display("xcheck: core reset alone");
    core_reset();
    core_edges(20);
    register_read(8'h01);

    // Fab reset alone
    $display("xcheck: fab reset alone");
    some_beats(30);
    fab_reset();
    register_read(8'h10);

    // Both together again
    $display("xcheck: both resets again");
    fork
      core_reset();
      fab_reset();
    join
    core_edges(40);

    if (failures == 0 && core_checks > 0 && fab_checks > 0)
      $display("xcheck: PASS, %0d core and %0d fab edges checked", core_checks, fab_checks);
    else
      $error("xcheck: FAIL, %0d unknown or ungated outputs", failures);
    $finish;
  end

endmodule
