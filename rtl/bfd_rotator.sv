// Circulant rotator

module bfd_rotator
  import bfd_pkg::*;
#(
  parameter bit INVERSE = 1'b0
) (
  input  logic [LANES-1:0]      data_in,
  input  logic [SHIFT_BITS-1:0] shift,
  output logic [LANES-1:0]      data_out
);

  logic [SHIFT_BITS:0][LANES-1:0] stage;

  assign stage[0] = data_in;

  // Rotate by each power of two in turn
  // The forward rotator gives data_out[i] = data_in[(i + shift) mod LANES],
  // the inverse one data_in[(i - shift) mod LANES].
  for (genvar level = 0; level < SHIFT_BITS; level++) begin : gen_level
    localparam int STEP = INVERSE ? LANES - (1 << level) : (1 << level);
    assign stage[level+1] = shift[level] ? {stage[level][STEP-1:0], stage[level][LANES-1:STEP]} : stage[level];
  end

  assign data_out = stage[SHIFT_BITS];

endmodule
