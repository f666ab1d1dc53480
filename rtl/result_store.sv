// Result store
module result_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        reserve,
  output logic        space,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        read_request,
  output logic        read_grant,
  output logic        read_valid,
  output logic [63:0] read_data
);

  // Read data leave the wrapper three edges after the grant
  localparam int READ_DELAY = 2;

  logic [9:0] write_pointer;
  logic [9:0] read_pointer;
  logic [9:0] reserved;
  logic [9:0] reserved_next;
  logic       available;
  logic       write_bank;
  logic       read_bank;

  assign write_bank = write_pointer[8];
  assign read_bank  = read_pointer[8];
  assign available  = write_pointer != read_pointer;

  // Give the write its macro and let a colliding read wait
  assign read_grant = read_request & available & ~(write_valid & (write_bank == read_bank));

  // Count words reserved at issue and freed at read
  always_comb begin
    reserved_next = reserved;
    if (reserve & ~read_grant) begin
      reserved_next = reserved + 10'd1;
    end
    if (~reserve & read_grant) begin
      reserved_next = reserved - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      reserved      <= '0;
      space         <= 1'b0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      reserved <= reserved_next;
      space    <= reserved_next < 10'd512;
      if (write_valid) begin
        write_pointer <= write_pointer + 10'd1;
      end
      if (read_grant) begin
        read_pointer <= read_pointer + 10'd1;
      end
    end
  end

  // Drive the wrapper, which registers every macro input
  logic [1:0]  sram_ce;
  logic [1:0]  sram_we;
  logic [7:0]  sram_addr [2];
  logic [63:0] sram_rdata [2];

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      sram_we[b]   = write_valid & (write_bank == b[0]);
      sram_ce[b]   = sram_we[b] | (read_grant & (read_bank == b[0]));
      sram_addr[b] = sram_we[b] ? write_pointer[7:0] : read_pointer[7:0];
    end
  end

  for (genvar b = 0; b < 2; b++) begin : g_bank
    sram_256x64 u_sram (
      .clk   (clk),
      .ce    (sram_ce[b]),
      .we    (sram_we[b]),
      .addr  (sram_addr[b]),
      .wdata (write_data),
      .rdata (sram_rdata[b])
    );
  end

  // Track reads in flight
  logic [READ_DELAY:0] pending;
  logic [READ_DELAY:0] pending_bank;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
    end else begin
      pending <= {pending[READ_DELAY-1:0], read_grant};
    end
    pending_bank <= {pending_bank[READ_DELAY-1:0], read_bank};
  end

  assign read_valid = pending[READ_DELAY];
  assign read_data  = pending_bank[READ_DELAY] ? sram_rdata[1] : sram_rdata[0];

endmodule
