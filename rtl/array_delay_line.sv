// Array delay line
module array_delay_line #(
  parameter int WIDTH = 18,
  parameter int DEPTH = 1,
  parameter bit STAGE_CLOCKS = 1'b0
) (
  input  logic                       clk,
  input  logic [DEPTH:0]             stage_clk,
  input  logic [WIDTH-1:0]           data_in,
  output logic [DEPTH:0][WIDTH-1:0]  taps
);

  assign taps[0] = data_in;

  // Store the complement in every other stage. The library's flops have only an inverted output, so a
  // stage that loads the complement of its neighbour needs no inverter between them.
  logic [DEPTH:0][WIDTH-1:0] held;

  assign held[0] = data_in;

  for (genvar k = 1; k <= DEPTH; k++) begin : g_tap
    // Shift each stage on its own clock where the stages hold apart
    if (STAGE_CLOCKS) begin : g_stage_clock
      always_ff @(posedge stage_clk[k]) begin
        held[k] <= ~held[k-1];
      end
    end else begin : g_line_clock
      always_ff @(posedge clk) begin
        held[k] <= ~held[k-1];
      end
    end

    if (k % 2 == 1) begin : g_odd
      assign taps[k] = ~held[k];
    end else begin : g_even
      assign taps[k] = held[k];
    end
  end

endmodule
