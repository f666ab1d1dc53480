// Descending sort of four singular values
module sort4 (
  input  logic        clk,
  input  logic        rst,
  input  logic        in_valid,
  input  logic [71:0] in_sigma,
  output logic        out_valid,
  output logic [63:0] out_sorted
);

  logic [15:0] value [4];
  logic [15:0] high_a;
  logic [15:0] low_a;
  logic [15:0] high_b;
  logic [15:0] low_b;
  logic        stage_valid;

  // Drop the guard bit and the fraction bit of each 18-bit value
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      value[j] = in_sigma[18*j+1 +: 16];
    end
  end

  // Order each pair
  always_ff @(posedge clk) begin
    high_a <= (value[0] >= value[1]) ? value[0] : value[1];
    low_a  <= (value[0] >= value[1]) ? value[1] : value[0];
    high_b <= (value[2] >= value[3]) ? value[2] : value[3];
    low_b  <= (value[2] >= value[3]) ? value[3] : value[2];
  end

  // Merge the pairs
  logic [15:0] top;
  logic [15:0] bottom;
  logic [15:0] middle_a;
  logic [15:0] middle_b;

  always_comb begin
    top      = (high_a >= high_b) ? high_a : high_b;
    middle_a = (high_a >= high_b) ? high_b : high_a;
    middle_b = (low_a >= low_b) ? low_a : low_b;
    bottom   = (low_a >= low_b) ? low_b : low_a;
  end

  always_ff @(posedge clk) begin
    out_sorted[63:48] <= top;
    out_sorted[47:32] <= (middle_a >= middle_b) ? middle_a : middle_b;
    out_sorted[31:16] <= (middle_a >= middle_b) ? middle_b : middle_a;
    out_sorted[15:0]  <= bottom;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      stage_valid <= in_valid;
      out_valid   <= stage_valid;
    end
  end

endmodule
