// Subband count proof harness for the sequencer
module recip_sequencer (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       desc_valid,
  input  report_pkg::segment_desc_t  desc,
  input  report_pkg::setting_index_t desc_setting,
  input  logic                       room,
  input  logic                       read_grant
);

  logic                  desc_advance;
  logic                  read_request;
  report_pkg::tone_tag_t tag;

  report_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .desc_valid   (desc_valid),
    .desc         (desc),
    .desc_setting (desc_setting),
    .desc_advance (desc_advance),
    .room         (room),
    .read_request (read_request),
    .read_grant   (read_grant),
    .tag          (tag)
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

  // Grant only requested reads, as the result store does
  always_comb begin
    if (read_grant) begin
      assume (read_request);
    end
  end

  // Take segments of at least one tone, as the queue proof shows
  // The mutated task also lets a segment bring a tone count of 0.
`ifndef EMPTY_SEGMENT
  always_comb begin
    if (desc_valid) begin
      assume (desc.tone_count != 9'd0);
    end
  end
`endif

  // Check that a descriptor is taken only from a valid queue head
  always_comb begin
    if (started && desc_advance) begin
      assert (desc_valid);
    end
  end

  // Check that a read is requested only while the tone queue has room
  always_comb begin
    if (started && read_request) begin
      assert (room);
    end
  end

  // Check the count in every tag that enters the tone queue
  always_comb begin
    if (started && read_grant) begin
      assert (tag.info.count >= 9'd1 && tag.info.count <= 9'd256);
    end
  end

endmodule
