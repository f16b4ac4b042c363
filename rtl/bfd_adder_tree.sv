// Balanced adder tree

module bfd_adder_tree #(
  parameter int OPERANDS = 32,
  parameter int WIDTH = 1,
  localparam int LEVELS = $clog2(OPERANDS),
  localparam int SUM_BITS = WIDTH + LEVELS
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operands,
  output logic [SUM_BITS-1:0]            sum
);

  // Add pairs level by level, one bit wider each time
  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    logic [(OPERANDS >> level)-1:0][WIDTH+level-1:0] partial;
    if (level == 0) begin : gen_leaves
      assign partial = operands;
    end else begin : gen_nodes
      for (genvar node = 0; node < (OPERANDS >> level); node++) begin : gen_node
        assign partial[node] = (WIDTH + level)'(gen_level[level-1].partial[2*node])
                             + (WIDTH + level)'(gen_level[level-1].partial[2*node+1]);
      end
    end
  end

  assign sum = gen_level[LEVELS].partial[0];

endmodule
