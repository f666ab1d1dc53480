// Corner-turn buffer segment order proof harness
module recip_order (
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
  input  logic         desc_space,
  input  logic         pick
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

  // Follow the receiver's hold on a bank
  // A segment holds its bank from its start to its completion, and bank_ready must have been seen high
  // since the last completion before a start is written.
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

  // Write segments as the receiver proof shows
  // The mutated task lets a start be written without bank_ready, which overwrites a full bank.
  always_comb begin
`ifndef OVERRUN
    if (wr_valid && wr_start) begin
      assume (ready_seen);
    end
`endif
    if (wr_complete) begin
      assume (wr_valid && holding);
      assume (wr_tones >= 9'd1 && wr_tones <= 9'd256);
    end
  end

  // Count segments completed and not yet read
  // The first read of a segment loads seg_desc from the bank's tone count.
  logic       first_read;
  logic [2:0] waiting;

  assign first_read = u_buffer.issue & (u_buffer.rd_tone == 8'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      waiting <= '0;
    end else begin
      waiting <= waiting + 3'(wr_complete) - 3'(first_read);
    end
  end

  // Check that no segment is read before it is completed
  always_comb begin
    if (started && first_read) begin
      assert (waiting != 3'd0);
    end
  end

  // Follow one completed segment, chosen by the solver, to its first read
  logic       tracking;
  logic [2:0] ahead;
  logic [8:0] tracked_tones;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking <= 1'b0;
    end else if (!tracking) begin
      if (wr_complete && pick) begin
        tracking      <= 1'b1;
        ahead         <= waiting - 3'(first_read);
        tracked_tones <= wr_tones;
      end
    end else if (first_read) begin
      if (ahead == 3'd0) begin
        tracking <= 1'b0;
      end else begin
        ahead <= ahead - 3'd1;
      end
    end
  end

  // Check the bank state that the order rests on
  // These lemmas make the checks below provable by induction over two cycles. The read counter must
  // stay below the bank's tone count, or it would wrap and read the same bank again as a new segment.
  // The mutated task leaves them out, so that its counterexample ends on a check of the order.
`ifndef OVERRUN
  logic [1:0] full;
  logic       reading;
  logic       tracked_bank;

  assign full         = u_buffer.bank_full;
  assign reading      = u_buffer.rd_tone != 8'd0;
  assign tracked_bank = u_buffer.rd_bank ^ reading ^ ahead[0];

  always_comb begin
    if (started) begin
      assert (!reading || full[u_buffer.rd_bank]);
      assert (!full[u_buffer.rd_bank] || {1'b0, u_buffer.rd_tone} < u_buffer.bank_tones[u_buffer.rd_bank]);
      assert (!full[!u_buffer.rd_bank] || full[u_buffer.rd_bank]);
      assert (u_buffer.wr_bank == (u_buffer.rd_bank ^ full[0] ^ full[1]));
      assert (u_buffer.bank_filling[u_buffer.wr_bank] == holding && !u_buffer.bank_filling[!u_buffer.wr_bank]);
      assert (!(ready_seen || holding) || !full[u_buffer.wr_bank]);
      assert (waiting == 3'(full[0]) + 3'(full[1]) - 3'(reading));
      for (int b = 0; b < 2; b++) begin
        assert (!full[b] || (u_buffer.bank_tones[b] >= 9'd1 && u_buffer.bank_tones[b] <= 9'd256));
      end
      if (tracking) begin
        assert (ahead < waiting && full[tracked_bank] && u_buffer.bank_tones[tracked_bank] == tracked_tones);
      end
    end
  end
`endif

  // Check that the followed segment's first read takes its count unchanged
  always_comb begin
    if (started && tracking && first_read && ahead == 3'd0) begin
      assert (u_buffer.bank_tones[u_buffer.rd_bank] == tracked_tones);
    end
  end

endmodule
