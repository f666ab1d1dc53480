// Matrix issue window
module ct_issue #(
  parameter int READ_AHEAD = 6
) (
  input  logic clk,
  input  logic rst,

  input  logic issue_slot,
  input  logic res_space,
  input  logic desc_space,
  input  logic issued,

  output logic may_issue,
  output logic may_start
);

  import paola_schedule_pkg::II;

  localparam int PHASE_BITS = $clog2(II);
  localparam int READ_PHASE = (II - (READ_AHEAD % II)) % II;
  localparam int SEEN_PHASE = 2 % II;

  // An issue reaches the report unit and returns in its space flags after this many cycles
  localparam int ISSUE_GAP = READ_AHEAD + 2;

  logic                  slot_seen;
  logic                  locked;
  logic [PHASE_BITS-1:0] phase;
  logic                  res_space_q;
  logic                  desc_space_q;
  logic                  gap_clear;

  // Follow the array schedule
  // The phase counts cycles since the last issue_slot and is set again at every slot, one cycle late
  // because issue_slot is registered on arrival.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot_seen <= 1'b0;
      locked    <= 1'b0;
      phase     <= '0;
    end else begin
      slot_seen <= issue_slot;
      if (slot_seen) begin
        locked <= 1'b1;
        phase  <= PHASE_BITS'(SEEN_PHASE);
      end else if (phase == PHASE_BITS'(II - 1)) begin
        phase <= '0;
      end else begin
        phase <= phase + 1'b1;
      end
    end
  end

  // Register the space flags on arrival
  always_ff @(posedge clk) begin
    if (rst) begin
      res_space_q  <= 1'b0;
      desc_space_q <= 1'b0;
    end else begin
      res_space_q  <= res_space;
      desc_space_q <= desc_space;
    end
  end

  // Space the issues when the interval is shorter than the round trip
  // Below ISSUE_GAP an issue must wait until the space flags count the previous one.
  if (II < ISSUE_GAP) begin : g_gap
    logic [3:0] gap_count;

    always_ff @(posedge clk) begin
      if (rst) begin
        gap_count <= 4'd0;
      end else if (issued) begin
        gap_count <= 4'(ISSUE_GAP - 1);
      end else if (gap_count != 4'd0) begin
        gap_count <= gap_count - 4'd1;
      end
    end

    assign gap_clear = (gap_count == 4'd0);
  end else begin : g_no_gap
    assign gap_clear = 1'b1;
  end

  assign may_issue = locked & (phase == PHASE_BITS'(READ_PHASE)) & gap_clear & res_space_q;
  assign may_start = may_issue & desc_space_q;

endmodule
