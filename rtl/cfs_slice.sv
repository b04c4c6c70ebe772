// Stitch slice: accumulates one voxel slice into two banks and reads finished banks out normalized.
// Beats enter at E3, are weighted at E4 and E5, summed at E6 and written back at E7, with forwarding between beats
// that hit one row less than four cycles apart. The correlator taps each sampled beat at E6. A group's last beat
// marked for readout starts the readout of its bank through the normalizer, the output queue and the rd_ register.
module cfs_slice
  import cfs_pkg::*;
(
  input  logic                  vox_valid,
  input  logic [VOX_W-1:0]      vox_i,
  input  logic [VOX_W-1:0]      vox_q,
  input  logic [ROW_W-1:0]      vox_row,
  input  logic                  vox_bank,
  input  logic [WEIGHT_W-1:0]   vox_weight,
  input  logic [INCR_W-1:0]     vox_incr,
  input  logic                  vox_sample,
  input  logic [4:0]            vox_emission,
  input  logic                  vox_emit_last,
  input  logic                  vox_group_last,
  input  logic                  vox_read,
  input  logic [ROW_W:0]        cfg_rows,
  output logic                  coh_valid,
  output logic                  coh_first,
  output logic [5:0]            coh_tag,
  output logic [COH_BUS_W-1:0]  coh_data,
  output logic                  rd_valid,
  input  logic                  rd_ready,
  output logic [OUT_W-1:0]      rd_i,
  output logic [OUT_W-1:0]      rd_q,
  output logic                  sts_clearing,
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,
  input  logic                  test_mode,
  input  logic [3:0]            scan_in,
  output logic [3:0]            scan_out
);

  // Chains are stitched in the flow
  assign scan_out = 4'd0;

  // E3 input register
  logic                clearing;
  logic                beat_valid;
  logic                beat_sample;
  logic                beat_end;
  logic                beat_read;
  logic [VOX_W-1:0]    beat_i;
  logic [VOX_W-1:0]    beat_q;
  logic [ROW_W-1:0]    beat_row;
  logic                beat_bank;
  logic [WEIGHT_W-1:0] beat_weight;
  logic [INCR_W-1:0]   beat_incr;
  logic [4:0]          beat_emission;
  logic [ROW_W:0]      rows;

  cfs_slice_input u_input (
    .clk            (clk),
    .rst_n          (rst_n),
    .clearing       (clearing),
    .vox_valid      (vox_valid),
    .vox_i          (vox_i),
    .vox_q          (vox_q),
    .vox_row        (vox_row),
    .vox_bank       (vox_bank),
    .vox_weight     (vox_weight),
    .vox_incr       (vox_incr),
    .vox_sample     (vox_sample),
    .vox_emission   (vox_emission),
    .vox_emit_last  (vox_emit_last),
    .vox_group_last (vox_group_last),
    .vox_read       (vox_read),
    .cfg_rows       (cfg_rows),
    .valid          (beat_valid),
    .sample         (beat_sample),
    .emit_end       (beat_end),
    .group_read     (beat_read),
    .voxel_i        (beat_i),
    .voxel_q        (beat_q),
    .row            (beat_row),
    .bank           (beat_bank),
    .weight         (beat_weight),
    .incr           (beat_incr),
    .emission       (beat_emission),
    .rows           (rows)
  );

  // Accumulate pipeline clock, running while any beat is in E3 to E7
  logic pipe_active;
  logic pipe_clk;

  cfs_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (pipe_active),
    .scan_en (scan_en),
    .gclk    (pipe_clk)
  );

  // Weight multiply, E4 and E5
  logic signed [WVOX_W-1:0] weighted_i;
  logic signed [WVOX_W-1:0] weighted_q;

  cfs_slice_weight u_weight_i (
    .clk      (pipe_clk),
    .voxel    (beat_i),
    .weight   (beat_weight),
    .weighted (weighted_i)
  );

  cfs_slice_weight u_weight_q (
    .clk      (pipe_clk),
    .voxel    (beat_q),
    .weight   (beat_weight),
    .weighted (weighted_q)
  );

  // Read-modify-write
  logic [31:0]      bank0_i_data;
  logic [31:0]      bank0_q_data;
  logic [31:0]      bank1_i_data;
  logic [31:0]      bank1_q_data;
  logic             commit_valid;
  logic             commit_bank;
  logic [ROW_W-1:0] commit_row;
  logic [31:0]      commit_i_word;
  logic [31:0]      commit_q_word;
  logic             smp_valid;
  logic [VOX_W-1:0] smp_v_i;
  logic [VOX_W-1:0] smp_v_q;
  logic [SUM_W-1:0] smp_s_i;
  logic [SUM_W-1:0] smp_s_q;
  logic             end_valid;
  logic [5:0]       end_tag;
  logic             request_valid;
  logic             request_bank;

  cfs_rmw u_rmw (
    .clk           (clk),
    .pipe_clk      (pipe_clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .in_valid      (beat_valid),
    .in_sample     (beat_sample),
    .in_end        (beat_end),
    .in_read       (beat_read),
    .in_row        (beat_row),
    .in_bank       (beat_bank),
    .in_emission   (beat_emission),
    .in_voxel_i    (beat_i),
    .in_voxel_q    (beat_q),
    .in_incr       (beat_incr),
    .weighted_i    (weighted_i),
    .weighted_q    (weighted_q),
    .bank0_i_data  (bank0_i_data),
    .bank0_q_data  (bank0_q_data),
    .bank1_i_data  (bank1_i_data),
    .bank1_q_data  (bank1_q_data),
    .pipe_active   (pipe_active),
    .commit_valid  (commit_valid),
    .commit_bank   (commit_bank),
    .commit_row    (commit_row),
    .commit_i_word (commit_i_word),
    .commit_q_word (commit_q_word),
    .smp_valid     (smp_valid),
    .smp_v_i       (smp_v_i),
    .smp_v_q       (smp_v_q),
    .smp_s_i       (smp_s_i),
    .smp_s_q       (smp_s_q),
    .end_valid     (end_valid),
    .end_tag       (end_tag),
    .request_valid (request_valid),
    .request_bank  (request_bank)
  );

  // Correlator
  cfs_correlator u_correlator (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .smp_valid (smp_valid),
    .v_i       (smp_v_i),
    .v_q       (smp_v_q),
    .s_i       (smp_s_i),
    .s_q       (smp_s_q),
    .end_valid (end_valid),
    .end_tag   (end_tag),
    .coh_valid (coh_valid),
    .coh_first (coh_first),
    .coh_tag   (coh_tag),
    .coh_data  (coh_data)
  );

  // Bank ports
  logic             read_valid;
  logic             read_bank;
  logic [ROW_W-1:0] read_row;
  logic [1:0]       bank_rd_en;
  logic [ROW_W-1:0] bank0_rd_addr;
  logic [ROW_W-1:0] bank1_rd_addr;
  logic [1:0]       bank_wr_en;
  logic [ROW_W-1:0] bank0_wr_addr;
  logic [ROW_W-1:0] bank1_wr_addr;
  logic [31:0]      bank0_i_wr_data;
  logic [31:0]      bank0_q_wr_data;
  logic [31:0]      bank1_i_wr_data;
  logic [31:0]      bank1_q_wr_data;
  logic [31:0]      bank0_i_rd_data;
  logic [31:0]      bank0_q_rd_data;
  logic [31:0]      bank1_i_rd_data;
  logic [31:0]      bank1_q_rd_data;

  cfs_bank_ctrl u_bank_ctrl (
    .clk             (clk),
    .rst_n           (rst_n),
    .acc_valid       (beat_valid),
    .acc_bank        (beat_bank),
    .acc_row         (beat_row),
    .commit_valid    (commit_valid),
    .commit_bank     (commit_bank),
    .commit_row      (commit_row),
    .commit_i_word   (commit_i_word),
    .commit_q_word   (commit_q_word),
    .read_valid      (read_valid),
    .read_bank       (read_bank),
    .read_row        (read_row),
    .clearing        (clearing),
    .bank_rd_en      (bank_rd_en),
    .bank0_rd_addr   (bank0_rd_addr),
    .bank1_rd_addr   (bank1_rd_addr),
    .bank_wr_en      (bank_wr_en),
    .bank0_wr_addr   (bank0_wr_addr),
    .bank1_wr_addr   (bank1_wr_addr),
    .bank0_i_wr_data (bank0_i_wr_data),
    .bank0_q_wr_data (bank0_q_wr_data),
    .bank1_i_wr_data (bank1_i_wr_data),
    .bank1_q_wr_data (bank1_q_wr_data),
    .bank0_i_rd_data (bank0_i_rd_data),
    .bank0_q_rd_data (bank0_q_rd_data),
    .bank1_i_rd_data (bank1_i_rd_data),
    .bank1_q_rd_data (bank1_q_rd_data),
    .bank0_i_data    (bank0_i_data),
    .bank0_q_data    (bank0_q_data),
    .bank1_i_data    (bank1_i_data),
    .bank1_q_data    (bank1_q_data)
  );

  assign sts_clearing = clearing;

  // Bank macros: I word {W[7:0], I sum}, Q word {W[15:8], Q sum}
  cfs_sram_2p512x32 u_bank0_i (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[0]),
    .rd_addr   (bank0_rd_addr),
    .rd_data   (bank0_i_rd_data),
    .wr_en     (bank_wr_en[0]),
    .wr_addr   (bank0_wr_addr),
    .wr_data   (bank0_i_wr_data)
  );

  cfs_sram_2p512x32 u_bank0_q (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[0]),
    .rd_addr   (bank0_rd_addr),
    .rd_data   (bank0_q_rd_data),
    .wr_en     (bank_wr_en[0]),
    .wr_addr   (bank0_wr_addr),
    .wr_data   (bank0_q_wr_data)
  );

  cfs_sram_2p512x32 u_bank1_i (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[1]),
    .rd_addr   (bank1_rd_addr),
    .rd_data   (bank1_i_rd_data),
    .wr_en     (bank_wr_en[1]),
    .wr_addr   (bank1_wr_addr),
    .wr_data   (bank1_i_wr_data)
  );

  cfs_sram_2p512x32 u_bank1_q (
    .clk       (clk),
    .test_mode (test_mode),
    .rd_en     (bank_rd_en[1]),
    .rd_addr   (bank1_rd_addr),
    .rd_data   (bank1_q_rd_data),
    .wr_en     (bank_wr_en[1]),
    .wr_addr   (bank1_wr_addr),
    .wr_data   (bank1_q_wr_data)
  );

  // Readout
  logic              issue;
  logic              room;
  logic              norm_valid;
  logic [SUM_W-1:0]  norm_sum_i;
  logic [SUM_W-1:0]  norm_sum_q;
  logic [WSUM_W-1:0] norm_wsum;

  cfs_slice_readout u_readout (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .rows          (rows),
    .request_valid (request_valid),
    .request_bank  (request_bank),
    .room          (room),
    .issue         (issue),
    .read_valid    (read_valid),
    .read_bank     (read_bank),
    .read_row      (read_row),
    .bank0_i_data  (bank0_i_data),
    .bank0_q_data  (bank0_q_data),
    .bank1_i_data  (bank1_i_data),
    .bank1_q_data  (bank1_q_data),
    .norm_valid    (norm_valid),
    .norm_sum_i    (norm_sum_i),
    .norm_sum_q    (norm_sum_q),
    .norm_wsum     (norm_wsum)
  );

  // Normalizer
  logic             out_valid;
  logic [OUT_W-1:0] out_i;
  logic [OUT_W-1:0] out_q;

  cfs_normalizer u_normalizer (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (norm_valid),
    .sum_i     (norm_sum_i),
    .sum_q     (norm_sum_q),
    .wsum      (norm_wsum),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q)
  );

  // Output queue and rd_ register
  cfs_slice_fifo u_fifo (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_en  (scan_en),
    .reserve  (issue),
    .room     (room),
    .push     (out_valid),
    .push_i   (out_i),
    .push_q   (out_q),
    .rd_valid (rd_valid),
    .rd_ready (rd_ready),
    .rd_i     (rd_i),
    .rd_q     (rd_q)
  );

endmodule
