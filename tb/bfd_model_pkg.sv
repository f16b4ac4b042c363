// Bit-flip decoder reference model

package bfd_model_pkg;

  localparam int BLOCK_COLUMNS = 72;
  localparam int DATA_COLUMNS = 64;
  localparam int BLOCK_ROWS = 8;
  localparam int CIRCULANT = 128;
  localparam int COLUMN_WEIGHT = 4;
  localparam int CODE_BITS = BLOCK_COLUMNS * CIRCULANT;
  localparam int DATA_BITS = DATA_COLUMNS * CIRCULANT;
  localparam int PARITY_BITS = CODE_BITS - DATA_BITS;
  localparam int CHECKS = BLOCK_ROWS * CIRCULANT;
  localparam int FRAME_BEATS = DATA_COLUMNS + 1;

  localparam int RESULT_CORRECTED = 0;
  localparam int RESULT_ITERATION_LIMIT = 1;
  localparam int RESULT_STALLED = 2;
  localparam int RESULT_FRAMING = 3;

  typedef bit [CIRCULANT-1:0] column_t;
  typedef bit [PARITY_BITS-1:0] parity_t;

  // Working set copied at the first beat of a codeword
  typedef struct {
    int threshold;
    int max_iterations;
    int max_restarts;
    int stall_window;
  } bfd_config_t;

  // Pack the status beat
  function automatic column_t status_beat(int result, int iterations, int restores, int weight, int corrected);
    column_t beat;
    beat = '0;
    beat[1:0] = result[1:0];
    beat[15:8] = iterations[7:0];
    beat[19:16] = restores[3:0];
    beat[42:32] = weight[10:0];
    beat[77:64] = corrected[13:0];
    return beat;
  endfunction

  // Rotate towards higher bit indices
  function automatic column_t rotate_up(column_t value, int amount);
    if (amount == 0)
      return value;
    return (value << amount) | (value >> (CIRCULANT - amount));
  endfunction

  // Rotate towards lower bit indices
  function automatic column_t rotate_down(column_t value, int amount);
    if (amount == 0)
      return value;
    return (value >> amount) | (value << (CIRCULANT - amount));
  endfunction

  class bfd_model #(int D = 5, int LANES = 128);

    // Code table
    int code_row[BLOCK_COLUMNS][COLUMN_WEIGHT];
    int code_shift[BLOCK_COLUMNS][COLUMN_WEIGHT];
    bit table_loaded;

    // Encoder, one solving row for each parity bit
    parity_t solve_row[PARITY_BITS];
    int fixed_parity;
    bit encoder_ready;

    // Decoder state
    column_t channel[BLOCK_COLUMNS];
    column_t decision[BLOCK_COLUMNS];
    column_t osc_low[BLOCK_COLUMNS];
    column_t osc_high[BLOCK_COLUMNS];
    column_t pending[BLOCK_COLUMNS];
    column_t syndrome[BLOCK_ROWS];
    column_t saved_decision[BLOCK_COLUMNS];
    column_t saved_syndrome[BLOCK_ROWS];
    int saved_weight;
    bfd_config_t working;
    int trial_limit;
    bit trial_phase;
    int trial;
    bit trial_first_iteration;
    int best_weight;
    int stall_count;
    int suspect[3];
    int suspect_count[3];

    // Results
    int result;
    int iterations;
    int restores;
    int weight;
    int corrected;
    bit suspects_chosen;

    function new();
      table_loaded = 0;
      encoder_ready = 0;
      fixed_parity = 0;
    endfunction

    // Cycles of one iteration at this lane count
    function int iteration_goal();
      return BLOCK_COLUMNS * (CIRCULANT / LANES) + 7;
    endfunction

    // Read the code table file
    function bit load_table(string path);
      int file;
      int count;
      int items;
      int column;
      int values[8];
      string line;
      bit [BLOCK_ROWS-1:0] rows_seen;

      file = $fopen(path, "r");
      if (file == 0) begin
        $error("model: cannot open code table %s", path);
        return 0;
      end
      count = 0;
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() == 0 || line[0] == "#")
          continue;
        items = $sscanf(line, "%d %d %d %d %d %d %d %d %d", column,
                        values[0], values[1], values[2], values[3],
                        values[4], values[5], values[6], values[7]);
        if (items != 9)
          continue;
        if (column != count) begin
          $error("model: code table line for column %0d out of order", column);
          $fclose(file);
          return 0;
        end
        rows_seen = '0;
        for (int c = 0; c < COLUMN_WEIGHT; c++) begin
          code_row[column][c] = values[2 * c];
          code_shift[column][c] = values[2 * c + 1];
          if (values[2 * c] < 0 || values[2 * c] >= BLOCK_ROWS || values[2 * c + 1] < 0 || values[2 * c + 1] >= CIRCULANT) begin
            $error("model: code table column %0d has a bad circulant", column);
            $fclose(file);
            return 0;
          end
          rows_seen[values[2 * c]] = 1;
        end
        if ($countones(rows_seen) != COLUMN_WEIGHT) begin
          $error("model: code table column %0d repeats a block row", column);
          $fclose(file);
          return 0;
        end
        count++;
      end
      $fclose(file);
      if (count != BLOCK_COLUMNS) begin
        $error("model: code table has %0d columns, not %0d", count, BLOCK_COLUMNS);
        return 0;
      end
      table_loaded = 1;
      $display("model: code table %s read, D = %0d, %0d lanes", path, D, LANES);
      return 1;
    endfunction

    // XOR the checks of one column's bits into a syndrome
    function void apply_column(ref column_t rows[BLOCK_ROWS], input int column, input column_t flips);
      for (int c = 0; c < COLUMN_WEIGHT; c++)
        rows[code_row[column][c]] ^= rotate_up(flips, code_shift[column][c]);
    endfunction

    // Syndrome weight of a whole codeword
    function int codeword_weight(column_t word[BLOCK_COLUMNS]);
      column_t rows[BLOCK_ROWS];
      int total;
      foreach (rows[r])
        rows[r] = '0;
      for (int j = 0; j < BLOCK_COLUMNS; j++)
        apply_column(rows, j, word[j]);
      total = 0;
      foreach (rows[r])
        total += $countones(rows[r]);
      return total;
    endfunction

    // Build the encoder by elimination over GF(2)
    function bit build_encoder();
      parity_t matrix[CHECKS];
      parity_t combination[CHECKS];
      parity_t swap;
      int pivot_of[PARITY_BITS];
      int rank;
      int found;
      int check;
      int parity_index;

      if (!table_loaded) begin
        $error("model: encoder built before the code table");
        return 0;
      end

      // Fill Hp, leaving out the fixed parity bit
      foreach (matrix[k]) begin
        matrix[k] = '0;
        combination[k] = '0;
        combination[k][k] = 1;
      end
      for (int j = DATA_COLUMNS; j < BLOCK_COLUMNS; j++)
        for (int c = 0; c < COLUMN_WEIGHT; c++)
          for (int i = 0; i < CIRCULANT; i++) begin
            check = CIRCULANT * code_row[j][c] + (i + code_shift[j][c]) % CIRCULANT;
            parity_index = CIRCULANT * (j - DATA_COLUMNS) + i;
            if (parity_index != fixed_parity)
              matrix[check][parity_index] ^= 1;
          end

      // Reduce to a pivot in every column but the fixed one
      rank = 0;
      for (int p = 0; p < PARITY_BITS; p++) begin
        pivot_of[p] = -1;
        if (p == fixed_parity)
          continue;
        found = -1;
        for (int k = rank; k < CHECKS; k++)
          if (matrix[k][p]) begin
            found = k;
            break;
          end
        if (found < 0) begin
          $error("model: parity column %0d has no pivot, the parity part is singular", p);
          return 0;
        end
        swap = matrix[found];
        matrix[found] = matrix[rank];
        matrix[rank] = swap;
        swap = combination[found];
        combination[found] = combination[rank];
        combination[rank] = swap;
        for (int k = 0; k < CHECKS; k++)
          if (k != rank && matrix[k][p]) begin
            matrix[k] ^= matrix[rank];
            combination[k] ^= combination[rank];
          end
        pivot_of[p] = rank;
        rank++;
      end

      foreach (solve_row[p])
        solve_row[p] = (pivot_of[p] < 0) ? '0 : combination[pivot_of[p]];
      encoder_ready = 1;
      $display("model: encoder built, rank of Hp %0d, parity bit %0d held at 0", rank, fixed_parity);
      return 1;
    endfunction

    // Complete data columns 0 to 63 with their parity columns
    function void encode(ref column_t word[BLOCK_COLUMNS]);
      column_t rows[BLOCK_ROWS];
      parity_t data_syndrome;
      parity_t parity;

      foreach (rows[r])
        rows[r] = '0;
      for (int j = 0; j < DATA_COLUMNS; j++)
        apply_column(rows, j, word[j]);
      foreach (rows[r])
        data_syndrome[CIRCULANT * r +: CIRCULANT] = rows[r];
      foreach (solve_row[p])
        parity[p] = ^(solve_row[p] & data_syndrome);
      for (int j = DATA_COLUMNS; j < BLOCK_COLUMNS; j++)
        word[j] = parity[CIRCULANT * (j - DATA_COLUMNS) +: CIRCULANT];
    endfunction

    // Check the encoder against the known-answer codewords
    function bit check_vectors(string path);
      int file;
      int count;
      int digit;
      int position;
      int nibble;
      string line;
      column_t expected[BLOCK_COLUMNS];
      column_t word[BLOCK_COLUMNS];
      bit pass;

      file = $fopen(path, "r");
      if (file == 0) begin
        $error("model: cannot open known-answer codewords %s", path);
        return 0;
      end
      count = 0;
      pass = 1;
      while (!$feof(file)) begin
        line = "";
        void'($fgets(line, file));
        if (line.len() == 0 || line[0] == "#")
          continue;
        if (line.len() < CODE_BITS / 4) begin
          $error("model: known-answer line %0d is short", count);
          pass = 0;
          continue;
        end

        // Parse the hex digits, codeword bit 0 in the last one
        foreach (expected[j])
          expected[j] = '0;
        for (int p = 0; p < CODE_BITS / 4; p++) begin
          digit = line[p];
          if (digit >= "0" && digit <= "9")
            nibble = digit - "0";
          else if (digit >= "a" && digit <= "f")
            nibble = digit - "a" + 10;
          else if (digit >= "A" && digit <= "F")
            nibble = digit - "A" + 10;
          else begin
            $error("model: known-answer line %0d has a bad digit", count);
            $fclose(file);
            return 0;
          end
          position = 4 * (CODE_BITS / 4 - 1 - p);
          expected[position / CIRCULANT][position % CIRCULANT +: 4] = nibble[3:0];
        end

        // Encode the data part again
        foreach (word[j])
          word[j] = (j < DATA_COLUMNS) ? expected[j] : '0;
        encode(word);
        if (word != expected) begin
          $error("model: encoder differs from known-answer codeword %0d", count);
          pass = 0;
        end
        if (codeword_weight(expected) != 0) begin
          $error("model: known-answer codeword %0d has a nonzero syndrome", count);
          pass = 0;
        end
        count++;
      end
      $fclose(file);
      if (count == 0) begin
        $error("model: no known-answer codewords in %s", path);
        return 0;
      end
      if (pass)
        $display("model: encoder matches %0d known-answer codewords", count);
      return pass;
    endfunction

    // Weight of the current syndrome
    function int current_weight();
      int total;
      total = 0;
      foreach (syndrome[r])
        total += $countones(syndrome[r]);
      return total;
    endfunction

    // Select the three suspects from the oscillation counters
    function void choose_suspects();
      column_t level;
      int taken;
      taken = 0;
      for (int count = 3; count >= 0 && taken < 3; count--)
        for (int j = 0; j < BLOCK_COLUMNS && taken < 3; j++) begin
          level = (count[1] ? osc_high[j] : ~osc_high[j]) & (count[0] ? osc_low[j] : ~osc_low[j]);
          for (int i = 0; i < CIRCULANT && taken < 3; i++)
            if (level[i]) begin
              suspect[taken] = CIRCULANT * j + i;
              suspect_count[taken] = count;
              taken++;
            end
        end
      suspects_chosen = 1;
    endfunction

    // Restore the checkpoint and start a trial
    function void start_trial(int index);
      decision = saved_decision;
      syndrome = saved_syndrome;
      restores++;
      stall_count = 0;
      best_weight = saved_weight;
      trial_phase = 1;
      trial = index;
      trial_first_iteration = 1;
    endfunction

    // Take the first boundary step that applies, return 1 when decoding ends
    function bit boundary();
      weight = current_weight();
      if (weight == 0) begin
        result = RESULT_CORRECTED;
        return 1;
      end
      if (iterations == working.max_iterations) begin
        result = RESULT_ITERATION_LIMIT;
        return 1;
      end
      if (!trial_phase && (iterations == 0 || weight < best_weight)) begin
        best_weight = weight;
        stall_count = 0;
        saved_decision = decision;
        saved_syndrome = syndrome;
        saved_weight = weight;
        return 0;
      end
      if (trial_phase && weight < best_weight) begin
        best_weight = weight;
        stall_count = 0;
        return 0;
      end
      stall_count++;
      if (working.stall_window == 0 || stall_count != working.stall_window)
        return 0;

      // Stalled
      if (!trial_phase) begin
        if (trial_limit == 0) begin
          result = RESULT_STALLED;
          return 1;
        end
        choose_suspects();
        start_trial(0);
        return 0;
      end
      if (trial + 1 == trial_limit) begin
        result = RESULT_STALLED;
        return 1;
      end
      start_trial(trial + 1);
      return 0;
    endfunction

    // Flip decisions of one column
    function column_t column_flips(int column);
      column_t seen[COLUMN_WEIGHT];
      column_t mismatch;
      column_t carry_three;
      column_t sum_three;
      column_t sum_two;
      column_t carry_two;
      column_t carry_sum;
      column_t energy[3];
      column_t reached;
      column_t match;
      column_t pinned;
      column_t forced;
      column_t flips;
      int bit_index;

      // Count unsatisfied checks plus the channel mismatch in every lane
      for (int c = 0; c < COLUMN_WEIGHT; c++)
        seen[c] = rotate_down(syndrome[code_row[column][c]], code_shift[column][c]);
      mismatch = decision[column] ^ channel[column];
      sum_three = seen[0] ^ seen[1] ^ seen[2];
      carry_three = (seen[0] & seen[1]) | (seen[0] & seen[2]) | (seen[1] & seen[2]);
      sum_two = seen[3] ^ mismatch;
      carry_two = seen[3] & mismatch;
      energy[0] = sum_three ^ sum_two;
      carry_sum = sum_three & sum_two;
      energy[1] = carry_three ^ carry_two ^ carry_sum;
      energy[2] = (carry_three & carry_two) | (carry_three & carry_sum) | (carry_two & carry_sum);

      // Compare the energy with the threshold
      reached = '0;
      for (int value = 0; value <= 5; value++)
        if (value >= working.threshold) begin
          match = '1;
          for (int b = 0; b < 3; b++)
            match &= value[b] ? energy[b] : ~energy[b];
          reached |= match;
        end

      // Replace the rule for pinned bits
      pinned = '0;
      forced = '0;
      if (trial_phase)
        for (int k = 0; k < 3; k++)
          if (suspect[k] / CIRCULANT == column) begin
            bit_index = suspect[k] % CIRCULANT;
            pinned[bit_index] = 1;
            forced[bit_index] = trial_first_iteration && trial[k];
          end
      flips = (reached & ~pinned) | forced;
      return flips;
    endfunction

    // Run one iteration over block columns 0 to 71
    function void iteration();
      column_t flips;
      column_t saturated;
      for (int j = 0; j < BLOCK_COLUMNS; j++) begin
        if (j >= D)
          apply_column(syndrome, j - D, pending[j - D]);
        flips = column_flips(j);
        decision[j] ^= flips;
        saturated = osc_high[j] & osc_low[j];
        osc_high[j] |= flips & osc_low[j];
        osc_low[j] ^= flips & ~saturated;
        pending[j] = flips;
      end
      for (int j = BLOCK_COLUMNS - D; j < BLOCK_COLUMNS; j++)
        if (j >= 0)
          apply_column(syndrome, j, pending[j]);
      iterations++;
      trial_first_iteration = 0;
    endfunction

    // Decode the channel columns with one working set
    function void decode(bfd_config_t setting);
      working = setting;
      trial_limit = (setting.max_restarts > 8) ? 8 : setting.max_restarts;
      suspects_chosen = 0;
      foreach (suspect[k]) begin
        suspect[k] = -1;
        suspect_count[k] = 0;
      end

      // Load
      foreach (syndrome[r])
        syndrome[r] = '0;
      for (int j = 0; j < BLOCK_COLUMNS; j++) begin
        decision[j] = channel[j];
        osc_low[j] = '0;
        osc_high[j] = '0;
        pending[j] = '0;
        apply_column(syndrome, j, channel[j]);
      end
      iterations = 0;
      restores = 0;
      trial_phase = 0;
      trial = 0;
      trial_first_iteration = 0;
      best_weight = 0;
      stall_count = 0;

      // Iterate until a boundary ends decoding
      while (!boundary())
        iteration();

      corrected = 0;
      for (int j = 0; j < DATA_COLUMNS; j++)
        corrected += $countones(decision[j] ^ channel[j]);
    endfunction

    // Output beat k of the frame
    function column_t output_beat(int k);
      if (k < DATA_COLUMNS)
        return decision[k];
      return status_beat(result, iterations, restores, weight, corrected);
    endfunction

  endclass

endpackage
