// Top level of the long-reach crossbar: grade 1's four slices and the logic around them.
module dxb_lr
  import dxb_pkg::*;
  import dxb_lr_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_n,
  input  logic        s_axis_car_tvalid,
  input  logic [71:0] s_axis_car_tdata,
  input  logic        s_axis_car_tlast,
  output logic        m_axis_cmp_tvalid,
  output logic [71:0] m_axis_cmp_tdata,
  output logic        m_axis_cmp_tlast,
  input  logic        scan_clk,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        scan_en,
  // Chains 16 to 19 hold the top's own flops and are stitched after
  // placement, so their inputs are unread here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [19:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [19:0] scan_out,
  output logic        bist_done,
  output logic        bist_fail
);

  logic                                       clk;
  logic                                       rst_n_sync;
  logic                                       rst;
  logic [SLICES-1:0]                          slice_rst_n;
  logic                                       beat_valid;
  logic [INDEX_BITS-1:0]                      beat_index;
  logic [BEAT_BITS-1:0]                       beat_data;
  logic [CONTROL_BITS-1:0]                    beat_control;
  logic [7:0]                                 error_count;
  logic                                       accept_start;
  logic                                       swap_armed;
  logic [SLICES-1:0]                          car_valid;
  logic [SLICES-1:0][INDEX_BITS-1:0]          car_index;
  logic [SLICES-1:0][BEAT_BITS-1:0]           car_beat;
  logic [SLICES-1:0]                          car_swap;
  logic [SLICES-1:0]                          cfg_valid;
  logic [1:0]                                 cfg_mem;
  logic [PAGE_ADDR_BITS-1:0]                  cfg_addr;
  logic [TABLE_DATA_BITS-1:0]                 cfg_data;
  logic [SLICES-1:0]                          drn_valid;
  logic [SLICES-1:0]                          drn_pair;
  logic [SLICES-1:0][DRAIN_BITS-1:0]          drn_data;
  logic                                       record_valid;
  logic                                       record_page;
  logic                                       record_accepted;
  logic [2:0]                                 record_reason;
  logic [4:0]                                 record_pending;
  logic [7:0]                                 record_errors;
  logic                                       record_delay_write;
  logic [3:0]                                 record_delay_remote;
  logic [LR_DELAY_BITS-1:0]                   record_delay_value;
  logic                                       record_mute_write;
  logic [REMOTES-LR_DELAY_BITS-1:0]           record_mask_high;
  logic                                       frame_advance;
  logic                                       frame_page;
  logic                                       frame_delay_write;
  logic [3:0]                                 frame_delay_remote;
  logic [LR_DELAY_BITS-1:0]                   frame_delay_value;
  logic                                       record_advance;
  logic                                       egress_page;
  logic                                       egress_accepted;
  logic [2:0]                                 egress_reason;
  logic [4:0]                                 egress_pending;
  logic [7:0]                                 egress_errors;
  logic                                       egress_mute_write;
  logic [REMOTES-1:0]                         egress_mute_mask;
  logic [DELAY_MEMS-1:0][DELAY_DATA_BITS-1:0] round_data;
  logic [DELAY_MEMS-1:0][LR_HALF_BITS-1:0]    read_data;
  logic [DELAY_MEMS-1:0]                      read_zero;
  logic [WAVE_STEPS-1:0]                      wave;
  logic                                       bist_run;
  logic                                       bist_write;
  logic                                       bist_read;
  logic [LR_ADDR_BITS-1:0]                    bist_addr;
  logic [LR_WORD_BITS-1:0]                    bist_wdata;
  logic                                       bist_check;
  logic [LR_WORD_BITS-1:0]                    bist_expected;
  logic [DELAY_MEMS-1:0]                      memory_error;
  logic [SLICES-1:0]                          slice_done;
  logic [SLICES-1:0]                          slice_fail;

  // CLOCK AND RESET
  dxb_clock_mux u_clock_mux (
    .clk_core  (clk_core),
    .scan_clk  (scan_clk),
    .test_mode (test_mode),
    .clk       (clk)
  );

  dxb_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_n_sync (rst_n_sync)
  );

  dxb_reset_tree u_reset_tree (
    .clk         (clk),
    .rst_n_sync  (rst_n_sync),
    .rst         (rst),
    .slice_rst_n (slice_rst_n)
  );

  // CARRIER PATH
  dxb_ingress u_ingress (
    .clk               (clk),
    .rst               (rst),
    .s_axis_car_tvalid (s_axis_car_tvalid),
    .s_axis_car_tdata  (s_axis_car_tdata),
    .s_axis_car_tlast  (s_axis_car_tlast),
    .bist_en           (bist_en),
    .accept_start      (accept_start),
    .beat_valid        (beat_valid),
    .beat_index        (beat_index),
    .beat_data         (beat_data),
    .beat_control      (beat_control),
    .error_count       (error_count)
  );

  dxb_broadcast u_broadcast (
    .clk        (clk),
    .rst        (rst),
    .beat_valid (beat_valid),
    .beat_index (beat_index),
    .beat_data  (beat_data),
    .swap_armed (swap_armed),
    .car_valid  (car_valid),
    .car_index  (car_index),
    .car_beat   (car_beat),
    .car_swap   (car_swap)
  );

  // CONFIGURATION
  dxb_lr_decoder u_decoder (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .beat_valid          (beat_valid),
    .beat_index          (beat_index),
    .beat_control        (beat_control),
    .error_count         (error_count),
    .swap_armed          (swap_armed),
    .cfg_valid           (cfg_valid),
    .cfg_mem             (cfg_mem),
    .cfg_addr            (cfg_addr),
    .cfg_data            (cfg_data),
    .record_valid        (record_valid),
    .record_page         (record_page),
    .record_accepted     (record_accepted),
    .record_reason       (record_reason),
    .record_pending      (record_pending),
    .record_errors       (record_errors),
    .record_delay_write  (record_delay_write),
    .record_delay_remote (record_delay_remote),
    .record_delay_value  (record_delay_value),
    .record_mute_write   (record_mute_write),
    .record_mask_high    (record_mask_high)
  );

  dxb_lr_frame_queue u_frame_queue (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .write              (record_valid),
    .write_page         (record_page),
    .write_accepted     (record_accepted),
    .write_reason       (record_reason),
    .write_pending      (record_pending),
    .write_errors       (record_errors),
    .write_delay_write  (record_delay_write),
    .write_delay_remote (record_delay_remote),
    .write_delay_value  (record_delay_value),
    .write_mute_write   (record_mute_write),
    .write_mask_high    (record_mask_high),
    .delay_advance      (frame_advance),
    .delay_page         (frame_page),
    .delay_write        (frame_delay_write),
    .delay_remote       (frame_delay_remote),
    .delay_value        (frame_delay_value),
    .egress_advance     (record_advance),
    .egress_page        (egress_page),
    .egress_accepted    (egress_accepted),
    .egress_reason      (egress_reason),
    .egress_pending     (egress_pending),
    .egress_errors      (egress_errors),
    .egress_mute_write  (egress_mute_write),
    .egress_mute_mask   (egress_mute_mask)
  );

  // SLICES
  dxb_slice u_slice0 (
    .clk       (clk),
    .rst_n     (slice_rst_n[0]),
    .car_valid (car_valid[0]),
    .car_index (car_index[0]),
    .car_beat  (car_beat[0]),
    .car_swap  (car_swap[0]),
    .cfg_valid (cfg_valid[0]),
    .cfg_mem   (cfg_mem),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .drn_valid (drn_valid[0]),
    .drn_pair  (drn_pair[0]),
    .drn_data  (drn_data[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3:0]),
    .scan_out  (scan_out[3:0]),
    .bist_en   (bist_en),
    .bist_done (slice_done[0]),
    .bist_fail (slice_fail[0])
  );

  dxb_slice u_slice1 (
    .clk       (clk),
    .rst_n     (slice_rst_n[1]),
    .car_valid (car_valid[1]),
    .car_index (car_index[1]),
    .car_beat  (car_beat[1]),
    .car_swap  (car_swap[1]),
    .cfg_valid (cfg_valid[1]),
    .cfg_mem   (cfg_mem),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .drn_valid (drn_valid[1]),
    .drn_pair  (drn_pair[1]),
    .drn_data  (drn_data[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[7:4]),
    .scan_out  (scan_out[7:4]),
    .bist_en   (bist_en),
    .bist_done (slice_done[1]),
    .bist_fail (slice_fail[1])
  );

  dxb_slice u_slice2 (
    .clk       (clk),
    .rst_n     (slice_rst_n[2]),
    .car_valid (car_valid[2]),
    .car_index (car_index[2]),
    .car_beat  (car_beat[2]),
    .car_swap  (car_swap[2]),
    .cfg_valid (cfg_valid[2]),
    .cfg_mem   (cfg_mem),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .drn_valid (drn_valid[2]),
    .drn_pair  (drn_pair[2]),
    .drn_data  (drn_data[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[11:8]),
    .scan_out  (scan_out[11:8]),
    .bist_en   (bist_en),
    .bist_done (slice_done[2]),
    .bist_fail (slice_fail[2])
  );

  dxb_slice u_slice3 (
    .clk       (clk),
    .rst_n     (slice_rst_n[3]),
    .car_valid (car_valid[3]),
    .car_index (car_index[3]),
    .car_beat  (car_beat[3]),
    .car_swap  (car_swap[3]),
    .cfg_valid (cfg_valid[3]),
    .cfg_mem   (cfg_mem),
    .cfg_addr  (cfg_addr),
    .cfg_data  (cfg_data),
    .drn_valid (drn_valid[3]),
    .drn_pair  (drn_pair[3]),
    .drn_data  (drn_data[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[15:12]),
    .scan_out  (scan_out[15:12]),
    .bist_en   (bist_en),
    .bist_done (slice_done[3]),
    .bist_fail (slice_fail[3])
  );

  assign scan_out[19:16] = '0;

  // COMPOSITE PATH
  dxb_rounding u_rounding (
    .clk        (clk),
    .scan_en    (scan_en),
    .drn_valid  (drn_valid),
    .drn_pair   (drn_pair),
    .drn_data   (drn_data),
    .round_data (round_data)
  );

  // Every slice drains in the same cycles, so slice 0 alone starts the
  // delay schedule.
  dxb_lr_delay u_delay (
    .clk                (clk),
    .rst                (rst),
    .scan_en            (scan_en),
    .frame_start        (drn_valid[0] && !drn_pair[0]),
    .round_data         (round_data),
    .frame_page         (frame_page),
    .frame_delay_write  (frame_delay_write),
    .frame_delay_remote (frame_delay_remote),
    .frame_delay_value  (frame_delay_value),
    .frame_advance      (frame_advance),
    .wave               (wave),
    .read_data          (read_data),
    .read_zero          (read_zero),
    .accept_start       (accept_start),
    .bist_run           (bist_run),
    .bist_write         (bist_write),
    .bist_read          (bist_read),
    .bist_addr          (bist_addr),
    .bist_wdata         (bist_wdata),
    .bist_check         (bist_check),
    .bist_expect        (bist_expected),
    .bist_error         (memory_error)
  );

  dxb_lr_egress u_egress (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .bist_en           (bist_en),
    .wave              (wave),
    .read_data         (read_data),
    .read_zero         (read_zero),
    .record_page       (egress_page),
    .record_accepted   (egress_accepted),
    .record_reason     (egress_reason),
    .record_pending    (egress_pending),
    .record_errors     (egress_errors),
    .record_mute_write (egress_mute_write),
    .record_mute_mask  (egress_mute_mask),
    .record_advance    (record_advance),
    .m_axis_cmp_tvalid (m_axis_cmp_tvalid),
    .m_axis_cmp_tdata  (m_axis_cmp_tdata),
    .m_axis_cmp_tlast  (m_axis_cmp_tlast)
  );

  // MEMORY TEST
  dxb_lr_bist u_bist (
    .clk          (clk),
    .rst          (rst),
    .bist_en      (bist_en),
    .memory_error (memory_error),
    .slice_done   (slice_done),
    .slice_fail   (slice_fail),
    .run          (bist_run),
    .write        (bist_write),
    .read         (bist_read),
    .addr         (bist_addr),
    .wdata        (bist_wdata),
    .check        (bist_check),
    .expected     (bist_expected),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail)
  );

endmodule
