// Suspect scan

module bfd_suspect_scan
  import bfd_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                clear,
  input  logic                                scan_p,
  input  logic [COLUMN_BITS-1:0]              column_p,
  input  logic [LANES-1:0][COUNTER_BITS-1:0]  counter_p,
  input  logic [LANES-1:0][COUNTER_BITS-1:0]  counter_f,
  output logic                                done,
  output logic [2:0][COLUMN_BITS-1:0]         suspect_column,
  output logic [2:0][COLUMN_BITS-1:0]         suspect_lane
);

  localparam int GROUP_LANES = 8;
  localparam int GROUPS = LANES / GROUP_LANES;
  localparam int GROUP_BITS = $clog2(GROUPS);
  localparam int LOCAL_BITS = $clog2(GROUP_LANES);
  localparam int LEVELS = 3;
  localparam int SLOT_BITS = 3 * GROUP_LANES;
  localparam int ZERO_LANES = 5;
  localparam int CANDIDATES = LEVELS * 3 + ZERO_LANES;
  localparam int INDEX_BITS = 2 * COLUMN_BITS;

  logic                                       scan_s1;
  logic [COLUMN_BITS-1:0]                     column_s1;
  logic [LEVELS-1:0][2:0]                     slot_valid_s1;
  logic [LEVELS-1:0][2:0][GROUP_BITS-1:0]     slot_group_s1;
  logic                                       scan_s2;
  logic [COLUMN_BITS-1:0]                     column_s2;
  logic [LEVELS-1:0][2:0]                     found_valid_s2;
  logic [LEVELS-1:0][2:0][COLUMN_BITS-1:0]    found_lane_s2;
  logic [LEVELS-1:0][1:0]                     list_count;
  logic [LEVELS-1:0][2:0][INDEX_BITS-1:0]     list_entry;
  logic [ZERO_LANES-1:0]                      zero_lanes;
  logic [CANDIDATES-1:0]                      candidate_valid;
  logic [CANDIDATES-1:0][INDEX_BITS-1:0]      candidate;
  logic [2:0][CANDIDATES-1:0]                 candidate_first;
  logic [2:0][INDEX_BITS-1:0]                 chosen;

  // The scan keeps, for counts 3, 2 and 1, the first three bits in index
  // order. Stage S1 finds the first three groups of eight lanes that hold
  // each count. Stage S2 picks the bits from those groups, from the counters
  // that the lanes carry one stage further. Stage S3 appends them to the
  // lists, and the last column ends the scan.

  // Stage S1: first three groups for each count
  for (genvar level = 0; level < LEVELS; level++) begin : gen_groups
    localparam logic [COUNTER_BITS-1:0] COUNT = COUNTER_BITS'(LEVELS - level);
    logic [GROUPS-1:0]          group_hit;
    logic [2:0][GROUPS-1:0]     group_first;
    logic [2:0][GROUP_BITS-1:0] group_index;

    always_comb begin
      for (int group = 0; group < GROUPS; group++) begin
        group_hit[group] = 1'b0;
        for (int lane = 0; lane < GROUP_LANES; lane++) begin
          group_hit[group] = group_hit[group] | (counter_p[group*GROUP_LANES+lane] == COUNT);
        end
      end
    end

    bfd_first_three #(
      .WIDTH (GROUPS)
    ) u_first_groups (
      .bits  (group_hit),
      .first (group_first)
    );

    always_comb begin
      group_index = '0;
      for (int slot = 0; slot < 3; slot++) begin
        for (int group = 0; group < GROUPS; group++) begin
          group_index[slot] = group_index[slot] | ({GROUP_BITS{group_first[slot][group]}} & GROUP_BITS'(group));
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int slot = 0; slot < 3; slot++) begin
        slot_valid_s1[level][slot] <= |group_first[slot];
        slot_group_s1[level][slot] <= group_index[slot];
      end
    end
  end

  // Stage S2: first three bits within the chosen groups
  for (genvar level = 0; level < LEVELS; level++) begin : gen_bits
    localparam logic [COUNTER_BITS-1:0] COUNT = COUNTER_BITS'(LEVELS - level);
    logic [GROUPS-1:0][GROUP_LANES-1:0] level_hit;
    logic [SLOT_BITS-1:0]               slot_bits;
    logic [2:0][SLOT_BITS-1:0]          bit_first;
    logic [2:0][COLUMN_BITS-1:0]        bit_lane;

    always_comb begin
      for (int lane = 0; lane < LANES; lane++) begin
        level_hit[lane/GROUP_LANES][lane%GROUP_LANES] = counter_f[lane] == COUNT;
      end
      for (int slot = 0; slot < 3; slot++) begin
        slot_bits[slot*GROUP_LANES +: GROUP_LANES] = {GROUP_LANES{slot_valid_s1[level][slot]}}
                                                    & level_hit[slot_group_s1[level][slot]];
      end
    end

    bfd_first_three #(
      .WIDTH (SLOT_BITS)
    ) u_first_bits (
      .bits  (slot_bits),
      .first (bit_first)
    );

    always_comb begin
      bit_lane = '0;
      for (int found = 0; found < 3; found++) begin
        for (int position = 0; position < SLOT_BITS; position++) begin
          bit_lane[found] = bit_lane[found]
                          | ({COLUMN_BITS{bit_first[found][position]}}
                             & {slot_group_s1[level][position/GROUP_LANES], LOCAL_BITS'(position % GROUP_LANES)});
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int found = 0; found < 3; found++) begin
        found_valid_s2[level][found] <= |bit_first[found];
        found_lane_s2[level][found] <= bit_lane[found];
      end
    end
  end

  // Stage S3: append to the list of each count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_s1 <= 1'b0;
      scan_s2 <= 1'b0;
      done <= 1'b0;
      list_count <= '0;
    end else begin
      scan_s1 <= scan_p;
      scan_s2 <= scan_s1;
      done <= scan_s2 & (column_s2 == LAST_COLUMN);
      if (clear) begin
        list_count <= '0;
      end else if (scan_s2) begin
        for (int level = 0; level < LEVELS; level++) begin
          list_count[level] <= list_total(list_count[level], found_valid_s2[level]);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    column_s1 <= column_p;
    column_s2 <= column_s1;
    if (scan_s1 && column_s1 == '0) begin
      for (int lane = 0; lane < ZERO_LANES; lane++) begin
        zero_lanes[lane] <= counter_f[lane] == '0;
      end
    end
    if (scan_s2) begin
      for (int level = 0; level < LEVELS; level++) begin
        for (int slot = 0; slot < 3; slot++) begin
          for (int found = 0; found < 3; found++) begin
            if (slot == int'(list_count[level]) + found && found_valid_s2[level][found]) begin
              list_entry[level][slot] <= {column_s2, found_lane_s2[level][found]};
            end
          end
        end
      end
    end
  end

  // Choose the first three of the lists, then zero counts from lane 0 up
  // With fewer than three counted bits in the codeword, the first three
  // bits at zero lie among lanes 0 to 4 of column 0.
  always_comb begin
    for (int level = 0; level < LEVELS; level++) begin
      for (int slot = 0; slot < 3; slot++) begin
        candidate_valid[level*3+slot] = slot < int'(list_count[level]);
        candidate[level*3+slot] = list_entry[level][slot];
      end
    end
    for (int lane = 0; lane < ZERO_LANES; lane++) begin
      candidate_valid[LEVELS*3+lane] = zero_lanes[lane];
      candidate[LEVELS*3+lane] = INDEX_BITS'(lane);
    end
  end

  bfd_first_three #(
    .WIDTH (CANDIDATES)
  ) u_first_candidates (
    .bits  (candidate_valid),
    .first (candidate_first)
  );

  always_comb begin
    chosen = '0;
    for (int k = 0; k < 3; k++) begin
      for (int index = 0; index < CANDIDATES; index++) begin
        chosen[k] = chosen[k] | ({INDEX_BITS{candidate_first[k][index]}} & candidate[index]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (done) begin
      for (int k = 0; k < 3; k++) begin
        {suspect_column[k], suspect_lane[k]} <= chosen[k];
      end
    end
  end

  // Add the bits found to a list, which holds three at most
  function automatic logic [1:0] list_total(logic [1:0] count, logic [2:0] found);
    logic [2:0] total;
    total = 3'(count) + 3'(found[0]) + 3'(found[1]) + 3'(found[2]);
    return total > 3'd3 ? 2'd3 : total[1:0];
  endfunction

endmodule
