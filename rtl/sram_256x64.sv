// SRAM wrapper
module sram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic [63:0] macro_rdata;
  logic        read_done;

  // Register the macro inputs
  always_ff @(posedge clk) begin
    macro_ce <= ce;
    if (ce) begin
      macro_we   <= we;
      macro_addr <= addr;
    end
    if (ce & we) begin
      macro_wdata <= wdata;
    end
  end

  fakeram_256x64 u_macro (
    .rd_out  (macro_rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // Capture read data
  // A read sampled here at edge N is done by the macro at N+1 and reaches rdata at N+2. The macro output
  // is unknown after every edge without ce_in, so rdata loads only after a read and holds its word
  // otherwise.
  always_ff @(posedge clk) begin
    read_done <= macro_ce & ~macro_we;
    if (read_done) begin
      rdata <= macro_rdata;
    end
  end

endmodule
