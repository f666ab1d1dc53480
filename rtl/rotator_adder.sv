// Rotator prefix adder
module rotator_adder #(
  parameter int WIDTH = 18
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH + 1);

  // Generate and propagate, with the carry-in as bit -1
  logic [WIDTH:0] generate_bit [LEVELS+1];
  logic [WIDTH:0] propagate_bit [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;
  assign generate_bit[0] = {a & b, carry_in};
  assign propagate_bit[0] = {half_sum, 1'b0};

  // Combine groups of doubling size, Sklansky style
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    for (genvar bit_index = 0; bit_index <= WIDTH; bit_index++) begin : g_bit
      localparam int BLOCK_TOP = ((bit_index >> level) << level) - 1;

      if (((bit_index >> level) & 1) == 1) begin : g_combine
        assign generate_bit[level+1][bit_index] = generate_bit[level][bit_index]
            | (propagate_bit[level][bit_index] & generate_bit[level][BLOCK_TOP]);
        assign propagate_bit[level+1][bit_index] = propagate_bit[level][bit_index]
            & propagate_bit[level][BLOCK_TOP];
      end else begin : g_pass
        assign generate_bit[level+1][bit_index] = generate_bit[level][bit_index];
        assign propagate_bit[level+1][bit_index] = propagate_bit[level][bit_index];
      end
    end
  end

  assign sum = half_sum ^ generate_bit[LEVELS][WIDTH-1:0];

endmodule
