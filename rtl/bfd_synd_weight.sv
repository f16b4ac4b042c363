// Syndrome weight

module bfd_synd_weight
  import bfd_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic [ROWS-1:0][LANES-1:0] rows,
  input  logic                       sample,
  output logic [WEIGHT_BITS-1:0]     weight
);

  localparam int GROUPS = 32;
  localparam int GROUP_BITS = ROWS * LANES / GROUPS;
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_BITS) + 1;
  localparam int PARTS = 4;
  localparam int PART_GROUPS = GROUPS / PARTS;
  localparam int PART_COUNT_BITS = GROUP_COUNT_BITS + $clog2(PART_GROUPS);

  logic [GROUPS-1:0][GROUP_BITS-1:0]                   group_bits;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0]             group_count;
  logic [PARTS-1:0][PART_GROUPS-1:0][GROUP_COUNT_BITS-1:0] group_count_q;
  logic [PARTS-1:0][PART_COUNT_BITS-1:0]               part_count;
  logic [PARTS-1:0][PART_COUNT_BITS-1:0]               part_count_q;
  logic                                                part_enable;

  assign group_bits = rows;

  // Count each group of 32 syndrome bits
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    bfd_adder_tree #(
      .OPERANDS (GROUP_BITS),
      .WIDTH    (1)
    ) u_count (
      .operands (group_bits[group]),
      .sum      (group_count[group])
    );
  end

  always_ff @(posedge clk) begin
    if (sample) begin
      group_count_q <= group_count;
    end
  end

  // Add the group counts into four parts one cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      part_enable <= 1'b0;
    end else begin
      part_enable <= sample;
    end
  end

  for (genvar part = 0; part < PARTS; part++) begin : gen_part
    bfd_adder_tree #(
      .OPERANDS (PART_GROUPS),
      .WIDTH    (GROUP_COUNT_BITS)
    ) u_part (
      .operands (group_count_q[part]),
      .sum      (part_count[part])
    );
  end

  always_ff @(posedge clk) begin
    if (part_enable) begin
      part_count_q <= part_count;
    end
  end

  // Add the parts in the boundary cycle
  // The last addition runs in the cycle that uses the weight, where the
  // boundary decision is shallow, to leave slack in the two count stages.
  bfd_adder_tree #(
    .OPERANDS (PARTS),
    .WIDTH    (PART_COUNT_BITS)
  ) u_sum (
    .operands (part_count_q),
    .sum      (weight)
  );

endmodule
