// Register unit against release 1.1

module regs_equiv (
  input logic        clk,
  input logic        rst_n,
  input logic        access_valid,
  input logic        access_write,
  input logic [7:0]  access_addr,
  input logic [31:0] access_wdata,
  input logic [13:0] refresh_threshold,
  input logic        status_valid,
  input logic [1:0]  status_result,
  input logic [7:0]  status_iterations,
  input logic [3:0]  status_restores,
  input logic [13:0] status_corrected
);

  logic [31:0] rdata_ref, rdata_new;
  logic [2:0]  threshold_ref, threshold_new;
  logic [7:0]  max_iterations_ref, max_iterations_new;
  logic [3:0]  max_restarts_ref, max_restarts_new;
  logic [3:0]  stall_window_ref, stall_window_new;
  logic [13:0] refresh_ref, refresh_new;
  logic        irq_ref, irq_new;
  logic        started = 1'b0;

  bfd_regs_ref u_ref (
    .clk, .rst_n, .access_valid, .access_write, .access_addr, .access_wdata,
    .access_rdata          (rdata_ref),
    .cfg_threshold         (threshold_ref),
    .cfg_max_iterations    (max_iterations_ref),
    .cfg_max_restarts      (max_restarts_ref),
    .cfg_stall_window      (stall_window_ref),
    .cfg_refresh_threshold (refresh_ref),
    .refresh_threshold, .status_valid, .status_result, .status_iterations, .status_restores,
    .status_corrected,
    .irq                   (irq_ref)
  );

  bfd_regs u_new (
    .clk, .rst_n, .access_valid, .access_write, .access_addr, .access_wdata,
    .access_rdata          (rdata_new),
    .cfg_threshold         (threshold_new),
    .cfg_max_iterations    (max_iterations_new),
    .cfg_max_restarts      (max_restarts_new),
    .cfg_stall_window      (stall_window_new),
    .cfg_refresh_threshold (refresh_new),
    .refresh_threshold, .status_valid, .status_result, .status_iterations, .status_restores,
    .status_corrected,
    .irq                   (irq_new)
  );

  // Start both from a reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Compare every output once both have been reset
  // Seen to fail with FAILURES counting framing errors in place of failed codewords: "failed
  // assertion regs_equiv._witness_.check_220 at regs_equiv.sv:69.7-69.39 step 3".
  always_ff @(posedge clk) begin
    if (started) begin
      assert (rdata_ref == rdata_new);
      assert (threshold_ref == threshold_new);
      assert (max_iterations_ref == max_iterations_new);
      assert (max_restarts_ref == max_restarts_new);
      assert (stall_window_ref == stall_window_new);
      assert (refresh_ref == refresh_new);
      assert (irq_ref == irq_new);
    end
  end

endmodule
