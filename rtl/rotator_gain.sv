// Rotator gain
module rotator_gain (
  input  logic signed [17:0] value,
  input  logic               negate,
  output logic [32:0]        scaled
);

  // Build the six signed-digit terms of 19898 = 2^14 + 2^12 - 2^9 - 2^6 - 2^3 + 2^1
  // Take the value as offset binary, so the upper bits are constants instead of copies of the sign,
  // and add the offsets back as one constant.
  localparam logic [32:0] OFFSET = 33'h1648C0003;

  logic [32:0] wide;
  logic [32:0] term [6];

  assign wide = {15'd0, ~value[17], value[16:0]};
  assign term[0] = wide << 14;
  assign term[1] = wide << 12;
  assign term[2] = wide << 1;
  assign term[3] = ~(wide << 9);
  assign term[4] = ~(wide << 6);
  assign term[5] = ~(wide << 3);

  // Reduce to carry-save form
  logic [32:0] sum_a;
  logic [32:0] carry_a;
  logic [32:0] sum_b;
  logic [32:0] carry_b;
  logic [32:0] sum_c;
  logic [32:0] carry_c;
  logic [32:0] sum_d;
  logic [32:0] carry_d;

  assign sum_a = term[0] ^ term[1] ^ term[2];
  assign carry_a = ((term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2])) << 1;
  assign sum_b = term[3] ^ term[4] ^ term[5];
  assign carry_b = ((term[3] & term[4]) | (term[3] & term[5]) | (term[4] & term[5])) << 1;
  assign sum_c = sum_a ^ carry_a ^ sum_b;
  assign carry_c = ((sum_a & carry_a) | (sum_a & sum_b) | (carry_a & sum_b)) << 1;

  // Finish the sum of the three remaining vectors
  assign sum_d = sum_c ^ carry_c ^ carry_b;
  assign carry_d = ((sum_c & carry_c) | (sum_c & carry_b) | (carry_c & carry_b)) << 1;

  // Add the offset constant
  logic [32:0] sum_o;
  logic [32:0] carry_o;

  assign sum_o = sum_d ^ carry_d ^ OFFSET;
  assign carry_o = ((sum_d & carry_d) | (OFFSET & (sum_d | carry_d))) << 1;

  // Negate late as ~(P - 1), because the quadrant of a follower arrives from its leader
  logic [32:0] sum_e;
  logic [32:0] carry_e;
  logic [32:0] total;

  assign sum_e = sum_o ^ carry_o ^ {33{negate}};
  assign carry_e = ((sum_o & carry_o) | ({33{negate}} & (sum_o | carry_o))) << 1;

  rotator_adder #(
    .WIDTH (33)
  ) u_adder (
    .a        (sum_e),
    .b        (carry_e),
    .carry_in (1'b0),
    .sum      (total)
  );

  assign scaled = total ^ {33{negate}};

endmodule
