// Report unit wiring proof harness
module recip_wiring (
  input  logic        clk,
  input  logic        rst,
  input  logic        mat_valid,
  input  logic        mat_first,
  input  logic        mat_last,
  input  logic [40:0] seg_desc,
  input  logic        res_valid,
  input  logic [71:0] res_sigma,
  input  logic        rpt_ready
);

  logic        res_space;
  logic        desc_space;
  logic        rpt_valid;
  logic        rpt_last;
  logic [63:0] rpt_data;
  logic        record_done;

  report_unit u_report (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (1'b0),
    .mat_valid   (mat_valid),
    .mat_first   (mat_first),
    .mat_last    (mat_last),
    .seg_desc    (seg_desc),
    .res_space   (res_space),
    .desc_space  (desc_space),
    .res_valid   (res_valid),
    .res_sigma   (res_sigma),
    .rpt_valid   (rpt_valid),
    .rpt_ready   (rpt_ready),
    .rpt_last    (rpt_last),
    .rpt_data    (rpt_data),
    .record_done (record_done)
  );

  // Check the segment descriptor into the queue
  // These checks follow from the connections alone. They tie each unit proof's assumptions to the
  // unit that the report unit connects in front of it.
  always_comb begin
    assert (u_report.u_descriptors.push == (mat_valid & mat_first));
    assert (u_report.u_descriptors.push_desc == seg_desc);
  end

  // Check the queue head into the sequencer
  always_comb begin
    assert (u_report.u_sequencer.desc_valid == u_report.u_descriptors.head_valid);
    assert (u_report.u_sequencer.desc == u_report.u_descriptors.head_desc);
    assert (u_report.u_descriptors.advance == u_report.u_sequencer.desc_advance);
  end

  // Check the read handshake between the sequencer, the store and the tone queue
  always_comb begin
    assert (u_report.u_sequencer.room == u_report.u_tones.room);
    assert (u_report.u_store.read_request == u_report.u_sequencer.read_request);
    assert (u_report.u_sequencer.read_grant == u_report.u_store.read_grant);
    assert (u_report.u_tones.push_tag == u_report.u_store.read_grant);
    assert (u_report.u_tones.tag_in == u_report.u_sequencer.tag);
    assert (u_report.u_tones.push_data == u_report.u_store.read_valid);
  end

  // Check the tone queue head into the metrics
  always_comb begin
    if (u_report.u_tones.pop) begin
      assert (u_report.u_tones.head_valid);
    end
    assert (u_report.u_metrics.in_valid == u_report.u_tones.pop);
    assert (u_report.u_metrics.in_tag == u_report.u_tones.head_tag);
  end

  // Check the metrics into the averages
  always_comb begin
    assert (u_report.u_average.tone_valid == u_report.u_metrics.out_valid);
    assert (u_report.u_average.tone_info == u_report.u_metrics.out_info);
  end

endmodule
