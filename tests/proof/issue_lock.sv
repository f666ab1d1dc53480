// Issue lock proof harness
module issue_lock (
  input  logic         clk,
  input  logic         rst,
  input  logic         free_slot,
  input  logic         wr_valid,
  input  logic         wr_start,
  input  logic [31:0]  wr_setting,
  input  logic [2:0]   wr_pair,
  input  logic [6:0]   wr_beat,
  input  logic         wr_two,
  input  logic [127:0] wr_data,
  input  logic         wr_complete,
  input  logic [8:0]   wr_tones,
  input  logic         res_space,
  input  logic         desc_space
);

  // Leave the outputs unread, so that only the cone of the assertion is proved
  // The array's datapath runs on gated clocks, which the proof engine does not take.
  logic         bank_ready;
  logic         mat_first;
  logic         mat_last;
  logic [40:0]  seg_desc;
  logic         res_valid;
  logic [71:0]  res_sigma;

  logic         ring_slot;
  logic         issue_slot;
  logic         mat_valid;
  logic [511:0] mat_data;

  // Take the issue slot from the array's slot ring, as the top does
  rotation_array u_array (
    .clk        (clk),
    .rst        (rst),
    .scan_en    (1'b0),
    .issue_slot (ring_slot),
    .mat_valid  (mat_valid),
    .mat_data   (mat_data),
    .res_valid  (res_valid),
    .res_sigma  (res_sigma)
  );

  // Give the buffer any slot sequence instead, to show that the proof can fail
`ifdef FREE_SLOT
  assign issue_slot = free_slot;
`else
  assign issue_slot = ring_slot;
`endif

  ct_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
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

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Check that the window is locked whenever it could open
  // An unlocked window in the read phase is the only state in which the lock changes may_issue.
  always_comb begin
    if (started) begin
      assert (u_buffer.u_issue.locked || int'(u_buffer.u_issue.phase) != u_buffer.u_issue.READ_PHASE);
    end
  end

endmodule
