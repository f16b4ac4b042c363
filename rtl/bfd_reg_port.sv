// Register port and clock crossing

module bfd_reg_port (
  input  logic        fab_clk,
  input  logic        fab_rst_pin_n,
  input  logic        fab_rst_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata,
  input  logic        irq
);

  logic        fab_running;
  logic        fab_request;
  logic        fab_ack;
  logic        fab_core_ack;
  logic        fab_irq;
  logic        start;
  logic        finish;
  logic        hold_write;
  logic [7:0]  hold_addr;
  logic [31:0] hold_wdata;
  logic        core_running;
  logic        core_request;
  logic        core_ack;
  logic [31:0] hold_rdata;

  // Synchronize the acknowledge and the interrupt
  bfd_sync #(
    .WIDTH (2)
  ) u_fab_sync (
    .clk (fab_clk),
    .d   ({core_ack, irq}),
    .q   ({fab_core_ack, fab_irq})
  );

  // Start only after the core side has dropped the last acknowledge
  assign start = fab_running & reg_req & ~fab_request & ~fab_ack & ~fab_core_ack;
  assign finish = fab_request & fab_core_ack;

  // Hold the request for the crossing
  always_ff @(posedge fab_clk) begin
    if (start) begin
      hold_write <= reg_we;
      hold_addr <= reg_addr;
      hold_wdata <= reg_wdata;
    end
  end

  // Allow requests from the cycle after the reset
  // The holding registers load on a registered copy of the reset, not on the
  // reset itself, whose assertion is asynchronous. They then never load part
  // of a word at the edge where a reset arrives.
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_running <= 1'b0;
    end else begin
      fab_running <= 1'b1;
    end
  end

  // Request and acknowledge levels
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      fab_request <= 1'b0;
      fab_ack <= 1'b0;
    end else if (start) begin
      fab_request <= 1'b1;
    end else if (finish) begin
      fab_request <= 1'b0;
      fab_ack <= 1'b1;
    end else if (!reg_req) begin
      fab_ack <= 1'b0;
    end
  end

  // Capture the read data
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      reg_rdata <= '0;
    end else if (finish) begin
      reg_rdata <= hold_rdata;
    end
  end

  // Register the interrupt
  always_ff @(posedge fab_clk) begin
    if (!fab_rst_n) begin
      reg_irq <= 1'b0;
    end else begin
      reg_irq <= fab_irq;
    end
  end

  // Drop the acknowledge with the reset pin
  assign reg_ack = fab_ack & fab_rst_pin_n;

  // Synchronize the request
  bfd_sync #(
    .WIDTH (1)
  ) u_core_sync (
    .clk (core_clk),
    .d   (fab_request),
    .q   (core_request)
  );

  // Allow accesses from the cycle after the core reset
  // A registered copy of the reset keeps its asynchronous assertion off the
  // read holding register's load enable.
  always_ff @(posedge core_clk) begin
    core_running <= core_rst_n;
  end

  // Raise the acknowledge with the access and drop it with the request
  // A core reset clears it while the request may still be high. The minimum
  // core reset outlasts the fab side's capture of the read data and the fall
  // of its request, so the access is made again only if the fab side never
  // saw the acknowledge.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      core_ack <= 1'b0;
    end else if (access_valid) begin
      core_ack <= 1'b1;
    end else if (!core_request) begin
      core_ack <= 1'b0;
    end
  end

  assign access_valid = core_running & core_request & ~core_ack;
  assign access_write = hold_write;
  assign access_addr = hold_addr;
  assign access_wdata = hold_wdata;

  // Hold the read data for the crossing
  always_ff @(posedge core_clk) begin
    if (access_valid) begin
      hold_rdata <= access_rdata;
    end
  end

endmodule
