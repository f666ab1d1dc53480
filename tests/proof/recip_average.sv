// Reciprocal index proof harness
module recip_average (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      take_valid,
  input  logic                      take_closes,
  input  logic [63:0]               take_sigma,
  input  logic                      tone_valid,
  input  logic [2:0]                tone_rank,
  input  logic [14:0]               tone_cond,
  input  logic [15:0]               tone_capacity,
  input  report_pkg::subband_info_t tone_info,
  input  logic                      record_ready
);

  logic        close_room;
  logic        record_valid;
  logic [63:0] record_word0;
  logic [63:0] record_word1;

  subband_average u_average (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (1'b0),
    .take_valid    (take_valid),
    .take_closes   (take_closes),
    .take_sigma    (take_sigma),
    .close_room    (close_room),
    .tone_valid    (tone_valid),
    .tone_rank     (tone_rank),
    .tone_cond     (tone_cond),
    .tone_capacity (tone_capacity),
    .tone_info     (tone_info),
    .record_valid  (record_valid),
    .record_word0  (record_word0),
    .record_word1  (record_word1),
    .record_ready  (record_ready)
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

  // Take closing tones with a count of 1 to 256, as the metrics proof shows
  // The mutated task also lets a closing tone bring a count of 0.
  always_comb begin
    if (tone_valid & tone_info.closes) begin
`ifdef ZERO_COUNT
      assume (tone_info.count <= 9'd256);
`else
      assume (tone_info.count >= 9'd1 && tone_info.count <= 9'd256);
`endif
    end
  end

  // Check the table index whenever a queued subband is issued to the multiplier
  always_comb begin
    if (started && u_average.issue) begin
      assert (u_average.head.info.count >= 9'd1 && u_average.head.info.count <= 9'd256);
    end
  end

endmodule
