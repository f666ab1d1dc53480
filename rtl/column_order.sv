// Column ordering
module column_order (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic [511:0] in_data,

  output logic         out_valid,
  output logic [511:0] out_data
);

  // Carry word of a 3:2 compressor, shifted up one place
  function automatic logic [19:0] carry_word(input logic [19:0] a, input logic [19:0] b, input logic [19:0] c,
                                             input logic low);
    carry_word = {(a[18:0] & b[18:0]) | (a[18:0] & c[18:0]) | (b[18:0] & c[18:0]), low};
  endfunction

  // Split each column into its parts
  // A negative part adds its inverted low 15 bits and then its sign bit, which avoids an increment
  // carry chain ahead of the adder tree. The inverse of -32768 is 32767, plus one gives 32768.
  logic [19:0] magnitude [4][8];
  logic [7:0]  sign_bit [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      for (int row = 0; row < 4; row++) begin
        for (int half = 0; half < 2; half++) begin
          logic [15:0] value;
          value = in_data[32*(4*row + column) + 16*half +: 16];
          magnitude[column][2*row + half] = 20'(value[14:0] ^ {15{value[15]}});
          sign_bit[column][2*row + half]  = value[15];
        end
      end
    end
  end

  // Reduce each column to three words
  // Every carry word leaves bit 0 free, so six of the sign bits are added there. The last two enter as a
  // two-bit count beside the last pair of magnitudes.
  logic [19:0] level1_sum [4][3];
  logic [19:0] level1_carry [4][3];
  logic [19:0] level2_sum [4][2];
  logic [19:0] level2_carry [4][2];
  logic [19:0] level3_sum [4];
  logic [19:0] level3_carry [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      logic [19:0] sign_pair;
      sign_pair = 20'({sign_bit[column][7] & sign_bit[column][6], sign_bit[column][7] ^ sign_bit[column][6]});

      level1_sum[column][0]   = magnitude[column][0] ^ magnitude[column][1] ^ magnitude[column][2];
      level1_carry[column][0] = carry_word(magnitude[column][0], magnitude[column][1], magnitude[column][2], sign_bit[column][0]);
      level1_sum[column][1]   = magnitude[column][3] ^ magnitude[column][4] ^ magnitude[column][5];
      level1_carry[column][1] = carry_word(magnitude[column][3], magnitude[column][4], magnitude[column][5], sign_bit[column][1]);
      level1_sum[column][2]   = magnitude[column][6] ^ magnitude[column][7] ^ sign_pair;
      level1_carry[column][2] = carry_word(magnitude[column][6], magnitude[column][7], sign_pair, sign_bit[column][2]);

      level2_sum[column][0]   = level1_sum[column][0] ^ level1_carry[column][0] ^ level1_sum[column][1];
      level2_carry[column][0] = carry_word(level1_sum[column][0], level1_carry[column][0], level1_sum[column][1], sign_bit[column][3]);
      level2_sum[column][1]   = level1_carry[column][1] ^ level1_sum[column][2] ^ level1_carry[column][2];
      level2_carry[column][1] = carry_word(level1_carry[column][1], level1_sum[column][2], level1_carry[column][2], sign_bit[column][4]);

      level3_sum[column]   = level2_sum[column][0] ^ level2_carry[column][0] ^ level2_sum[column][1];
      level3_carry[column] = carry_word(level2_sum[column][0], level2_carry[column][0], level2_sum[column][1], sign_bit[column][5]);
    end
  end

  // Register the norm words
  // The norm is below 2^19, so every word of it is too.
  logic         norm_valid;
  logic         norm_clk;
  logic [18:0]  norm_word [4][3];

  clock_gate u_norm_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (norm_clk)
  );

  always_ff @(posedge norm_clk) begin
    for (int column = 0; column < 4; column++) begin
      norm_word[column][0] <= level3_sum[column][18:0];
      norm_word[column][1] <= level3_carry[column][18:0];
      norm_word[column][2] <= level2_carry[column][1][18:0];
    end
  end

  // Reduce each norm to a sum and a carry word
  logic [19:0] norm_sum [4];
  logic [19:0] norm_carry [4];

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      norm_sum[column]   = 20'(norm_word[column][0]) ^ 20'(norm_word[column][1]) ^ 20'(norm_word[column][2]);
      norm_carry[column] = carry_word(20'(norm_word[column][0]), 20'(norm_word[column][1]), 20'(norm_word[column][2]), 1'b0);
    end
  end

  // Compare each pair of columns
  // The test takes the sign of sum + carry - sum - carry in 20 bits. Both subtrahends are inverted,
  // and the two ones that complete their negation sit in the free bit 0 of the carry words.
  logic [5:0] not_less;

  for (genvar pair = 0; pair < 6; pair++) begin : g_compare
    localparam int FIRST  = (pair < 3) ? 0 : ((pair < 5) ? 1 : 2);
    localparam int SECOND = (pair < 3) ? pair + 1 : ((pair < 5) ? pair - 1 : 3);

    logic [19:0] second_sum;
    logic [19:0] second_carry;
    logic [19:0] partial_sum;
    logic [19:0] partial_carry;
    logic [19:0] total_sum;
    logic [19:0] total_carry;
    logic [19:0] difference;

    assign second_sum   = ~norm_sum[SECOND];
    assign second_carry = ~norm_carry[SECOND];

    assign partial_sum   = norm_sum[FIRST] ^ norm_carry[FIRST] ^ second_sum;
    assign partial_carry = carry_word(norm_sum[FIRST], norm_carry[FIRST], second_sum, 1'b1);
    assign total_sum     = partial_sum ^ partial_carry ^ second_carry;
    assign total_carry   = carry_word(partial_sum, partial_carry, second_carry, 1'b1);

    rotator_adder #(
      .WIDTH (20)
    ) u_adder (
      .a        (total_sum),
      .b        (total_carry),
      .carry_in (1'b0),
      .sum      (difference)
    );

    assign not_less[pair] = ~difference[19];
  end

  // Register the comparisons for each row
  // Each row has its own copy, so that no flop drives more than one row of the column mux.
  logic         select_valid;
  logic         select_clk;
  logic [5:0]   row_not_less [4];

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (norm_valid),
    .test_enable (scan_en),
    .gated_clk   (select_clk)
  );

  always_ff @(posedge select_clk) begin
    for (int row = 0; row < 4; row++) begin
      row_not_less[row] <= not_less;
    end
  end

  // Rank each column
  // A column goes ahead of a later one on an equal norm, which keeps the order stable. The rank of a
  // column is the number of columns ahead of it.
  logic [3:0] ahead [4][4];
  logic [2:0] rank [4][4];
  logic [3:0] select [4][4];

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      ahead[row][0] = {~row_not_less[row][2], ~row_not_less[row][1], ~row_not_less[row][0], 1'b0};
      ahead[row][1] = {~row_not_less[row][4], ~row_not_less[row][3], 1'b0, row_not_less[row][0]};
      ahead[row][2] = {~row_not_less[row][5], 1'b0, row_not_less[row][3], row_not_less[row][1]};
      ahead[row][3] = {1'b0, row_not_less[row][5], row_not_less[row][4], row_not_less[row][2]};
      for (int column = 0; column < 4; column++) begin
        rank[row][column] = 3'(ahead[row][column][0]) + 3'(ahead[row][column][1])
                          + 3'(ahead[row][column][2]) + 3'(ahead[row][column][3]);
        for (int position = 0; position < 4; position++) begin
          select[row][position][column] = (rank[row][column] == 3'(position));
        end
      end
    end
  end

  // Move each column to its rank
  // The matrix is taken from in_data itself, which must hold from in_valid until out_valid.
  logic [511:0] ordered;

  always_comb begin
    for (int row = 0; row < 4; row++) begin
      for (int position = 0; position < 4; position++) begin
        ordered[32*(4*row + position) +: 32] = ({32{select[row][position][0]}} & in_data[32*(4*row) +: 32])
                                             | ({32{select[row][position][1]}} & in_data[32*(4*row + 1) +: 32])
                                             | ({32{select[row][position][2]}} & in_data[32*(4*row + 2) +: 32])
                                             | ({32{select[row][position][3]}} & in_data[32*(4*row + 3) +: 32]);
      end
    end
  end

  // Register the ordered matrix
  logic out_clk;

  clock_gate u_out_gate (
    .clk         (clk),
    .enable      (select_valid),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= ordered;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      norm_valid   <= 1'b0;
      select_valid <= 1'b0;
      out_valid    <= 1'b0;
    end else begin
      norm_valid   <= in_valid;
      select_valid <= norm_valid;
      out_valid    <= select_valid;
    end
  end

endmodule
