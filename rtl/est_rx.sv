// Estimator receiver
module est_rx (
  input  logic         clk,
  input  logic         rst_sync,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         est_valid,
  output logic         est_ready,
  input  logic         est_start,
  input  logic         est_last,
  input  logic         est_one,
  input  logic [127:0] est_data,

  input  logic [3:0]   core_subband_log2,
  input  logic [13:0]  core_rank_threshold,
  input  logic [13:0]  core_noise_log2,

  input  logic         bank_ready,
  output logic         wr_valid,
  output logic         wr_start,
  output logic [31:0]  wr_setting,
  output logic [2:0]   wr_pair,
  output logic [6:0]   wr_beat,
  output logic         wr_two,
  output logic [127:0] wr_data,
  output logic         wr_complete,
  output logic [8:0]   wr_tones,

  output logic         seg_done,
  output logic         framing_error
);

  // Capture the core setting with every beat
  // A start beat can wait in the skid buffer for a free bank, and its segment must keep the setting of
  // the edge at which the link handed it over.
  typedef struct packed {
    logic         start;
    logic         last;
    logic         one;
    logic [31:0]  setting;
    logic [127:0] data;
  } beat_t;

  beat_t link_beat;
  beat_t head;
  beat_t skid;
  logic  head_valid;
  logic  skid_valid;
  logic  take;
  logic  consume;
  logic  head_free;
  logic  head_load;
  logic  skid_load;
  logic  head_clk;
  logic  skid_clk;

  assign link_beat.start   = est_start;
  assign link_beat.last    = est_last;
  assign link_beat.one     = est_one;
  assign link_beat.setting = {core_subband_log2, core_rank_threshold, core_noise_log2};
  assign link_beat.data    = est_data;

  assign take      = est_valid & est_ready;
  assign head_free = ~head_valid | consume;
  assign head_load = head_free & (skid_valid | take);
  assign skid_load = take & ~head_free;

  // Track skid buffer occupancy
  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= skid_valid | take;
      skid_valid <= 1'b0;
    end else if (take) begin
      skid_valid <= 1'b1;
    end
  end

  // Drive ready from a flop
  // Ready takes the synchronizer output, one edge ahead of the core reset.
  always_ff @(posedge clk) begin
    if (rst_sync) begin
      est_ready <= 1'b0;
    end else begin
      est_ready <= ~(skid_load | (skid_valid & ~head_free));
    end
  end

  // Load the two entries
  clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (scan_en),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= skid_valid ? skid : link_beat;
  end

  clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid <= link_beat;
  end

  // Hold the framing state
  logic       segment_open;
  logic       own_bank;
  logic       stray_counts;
  logic [2:0] run;
  logic [6:0] beat;
  logic [6:0] run0_last;
  logic       run0_one;

  // A start beat needs a free bank unless the receiver still holds the one it was filling
  assign consume = head_valid & (~head.start | own_bank | bank_ready);

  // Check the head beat against the framing
  logic       in_segment;
  logic [2:0] beat_run;
  logic [6:0] beat_index;
  logic       bad_beat;
  logic       beat_error;
  logic       beat_write;
  logic       beat_complete;

  always_comb begin
    in_segment = head.start | segment_open;
    beat_run   = head.start ? 3'd0 : run;
    beat_index = head.start ? 7'd0 : beat;

    bad_beat = head.one & ~head.last;
    if (beat_run == 3'd0) begin
      if (~head.last & (beat_index == 7'd127)) begin
        bad_beat = 1'b1;
      end
    end else begin
      if (head.last != (beat_index == run0_last)) begin
        bad_beat = 1'b1;
      end
      if (head.last & (head.one != run0_one)) begin
        bad_beat = 1'b1;
      end
    end

    beat_error    = (head.start & segment_open) | (in_segment & bad_beat) | (~in_segment & stray_counts);
    beat_write    = in_segment & ~bad_beat;
    beat_complete = beat_write & head.last & (beat_run == 3'd7);
  end

  // Advance the framing state
  always_ff @(posedge clk) begin
    if (rst) begin
      segment_open <= 1'b0;
      own_bank     <= 1'b0;
      stray_counts <= 1'b0;
      run          <= 3'd0;
      beat         <= 7'd0;
      run0_last    <= 7'd0;
      run0_one     <= 1'b0;
    end else if (consume) begin
      if (head.start) begin
        own_bank <= 1'b1;
      end

      if (~beat_write) begin
        segment_open <= 1'b0;
        stray_counts <= 1'b0;
      end else if (beat_complete) begin
        segment_open <= 1'b0;
        own_bank     <= 1'b0;
        stray_counts <= 1'b1;
      end else if (head.last) begin
        segment_open <= 1'b1;
        run          <= beat_run + 3'd1;
        beat         <= 7'd0;
      end else begin
        segment_open <= 1'b1;
        run          <= beat_run;
        beat         <= beat_index + 7'd1;
      end

      if (beat_write & head.last & (beat_run == 3'd0)) begin
        run0_last <= beat_index;
        run0_one  <= head.one;
      end
    end
  end

  // Register the write beat and the counter pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_valid      <= 1'b0;
      wr_start      <= 1'b0;
      wr_complete   <= 1'b0;
      framing_error <= 1'b0;
    end else begin
      wr_valid      <= consume & beat_write;
      wr_start      <= consume & beat_write & head.start;
      wr_complete   <= consume & beat_complete;
      framing_error <= consume & beat_error;
    end
  end

  assign seg_done = wr_complete;

  always_ff @(posedge clk) begin
    if (consume & beat_write) begin
      wr_pair <= beat_run;
      wr_beat <= beat_index;
      wr_two  <= ~(head.last & head.one);
    end
    if (consume & head.start) begin
      wr_setting <= head.setting;
    end
    if (consume & beat_complete) begin
      wr_tones <= {1'b0, run0_last, 1'b0} + 9'd2 - {8'd0, run0_one};
    end
  end

  // Register the write data
  logic data_clk;

  clock_gate u_data_gate (
    .clk         (clk),
    .enable      (consume & beat_write),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    wr_data <= head.data;
  end

endmodule
