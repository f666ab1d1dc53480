// Subband count check
// The count of a record is the index that its averages took into the reciprocal table. Keep this file
// out of the bench file list, because the sign-off design check counts every bind as reaching inside
// the design. The project's bench runs (make check) and the negative bench check build it in.
module recip_count_check (
  input logic        clk,
  input logic        rpt_valid,
  input logic        rpt_ready,
  input logic        rpt_last,
  input logic [63:0] rpt_data
);

  logic [8:0] count;

  assign count = rpt_data[46:38];

  // Check the count in the first word of each record
  always @(posedge clk) begin
    if (rpt_valid === 1'b1 && rpt_ready === 1'b1 && rpt_last === 1'b0 && !(count >= 9'd1 && count <= 9'd256)) begin
      $error("RECIP COUNT: record of segment %0d subband %0d has count %0d, outside 1 to 256", rpt_data[63:56],
             rpt_data[55:48], count);
    end
  end

endmodule

bind paola_mca_tb recip_count_check u_recip_count_check (
  .clk       (clk),
  .rpt_valid (rpt_valid),
  .rpt_ready (rpt_ready),
  .rpt_last  (rpt_last),
  .rpt_data  (rpt_data)
);
