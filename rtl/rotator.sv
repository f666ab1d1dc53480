// CORDIC rotator
module rotator #(
  parameter int STAGES = 9
) (
  input  logic               clk,
  input  logic signed [17:0] select_x,
  input  logic signed [17:0] select_y,
  input  logic [STAGES:0]    vectoring,
  input  logic [STAGES:0]    follow,
  output logic [STAGES:0]    decision,
  output logic signed [17:0] result_x,
  output logic signed [17:0] result_y
);

  localparam logic signed [33:0] INVERSE_GAIN = 34'sd19898;

  logic signed [17:0] operand_x;
  logic signed [17:0] operand_y;
  logic signed [17:0] stage_x [STAGES+1];
  logic signed [17:0] stage_y [STAGES+1];

  // Register operands
  always_ff @(posedge clk) begin
    operand_x <= select_x;
    operand_y <= select_y;
  end

  // Apply quadrant and gain
  logic               quadrant;
  logic signed [18:0] wide_x;
  logic signed [18:0] wide_y;
  logic signed [18:0] folded_x;
  logic signed [18:0] folded_y;
  logic signed [33:0] product_x;
  logic signed [33:0] product_y;

  assign quadrant = vectoring[0] ? operand_x[17] : follow[0];
  assign wide_x = {operand_x[17], operand_x};
  assign wide_y = {operand_y[17], operand_y};
  assign folded_x = quadrant ? -wide_x : wide_x;
  assign folded_y = quadrant ? -wide_y : wide_y;
  assign product_x = folded_x * INVERSE_GAIN;
  assign product_y = folded_y * INVERSE_GAIN;

  always_ff @(posedge clk) begin
    stage_x[0] <= product_x[32:15];
    stage_y[0] <= product_y[32:15];
  end

  // Micro-rotations
  for (genvar i = 0; i < STAGES; i++) begin : g_stage
    logic               direction;
    logic signed [17:0] shifted_x;
    logic signed [17:0] shifted_y;

    assign shifted_x = stage_x[i] >>> i;
    assign shifted_y = stage_y[i] >>> i;
    assign direction = vectoring[i+1] ? ~stage_y[i][17] : follow[i+1];

    always_ff @(posedge clk) begin
      stage_x[i+1] <= direction ? stage_x[i] + shifted_y : stage_x[i] - shifted_y;
      stage_y[i+1] <= direction ? stage_y[i] - shifted_x : stage_y[i] + shifted_x;
    end

    assign decision[i+1] = ~stage_y[i][17];
  end

  // Own decisions for followers
  assign decision[0] = operand_x[17];

  assign result_x = stage_x[STAGES];
  assign result_y = stage_y[STAGES];

endmodule
