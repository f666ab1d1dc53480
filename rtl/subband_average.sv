// Subband sums and averages
module subband_average (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,
  input  logic                      take_valid,
  input  logic                      take_closes,
  input  logic [63:0]               take_sigma,
  output logic                      close_room,
  input  logic                      tone_valid,
  input  logic [2:0]                tone_rank,
  input  logic [14:0]               tone_cond,
  input  logic [15:0]               tone_capacity,
  input  report_pkg::subband_info_t tone_info,
  output logic                      record_valid,
  output logic [63:0]               record_word0,
  output logic [63:0]               record_word1,
  input  logic                      record_ready
);

  import paola_tables_pkg::*;

  localparam int CLOSE_DEPTH = 2;
  localparam int FIELDS = 7;

  typedef struct packed {
    report_pkg::subband_info_t info;
    logic [10:0]               rank;
    logic [22:0]               cond;
    logic [23:0]               capacity;
  } metric_sums_t;

  typedef struct packed {
    logic [23:0] sigma1;
    logic [23:0] sigma2;
    logic [23:0] sigma3;
    logic [23:0] sigma4;
  } sigma_sums_t;

  // Sum the singular values as tones are taken
  // These sums need no pipeline of their own, because a closing tone is taken only once its queue
  // entry is reserved, so they are written into that entry six cycles ahead of the metric sums.
  sigma_sums_t sigma_sums;
  sigma_sums_t sigma_next;
  logic        sigma_empty;
  logic        close_reserve;

  assign close_reserve = take_valid & take_closes;

  always_comb begin
    if (sigma_empty) begin
      sigma_next.sigma1 = 24'(take_sigma[63:48]);
      sigma_next.sigma2 = 24'(take_sigma[47:32]);
      sigma_next.sigma3 = 24'(take_sigma[31:16]);
      sigma_next.sigma4 = 24'(take_sigma[15:0]);
    end else begin
      sigma_next.sigma1 = sigma_sums.sigma1 + 24'(take_sigma[63:48]);
      sigma_next.sigma2 = sigma_sums.sigma2 + 24'(take_sigma[47:32]);
      sigma_next.sigma3 = sigma_sums.sigma3 + 24'(take_sigma[31:16]);
      sigma_next.sigma4 = sigma_sums.sigma4 + 24'(take_sigma[15:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sigma_empty <= 1'b1;
    end else if (take_valid) begin
      sigma_empty <= take_closes;
    end
  end

  always_ff @(posedge clk) begin
    if (take_valid & ~take_closes) begin
      sigma_sums <= sigma_next;
    end
  end

  // Accumulate the metrics of the open subband
  logic [10:0]  rank_sum;
  logic [22:0]  cond_sum;
  logic [23:0]  capacity_sum;
  logic         sums_empty;
  metric_sums_t sums_next;

  always_comb begin
    sums_next.info = tone_info;
    if (sums_empty) begin
      sums_next.rank     = 11'(tone_rank);
      sums_next.cond     = 23'(tone_cond);
      sums_next.capacity = 24'(tone_capacity);
    end else begin
      sums_next.rank     = rank_sum + 11'(tone_rank);
      sums_next.cond     = cond_sum + 23'(tone_cond);
      sums_next.capacity = capacity_sum + 24'(tone_capacity);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sums_empty <= 1'b1;
    end else if (tone_valid) begin
      sums_empty <= tone_info.closes;
    end
  end

  always_ff @(posedge clk) begin
    if (tone_valid & ~tone_info.closes) begin
      rank_sum     <= sums_next.rank;
      cond_sum     <= sums_next.cond;
      capacity_sum <= sums_next.capacity;
    end
  end

  // Queue closed subbands
  logic [1:0]   close_write;
  logic [1:0]   sigma_write;
  logic [1:0]   close_read;
  logic [1:0]   close_pending;
  logic         close_pop;
  metric_sums_t close_metrics [CLOSE_DEPTH];
  sigma_sums_t  close_sigmas [CLOSE_DEPTH];
  metric_sums_t head;
  sigma_sums_t  head_sigmas;

  for (genvar i = 0; i < CLOSE_DEPTH; i++) begin : g_close
    logic metrics_clk;
    logic sigmas_clk;

    clock_gate u_metrics_gate (
      .clk         (clk),
      .enable      (tone_valid & tone_info.closes & (close_write[0] == i)),
      .test_enable (scan_en),
      .gated_clk   (metrics_clk)
    );

    clock_gate u_sigmas_gate (
      .clk         (clk),
      .enable      (close_reserve & (sigma_write[0] == i)),
      .test_enable (scan_en),
      .gated_clk   (sigmas_clk)
    );

    metric_sums_t metrics_value;
    sigma_sums_t  sigmas_value;

    always_ff @(posedge metrics_clk) begin
      metrics_value <= sums_next;
    end

    always_ff @(posedge sigmas_clk) begin
      sigmas_value <= sigma_next;
    end

    assign close_metrics[i] = metrics_value;
    assign close_sigmas[i]  = sigmas_value;
  end

  // Hold a place for every closing tone taken into the metrics
  always_ff @(posedge clk) begin
    if (rst) begin
      close_write   <= '0;
      sigma_write   <= '0;
      close_read    <= '0;
      close_pending <= '0;
    end else begin
      close_write   <= close_write + 2'(tone_valid & tone_info.closes);
      sigma_write   <= sigma_write + 2'(close_reserve);
      close_read    <= close_read + 2'(close_pop);
      close_pending <= close_pending + 2'(close_reserve) - 2'(close_pop);
    end
  end

  assign close_room = close_pending < 2'(CLOSE_DEPTH);
  assign head        = close_metrics[close_read[0]];
  assign head_sigmas = close_sigmas[close_read[0]];

  // Issue the seven sums of the head entry in turn
  logic                      advance;
  logic [2:0]                field;
  logic                      issue;
  logic                      op_valid;
  logic [2:0]                op_field;
  logic [23:0]               op_sum;
  logic [24:0]               op_recip;
  report_pkg::subband_info_t op_info;
  logic [23:0]               head_sum;

  assign issue     = advance & (close_write != close_read);

  assign close_pop = issue & (field == 3'(FIELDS - 1));

  always_comb begin
    case (field)
      3'd0: head_sum = {9'd0, head.rank, 4'd0};
      3'd1: head_sum = {1'b0, head.cond};
      3'd2: head_sum = head.capacity;
      3'd3: head_sum = head_sigmas.sigma1;
      3'd4: head_sum = head_sigmas.sigma2;
      3'd5: head_sum = head_sigmas.sigma3;
      default: head_sum = head_sigmas.sigma4;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      field    <= '0;
      op_valid <= 1'b0;
    end else if (advance) begin
      op_valid <= issue;
      if (close_pop) begin
        field <= '0;
      end else if (issue) begin
        field <= field + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      op_field <= field;
      op_sum   <= head_sum;
      op_recip <= RECIP[head.info.count];
      op_info  <= head.info;
    end
  end

  // Multiply by the reciprocal in three stages
  logic                      partial_valid;
  logic [2:0]                partial_field;
  report_pkg::subband_info_t partial_info;
  logic [28:0]               partial [5];

  logic                      pair_valid;
  logic [2:0]                pair_field;
  report_pkg::subband_info_t pair_info;
  logic [38:0]               pair_low;
  logic [33:0]               pair_high;

  logic                      result_valid;
  logic [2:0]                result_field;
  report_pkg::subband_info_t result_info;
  logic [15:0]               result;
  logic [48:0]               product;

  assign product = {10'd0, pair_low} + ({15'd0, pair_high} << 15);

  always_ff @(posedge clk) begin
    if (rst) begin
      partial_valid <= 1'b0;
      pair_valid    <= 1'b0;
      result_valid  <= 1'b0;
    end else if (advance) begin
      partial_valid <= op_valid;
      pair_valid    <= partial_valid;
      result_valid  <= pair_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      partial_field <= op_field;
      partial_info  <= op_info;
      for (int c = 0; c < 5; c++) begin
        partial[c] <= op_sum * op_recip[5*c +: 5];
      end
      pair_field   <= partial_field;
      pair_info    <= partial_info;
      pair_low     <= {10'd0, partial[0]} + ({10'd0, partial[1]} << 5) + ({10'd0, partial[2]} << 10);
      pair_high    <= {5'd0, partial[3]} + ({5'd0, partial[4]} << 5);
      result_field <= pair_field;
      result_info  <= pair_info;
      result       <= product[39:24];
    end
  end

  // Collect the averages and hold the pipeline while the finished record cannot leave
  logic [6:0]  average_rank;
  logic [14:0] average_cond;
  logic [15:0] average_capacity;
  logic [15:0] average_sigma1;
  logic [15:0] average_sigma2;
  logic [15:0] average_sigma3;
  logic        record_end;

  assign record_end = result_valid & (result_field == 3'(FIELDS - 1));
  assign advance    = ~(record_end & ~record_ready);

  always_ff @(posedge clk) begin
    if (result_valid & advance) begin
      case (result_field)
        3'd0: average_rank <= result[6:0];
        3'd1: average_cond <= result[14:0];
        3'd2: average_capacity <= result;
        3'd3: average_sigma1 <= result;
        3'd4: average_sigma2 <= result;
        3'd5: average_sigma3 <= result;
        default: ;
      endcase
    end
  end

  assign record_valid = record_end;
  assign record_word0 = {result_info.segment, result_info.subband, result_info.last_subband, result_info.count,
                         average_rank, average_cond, average_capacity};
  assign record_word1 = {average_sigma1, average_sigma2, average_sigma3, result};

endmodule
