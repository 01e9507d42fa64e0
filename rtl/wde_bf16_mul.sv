module wde_bf16_mul (
  input  logic [15:0] a,
  input  logic [15:0] b,
  output logic [31:0] product
);

  logic             a_sign;
  logic             b_sign;
  logic [7:0]       a_exponent;
  logic [7:0]       b_exponent;
  logic [6:0]       a_fraction;
  logic [6:0]       b_fraction;
  logic             a_zero;
  logic             b_zero;
  logic             a_infinite;
  logic             b_infinite;
  logic             a_nan;
  logic             b_nan;
  logic [7:0]       a_significand;
  logic [7:0]       b_significand;

  logic             sign;
  logic             nan;
  logic             infinite;
  logic             zero;

  logic [7:0][15:0] rows;
  logic [15:0]      sum_first;
  logic [15:0]      carry_first;
  logic [15:0]      sum_second;
  logic [15:0]      carry_second;
  logic [15:0]      sum_third;
  logic [15:0]      carry_third;
  logic [15:0]      sum_fourth;
  logic [15:0]      carry_fourth;
  logic [15:0]      sum_fifth;
  logic [15:0]      carry_fifth;
  logic [15:0]      sum_last;
  logic [15:0]      carry_last;
  logic [15:0]      significand;

  logic [9:0]       exponent;
  logic [9:0]       exponent_next;
  logic             overflow;
  logic             overflow_next;
  logic             underflow;
  logic             underflow_next;
  logic [7:0]       exponent_field;
  logic [22:0]      fraction;
  logic             out_of_range;
  logic             out_of_range_top;

  // operand fields
  assign a_sign = a[15];
  assign b_sign = b[15];
  assign a_exponent = a[14:7];
  assign b_exponent = b[14:7];
  assign a_fraction = a[6:0];
  assign b_fraction = b[6:0];

  // an exponent field of 0 is a zero, whatever the fraction
  assign a_zero = (a_exponent == 8'd0);
  assign b_zero = (b_exponent == 8'd0);
  assign a_infinite = (a_exponent == 8'hFF) && (a_fraction == 7'd0);
  assign b_infinite = (b_exponent == 8'hFF) && (b_fraction == 7'd0);
  assign a_nan = (a_exponent == 8'hFF) && (a_fraction != 7'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b_fraction != 7'd0);

  assign sign = a_sign ^ b_sign;
  assign nan = a_nan || b_nan || (a_infinite && b_zero) || (b_infinite && a_zero);
  assign infinite = a_infinite || b_infinite;
  assign zero = a_zero || b_zero;

  // significand product, 1.0 to below 4.0, from eight rows in carry-save form
  assign a_significand = {1'b1, a_fraction};
  assign b_significand = {1'b1, b_fraction};

  always_comb begin
    for (int index = 0; index < 8; index++) begin
      rows[index] = b_significand[index] ? (16'(a_significand) << index) : 16'd0;
    end
  end

  assign sum_first = rows[0] ^ rows[1] ^ rows[2];
  assign carry_first = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;
  assign sum_second = rows[3] ^ rows[4] ^ rows[5];
  assign carry_second = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;
  assign sum_third = sum_first ^ carry_first ^ sum_second;
  assign carry_third = ((sum_first & carry_first) | (sum_first & sum_second) | (carry_first & sum_second)) << 1;
  assign sum_fourth = carry_second ^ rows[6] ^ rows[7];
  assign carry_fourth = ((carry_second & rows[6]) | (carry_second & rows[7]) | (rows[6] & rows[7])) << 1;
  assign sum_fifth = sum_third ^ carry_third ^ sum_fourth;
  assign carry_fifth = ((sum_third & carry_third) | (sum_third & sum_fourth) | (carry_third & sum_fourth)) << 1;
  assign sum_last = sum_fifth ^ carry_fifth ^ carry_fourth;
  assign carry_last = ((sum_fifth & carry_fifth) | (sum_fifth & carry_fourth) | (carry_fifth & carry_fourth)) << 1;
  assign significand = sum_last + carry_last;

  // Both biased exponents and their range checks are formed beside the multiplier, so that
  // its top bit only selects. The exponent is signed here: bit 9 set means below 0.
  assign exponent = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd127;
  assign exponent_next = {2'b00, a_exponent} + {2'b00, b_exponent} - 10'd126;
  assign underflow = exponent[9] || (exponent == 10'd0);
  assign underflow_next = exponent_next[9] || (exponent_next == 10'd0);
  assign overflow = !exponent[9] && (exponent[8] || (exponent[7:0] == 8'hFF));
  assign overflow_next = !exponent_next[9] && (exponent_next[8] || (exponent_next[7:0] == 8'hFF));

  always_comb begin
    if (significand[15]) begin
      exponent_field = exponent_next[7:0];
      fraction = {significand[14:0], 8'd0};
      out_of_range = underflow_next || overflow_next;
      out_of_range_top = overflow_next;
    end else begin
      exponent_field = exponent[7:0];
      fraction = {significand[13:0], 9'd0};
      out_of_range = underflow || overflow;
      out_of_range_top = overflow;
    end
  end

  // result selection
  always_comb begin
    if (nan) begin
      product = 32'h7FC0_0000;
    end else if (infinite) begin
      product = {sign, 8'hFF, 23'd0};
    end else if (zero) begin
      product = {sign, 31'd0};
    end else if (out_of_range) begin
      product = {sign, {8{out_of_range_top}}, 23'd0};
    end else begin
      product = {sign, exponent_field, fraction};
    end
  end

endmodule
