// Unload unit

module bfd_unload
  import bfd_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // Reads from the sequencer
  input  logic                   read_issue,
  output logic                   read_ready,
  input  logic [LANES-1:0]       decision_read,
  input  logic                   count_valid,
  input  logic                   count_last,
  input  logic [LANES-1:0]       mismatch_f,

  // Status fields
  input  logic                   frame_error,
  input  logic [1:0]             result,
  input  logic [7:0]             iterations,
  input  logic [3:0]             restores,
  input  logic [WEIGHT_BITS-1:0] final_weight,

  // Output stream
  output logic                   dec_valid,
  input  logic                   dec_ready,
  output logic [LANES-1:0]       dec_data,
  output logic                   dec_last,
  output logic                   frame_done
);

  localparam int PARTS = 4;
  localparam int PART_BITS = LANES / PARTS;
  localparam int PART_COUNT_BITS = $clog2(PART_BITS) + 1;
  localparam int WORD_COUNT_BITS = PART_COUNT_BITS + $clog2(PARTS);

  logic [PARTS-1:0][PART_BITS-1:0]       mismatch_parts;
  logic [PARTS-1:0][PART_COUNT_BITS-1:0] part_count;
  logic [PARTS-1:0][PART_COUNT_BITS-1:0] part_count_q;
  logic [WORD_COUNT_BITS-1:0]            word_count;
  logic                                  count_valid_q;
  logic                                  count_last_q;
  logic [CORRECTED_BITS-1:0]             corrected;
  logic                                  count_done;
  logic                                  status_placed;
  logic                                  status_due;
  logic [LANES-1:0]                      status_word;

  logic                                  hold_valid;
  logic [LANES-1:0]                      hold_word;
  logic                                  skid_valid;
  logic                                  skid_last;
  logic [LANES-1:0]                      skid_data;
  logic                                  output_free;
  logic                                  hold_moves;

  // Count the corrected bits of each data word
  assign mismatch_parts = mismatch_f;

  for (genvar part = 0; part < PARTS; part++) begin : gen_part
    bfd_adder_tree #(
      .OPERANDS (PART_BITS),
      .WIDTH    (1)
    ) u_count (
      .operands (mismatch_parts[part]),
      .sum      (part_count[part])
    );
  end

  always_ff @(posedge clk) begin
    part_count_q <= part_count;
  end

  bfd_adder_tree #(
    .OPERANDS (PARTS),
    .WIDTH    (PART_COUNT_BITS)
  ) u_word_count (
    .operands (part_count_q),
    .sum      (word_count)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_valid_q <= 1'b0;
      count_last_q <= 1'b0;
      corrected <= '0;
      count_done <= 1'b0;
    end else begin
      count_valid_q <= count_valid;
      count_last_q <= count_valid & count_last;
      if (frame_done) begin
        corrected <= '0;
        count_done <= 1'b0;
      end else if (count_valid_q) begin
        corrected <= corrected + CORRECTED_BITS'(word_count);
        count_done <= count_last_q;
      end
    end
  end

  // Build the status beat
  always_comb begin
    status_word = '0;
    if (frame_error) begin
      status_word[1:0] = 2'd3;
    end else begin
      status_word[1:0] = result;
      status_word[15:8] = iterations;
      status_word[19:16] = restores;
      status_word[42:32] = final_weight;
      status_word[77:64] = corrected;
    end
  end

  // Hold stage: the memory output, or the status beat once placed
  // The decision memory keeps its read data until the next read, so it
  // serves as the first buffer stage. A read is issued only when the skid
  // register will be empty, so that the word it replaces always moves on.
  assign status_due = (count_done | frame_error) & ~status_placed & ~hold_valid;
  assign output_free = ~dec_valid | dec_ready;
  assign hold_moves = hold_valid & (output_free | ~skid_valid);
  assign hold_word = status_placed ? status_word : decision_read;
  assign read_ready = output_free ? ~(skid_valid & hold_valid) : ~(skid_valid | hold_valid);
  assign frame_done = dec_valid & dec_ready & dec_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= 1'b0;
      status_placed <= 1'b0;
    end else begin
      if (read_issue || status_due) begin
        hold_valid <= 1'b1;
      end else if (hold_moves) begin
        hold_valid <= 1'b0;
      end
      if (status_due) begin
        status_placed <= 1'b1;
      end else if (frame_done) begin
        status_placed <= 1'b0;
      end
    end
  end

  // Skid and output registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_valid <= 1'b0;
      dec_valid <= 1'b0;
      dec_last <= 1'b0;
      dec_data <= '0;
    end else begin
      if (output_free) begin
        skid_valid <= skid_valid & hold_valid;
      end else begin
        skid_valid <= skid_valid | hold_valid;
      end
      if (output_free) begin
        dec_valid <= skid_valid | hold_valid;
        if (skid_valid) begin
          dec_data <= skid_data;
          dec_last <= skid_last;
        end else if (hold_valid) begin
          dec_data <= hold_word;
          dec_last <= status_placed;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (hold_moves && (skid_valid || !output_free)) begin
      skid_data <= hold_word;
      skid_last <= status_placed;
    end
  end

endmodule
