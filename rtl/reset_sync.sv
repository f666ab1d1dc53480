// Reset synchronizer
module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic scan_mode,
  output logic rst_out
);

  logic stage1_n;
  logic stage2_n;

  // Assertion and release both pass two flops, since every flop behind this has a synchronous reset.
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_in;
    stage2_n <= stage1_n;
  end

  // Let a low pin reset at once in scan mode. An OR rather than a multiplexer keeps every path from the
  // pin behind scan_mode, where synthesis would add a redundant term of the pin to a multiplexer.
  assign rst_out = ~stage2_n | (scan_mode & ~rst_n_in);

endmodule
