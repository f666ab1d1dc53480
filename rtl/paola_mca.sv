// Paola-MCA top level
module paola_mca (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic         est_start,
  input  logic         est_last,
  input  logic         est_one,
  input  logic [127:0] est_data,

  output logic         rpt_valid,
  input  logic         rpt_ready,
  output logic         rpt_last,
  output logic [63:0]  rpt_data,

  input  logic         cfg_clk,
  input  logic         cfg_rst_n,
  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [11:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Scan chains are stitched after synthesis
  assign scan_out = 16'd0;

  // Synchronize the resets
  logic core_rst_sync;
  logic core_rst_delayed;
  logic core_rst;
  logic cfg_rst;

  reset_sync u_rst_core (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_out   (core_rst_sync)
  );

  reset_sync u_rst_cfg (
    .clk       (cfg_clk),
    .rst_n_in  (cfg_rst_n),
    .scan_mode (scan_mode),
    .rst_out   (cfg_rst)
  );

  // Reset the core one edge after est_ready falls
  // The receiver clears est_ready from the synchronizer output, and the rest of the core takes the
  // delayed copy, so that no beat is taken by logic that is about to be reset.
  always_ff @(posedge clk) begin
    core_rst_delayed <= core_rst_sync;
  end

  assign core_rst = core_rst_delayed | (scan_mode & ~rst_n);

  // Core settings and counter pulses
  logic [3:0]  core_subband_log2;
  logic [13:0] core_rank_threshold;
  logic [13:0] core_noise_log2;
  logic        seg_done;
  logic        framing_error;
  logic        record_done;

  // Receiver to buffer
  logic         bank_ready;
  logic         wr_valid;
  logic         wr_start;
  logic [31:0]  wr_setting;
  logic [2:0]   wr_pair;
  logic [6:0]   wr_beat;
  logic         wr_two;
  logic [127:0] wr_data;
  logic         wr_complete;
  logic [8:0]   wr_tones;

  est_rx u_rx (
    .clk                 (clk),
    .rst_sync            (core_rst_sync),
    .rst                 (core_rst),
    .scan_en             (scan_en),
    .est_valid           (est_valid),
    .est_ready           (est_ready),
    .est_start           (est_start),
    .est_last            (est_last),
    .est_one             (est_one),
    .est_data            (est_data),
    .core_subband_log2   (core_subband_log2),
    .core_rank_threshold (core_rank_threshold),
    .core_noise_log2     (core_noise_log2),
    .bank_ready          (bank_ready),
    .wr_valid            (wr_valid),
    .wr_start            (wr_start),
    .wr_setting          (wr_setting),
    .wr_pair             (wr_pair),
    .wr_beat             (wr_beat),
    .wr_two              (wr_two),
    .wr_data             (wr_data),
    .wr_complete         (wr_complete),
    .wr_tones            (wr_tones),
    .seg_done            (seg_done),
    .framing_error       (framing_error)
  );

  // Buffer to array and report unit
  logic         issue_slot;
  logic         mat_valid;
  logic [511:0] mat_data;
  logic         mat_first;
  logic         mat_last;
  logic [40:0]  seg_desc;
  logic         res_space;
  logic         desc_space;

  ct_buffer u_buffer (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .bank_ready  (bank_ready),
    .wr_valid    (wr_valid),
    .wr_start    (wr_start),
    .wr_setting  (wr_setting),
    .wr_pair     (wr_pair),
    .wr_beat     (wr_beat),
    .wr_two      (wr_two),
    .wr_data     (wr_data),
    .wr_complete (wr_complete),
    .wr_tones    (wr_tones),
    .issue_slot  (issue_slot),
    .mat_valid   (mat_valid),
    .mat_data    (mat_data),
    .res_space   (res_space),
    .desc_space  (desc_space),
    .mat_first   (mat_first),
    .mat_last    (mat_last),
    .seg_desc    (seg_desc)
  );

  // Array to report unit
  logic        res_valid;
  logic [71:0] res_sigma;

  rotation_array u_array (
    .clk        (clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .issue_slot (issue_slot),
    .mat_valid  (mat_valid),
    .mat_data   (mat_data),
    .res_valid  (res_valid),
    .res_sigma  (res_sigma)
  );

  report_unit u_report (
    .clk         (clk),
    .rst         (core_rst),
    .scan_en     (scan_en),
    .mat_valid   (mat_valid),
    .mat_first   (mat_first),
    .mat_last    (mat_last),
    .seg_desc    (seg_desc),
    .res_space   (res_space),
    .desc_space  (desc_space),
    .res_valid   (res_valid),
    .res_sigma   (res_sigma),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_last    (rpt_last),
    .rpt_data    (rpt_data),
    .record_done (record_done)
  );

  // Register port
  reg_block u_regs (
    .cfg_clk             (cfg_clk),
    .cfg_rst             (cfg_rst),
    .scan_en             (scan_en),
    .cfg_req             (cfg_req),
    .cfg_we              (cfg_we),
    .cfg_addr            (cfg_addr),
    .cfg_wdata           (cfg_wdata),
    .cfg_ack             (cfg_ack),
    .cfg_rdata           (cfg_rdata),
    .clk                 (clk),
    .rst                 (core_rst),
    .core_subband_log2   (core_subband_log2),
    .core_rank_threshold (core_rank_threshold),
    .core_noise_log2     (core_noise_log2),
    .seg_done            (seg_done),
    .framing_error       (framing_error),
    .mat_issued          (mat_valid),
    .record_done         (record_done)
  );

endmodule
