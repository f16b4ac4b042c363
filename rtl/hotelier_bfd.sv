// Hotelier-BFD decoder

module hotelier_bfd
  import bfd_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,

  input  logic         cw_valid,
  output logic         cw_ready,
  input  logic [127:0] cw_data,
  input  logic         cw_last,

  output logic         dec_valid,
  input  logic         dec_ready,
  output logic [127:0] dec_data,
  output logic         dec_last,

  input  logic         reg_req,
  input  logic         reg_we,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,
  output logic         reg_irq,

  // Scan is stitched in the layout, so the RTL leaves these open
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  logic                                  core_rst_sync_n;
  logic                                  fab_rst_sync_n;

  logic                                  access_valid;
  logic                                  access_write;
  logic [7:0]                            access_addr;
  logic [31:0]                           access_wdata;
  logic [31:0]                           access_rdata;
  logic                                  irq;
  logic [2:0]                            cfg_threshold;
  logic [7:0]                            cfg_max_iterations;
  logic [3:0]                            cfg_max_restarts;
  logic [3:0]                            cfg_stall_window;

  logic                                  cw_ready_q;
  logic [2:0]                            threshold;
  logic [7:0]                            max_iterations;
  logic [3:0]                            max_trials;
  logic [3:0]                            stall_window;
  logic                                  load_write;
  logic                                  load_first;
  logic [COLUMN_BITS-1:0]                load_column;
  logic                                  load_done;
  logic                                  load_error;
  logic                                  frame_error;

  logic                                  decide;
  logic                                  first_boundary;
  logic                                  iteration_limit;
  logic                                  stop;
  logic                                  restart;
  logic                                  save;
  logic                                  copy_active;
  logic                                  scan_active;
  logic [COLUMN_BITS-1:0]                column_p;
  logic                                  decode_p;
  logic                                  restore_p;
  logic                                  sample;
  logic [7:0]                            iterations;
  logic [2:0]                            suspect_match;
  logic [2:0]                            suspect_forced;
  logic [2:0][COLUMN_BITS-1:0]           suspect_lane;
  logic [1:0]                            result;
  logic [3:0]                            restores;
  logic [WEIGHT_BITS-1:0]                final_weight;
  logic [WEIGHT_BITS-1:0]                weight;

  logic                                  read_ready;
  logic                                  read_issue;
  logic                                  count_valid;
  logic                                  count_last;
  logic                                  frame_done;
  logic                                  dec_valid_q;
  logic [1:0]                            status_result;
  logic [7:0]                            status_iterations;
  logic [3:0]                            status_restores;
  logic [13:0]                           status_corrected;

  logic [COLUMN_BITS-1:0]                table_column;
  row_select_t                           table_row_select;
  shift_t                                table_shift;
  row_select_t                           read_select_r;
  shift_t                                shift_p;
  logic                                  restore_r;
  logic                                  flip_enable;
  logic                                  load_q;
  logic                                  write_valid_q;
  row_select_t                           write_select_q;
  shift_t                                shift_q;

  logic                                  channel_ce;
  logic                                  channel_we;
  logic [COLUMN_BITS-1:0]                channel_addr;
  logic                                  decision_read;
  logic [COLUMN_BITS-1:0]                read_column;
  logic                                  decision_write;
  logic [COLUMN_BITS-1:0]                write_column;
  logic                                  counter_read;
  logic                                  counter_write;
  logic                                  checkpoint_ce;
  logic                                  checkpoint_we;
  logic [COLUMN_BITS-1:0]                checkpoint_addr;

  logic [LANES-1:0]                      channel_rdata;
  logic [LANES-1:0]                      checkpoint_rdata;
  logic [LANES-1:0]                      decision_rdata;
  logic [COUNTER_BITS*LANES-1:0]         counter_rdata;
  logic [LANES-1:0]                      decision_wdata;
  logic [COUNTER_BITS*LANES-1:0]         counter_wdata;
  logic [LANES-1:0]                      decision_p;
  logic [LANES-1:0][COUNTER_BITS-1:0]    counter_p;
  logic [LANES-1:0][COUNTER_BITS-1:0]    counter_f;
  logic [LANES-1:0]                      mismatch_f;
  logic [LANES-1:0]                      flip_q;

  column_rows_t                          read_data;
  column_rows_t                          syndrome;
  column_rows_t                          write_data;
  logic [ROWS-1:0][LANES-1:0]            rows;
  logic [ROWS-1:0]                       shadow_clk;

  // Synchronize the resets
  bfd_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_pin_n (core_rst_n),
    .rst_n     (core_rst_sync_n)
  );

  bfd_reset_sync u_fab_rst_sync (
    .clk       (fab_clk),
    .rst_pin_n (fab_rst_n),
    .rst_n     (fab_rst_sync_n)
  );

  // Gate the stream handshakes with the reset pin
  // The synchronous reset acts only at the next edge, so the pin itself
  // keeps a transfer from completing on an edge at which it is low.
  assign cw_ready = cw_ready_q & core_rst_n;
  assign dec_valid = dec_valid_q & core_rst_n;
  assign scan_out = '0;

  // Register port and registers
  bfd_reg_port u_reg_port (
    .fab_clk       (fab_clk),
    .fab_rst_pin_n (fab_rst_n),
    .fab_rst_n     (fab_rst_sync_n),
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_sync_n),
    .reg_req       (reg_req),
    .reg_we        (reg_we),
    .reg_addr      (reg_addr),
    .reg_wdata     (reg_wdata),
    .reg_ack       (reg_ack),
    .reg_rdata     (reg_rdata),
    .reg_irq       (reg_irq),
    .access_valid  (access_valid),
    .access_write  (access_write),
    .access_addr   (access_addr),
    .access_wdata  (access_wdata),
    .access_rdata  (access_rdata),
    .irq           (irq)
  );

  // Take the status fields from the beat on the output
  assign status_result = dec_data[1:0];
  assign status_iterations = dec_data[15:8];
  assign status_restores = dec_data[19:16];
  assign status_corrected = dec_data[77:64];

  bfd_regs u_regs (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_addr        (access_addr),
    .access_wdata       (access_wdata),
    .access_rdata       (access_rdata),
    .cfg_threshold      (cfg_threshold),
    .cfg_max_iterations (cfg_max_iterations),
    .cfg_max_restarts   (cfg_max_restarts),
    .cfg_stall_window   (cfg_stall_window),
    .status_valid       (frame_done),
    .status_result      (status_result),
    .status_iterations  (status_iterations),
    .status_restores    (status_restores),
    .status_corrected   (status_corrected),
    .irq                (irq)
  );

  // Load unit
  bfd_load u_load (
    .clk                (core_clk),
    .rst_n              (core_rst_sync_n),
    .cw_valid           (cw_valid),
    .cw_last            (cw_last),
    .cw_ready           (cw_ready_q),
    .cfg_threshold      (cfg_threshold),
    .cfg_max_iterations (cfg_max_iterations),
    .cfg_max_restarts   (cfg_max_restarts),
    .cfg_stall_window   (cfg_stall_window),
    .threshold          (threshold),
    .max_iterations     (max_iterations),
    .max_trials         (max_trials),
    .stall_window       (stall_window),
    .frame_done         (frame_done),
    .load_write         (load_write),
    .load_first         (load_first),
    .load_column        (load_column),
    .load_done          (load_done),
    .load_error         (load_error),
    .frame_error        (frame_error)
  );

  // Column sequencer and code table
  bfd_sched u_sched (
    .clk                 (core_clk),
    .rst_n               (core_rst_sync_n),
    .load_write          (load_write),
    .load_first          (load_first),
    .load_column         (load_column),
    .load_done           (load_done),
    .load_error          (load_error),
    .max_iterations      (max_iterations),
    .decide              (decide),
    .first_boundary      (first_boundary),
    .iteration_limit     (iteration_limit),
    .stop                (stop),
    .restart             (restart),
    .scan_active         (scan_active),
    .copy_active         (copy_active),
    .column_p            (column_p),
    .decode_p            (decode_p),
    .restore_p           (restore_p),
    .sample              (sample),
    .iterations          (iterations),
    .read_ready          (read_ready),
    .frame_done          (frame_done),
    .read_issue          (read_issue),
    .count_valid         (count_valid),
    .count_last          (count_last),
    .table_column        (table_column),
    .table_row_select    (table_row_select),
    .table_shift         (table_shift),
    .read_select_r       (read_select_r),
    .shift_p             (shift_p),
    .restore_r           (restore_r),
    .flip_enable         (flip_enable),
    .load_q              (load_q),
    .write_valid_q       (write_valid_q),
    .write_select_q      (write_select_q),
    .shift_q             (shift_q),
    .channel_ce          (channel_ce),
    .channel_we          (channel_we),
    .channel_addr        (channel_addr),
    .decision_read       (decision_read),
    .read_column         (read_column),
    .decision_write      (decision_write),
    .write_column        (write_column),
    .counter_read        (counter_read),
    .counter_write       (counter_write),
    .checkpoint_ce       (checkpoint_ce),
    .checkpoint_we       (checkpoint_we),
    .checkpoint_addr     (checkpoint_addr)
  );

  bfd_code_rom u_code_rom (
    .column     (table_column),
    .row_select (table_row_select),
    .shift      (table_shift)
  );

  // Syndrome register file and its shadow clocks
  for (genvar row = 0; row < ROWS; row++) begin : gen_shadow_gate
    bfd_clock_gate u_shadow_gate (
      .clk         (core_clk),
      .enable      (save),
      .test_enable (test_mode),
      .gated_clk   (shadow_clk[row])
    );
  end

  bfd_synd_rf u_synd_rf (
    .clk          (core_clk),
    .rst_n        (core_rst_sync_n),
    .shadow_clk   (shadow_clk),
    .read_select  (read_select_r),
    .read_data    (read_data),
    .write_valid  (write_valid_q),
    .write_select (write_select_q),
    .write_data   (write_data),
    .clear        (load_first),
    .restore      (restart),
    .rows         (rows)
  );

  // Rotate the four rows to the lanes
  bfd_rotator #(
    .INVERSE (1'b0)
  ) u_rot_rd0 (
    .data_in  (read_data[0]),
    .shift    (shift_p[0]),
    .data_out (syndrome[0])
  );

  bfd_rotator #(
    .INVERSE (1'b0)
  ) u_rot_rd1 (
    .data_in  (read_data[1]),
    .shift    (shift_p[1]),
    .data_out (syndrome[1])
  );

  bfd_rotator #(
    .INVERSE (1'b0)
  ) u_rot_rd2 (
    .data_in  (read_data[2]),
    .shift    (shift_p[2]),
    .data_out (syndrome[2])
  );

  bfd_rotator #(
    .INVERSE (1'b0)
  ) u_rot_rd3 (
    .data_in  (read_data[3]),
    .shift    (shift_p[3]),
    .data_out (syndrome[3])
  );

  // Rotate the flips back to the rows
  bfd_rotator #(
    .INVERSE (1'b1)
  ) u_rot_wr0 (
    .data_in  (flip_q),
    .shift    (shift_q[0]),
    .data_out (write_data[0])
  );

  bfd_rotator #(
    .INVERSE (1'b1)
  ) u_rot_wr1 (
    .data_in  (flip_q),
    .shift    (shift_q[1]),
    .data_out (write_data[1])
  );

  bfd_rotator #(
    .INVERSE (1'b1)
  ) u_rot_wr2 (
    .data_in  (flip_q),
    .shift    (shift_q[2]),
    .data_out (write_data[2])
  );

  bfd_rotator #(
    .INVERSE (1'b1)
  ) u_rot_wr3 (
    .data_in  (flip_q),
    .shift    (shift_q[3]),
    .data_out (write_data[3])
  );


  // Flip lanes
  bfd_flip_lanes u_lanes (
    .clk             (core_clk),
    .decision_read   (decision_rdata),
    .checkpoint_read (checkpoint_rdata),
    .channel_read    (channel_rdata),
    .counter_read    (counter_rdata),
    .restore_r       (restore_r),
    .syndrome        (syndrome),
    .threshold       (threshold),
    .flip_enable     (flip_enable),
    .suspect_match   (suspect_match),
    .suspect_forced  (suspect_forced),
    .suspect_lane    (suspect_lane),
    .load_write      (load_write),
    .load_data       (cw_data),
    .load_q          (load_q),
    .decision_p      (decision_p),
    .counter_p       (counter_p),
    .counter_f       (counter_f),
    .mismatch_f      (mismatch_f),
    .flip_q          (flip_q),
    .decision_write  (decision_wdata),
    .counter_write   (counter_wdata)
  );

  // Syndrome weight
  bfd_synd_weight u_weight (
    .clk    (core_clk),
    .rst_n  (core_rst_sync_n),
    .rows   (rows),
    .sample (sample),
    .weight (weight)
  );

  // Restart controller
  bfd_restart u_restart (
    .clk             (core_clk),
    .rst_n           (core_rst_sync_n),
    .load_first      (load_first),
    .max_trials      (max_trials),
    .stall_window    (stall_window),
    .decide          (decide),
    .weight          (weight),
    .first_boundary  (first_boundary),
    .iteration_limit (iteration_limit),
    .stop            (stop),
    .restart         (restart),
    .save            (save),
    .copy_active     (copy_active),
    .scan_active     (scan_active),
    .column_p        (column_p),
    .decode_p        (decode_p),
    .restore_p       (restore_p),
    .counter_p       (counter_p),
    .counter_f       (counter_f),
    .suspect_match   (suspect_match),
    .suspect_forced  (suspect_forced),
    .suspect_lane    (suspect_lane),
    .result          (result),
    .restores        (restores),
    .final_weight    (final_weight)
  );

  // Unload unit
  bfd_unload u_unload (
    .clk           (core_clk),
    .rst_n         (core_rst_sync_n),
    .read_issue    (read_issue),
    .read_ready    (read_ready),
    .decision_read (decision_rdata),
    .count_valid   (count_valid),
    .count_last    (count_last),
    .mismatch_f    (mismatch_f),
    .frame_error   (frame_error),
    .result        (result),
    .iterations    (iterations),
    .restores      (restores),
    .final_weight  (final_weight),
    .dec_valid     (dec_valid_q),
    .dec_ready     (dec_ready),
    .dec_data      (dec_data),
    .dec_last      (dec_last),
    .frame_done    (frame_done)
  );

  // Channel bits
  bfd_sram_sp u_chan_mem0 (
    .clk   (core_clk),
    .ce    (channel_ce),
    .we    (channel_we),
    .addr  (channel_addr),
    .wdata (cw_data[63:0]),
    .rdata (channel_rdata[63:0])
  );

  bfd_sram_sp u_chan_mem1 (
    .clk   (core_clk),
    .ce    (channel_ce),
    .we    (channel_we),
    .addr  (channel_addr),
    .wdata (cw_data[127:64]),
    .rdata (channel_rdata[127:64])
  );

  // Checkpoint decisions
  bfd_sram_sp u_ckpt_mem0 (
    .clk   (core_clk),
    .ce    (checkpoint_ce),
    .we    (checkpoint_we),
    .addr  (checkpoint_addr),
    .wdata (decision_p[63:0]),
    .rdata (checkpoint_rdata[63:0])
  );

  bfd_sram_sp u_ckpt_mem1 (
    .clk   (core_clk),
    .ce    (checkpoint_ce),
    .we    (checkpoint_we),
    .addr  (checkpoint_addr),
    .wdata (decision_p[127:64]),
    .rdata (checkpoint_rdata[127:64])
  );

  // Working decisions
  bfd_sram_2p u_dec_mem0 (
    .clk          (core_clk),
    .read_enable  (decision_read),
    .read_addr    (read_column),
    .rdata        (decision_rdata[63:0]),
    .write_enable (decision_write),
    .write_addr   (write_column),
    .wdata        (decision_wdata[63:0])
  );

  bfd_sram_2p u_dec_mem1 (
    .clk          (core_clk),
    .read_enable  (decision_read),
    .read_addr    (read_column),
    .rdata        (decision_rdata[127:64]),
    .write_enable (decision_write),
    .write_addr   (write_column),
    .wdata        (decision_wdata[127:64])
  );

  // Oscillation counters
  bfd_sram_2p u_osc_mem0 (
    .clk          (core_clk),
    .read_enable  (counter_read),
    .read_addr    (read_column),
    .rdata        (counter_rdata[63:0]),
    .write_enable (counter_write),
    .write_addr   (write_column),
    .wdata        (counter_wdata[63:0])
  );

  bfd_sram_2p u_osc_mem1 (
    .clk          (core_clk),
    .read_enable  (counter_read),
    .read_addr    (read_column),
    .rdata        (counter_rdata[127:64]),
    .write_enable (counter_write),
    .write_addr   (write_column),
    .wdata        (counter_wdata[127:64])
  );

  bfd_sram_2p u_osc_mem2 (
    .clk          (core_clk),
    .read_enable  (counter_read),
    .read_addr    (read_column),
    .rdata        (counter_rdata[191:128]),
    .write_enable (counter_write),
    .write_addr   (write_column),
    .wdata        (counter_wdata[191:128])
  );

  bfd_sram_2p u_osc_mem3 (
    .clk          (core_clk),
    .read_enable  (counter_read),
    .read_addr    (read_column),
    .rdata        (counter_rdata[255:192]),
    .write_enable (counter_write),
    .write_addr   (write_column),
    .wdata        (counter_wdata[255:192])
  );

endmodule
