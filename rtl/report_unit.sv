// Report unit
module report_unit (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mat_valid,
  input  logic        mat_first,
  input  logic        mat_last,
  input  logic [40:0] seg_desc,
  output logic        res_space,
  output logic        desc_space,
  input  logic        res_valid,
  input  logic [71:0] res_sigma,
  output logic        rpt_valid,
  input  logic        rpt_ready,
  output logic        rpt_last,
  output logic [63:0] rpt_data,
  output logic        record_done
);

  // Sort ahead of the store
  logic        sorted_valid;
  logic [63:0] sorted;

  sort4 u_sort (
    .clk        (clk),
    .rst        (rst),
    .in_valid   (res_valid),
    .in_sigma   (res_sigma),
    .out_valid  (sorted_valid),
    .out_sorted (sorted)
  );

  // Store the tones
  logic        read_request;
  logic        read_grant;
  logic        read_valid;
  logic [63:0] read_data;

  result_store u_store (
    .clk          (clk),
    .rst          (rst),
    .reserve      (mat_valid),
    .space        (res_space),
    .write_valid  (sorted_valid),
    .write_data   (sorted),
    .read_request (read_request),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // Keep each segment's descriptor until its last record is sent
  logic                                            desc_valid;
  logic                                            desc_advance;
  logic                                            segment_sent;
  report_pkg::segment_desc_t                       desc_head;
  report_pkg::setting_index_t                      desc_setting;
  report_pkg::setting_t [report_pkg::SETTINGS-1:0] settings;

  report_descriptor_fifo u_descriptors (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .push         (mat_valid & mat_first),
    .push_desc    (seg_desc),
    .space        (desc_space),
    .head_valid   (desc_valid),
    .head_desc    (desc_head),
    .head_setting (desc_setting),
    .advance      (desc_advance),
    .retire       (segment_sent),
    .settings     (settings)
  );

  // Read tones in order and tag them with their subband
  logic                  tone_room;
  logic                  tone_valid;
  logic                  tone_take;
  logic [63:0]           tone_data;
  report_pkg::tone_tag_t read_tag;
  report_pkg::tone_tag_t tone_tag;

  report_sequencer u_sequencer (
    .clk          (clk),
    .rst          (rst),
    .desc_valid   (desc_valid),
    .desc         (desc_head),
    .desc_setting (desc_setting),
    .desc_advance (desc_advance),
    .room         (tone_room),
    .read_request (read_request),
    .read_grant   (read_grant),
    .tag          (read_tag)
  );

  report_tone_fifo u_tones (
    .clk        (clk),
    .rst        (rst),
    .push_tag   (read_grant),
    .tag_in     (read_tag),
    .push_data  (read_valid),
    .data_in    (read_data),
    .room       (tone_room),
    .head_valid (tone_valid),
    .head_tag   (tone_tag),
    .head_data  (tone_data),
    .pop        (tone_take)
  );

  // Take a closing tone only when its sums have a place to go
  logic close_room;

  assign tone_take = tone_valid & (~tone_tag.info.closes | close_room);

  // Compute the metrics of each tone
  logic                      metric_valid;
  logic [2:0]                metric_rank;
  logic [14:0]               metric_cond;
  logic [15:0]               metric_capacity;
  report_pkg::subband_info_t metric_info;

  metrics_unit u_metrics (
    .clk          (clk),
    .rst          (rst),
    .settings     (settings),
    .in_valid     (tone_take),
    .in_sigma     (tone_data),
    .in_tag       (tone_tag),
    .out_valid    (metric_valid),
    .out_rank     (metric_rank),
    .out_cond     (metric_cond),
    .out_capacity (metric_capacity),
    .out_info     (metric_info)
  );

  // Average each subband
  logic        record_valid;
  logic        record_ready;
  logic [63:0] record_word0;
  logic [63:0] record_word1;

  subband_average u_average (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .take_valid    (tone_take),
    .take_closes   (tone_tag.info.closes),
    .take_sigma    (tone_data),
    .close_room    (close_room),
    .tone_valid    (metric_valid),
    .tone_rank     (metric_rank),
    .tone_cond     (metric_cond),
    .tone_capacity (metric_capacity),
    .tone_info     (metric_info),
    .record_valid  (record_valid),
    .record_word0  (record_word0),
    .record_word1  (record_word1),
    .record_ready  (record_ready)
  );

  // Hold one record for the link
  logic        held_valid;
  logic        held_second;
  logic [63:0] held_word0;
  logic [63:0] held_word1;
  logic        load;
  logic        segment_end;

  assign record_ready = ~held_valid;

  // The pin drives the load enable directly, so a word is never advanced after the sink has stopped
  assign load = ~rpt_valid | rpt_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid  <= 1'b0;
      held_second <= 1'b0;
      rpt_valid   <= 1'b0;
      rpt_last    <= 1'b0;
    end else begin
      if (record_valid & record_ready) begin
        held_valid <= 1'b1;
      end else if (load & held_valid & held_second) begin
        held_valid <= 1'b0;
      end
      if (load) begin
        rpt_valid <= held_valid;
        rpt_last  <= held_second;
        if (held_valid) begin
          held_second <= ~held_second;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (record_valid & record_ready) begin
      held_word0 <= record_word0;
      held_word1 <= record_word1;
    end
    if (load & held_valid) begin
      rpt_data    <= held_second ? held_word1 : held_word0;
      segment_end <= held_second & held_word0[47];
    end
  end

  // Count records and retire segments once their last word is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      record_done  <= 1'b0;
      segment_sent <= 1'b0;
    end else begin
      record_done  <= rpt_valid & rpt_ready & rpt_last;
      segment_sent <= rpt_valid & rpt_ready & segment_end;
    end
  end

endmodule
