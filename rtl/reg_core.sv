// Register port, core side
module reg_core (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        commit_req,
  output logic        commit_ack,
  input  logic [31:0] shadow,
  input  logic        read_req,
  output logic        read_ack,
  input  logic [2:0]  read_index,
  output logic [31:0] read_hold,
  output logic [3:0]  core_subband_log2,
  output logic [13:0] core_rank_threshold,
  output logic [13:0] core_noise_log2,
  input  logic        seg_done,
  input  logic        framing_error,
  input  logic        mat_issued,
  input  logic        record_done
);

  // Bring the requests into clk
  logic commit_req_sync;
  logic read_req_sync;

  sync2 #(.WIDTH(2)) u_sync (
    .clk      (clk),
    .async_in ({commit_req, read_req}),
    .sync_out ({commit_req_sync, read_req_sync})
  );

  // Take a committed setting
  always_ff @(posedge clk) begin
    if (rst) begin
      commit_ack          <= 1'b0;
      core_subband_log2   <= 4'd2;
      core_rank_threshold <= 14'h0800;
      core_noise_log2     <= 14'h0600;
    end else if (commit_req_sync & ~commit_ack) begin
      commit_ack          <= 1'b1;
      core_subband_log2   <= shadow[31:28];
      core_rank_threshold <= shadow[27:14];
      core_noise_log2     <= shadow[13:0];
    end else if (~commit_req_sync) begin
      commit_ack <= 1'b0;
    end
  end

  // Count events
  logic [30:0] segments;
  logic [30:0] framing_errors;
  logic [30:0] matrices;
  logic [30:0] records;

  always_ff @(posedge clk) begin
    if (rst) begin
      segments       <= '0;
      framing_errors <= '0;
      matrices       <= '0;
      records        <= '0;
    end else begin
      segments       <= segments + 31'(seg_done);
      framing_errors <= framing_errors + 31'(framing_error);
      matrices       <= matrices + 31'(mat_issued);
      records        <= records + 31'(record_done);
    end
  end

  // Answer a read into the holding register
  logic        read_capture;
  logic [31:0] read_value;
  logic        hold_clk;

  assign read_capture = read_req_sync & ~read_ack & ~rst;

  always_comb begin
    case (read_index)
      3'd0: read_value = {28'd0, core_subband_log2};
      3'd1: read_value = {18'd0, core_rank_threshold};
      3'd2: read_value = {18'd0, core_noise_log2};
      3'd3: read_value = {1'b0, segments};
      3'd4: read_value = {1'b0, framing_errors};
      3'd5: read_value = {1'b0, matrices};
      3'd6: read_value = {1'b0, records};
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_ack <= 1'b0;
    end else if (read_capture) begin
      read_ack <= 1'b1;
    end else if (~read_req_sync) begin
      read_ack <= 1'b0;
    end
  end

  clock_gate u_hold_gate (
    .clk         (clk),
    .enable      (read_capture),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    read_hold <= read_value;
  end

endmodule
