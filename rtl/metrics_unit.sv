// Per-tone metrics
module metrics_unit (
  input  logic                                            clk,
  input  logic                                            rst,
  input  report_pkg::setting_t [report_pkg::SETTINGS-1:0] settings,
  input  logic                                            in_valid,
  input  logic [63:0]                                     in_sigma,
  input  report_pkg::tone_tag_t                           in_tag,
  output logic                                            out_valid,
  output logic [2:0]                                      out_rank,
  output logic [14:0]                                     out_cond,
  output logic [15:0]                                     out_capacity,
  output report_pkg::subband_info_t                       out_info
);

  import paola_tables_pkg::*;

  // Shift the stage valids
  logic [5:0] valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid <= '0;
    end else begin
      valid <= {valid[4:0], in_valid};
    end
  end

  assign out_valid = valid[5];

  // Carry the tag
  // The segment's setting travels as its table index and is read out one stage before the comparison,
  // which the descriptor queue allows because the entry stays in use until the segment is sent.
  logic [63:0]                sigma;
  report_pkg::subband_info_t  info [5];
  report_pkg::setting_index_t setting [2];
  logic [13:0]                rank_threshold;
  logic [13:0]                noise_log2;

  always_ff @(posedge clk) begin
    sigma      <= in_sigma;
    info[0]    <= in_tag.info;
    setting[0] <= in_tag.setting;
    setting[1] <= setting[0];
    for (int s = 1; s < 5; s++) begin
      info[s] <= info[s-1];
    end
    rank_threshold <= settings[setting[1]].rank_threshold;
    noise_log2     <= settings[setting[1]].noise_log2;
  end

  // Find the leading one and the eight bits below it
  logic [3:0]  exponent [4];
  logic [7:0]  fraction [4];
  logic [3:0]  tiny;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic [15:0] value;
      logic [3:0]  lead;
      logic [15:0] normalized;
      value = sigma[16*(3-i) +: 16];
      lead  = '0;
      for (int b = 1; b < 16; b++) begin
        if (value[b]) begin
          lead = 4'(b);
        end
      end
      normalized  = value << (4'd15 - lead);
      exponent[i] <= lead;
      fraction[i] <= normalized[14:7];
      tiny[i]    <= value < 16'd2;
    end
  end

  // Look up the logarithm
  logic [11:0] lg [4];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      lg[i] <= tiny[i] ? 12'd0 : {exponent[i], LOG2TAB[fraction[i]]};
    end
  end

  // Compare against the thresholds and place on the capacity table
  logic [3:0]  rank_bit;
  logic [3:0]  below;
  logic [3:0]  above;
  logic [12:0] level [4];
  logic [7:0]  cap_index [4];
  logic [11:0] lg_spread;

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      logic signed [15:0] l;
      logic signed [15:0] shifted;
      l            = signed'({3'b000, lg[i], 1'b0}) - signed'({2'b00, noise_log2});
      shifted      = l + 16'sd2048;
      rank_bit[i]  <= {1'b0, lg[i], 1'b0} >= rank_threshold;
      below[i]     <= l < -16'sd2048;
      above[i]     <= l >= 16'sd2048;
      level[i]     <= l[12:0];
      cap_index[i] <= shifted[11:4];
    end
    lg_spread <= lg[0] - lg[3];
  end

  // Work out layer capacity, rank and condition number
  logic [12:0] capacity [4];
  logic [2:0]  rank;
  logic [14:0] cond;
  logic [22:0] cond_product;

  assign cond_product = ({11'd0, lg_spread} << 10) + ({11'd0, lg_spread} << 9) + ({11'd0, lg_spread} << 2) + {11'd0, lg_spread};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      if (below[i]) begin
        capacity[i] <= '0;
      end else if (above[i]) begin
        capacity[i] <= level[i];
      end else begin
        capacity[i] <= 13'(CAPTAB[cap_index[i]]);
      end
    end
    rank <= 3'(rank_bit[0]) + 3'(rank_bit[1]) + 3'(rank_bit[2]) + 3'(rank_bit[3]);
    cond <= cond_product[22:8];
  end

  // Sum the layers
  always_ff @(posedge clk) begin
    out_rank     <= rank;
    out_cond     <= cond;
    out_capacity <= 16'(capacity[0]) + 16'(capacity[1]) + 16'(capacity[2]) + 16'(capacity[3]);
    out_info     <= info[4];
  end

endmodule
