// Corner-turn buffer descriptor delivery proof harness
module recip_delivery (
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

  // Reset in the first cycle only
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    assume (rst == !started);
  end

  // Raise issue_slot once every II cycles, as the array's slot ring does
  // A slot out of turn lets two reads come one cycle apart, and the second then changes mat_first before
  // the first matrix leaves. The mutated task leaves the slot free.
  logic       slot_seen;
  logic [3:0] slot_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot_seen <= 1'b0;
      slot_age  <= '0;
    end else if (issue_slot) begin
      slot_seen <= 1'b1;
      slot_age  <= 4'd1;
    end else if (slot_age != 4'd15) begin
      slot_age <= slot_age + 4'd1;
    end
  end

`ifndef FREE_SLOT
  always_comb begin
    if (started && slot_seen) begin
      assume (issue_slot == (slot_age == 4'(paola_schedule_pkg::II)));
    end
  end
`endif

  // Delay every read by the read lead, after which its matrix must leave
  // The lead is READ_AHEAD in ct_buffer, which a hierarchical name can't give as a constant.
  localparam int LEAD = 8;

  logic [LEAD-1:0] read_age;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_age <= '0;
    end else begin
      read_age <= {read_age[LEAD-2:0], u_buffer.issue};
    end
  end

  // Check that a matrix leaves exactly the read lead after its read
  always_comb begin
    if (started) begin
      assert (mat_valid == read_age[LEAD-1]);
    end
  end

  // Follow one read, chosen by the solver, to its matrix
  logic       tracking;
  logic [3:0] age;
  logic       tracked_first;
  logic [8:0] tracked_tones;

  always_ff @(posedge clk) begin
    if (rst) begin
      tracking <= 1'b0;
    end else if (!tracking) begin
      if (u_buffer.issue && pick) begin
        tracking      <= 1'b1;
        age           <= 4'd1;
        tracked_first <= u_buffer.rd_tone == 8'd0;
        tracked_tones <= u_buffer.bank_tones[u_buffer.rd_bank];
      end
    end else if (age == 4'(LEAD)) begin
      tracking <= 1'b0;
    end else begin
      age <= age + 4'd1;
    end
  end

  // Check that the matrix of the followed read is flagged as its read was and, if first, carries the count
  always_comb begin
    if (started && tracking && age == 4'(LEAD)) begin
      assert (mat_first == tracked_first);
      if (tracked_first) begin
        assert (seg_desc[40:32] == tracked_tones);
      end
    end
  end

endmodule
