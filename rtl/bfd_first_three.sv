// First three set bits

module bfd_first_three #(
  parameter int WIDTH = 16,
  localparam int LEVELS = $clog2(WIDTH)
) (
  input  logic [WIDTH-1:0]      bits,
  output logic [2:0][WIDTH-1:0] first
);

  // Count the set bits up to each position, saturated at three
  // Counts are thermometer codes (bit k set for a count above k), combined
  // by a parallel prefix so that the depth grows with log2(WIDTH).
  logic [LEVELS:0][WIDTH-1:0][2:0] count;

  for (genvar position = 0; position < WIDTH; position++) begin : gen_leaf
    assign count[0][position] = {2'b00, bits[position]};
  end

  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;
    for (genvar position = 0; position < WIDTH; position++) begin : gen_position
      if (position < SPAN) begin : gen_pass
        assign count[level+1][position] = count[level][position];
      end else begin : gen_merge
        logic [2:0] low;
        logic [2:0] high;
        assign low = count[level][position-SPAN];
        assign high = count[level][position];
        assign count[level+1][position][0] = low[0] | high[0];
        assign count[level+1][position][1] = low[1] | high[1] | (low[0] & high[0]);
        assign count[level+1][position][2] = low[2] | high[2] | (low[1] & high[0]) | (low[0] & high[1]);
      end
    end
  end

  // Mark the set bits that bring the count to one, two and three
  for (genvar position = 0; position < WIDTH; position++) begin : gen_pick
    logic [2:1] total;
    logic       third_before;
    assign total = count[LEVELS][position][2:1];
    if (position == 0) begin : gen_first
      assign third_before = 1'b0;
    end else begin : gen_later
      assign third_before = count[LEVELS][position-1][2];
    end
    assign first[0][position] = bits[position] & ~total[1];
    assign first[1][position] = bits[position] & total[1] & ~total[2];
    assign first[2][position] = bits[position] & total[2] & ~third_before;
  end

endmodule
