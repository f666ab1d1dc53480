// Zero subband count for the negative check
module recip_count_spoil;

  // Force the sequencer's count to 0 once the first segment is loaded
  initial begin
    @(posedge paola_mca_tb.dut.u_report.u_sequencer.loaded);
    force paola_mca_tb.dut.u_report.u_sequencer.subband_count = 9'd0;
  end

endmodule

bind paola_mca_tb recip_count_spoil u_recip_count_spoil ();
