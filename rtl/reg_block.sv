// Register block
module reg_block (
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        scan_en,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  input  logic        clk,
  input  logic        rst,
  output logic [3:0]  core_subband_log2,
  output logic [13:0] core_rank_threshold,
  output logic [13:0] core_noise_log2,
  input  logic        seg_done,
  input  logic        framing_error,
  input  logic        mat_issued,
  input  logic        record_done
);

  logic        commit_req;
  logic        commit_ack;
  logic [31:0] shadow;
  logic        read_req;
  logic        read_ack;
  logic [2:0]  read_index;
  logic [31:0] read_hold;

  reg_port u_port (
    .cfg_clk    (cfg_clk),
    .cfg_rst    (cfg_rst),
    .scan_en    (scan_en),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .commit_req (commit_req),
    .commit_ack (commit_ack),
    .shadow     (shadow),
    .read_req   (read_req),
    .read_ack   (read_ack),
    .read_index (read_index),
    .read_hold  (read_hold),
    .core_rst   (rst)
  );

  reg_core u_core (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .commit_req          (commit_req),
    .commit_ack          (commit_ack),
    .shadow              (shadow),
    .read_req            (read_req),
    .read_ack            (read_ack),
    .read_index          (read_index),
    .read_hold           (read_hold),
    .core_subband_log2   (core_subband_log2),
    .core_rank_threshold (core_rank_threshold),
    .core_noise_log2     (core_noise_log2),
    .seg_done            (seg_done),
    .framing_error       (framing_error),
    .mat_issued          (mat_issued),
    .record_done         (record_done)
  );

endmodule
