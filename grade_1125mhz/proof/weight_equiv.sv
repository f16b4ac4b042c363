// Syndrome weight against release 1.1

module weight_equiv
  import bfd_pkg::*;
(
  input logic                       clk,
  input logic                       rst_n,
  input logic [ROWS-1:0][LANES-1:0] rows,
  input logic                       sample
);

  logic [WEIGHT_BITS-1:0] weight_ref;
  logic [WEIGHT_BITS-1:0] weight_new;
  logic [1:0]             sampled;
  logic                   started = 1'b0;

  bfd_synd_weight_ref u_ref (
    .clk, .rst_n, .rows, .sample,
    .weight (weight_ref)
  );

  bfd_synd_weight u_new (
    .clk, .rst_n, .rows, .sample,
    .weight (weight_new)
  );

  // Start from a reset
  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // Mark the boundary cycle, two cycles after a sample, as the sequencer's decide
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled <= '0;
    end else begin
      sampled <= {sampled[0], sample};
    end
  end

  // Compare the weights where the restart controller reads them
  // Seen to fail with the new module's lowest row bit inverted: "failed assertion
  // weight_equiv._witness_.check_4565 at weight_equiv.sv:52.7-52.41 step 4".
  always_ff @(posedge clk) begin
    if (started && sampled[1]) begin
      assert (weight_ref == weight_new);
    end
  end

endmodule
