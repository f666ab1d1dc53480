// Corner-turn buffer
module ct_buffer (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  output logic         bank_ready,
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
  output logic         mat_valid,
  output logic [511:0] mat_data,

  input  logic         res_space,
  input  logic         desc_space,
  output logic         mat_first,
  output logic         mat_last,
  output logic [40:0]  seg_desc
);

  // Cycles from the read decision to the issue slot
  // Two of them are the column ordering. At eight the issue round trip still fits in an interval
  // of ten, and one more cycle would make ct_issue space the issues out. Because issues are then at
  // least ten cycles apart, only one matrix is ever between the read decision and mat_valid.
  localparam int READ_AHEAD = 8;

  // Bank state
  logic [1:0]  bank_filling;
  logic [1:0]  bank_full;
  logic [31:0] bank_setting [2];
  logic [8:0]  bank_tones [2];
  logic        wr_bank;
  logic        rd_bank;
  logic [7:0]  rd_tone;
  logic        issue;
  logic        tone_last;
  logic        may_issue;
  logic        may_start;

  assign bank_ready = ~bank_filling[wr_bank] & ~bank_full[wr_bank];
  assign tone_last  = ({1'b0, rd_tone} == bank_tones[rd_bank] - 9'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      bank_filling <= 2'b00;
      bank_full    <= 2'b00;
      wr_bank      <= 1'b0;
      rd_bank      <= 1'b0;
      rd_tone      <= 8'd0;
    end else begin
      if (wr_valid & wr_start) begin
        bank_filling[wr_bank] <= 1'b1;
      end
      if (wr_valid & wr_complete) begin
        bank_filling[wr_bank] <= 1'b0;
        bank_full[wr_bank]    <= 1'b1;
        wr_bank               <= ~wr_bank;
      end

      if (issue & tone_last) begin
        bank_full[rd_bank] <= 1'b0;
        rd_bank            <= ~rd_bank;
        rd_tone            <= 8'd0;
      end else if (issue) begin
        rd_tone <= rd_tone + 8'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid & wr_start) begin
      bank_setting[wr_bank] <= wr_setting;
    end
    if (wr_valid & wr_complete) begin
      bank_tones[wr_bank] <= wr_tones;
    end
  end

  // Decide the reads
  ct_issue #(
    .READ_AHEAD (READ_AHEAD)
  ) u_issue (
    .clk        (clk),
    .rst        (rst),
    .issue_slot (issue_slot),
    .res_space  (res_space),
    .desc_space (desc_space),
    .issued     (issue),
    .may_issue  (may_issue),
    .may_start  (may_start)
  );

  assign issue = bank_full[rd_bank] & ((rd_tone == 8'd0) ? may_start : may_issue);

  // Register the read command
  logic       read_go;
  logic       read_bank;
  logic [7:0] read_addr;
  logic       read_first;
  logic       read_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_go <= 1'b0;
    end else begin
      read_go <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      read_bank  <= rd_bank;
      read_addr  <= rd_tone;
      read_first <= (rd_tone == 8'd0);
      read_last  <= tone_last;
    end
  end

  // Keep the segment descriptor from its first read
  // The next first read is at least one issue interval later, after mat_first has been taken.
  always_ff @(posedge clk) begin
    if (issue & (rd_tone == 8'd0)) begin
      seg_desc <= {bank_tones[rd_bank], bank_setting[rd_bank]};
    end
  end

  // Map the write beat onto lanes
  // Tone 2b of pair p goes to lane p at address 2b and tone 2b+1 to lane p^4 at address 2b+1, so the two
  // halves of a beat always land in different macros.
  logic [7:0]  lane_we;
  logic [7:0]  lane_addr [8];
  logic [63:0] lane_wdata [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      if (wr_pair == 3'(lane)) begin
        lane_we[lane]    = wr_valid;
        lane_addr[lane]  = {wr_beat, 1'b0};
        lane_wdata[lane] = wr_data[63:0];
      end else begin
        lane_we[lane]    = wr_valid & wr_two & (wr_pair == 3'(lane ^ 4));
        lane_addr[lane]  = {wr_beat, 1'b1};
        lane_wdata[lane] = wr_data[127:64];
      end
    end
  end

  // SRAM banks
  logic [63:0] lane_rdata [2][8];

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar lane = 0; lane < 8; lane++) begin : g_lane
      logic       sram_write;
      logic       sram_read;

      assign sram_write = lane_we[lane] & (wr_bank == 1'(bank));
      assign sram_read  = read_go & (read_bank == 1'(bank));

      sram_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_write | sram_read),
        .we    (sram_write),
        .addr  (sram_write ? lane_addr[lane] : read_addr),
        .wdata (lane_wdata[lane]),
        .rdata (lane_rdata[bank][lane])
      );
    end
  end

  // Follow the read through the macro
  logic [2:0] read_valid;
  logic       stage_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= {read_valid[1:0], read_go};
    end
  end

  // Decode one lane select for each position pair
  // Every pair gets its own one-hot select flops, because a single bank and parity select would fan
  // out to all 512 bits of the read mux across the whole buffer. The selects follow the read command
  // one cycle later and hold with it until the next issue.
  logic [3:0] pair_select [8];

  always_ff @(posedge clk) begin
    for (int pair = 0; pair < 8; pair++) begin
      pair_select[pair] <= {read_bank & read_addr[0],
                            read_bank & ~read_addr[0],
                            ~read_bank & read_addr[0],
                            ~read_bank & ~read_addr[0]};
    end
  end

  // Select the bank and restore position order
  // Odd tones sit four lanes over, so pair p of an odd tone is read from lane p^4. The matrix is not
  // copied out of the capture registers. They hold it until the next read of the same bank, which
  // comes with the next issue at least ten cycles later, and mat_data takes the matrix four cycles
  // after they load it. A write never loads them.
  logic [511:0] ordered;

  always_comb begin
    for (int pair = 0; pair < 8; pair++) begin
      ordered[64*pair +: 64] = ({64{pair_select[pair][0]}} & lane_rdata[0][pair])
                             | ({64{pair_select[pair][1]}} & lane_rdata[0][pair ^ 4])
                             | ({64{pair_select[pair][2]}} & lane_rdata[1][pair])
                             | ({64{pair_select[pair][3]}} & lane_rdata[1][pair ^ 4]);
    end
  end

  // Order the columns on the way into the array
  column_order u_column_order (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .in_valid  (stage_valid),
    .in_data   (ordered),
    .out_valid (mat_valid),
    .out_data  (mat_data)
  );

  // Start the ordering one cycle after the capture
  // No data moves in this cycle. It keeps the read lead at READ_AHEAD, from which ct_issue takes its
  // read phase.
  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= read_valid[2];
    end
  end

  // Present the matrix flags from the read command
  // They hold from the issue until the next one, past mat_valid.
  assign mat_first = read_first;
  assign mat_last  = read_last;

endmodule
