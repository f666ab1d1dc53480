// Segment descriptor queue
module report_descriptor_fifo #(
  parameter int PW = 5
) (
  input  logic                           clk,
  input  logic                           rst,
  input  logic                           scan_en,
  input  logic                           push,
  input  report_pkg::segment_desc_t      push_desc,
  output logic                           space,
  output logic                           head_valid,
  output report_pkg::segment_desc_t      head_desc,
  input  logic                           advance,
  input  logic                           retire
);

  localparam int DEPTH = 1 << PW;

  logic [PW:0] write_pointer;
  logic [PW:0] read_pointer;
  logic [PW:0] free_pointer;
  logic [PW:0] used_next;

  report_pkg::segment_desc_t entry [DEPTH];

  // Write each entry through its own clock gate
  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (push & (write_pointer[PW-1:0] == i)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    report_pkg::segment_desc_t value;

    always_ff @(posedge entry_clk) begin
      value <= push_desc;
    end

    assign entry[i] = value;
  end

  // Entries stay allocated from push until the segment's last record is sent
  assign used_next = write_pointer + (PW+1)'(push) - free_pointer - (PW+1)'(retire);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      free_pointer  <= '0;
      space         <= 1'b0;
    end else begin
      write_pointer <= write_pointer + (PW+1)'(push);
      read_pointer  <= read_pointer + (PW+1)'(advance);
      free_pointer  <= free_pointer + (PW+1)'(retire);
      space         <= used_next < (PW+1)'(DEPTH);
    end
  end

  assign head_valid = read_pointer != write_pointer;
  assign head_desc  = entry[read_pointer[PW-1:0]];

endmodule
