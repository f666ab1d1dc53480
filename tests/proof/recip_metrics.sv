// Metrics tag proof harness
module recip_metrics (
  input  logic                                            clk,
  input  logic                                            rst,
  input  report_pkg::setting_t [report_pkg::SETTINGS-1:0] settings,
  input  logic                                            in_valid,
  input  logic [63:0]                                     in_sigma,
  input  report_pkg::tone_tag_t                           in_tag,
  input  logic                                            pick
);

  logic                      out_valid;
  logic [2:0]                out_rank;
  logic [14:0]               out_cond;
  logic [15:0]               out_capacity;
  report_pkg::subband_info_t out_info;

  metrics_unit u_metrics (
    .clk          (clk),
    .rst          (rst),
    .settings     (settings),
    .in_valid     (in_valid),
    .in_sigma     (in_sigma),
    .in_tag       (in_tag),
    .out_valid    (out_valid),
    .out_rank     (out_rank),
    .out_cond     (out_cond),
    .out_capacity (out_capacity),
    .out_info     (out_info)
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

  // Take tones with a count of 1 to 256, as the tone queue proof shows
  // The mutated task also lets a tone bring a count of 0.
  always_comb begin
    if (in_valid) begin
`ifdef ZERO_COUNT
      assume (in_tag.info.count <= 9'd256);
`else
      assume (in_tag.info.count >= 9'd1 && in_tag.info.count <= 9'd256);
`endif
    end
  end

  // Check the count of every tone sent to the averages
  always_comb begin
    if (started && out_valid) begin
      assert (out_info.count >= 9'd1 && out_info.count <= 9'd256);
    end
  end

  // Follow one tone, chosen by the solver, through the six stages
  logic                      tracking;
  logic [2:0]                age;
  report_pkg::subband_info_t tracked_info;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking <= 1'b0;
    end else if (!tracking) begin
      if (in_valid && pick) begin
        tracking     <= 1'b1;
        age          <= 3'd1;
        tracked_info <= in_tag.info;
      end
    end else if (age == 3'd6) begin
      tracking <= 1'b0;
    end else begin
      age <= age + 3'd1;
    end
  end

  // Check that the followed tone leaves six cycles later with its fields unchanged
  always_comb begin
    if (started && tracking && age == 3'd6) begin
      assert (out_valid && out_info == tracked_info);
    end
  end

endmodule
