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
  logic        value_valid;

  // Capture the values without the guard bit and the fraction bit
  always_ff @(posedge clk) begin
    for (int j = 0; j < 4; j++) begin
      value[j] <= in_sigma[18*j+1 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      value_valid <= 1'b0;
      out_valid   <= 1'b0;
    end else begin
      value_valid <= in_valid;
      out_valid   <= value_valid;
    end
  end

  // Rank every value against the other three
  // All six comparisons run side by side, and equal values rank by index, so every rank is taken once.
  logic [1:0] rank [4];

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      rank[i] = '0;
      for (int j = 0; j < 4; j++) begin
        if (j < i && value[j] >= value[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
        if (j > i && value[j] > value[i]) begin
          rank[i] = rank[i] + 2'd1;
        end
      end
    end
  end

  // Place each value at its rank
  always_ff @(posedge clk) begin
    for (int p = 0; p < 4; p++) begin
      logic [15:0] placed;
      placed = '0;
      for (int i = 0; i < 4; i++) begin
        if (rank[i] == 2'(p)) begin
          placed = placed | value[i];
        end
      end
      out_sorted[16*(3-p) +: 16] <= placed;
    end
  end

endmodule
