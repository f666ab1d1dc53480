// Rotation array
module rotation_array
  import paola_schedule_pkg::*, paola_grade_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  output logic         issue_slot,
  input  logic         mat_valid,
  input  logic [511:0] mat_data,
  output logic         res_valid,
  output logic [71:0]  res_sigma
);

  // Slot ring
  logic [II-1:0] slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= II'(1);
    end else begin
      slot <= {slot[II-2:0], slot[II-1]};
    end
  end

  assign issue_slot = slot[0];

  // Track matrices in flight
  logic                   accept;
  logic                   busy;
  logic [VALID_DEPTH-1:0] valid_history;

  assign accept = issue_slot & mat_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_history <= '0;
    end else if (issue_slot) begin
      valid_history <= (valid_history << 1) | VALID_DEPTH'(mat_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= accept | (|valid_history);
    end
  end

  // Read sweep-1 operands straight from the buffer's output register, which holds each matrix for II
  // cycles from its issue slot. The schedule reads it only in those cycles, so no copy is needed here.
  logic [14:0] input_part [32];

  for (genvar q = 0; q < 16; q++) begin : g_element
    assign input_part[2*q]   = mat_data[32*q+31 -: 15];
    assign input_part[2*q+1] = mat_data[32*q+15 -: 15];
  end

  // Operand sources
  logic signed [17:0] source_value [SOURCES];
  logic [N:0]         decision_tap [ROTATORS][DECISION_TAPS];
  logic [ROTATORS-1:0] select_sign;

  assign source_value[0] = '0;

  for (genvar p = 0; p < 32; p++) begin : g_input_source
    assign source_value[SOURCE_INPUT+p] = {{3{input_part[p][14]}}, input_part[p]};
  end

  // Rotators with their chains
  for (genvar r = 0; r < ROTATORS; r++) begin : g_rotator
    logic               rotator_clk;
    logic signed [17:0] candidate_x [II];
    logic signed [17:0] candidate_y [II];
    logic [II-1:0]      negate_x_slot;
    logic [II-1:0]      negate_y_slot;
    logic signed [17:0] chosen_x;
    logic signed [17:0] chosen_y;
    logic signed [17:0] select_x;
    logic signed [17:0] select_y;
    logic [N:1]         follow;
    logic               select_quadrant;
    logic [N:0]         decision;
    logic signed [17:0] result_x;
    logic signed [17:0] result_y;

    // Number the levels of the pipeline: 0 the operand stage, k+1 stage k, then the result chains' stages
    localparam int LEVELS = OPERATION_LATENCY
        + ((CHAIN_X_DEPTH[r] > CHAIN_Y_DEPTH[r]) ? CHAIN_X_DEPTH[r] : CHAIN_Y_DEPTH[r]);

    logic [LEVELS-1:0] level_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (busy),
      .test_enable (scan_en),
      .gated_clk   (rotator_clk)
    );

    // Keep a copy of the slot ring next to each rotator to limit its fan-out
    logic [II-1:0] local_slot;

    always_ff @(posedge clk) begin
      if (rst) begin
        local_slot <= II'(1);
      end else begin
        local_slot <= {local_slot[II-2:0], local_slot[II-1]};
      end
    end

    // Hold each level on operations that are idle or belong to an empty issue window
    if (HOLD_IDLE) begin : g_hold
      logic [II-1:0]     next_valid_slot;
      logic [LEVELS-1:0] level_valid;

      // Find the validity of the operation that is selected next, a cycle ahead, so that every gate takes its
      // enable from a register. Its matrix issues now (age 0) or sits in valid_history.
      for (genvar s = 0; s < II; s++) begin : g_slot
        if (MODE[r][s] == MODE_IDLE) begin : g_idle
          assign next_valid_slot[s] = 1'b0;
        end else if (VALID_AGE[r][s] == 0) begin : g_issue
          assign next_valid_slot[s] = local_slot[(s + II - 1) % II] & accept;
        end else begin : g_history
          assign next_valid_slot[s] = local_slot[(s + II - 1) % II] & valid_history[VALID_AGE[r][s]-1];
        end
      end

      // Carry it down the levels alongside the pipeline
      always_ff @(posedge clk) begin
        if (rst) begin
          level_valid <= '0;
        end else begin
          level_valid <= {level_valid[LEVELS-2:0], |next_valid_slot};
        end
      end

      // Gate each level with the validity of the operation that it loads
      for (genvar j = 0; j < LEVELS; j++) begin : g_level
        clock_gate u_level_gate (
          .clk         (clk),
          .enable      (level_valid[j]),
          .test_enable (scan_en),
          .gated_clk   (level_clk[j])
        );
      end
    end else begin : g_free
      // Leave every level on the array's gate
      assign level_clk = '0;
    end

    // Pick operands by slot
    for (genvar s = 0; s < II; s++) begin : g_slot
      assign candidate_x[s] = source_value[X_SOURCE[r][s]];
      assign candidate_y[s] = source_value[Y_SOURCE[r][s]];
      assign negate_x_slot[s] = local_slot[s] & X_NEGATE[r][s];
      assign negate_y_slot[s] = local_slot[s] & Y_NEGATE[r][s];
    end

    always_comb begin
      chosen_x = '0;
      chosen_y = '0;
      for (int s = 0; s < II; s++) begin
        chosen_x = chosen_x | (local_slot[s] ? candidate_x[s] : 18'sd0);
        chosen_y = chosen_y | (local_slot[s] ? candidate_y[s] : 18'sd0);
      end
    end

    // Leave the negation of conjugated parts to the gain stage, which already negates for the quadrant
    logic negate_x;
    logic negate_y;

    assign negate_x = |negate_x_slot;
    assign negate_y = |negate_y_slot;
    assign select_x = chosen_x;
    assign select_y = chosen_y;
    assign select_sign[r] = negate_x ? (~chosen_x[17] & (|chosen_x)) : chosen_x[17];

    // Mode of the operation that issues now
    logic [II-1:0] vector_slot;

    for (genvar s = 0; s < II; s++) begin : g_mode
      assign vector_slot[s] = local_slot[s] & (MODE[r][s] == MODE_VECTOR);
    end

    // Take the leader's quadrant one cycle early, from its operand select, so that it leaves a register
    logic [FOLLOW_TAPS-1:0] quadrant_tap;

    for (genvar j = 0; j < FOLLOW_TAPS; j++) begin : g_quadrant
      logic [II-1:0] tap_slot;

      for (genvar s = 0; s < II; s++) begin : g_slot
        assign tap_slot[s] = local_slot[s] & (MODE[r][s] == MODE_ROTATE) & (FOLLOW_INDEX[r][s] == j);
      end

      if (j >= FOLLOW_COUNT[r]) begin : g_unused
        assign quadrant_tap[j] = 1'b0;
      end else if (FOLLOW_DELTA[r][j] == 0) begin : g_lockstep
        assign quadrant_tap[j] = (|tap_slot) & select_sign[FOLLOW_LEADER[r][j]];
      end else begin : g_delayed
        assign quadrant_tap[j] = (|tap_slot) & decision_tap[FOLLOW_LEADER[r][j]][FOLLOW_DELTA[r][j]-1][0];
      end
    end

    assign select_quadrant = |quadrant_tap;

    // Carry each operation's leader tap number along the pipeline, so that stage selects leave registers
    localparam int CODE_BITS = $clog2(FOLLOW_TAPS + 1);

    logic [CODE_BITS-1:0] issue_code;
    logic [N+1:0][CODE_BITS-1:0] follow_code;

    always_comb begin
      issue_code = '0;
      for (int s = 0; s < II; s++) begin
        issue_code = issue_code | (local_slot[s] ? CODE_BITS'(FOLLOW_INDEX[r][s]) : '0);
      end
    end

    array_delay_line #(
      .WIDTH        (CODE_BITS),
      .DEPTH        (N + 1),
      .STAGE_CLOCKS (HOLD_IDLE)
    ) u_code_line (
      .clk       (rotator_clk),
      .stage_clk ({level_clk[N:0], 1'b0}),
      .data_in   (issue_code),
      .taps      (follow_code)
    );

    // Leader decisions per micro-rotation
    for (genvar k = 1; k <= N; k++) begin : g_follow
      logic [FOLLOW_TAPS-1:0] follow_tap;

      for (genvar j = 0; j < FOLLOW_TAPS; j++) begin : g_tap
        if (j < FOLLOW_COUNT[r]) begin : g_used
          assign follow_tap[j] = (follow_code[k+1] == CODE_BITS'(j))
              & decision_tap[FOLLOW_LEADER[r][j]][FOLLOW_DELTA[r][j]][k];
        end else begin : g_unused
          assign follow_tap[j] = 1'b0;
        end
      end

      assign follow[k] = |follow_tap;
    end

    rotator #(
      .STAGES (N),
      .HOLD   (HOLD_IDLE)
    ) u_rotator (
      .clk              (rotator_clk),
      .level_clk        (level_clk[N+1:0]),
      .select_x         (select_x),
      .select_y         (select_y),
      .select_negate_x  (negate_x),
      .select_negate_y  (negate_y),
      .select_vectoring (|vector_slot),
      .select_quadrant  (select_quadrant),
      .follow           (follow),
      .decision         (decision),
      .result_x         (result_x),
      .result_y         (result_y)
    );

    // Result chains
    logic [CHAIN_X_DEPTH[r]:0][17:0] chain_x;
    logic [CHAIN_Y_DEPTH[r]:0][17:0] chain_y;

    array_delay_line #(
      .WIDTH        (18),
      .DEPTH        (CHAIN_X_DEPTH[r]),
      .STAGE_CLOCKS (HOLD_IDLE)
    ) u_chain_x (
      .clk       (rotator_clk),
      .stage_clk (level_clk[N+1+CHAIN_X_DEPTH[r]:N+1]),
      .data_in   (result_x),
      .taps      (chain_x)
    );

    array_delay_line #(
      .WIDTH        (18),
      .DEPTH        (CHAIN_Y_DEPTH[r]),
      .STAGE_CLOCKS (HOLD_IDLE)
    ) u_chain_y (
      .clk       (rotator_clk),
      .stage_clk (level_clk[N+1+CHAIN_Y_DEPTH[r]:N+1]),
      .data_in   (result_y),
      .taps      (chain_y)
    );

    for (genvar k = 0; k < CHAIN_TAPS; k++) begin : g_chain_source
      if (k <= CHAIN_X_DEPTH[r]) begin : g_x
        assign source_value[SOURCE_CHAIN+(2*r)*CHAIN_TAPS+k] = chain_x[k];
      end else begin : g_x_unused
        assign source_value[SOURCE_CHAIN+(2*r)*CHAIN_TAPS+k] = '0;
      end

      if (k <= CHAIN_Y_DEPTH[r]) begin : g_y
        assign source_value[SOURCE_CHAIN+(2*r+1)*CHAIN_TAPS+k] = chain_y[k];
      end else begin : g_y_unused
        assign source_value[SOURCE_CHAIN+(2*r+1)*CHAIN_TAPS+k] = '0;
      end
    end

    // Decision line for followers
    logic [DECISION_DEPTH[r]:0][N:0] decision_line;

    array_delay_line #(
      .WIDTH (N + 1),
      .DEPTH (DECISION_DEPTH[r])
    ) u_decision_line (
      .clk       (rotator_clk),
      .stage_clk ('0),
      .data_in   (decision),
      .taps      (decision_line)
    );

    for (genvar k = 0; k < DECISION_TAPS; k++) begin : g_decision_tap
      if (k <= DECISION_DEPTH[r]) begin : g_used
        assign decision_tap[r][k] = decision_line[k];
      end else begin : g_unused
        assign decision_tap[r][k] = '0;
      end
    end
  end

  // Stores for long waits
  for (genvar t = 0; t < STORES; t++) begin : g_store
    logic                            store_clk;
    logic [STORE_DEPTH[t]:0][17:0]   store_line;

    // Shift only in the producer's result slot, so each entry holds for II cycles
    clock_gate u_gate (
      .clk         (clk),
      .enable      (busy & slot[STORE_SLOT[t]]),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    array_delay_line #(
      .WIDTH (18),
      .DEPTH (STORE_DEPTH[t])
    ) u_line (
      .clk       (store_clk),
      .stage_clk ('0),
      .data_in   (source_value[SOURCE_CHAIN+(2*STORE_ROTATOR[t]+STORE_PORT[t])*CHAIN_TAPS]),
      .taps      (store_line)
    );

    for (genvar k = 0; k < STORE_TAPS; k++) begin : g_store_source
      if (k < STORE_DEPTH[t]) begin : g_used
        assign source_value[SOURCE_STORE+t*STORE_TAPS+k] = store_line[k+1];
      end else begin : g_unused
        assign source_value[SOURCE_STORE+t*STORE_TAPS+k] = '0;
      end
    end
  end

  // Result register
  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (busy & slot[OUTPUT_SLOT]),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  for (genvar j = 0; j < 4; j++) begin : g_sigma
    always_ff @(posedge result_clk) begin
      res_sigma[18*j+17 -: 18] <= source_value[OUTPUT_SOURCE[j]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= slot[OUTPUT_SLOT] & valid_history[VALID_DEPTH-1];
    end
  end

endmodule
