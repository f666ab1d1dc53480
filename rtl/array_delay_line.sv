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

  for (genvar k = 1; k <= DEPTH; k++) begin : g_tap
    logic [WIDTH-1:0] held;

    always_ff @(posedge clk) begin
      held <= taps[k-1];
    end

    assign taps[k] = held;
  end

endmodule
