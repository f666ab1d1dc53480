// Receiver tone count proof harness
module recip_receiver (
  input  logic         clk,
  input  logic         rst,
  input  logic         rst_sync,
  input  logic         est_valid,
  input  logic         est_start,
  input  logic         est_last,
  input  logic         est_one,
  input  logic [127:0] est_data,
  input  logic [3:0]   core_subband_log2,
  input  logic [13:0]  core_rank_threshold,
  input  logic [13:0]  core_noise_log2,
  input  logic         bank_ready
);

  logic         est_ready;
  logic         wr_valid;
  logic         wr_start;
  logic [31:0]  wr_setting;
  logic [2:0]   wr_pair;
  logic [6:0]   wr_beat;
  logic         wr_two;
  logic [127:0] wr_data;
  logic         wr_complete;
  logic [8:0]   wr_tones;
  logic         seg_done;
  logic         framing_error;

  est_rx u_rx (
    .clk                 (clk),
    .rst_sync            (rst_sync),
    .rst                 (rst),
    .scan_en             (1'b0),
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

  // Start from a reset of both flops
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst && rst_sync);
    end
  end

  // Follow the hold on a bank, as the buffer order proof assumes it
  logic holding;
  logic ready_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      holding    <= 1'b0;
      ready_seen <= 1'b0;
    end else begin
      if (wr_valid && wr_complete) begin
        holding <= 1'b0;
      end else if (wr_valid && wr_start) begin
        holding <= 1'b1;
      end
      ready_seen <= (wr_valid && wr_complete) ? bank_ready : ready_seen | bank_ready;
    end
  end

  // Check that a start is written only after bank_ready was seen since the last completion
  always_comb begin
    if (started && wr_valid && wr_start) begin
      assert (ready_seen);
    end
  end

  // Note the last beat written in run 0 of the open segment
  logic [6:0] run0_beat;
  logic       run0_two;

  always_ff @(posedge clk) begin
    if (wr_valid && wr_pair == 3'd0) begin
      run0_beat <= wr_beat;
      run0_two  <= wr_two;
    end
  end

  // Check the framing state that the count rests on
  // Without these lemmas PDR had no result after six minutes, since a segment can run for a thousand
  // beats. A run-0 beat reaches run0_beat two edges after its consume, so the lemma also covers the
  // beat still in the write register.
  always_comb begin
    if (started) begin
      if (u_rx.own_bank) begin
        assert (ready_seen && !wr_complete);
      end
      if (u_rx.segment_open) begin
        assert (holding || (wr_valid && wr_start));
      end
      if (u_rx.segment_open && u_rx.run != 3'd0) begin
        if (wr_valid && wr_pair == 3'd0) begin
          assert (wr_beat == u_rx.run0_last && wr_two == !u_rx.run0_one);
        end else begin
          assert (run0_beat == u_rx.run0_last && run0_two == !u_rx.run0_one);
        end
      end
      if (wr_complete) begin
        assert (run0_beat == u_rx.run0_last && run0_two == !u_rx.run0_one);
      end
    end
  end

  // Check the tone count of every completed segment
  // The link, the register values and the buffer's bank_ready are left free. The count must be the
  // number of tones that run 0 wrote, two for each beat but one for a last beat that carries one.
  always_comb begin
    if (started && wr_complete) begin
      assert (wr_valid && holding);
      assert (wr_tones >= 9'd1 && wr_tones <= 9'd256);
      assert (wr_tones == {1'b0, run0_beat, 1'b0} + 9'd1 + 9'(run0_two));
    end
  end

endmodule
