// Configuration and status registers

module bfd_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        access_valid,
  input  logic        access_write,
  input  logic [7:0]  access_addr,
  // Write data above the widest field is ignored
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0] access_wdata,
  // verilator lint_on UNUSEDSIGNAL
  output logic [31:0] access_rdata,
  output logic [2:0]  cfg_threshold,
  output logic [7:0]  cfg_max_iterations,
  output logic [3:0]  cfg_max_restarts,
  output logic [3:0]  cfg_stall_window,
  output logic [13:0] cfg_refresh_threshold,
  input  logic [13:0] refresh_threshold,
  input  logic        status_valid,
  input  logic [1:0]  status_result,
  input  logic [7:0]  status_iterations,
  input  logic [3:0]  status_restores,
  input  logic [13:0] status_corrected,
  output logic        irq
);

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_FLIP_THRESHOLD = 8'h01;
  localparam logic [7:0] ADDR_MAX_ITERATIONS = 8'h02;
  localparam logic [7:0] ADDR_MAX_RESTARTS = 8'h03;
  localparam logic [7:0] ADDR_STALL_WINDOW = 8'h04;
  localparam logic [7:0] ADDR_REFRESH_THRESHOLD = 8'h05;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h08;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h09;
  localparam logic [7:0] ADDR_CODEWORDS = 8'h10;
  localparam logic [7:0] ADDR_FAILURES = 8'h11;
  localparam logic [7:0] ADDR_FRAMING_ERRORS = 8'h12;
  localparam logic [7:0] ADDR_ITERATIONS = 8'h13;
  localparam logic [7:0] ADDR_RESTORES = 8'h14;
  localparam logic [7:0] ADDR_CORRECTED_BITS = 8'h15;
  localparam logic [7:0] ADDR_REFRESH_ALERTS = 8'h16;

  localparam logic [31:0] BLOCK_ID = 32'h4246_4431;

  // Result codes
  localparam logic [1:0] RESULT_CORRECTED = 2'd0;
  localparam logic [1:0] RESULT_ITERATION_LIMIT = 2'd1;
  localparam logic [1:0] RESULT_STALLED = 2'd2;
  localparam logic [1:0] RESULT_FRAMING_ERROR = 2'd3;

  logic [2:0]  irq_status;
  logic [2:0]  irq_enable;
  logic [31:0] codewords;
  logic [31:0] failures;
  logic [31:0] framing_errors;
  logic [31:0] iterations;
  logic [31:0] restores;
  logic [31:0] corrected_bits;
  logic [31:0] refresh_alerts;

  logic write_strobe;
  logic failed_result;
  logic framing_result;
  logic failed;
  logic framing_error;
  logic threshold_reached;
  logic refresh_event;
  logic refresh_alert;
  logic [2:0] irq_set;
  logic [2:0] irq_clear;

  assign write_strobe = access_valid & access_write;

  // Decode the status beat from its registered fields
  assign failed_result = (status_result == RESULT_ITERATION_LIMIT) | (status_result == RESULT_STALLED);
  assign framing_result = status_result == RESULT_FRAMING_ERROR;
  assign threshold_reached = (refresh_threshold != 14'd0) & (status_corrected >= refresh_threshold);
  assign refresh_event = (status_result == RESULT_CORRECTED) & ((status_restores != 4'd0) | threshold_reached);

  // Qualify the events with the transfer
  assign failed = status_valid & failed_result;
  assign framing_error = status_valid & framing_result;
  assign refresh_alert = status_valid & refresh_event;
  assign irq_set = {refresh_alert, framing_error, failed};
  assign irq_clear = (write_strobe & (access_addr == ADDR_IRQ_STATUS)) ? access_wdata[2:0] : 3'b000;

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_threshold <= 3'd4;
      cfg_max_iterations <= 8'd40;
      cfg_max_restarts <= 4'd8;
      cfg_stall_window <= 4'd3;
      cfg_refresh_threshold <= 14'd0;
      irq_enable <= 3'b000;
    end else if (write_strobe) begin
      case (access_addr)
        ADDR_FLIP_THRESHOLD: cfg_threshold <= access_wdata[2:0];
        ADDR_MAX_ITERATIONS: cfg_max_iterations <= access_wdata[7:0];
        ADDR_MAX_RESTARTS: cfg_max_restarts <= access_wdata[3:0];
        ADDR_STALL_WINDOW: cfg_stall_window <= access_wdata[3:0];
        ADDR_REFRESH_THRESHOLD: cfg_refresh_threshold <= access_wdata[13:0];
        ADDR_IRQ_ENABLE: irq_enable <= access_wdata[2:0];
        default: ;
      endcase
    end
  end

  // Interrupt status, a new event wins over a clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq_status <= 3'b000;
    end else begin
      irq_status <= (irq_status & ~irq_clear) | irq_set;
    end
  end

  // Status counters
  // Each increment is formed from registers alone, and status_valid only enables the load.
  // status_valid follows dec_ready in the same cycle, so it must not enter a carry chain.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      codewords <= '0;
      failures <= '0;
      framing_errors <= '0;
      iterations <= '0;
      restores <= '0;
      corrected_bits <= '0;
      refresh_alerts <= '0;
    end else if (status_valid) begin
      codewords <= codewords + {31'd0, ~framing_result};
      failures <= failures + {31'd0, failed_result};
      framing_errors <= framing_errors + {31'd0, framing_result};
      iterations <= iterations + {24'd0, status_iterations};
      restores <= restores + {28'd0, status_restores};
      corrected_bits <= corrected_bits + {18'd0, status_corrected};
      refresh_alerts <= refresh_alerts + {31'd0, refresh_event};
    end
  end

  // Interrupt output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      irq <= 1'b0;
    end else begin
      irq <= |(irq_status & irq_enable);
    end
  end

  // Read data, zero for writes and unmapped addresses
  always_comb begin
    access_rdata = '0;
    if (!access_write) begin
      case (access_addr)
        ADDR_ID: access_rdata = BLOCK_ID;
        ADDR_FLIP_THRESHOLD: access_rdata = {29'd0, cfg_threshold};
        ADDR_MAX_ITERATIONS: access_rdata = {24'd0, cfg_max_iterations};
        ADDR_MAX_RESTARTS: access_rdata = {28'd0, cfg_max_restarts};
        ADDR_STALL_WINDOW: access_rdata = {28'd0, cfg_stall_window};
        ADDR_REFRESH_THRESHOLD: access_rdata = {18'd0, cfg_refresh_threshold};
        ADDR_IRQ_STATUS: access_rdata = {29'd0, irq_status};
        ADDR_IRQ_ENABLE: access_rdata = {29'd0, irq_enable};
        ADDR_CODEWORDS: access_rdata = codewords;
        ADDR_FAILURES: access_rdata = failures;
        ADDR_FRAMING_ERRORS: access_rdata = framing_errors;
        ADDR_ITERATIONS: access_rdata = iterations;
        ADDR_RESTORES: access_rdata = restores;
        ADDR_CORRECTED_BITS: access_rdata = corrected_bits;
        ADDR_REFRESH_ALERTS: access_rdata = refresh_alerts;
        default: access_rdata = '0;
      endcase
    end
  end

endmodule
