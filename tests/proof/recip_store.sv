// Result store grant proof harness
module recip_store (
  input  logic        clk,
  input  logic        rst,
  input  logic        reserve,
  input  logic        write_valid,
  input  logic [63:0] write_data,
  input  logic        read_request
);

  logic        space;
  logic        read_grant;
  logic        read_valid;
  logic [63:0] read_data;

  result_store u_store (
    .clk          (clk),
    .rst          (rst),
    .reserve      (reserve),
    .space        (space),
    .write_valid  (write_valid),
    .write_data   (write_data),
    .read_request (read_request),
    .read_grant   (read_grant),
    .read_valid   (read_valid),
    .read_data    (read_data)
  );

  // Start from a reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end
  end

  // Count granted reads still waiting for their word
  logic [2:0] words_due;

  always_ff @(posedge clk) begin
    if (rst) begin
      words_due <= '0;
    end else begin
      words_due <= words_due + 3'(read_grant) - 3'(read_valid);
    end
  end

  // Check that every grant was requested
  always_comb begin
    if (started && read_grant) begin
      assert (read_request);
    end
  end

  // Check that a word returns only for a granted read, which the tone queue proof assumes
  always_comb begin
    if (started && read_valid) begin
      assert (words_due != 3'd0);
    end
  end

endmodule
