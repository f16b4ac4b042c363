// Syndrome weight

module bfd_synd_weight
  import bfd_pkg::*;
(
  input  logic                       clk,
  // The counts are registered in every cycle, so the reset and the sample are not read
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       rst_n,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [ROWS-1:0][LANES-1:0] rows,
  // verilator lint_off UNUSEDSIGNAL
  input  logic                       sample,
  // verilator lint_on UNUSEDSIGNAL
  output logic [WEIGHT_BITS-1:0]     weight
);

  localparam int GROUPS = 64;
  localparam int GROUP_BITS = ROWS * LANES / GROUPS;
  localparam int GROUP_COUNT_BITS = $clog2(GROUP_BITS) + 1;
  localparam int PARTS = 8;
  localparam int PART_GROUPS = GROUPS / PARTS;
  localparam int PART_COUNT_BITS = GROUP_COUNT_BITS + $clog2(PART_GROUPS);

  logic [GROUPS-1:0][GROUP_BITS-1:0]                       group_bits;
  logic [GROUPS-1:0][GROUP_COUNT_BITS-1:0]                 group_count;
  logic [PARTS-1:0][PART_GROUPS-1:0][GROUP_COUNT_BITS-1:0] group_count_q;
  logic [PARTS-1:0][PART_COUNT_BITS-1:0]                   part_count;
  logic [PARTS-1:0][PART_COUNT_BITS-1:0]                   part_count_q;

  assign group_bits = rows;

  // Count each group of 16 syndrome bits
  for (genvar group = 0; group < GROUPS; group++) begin : gen_group
    bfd_adder_tree #(
      .OPERANDS (GROUP_BITS),
      .WIDTH    (1)
    ) u_count (
      .operands (group_bits[group]),
      .sum      (group_count[group])
    );
  end

  // Register the counts in every cycle
  // The weight follows the rows by two cycles in every cycle, and the restart controller
  // reads it only at a boundary, two cycles after the sequencer's sample. An enable on
  // either register would put a multiplexer at the end of its count.
  always_ff @(posedge clk) begin
    group_count_q <= group_count;
  end

  // Add the group counts into eight parts one cycle later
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
    part_count_q <= part_count;
  end

  // Add the parts in the boundary cycle
  bfd_adder_tree #(
    .OPERANDS (PARTS),
    .WIDTH    (PART_COUNT_BITS)
  ) u_sum (
    .operands (part_count_q),
    .sum      (weight)
  );

endmodule
