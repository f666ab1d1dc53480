// Corner-turn buffer tone count proof harness
module recip_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         wr_valid,
  input  logic         wr_start,
  input  logic [31:0]  wr_setting,
  input  logic [2:0]   wr_pair,
  input  logic [6:0]   wr_beat,
  input  logic         wr_two,
  input  logic [127:0] wr_data,
  input  logic         wr_complete,
  input  logic [8:0]   wr_tones,
  input  logic         issue_slot,
  input  logic         res_space,
  input  logic         desc_space
);

  logic         bank_ready;
  logic         mat_valid;
  logic [511:0] mat_data;
  logic         mat_first;
  logic         mat_last;
  logic [40:0]  seg_desc;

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

  // Complete segments of 1 to 256 tones, as the receiver proof shows
  // The mutated task also lets a segment complete with 0 tones.
  always_comb begin
    if (wr_complete) begin
      assume (wr_valid);
`ifdef ZERO_COUNT
      assume (wr_tones <= 9'd256);
`else
      assume (wr_tones >= 9'd1 && wr_tones <= 9'd256);
`endif
    end
  end

  // Check the tone count of the descriptor that the report unit takes
  // The report unit pushes seg_desc into its descriptor queue on mat_valid with mat_first.
  always_comb begin
    if (started && mat_valid && mat_first) begin
      assert (seg_desc[40:32] >= 9'd1 && seg_desc[40:32] <= 9'd256);
    end
  end

endmodule
