// Tone queue tag proof harness
module recip_tones (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push_tag,
  input  report_pkg::tone_tag_t tag_in,
  input  logic                  push_data,
  input  logic [63:0]           data_in,
  input  logic                  pop,
  input  logic                  pick
);

  logic                  room;
  logic                  head_valid;
  report_pkg::tone_tag_t head_tag;
  logic [63:0]           head_data;

  report_tone_fifo u_tones (
    .clk        (clk),
    .rst        (rst),
    .push_tag   (push_tag),
    .tag_in     (tag_in),
    .push_data  (push_data),
    .data_in    (data_in),
    .room       (room),
    .head_valid (head_valid),
    .head_tag   (head_tag),
    .head_data  (head_data),
    .pop        (pop)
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

  // Count tags queued and tags still waiting for their word
  logic [2:0] queued;
  logic [2:0] words_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      queued    <= '0;
      words_due <= '0;
    end else begin
      queued    <= queued + 3'(push_tag) - 3'(pop);
      words_due <= words_due + 3'(push_tag) - 3'(push_data);
    end
  end

  // Push a tag only with room, as the sequencer requests and the store grants
  // The mutated task lets a grant come without room, which overwrites a queued tag.
`ifndef OVERRUN
  always_comb begin
    if (push_tag) begin
      assume (room);
    end
  end
`endif

  // Return a word only for a granted read, as the store proof shows
  always_comb begin
    if (push_data) begin
      assume (words_due != 3'd0);
    end
  end

  // Pop only a valid head, as the report unit takes it
  always_comb begin
    if (pop) begin
      assume (head_valid);
    end
  end

  // Take granted tags with a count of 1 to 256, as the sequencer proof shows
  // The mutated task also lets a granted tag bring a count of 0.
  always_comb begin
    if (push_tag) begin
`ifdef ZERO_COUNT
      assume (tag_in.info.count <= 9'd256);
`else
      assume (tag_in.info.count >= 9'd1 && tag_in.info.count <= 9'd256);
`endif
    end
  end

  // Check the count of every tag taken to the metrics
  always_comb begin
    if (started && pop) begin
      assert (head_tag.info.count >= 9'd1 && head_tag.info.count <= 9'd256);
    end
  end

  // Follow one pushed tag, chosen by the solver, to its pop
  logic                  tracking;
  logic [2:0]            ahead;
  report_pkg::tone_tag_t tracked_tag;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking <= 1'b0;
    end else if (!tracking) begin
      if (push_tag && pick) begin
        tracking    <= 1'b1;
        ahead       <= queued - 3'(pop);
        tracked_tag <= tag_in;
      end
    end else if (pop) begin
      if (ahead == 3'd0) begin
        tracking <= 1'b0;
      end else begin
        ahead <= ahead - 3'd1;
      end
    end
  end

  // Check that the followed tag leaves unchanged and in order
  always_comb begin
    if (started && tracking && pop && ahead == 3'd0) begin
      assert (head_tag == tracked_tag);
    end
  end

endmodule
