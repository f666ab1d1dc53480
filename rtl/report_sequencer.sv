// Tone read sequencer
module report_sequencer (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       desc_valid,
  input  report_pkg::segment_desc_t  desc,
  input  report_pkg::setting_index_t desc_setting,
  output logic                       desc_advance,
  input  logic                       room,
  output logic                       read_request,
  input  logic                       read_grant,
  output report_pkg::tone_tag_t      tag
);

  logic        loaded;
  logic [8:0]  subband_size;
  logic [1:0]  setting;
  logic [8:0]  tones_left;
  logic [8:0]  subband_left;
  logic [8:0]  subband_count;
  logic [7:0]  subband;
  logic [7:0]  segment;
  logic        last_subband;

  logic [8:0]  load_size;
  logic [8:0]  remaining;

  assign desc_advance = ~loaded & desc_valid;
  assign read_request = loaded & room;

  // Clamp the subband size to 256 tones
  assign load_size = (desc.setting.subband_log2 > 4'd8) ? 9'd256 : (9'd1 << desc.setting.subband_log2);
  assign remaining = tones_left - 9'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      loaded  <= 1'b0;
      segment <= '0;
    end else if (desc_advance) begin
      loaded <= 1'b1;
    end else if (read_grant & (tones_left == 9'd1)) begin
      loaded  <= 1'b0;
      segment <= segment + 8'd1;
    end
  end

  // Step through tones and subbands
  always_ff @(posedge clk) begin
    if (desc_advance) begin
      subband_size  <= load_size;
      setting       <= desc_setting;
      tones_left    <= desc.tone_count;
      subband       <= '0;
      subband_left  <= (desc.tone_count < load_size) ? desc.tone_count : load_size;
      subband_count <= (desc.tone_count < load_size) ? desc.tone_count : load_size;
      last_subband  <= desc.tone_count <= load_size;
    end else if (read_grant) begin
      tones_left <= remaining;
      if (subband_left == 9'd1) begin
        subband       <= subband + 8'd1;
        subband_left  <= (remaining < subband_size) ? remaining : subband_size;
        subband_count <= (remaining < subband_size) ? remaining : subband_size;
        last_subband  <= remaining <= subband_size;
      end else begin
        subband_left <= subband_left - 9'd1;
      end
    end
  end

  always_comb begin
    tag.info.segment      = segment;
    tag.info.subband      = subband;
    tag.info.last_subband = last_subband;
    tag.info.count        = subband_count;
    tag.info.closes       = subband_left == 9'd1;
    tag.setting           = setting;
  end

endmodule
