// CORDIC rotator
module rotator #(
  parameter int STAGES = 9,
  parameter bit HOLD = 1'b0
) (
  input  logic               clk,
  input  logic [STAGES+1:0]  level_clk,
  input  logic signed [17:0] select_x,
  input  logic signed [17:0] select_y,
  input  logic               select_negate_x,
  input  logic               select_negate_y,
  input  logic               select_vectoring,
  input  logic               select_quadrant,
  input  logic [STAGES:1]    follow,
  output logic [STAGES:0]    decision,
  output logic signed [17:0] result_x,
  output logic signed [17:0] result_y
);

  logic signed [17:0] operand_x;
  logic signed [17:0] operand_y;
  logic [STAGES:0]    vectoring;
  logic               quadrant_x;
  logic               quadrant_y;

  // Stage registers, index 0 the gain stage
  // Where levels hold apart, each stage is a register of its own and the array only carries their
  // outputs, because readers that map an unpacked array to memory refuse one written on several clocks.
  // Where every level shares the clock, the array holds the registers, so that the 1.41 GHz block keeps
  // the register names of its signed-off layout.
  logic signed [17:0] stage_x [STAGES+1];
  logic signed [17:0] stage_y [STAGES+1];

  // Clock each level on its own gate where levels hold: level 0 is the operand stage, level k+1 stage k
  logic [STAGES+1:0] load_clk;

  assign load_clk = HOLD ? level_clk : {(STAGES + 2){clk}};

  // Register operands and carry the mode along the pipeline
  always_ff @(posedge load_clk[0]) begin
    operand_x <= select_x;
    operand_y <= select_y;
  end

  logic [STAGES+1:0][0:0] mode_line;

  array_delay_line #(
    .WIDTH        (1),
    .DEPTH        (STAGES + 1),
    .STAGE_CLOCKS (HOLD)
  ) u_mode_line (
    .clk       (clk),
    .stage_clk ({load_clk[STAGES:0], 1'b0}),
    .data_in   (select_vectoring),
    .taps      (mode_line)
  );

  for (genvar k = 0; k <= STAGES; k++) begin : g_mode
    assign vectoring[k] = mode_line[k+1];
  end

  // Decide the quadrant in the operand stage, once for each half, because it fans out to 100 gates
  // The gain stage negates a part when exactly one of the quadrant and the part's conjugation asks for it.
  logic own_quadrant;
  logic quadrant;
  logic quadrant_held;

  assign own_quadrant = select_negate_x ? (~select_x[17] & (|select_x)) : select_x[17];
  assign quadrant = select_vectoring ? own_quadrant : select_quadrant;

  always_ff @(posedge load_clk[0]) begin
    quadrant_x    <= quadrant ^ select_negate_x;
    quadrant_y    <= quadrant ^ select_negate_y;
    quadrant_held <= quadrant;
  end

  // Apply quadrant and gain
  logic [32:0] gain_x;
  logic [32:0] gain_y;

  rotator_gain u_gain_x (
    .value    (operand_x),
    .negate   (quadrant_x),
    .scaled   (gain_x)
  );

  rotator_gain u_gain_y (
    .value    (operand_y),
    .negate   (quadrant_y),
    .scaled   (gain_y)
  );

  // Store the complement in every other stage, counted back from the result. The library's flops have
  // only an inverted output, and an adder that takes the complements needs only its carry-in flipped, so
  // no stage needs inverters on its inputs.
  function automatic logic complement_stage(int stage);
    return ((STAGES - stage) % 2) == 1;
  endfunction

  if (HOLD) begin : g_gain_level
    logic signed [17:0] level_x;
    logic signed [17:0] level_y;

    always_ff @(posedge load_clk[1]) begin
      level_x <= complement_stage(0) ? ~gain_x[32:15] : gain_x[32:15];
      level_y <= complement_stage(0) ? ~gain_y[32:15] : gain_y[32:15];
    end

    assign stage_x[0] = level_x;
    assign stage_y[0] = level_y;
  end else begin : g_gain_shared
    always_ff @(posedge load_clk[1]) begin
      stage_x[0] <= complement_stage(0) ? ~gain_x[32:15] : gain_x[32:15];
      stage_y[0] <= complement_stage(0) ? ~gain_y[32:15] : gain_y[32:15];
    end
  end

  // Micro-rotations
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic               direction;
    logic               sign_y;
    logic signed [17:0] inverted_x;
    logic signed [17:0] inverted_y;
    logic signed [17:0] shifted_x;
    logic signed [17:0] shifted_y;

    assign inverted_x = ~stage_x[i];
    assign inverted_y = ~stage_y[i];
    assign shifted_x = inverted_x >>> i;
    assign shifted_y = inverted_y >>> i;
    assign sign_y = complement_stage(i) ? inverted_y[17] : stage_y[i][17];
    assign direction = vectoring[i+1] ? ~sign_y : follow[i+1];

    logic [17:0] next_x;
    logic [17:0] next_y;

    rotator_adder #(
      .WIDTH (18)
    ) u_adder_x (
      .a        (inverted_x),
      .b        (shifted_y ^ {18{~direction}}),
      .carry_in (complement_stage(i) ? ~direction : direction),
      .sum      (next_x)
    );

    rotator_adder #(
      .WIDTH (18)
    ) u_adder_y (
      .a        (inverted_y),
      .b        (shifted_x ^ {18{direction}}),
      .carry_in (complement_stage(i) ? direction : ~direction),
      .sum      (next_y)
    );

    if (HOLD) begin : g_own
      logic signed [17:0] level_x;
      logic signed [17:0] level_y;

      always_ff @(posedge load_clk[i+2]) begin
        level_x <= next_x;
        level_y <= next_y;
      end

      assign stage_x[i+1] = level_x;
      assign stage_y[i+1] = level_y;
    end else begin : g_shared
      always_ff @(posedge load_clk[i+2]) begin
        stage_x[i+1] <= next_x;
        stage_y[i+1] <= next_y;
      end
    end

    assign decision[i+1] = ~sign_y;
  end

  // Own decisions for followers
  assign decision[0] = quadrant_held;

  assign result_x = stage_x[STAGES];
  assign result_y = stage_y[STAGES];

endmodule
