// Descriptor queue proof harness
module recip_queue (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      push,
  input  report_pkg::segment_desc_t push_desc,
  input  logic                      advance,
  input  logic                      retire
);

  logic                                            space;
  logic                                            head_valid;
  report_pkg::segment_desc_t                       head_desc;
  report_pkg::setting_index_t                      head_setting;
  report_pkg::setting_t [report_pkg::SETTINGS-1:0] settings;

  report_descriptor_fifo u_descriptors (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .push         (push),
    .push_desc    (push_desc),
    .space        (space),
    .head_valid   (head_valid),
    .head_desc    (head_desc),
    .head_setting (head_setting),
    .advance      (advance),
    .retire       (retire),
    .settings     (settings)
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

  // Take the head only while it is valid, as the sequencer proof shows
  always_comb begin
    if (advance) begin
      assume (head_valid);
    end
  end

  // Push segments of at least one tone, as the buffer proof shows
  // The mutated task also lets a segment bring a tone count of 0.
`ifndef EMPTY_SEGMENT
  always_comb begin
    if (push) begin
      assume (push_desc.tone_count != 9'd0);
    end
  end
`endif

  // Check the tone count at the valid head
  always_comb begin
    if (started && head_valid) begin
      assert (head_desc.tone_count != 9'd0);
    end
  end

endmodule
