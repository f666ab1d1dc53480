// Array delay line
module array_delay_line #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1
) (
  input  logic                       clk,
  input  logic [WIDTH-1:0]           data_in,
  output logic [DEPTH:0][WIDTH-1:0]  taps
);

  assign taps[0] = data_in;

  // Store the complement in every other stage. The library's flops have only an inverted output, so a
  // stage that loads the complement of its neighbour needs no inverter between them.
  logic [DEPTH:0][WIDTH-1:0] held;

  assign held[0] = data_in;

  for (genvar k = 1; k <= DEPTH; k++) begin : g_tap
    always_ff @(posedge clk) begin
      held[k] <= ~held[k-1];
    end

    if (k % 2 == 1) begin : g_odd
      assign taps[k] = ~held[k];
    end else begin : g_even
      assign taps[k] = held[k];
    end
  end

endmodule
