// Tone queue between the store and the metrics
module report_tone_fifo #(
  parameter int PW = 2
) (
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  push_tag,
  input  report_pkg::tone_tag_t tag_in,
  input  logic                  push_data,
  input  logic [63:0]           data_in,
  output logic                  room,
  output logic                  head_valid,
  output report_pkg::tone_tag_t head_tag,
  output logic [63:0]           head_data,
  input  logic                  pop
);

  localparam int DEPTH = 1 << PW;

  logic [PW:0] tag_pointer;
  logic [PW:0] data_pointer;
  logic [PW:0] read_pointer;

  report_pkg::tone_tag_t tag_entry [DEPTH];
  logic [63:0]           data_entry [DEPTH];

  // Allocate at the read grant and fill when the word returns
  always_ff @(posedge clk) begin
    if (push_tag) begin
      tag_entry[tag_pointer[PW-1:0]] <= tag_in;
    end
    if (push_data) begin
      data_entry[data_pointer[PW-1:0]] <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_pointer  <= '0;
      data_pointer <= '0;
      read_pointer <= '0;
    end else begin
      tag_pointer  <= tag_pointer + (PW+1)'(push_tag);
      data_pointer <= data_pointer + (PW+1)'(push_data);
      read_pointer <= read_pointer + (PW+1)'(pop);
    end
  end

  assign room       = (tag_pointer - read_pointer) != (PW+1)'(DEPTH);
  assign head_valid = data_pointer != read_pointer;
  assign head_tag   = tag_entry[read_pointer[PW-1:0]];
  assign head_data  = data_entry[read_pointer[PW-1:0]];

endmodule
