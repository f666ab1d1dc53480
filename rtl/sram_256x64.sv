// SRAM wrapper
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_ce_n;
  logic        macro_we_n;
  logic [7:0]  macro_addr_n;
  logic [63:0] macro_wdata_n;
  logic        macro_ce;
  logic [63:0] macro_rdata;
  logic        read_done;

  // Register the macro inputs as complements
  // The library's flops have only an inverted output, so a register that holds the complement drives the
  // macro pin without an inverter of its own.
  always_ff @(posedge clk) begin
    macro_ce_n <= ~ce;
    if (ce) begin
      macro_we_n   <= ~we;
      macro_addr_n <= ~addr;
    end
    if (ce & we) begin
      macro_wdata_n <= ~wdata;
    end
  end

  assign macro_ce = ~macro_ce_n;

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (~macro_addr_n),
    .we_in   (~macro_we_n),
    .wd_in   (~macro_wdata_n),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Capture read data
  // A read sampled here at edge N is done by the macro at N+1 and reaches rdata at N+2. The macro output
  // is unknown after every edge without ce_in, so rdata loads only after a read and holds its word
  // otherwise.
  always_ff @(posedge clk) begin
    read_done <= macro_ce & macro_we_n;
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
