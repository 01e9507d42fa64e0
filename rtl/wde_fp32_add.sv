module wde_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] sum
);

  // leading zeros over a tree of bit pairs, for a value with a set bit
  function automatic logic [4:0] leading_zeros(input logic [31:0] value);
    logic [15:0]      pair_zero;
    logic [15:0]      pair_count;
    logic [7:0]       quad_zero;
    logic [7:0][1:0]  quad_count;
    logic [3:0]       octet_zero;
    logic [3:0][2:0]  octet_count;
    logic             half_zero;
    logic [1:0][3:0]  half_count;
    for (int index = 0; index < 16; index++) begin
      pair_zero[index] = !value[2*index+1] && !value[2*index];
      pair_count[index] = !value[2*index+1];
    end
    for (int index = 0; index < 8; index++) begin
      quad_zero[index] = pair_zero[2*index+1] && pair_zero[2*index];
      quad_count[index] = pair_zero[2*index+1] ? {1'b1, pair_count[2*index]} : {1'b0, pair_count[2*index+1]};
    end
    for (int index = 0; index < 4; index++) begin
      octet_zero[index] = quad_zero[2*index+1] && quad_zero[2*index];
      octet_count[index] = quad_zero[2*index+1] ? {1'b1, quad_count[2*index]} : {1'b0, quad_count[2*index+1]};
    end
    for (int index = 0; index < 2; index++) begin
      half_count[index] = octet_zero[2*index+1] ? {1'b1, octet_count[2*index]} : {1'b0, octet_count[2*index+1]};
    end
    half_zero = octet_zero[3] && octet_zero[2];
    return half_zero ? {1'b1, half_count[0]} : {1'b0, half_count[1]};
  endfunction

  // bit i is set when bits i-1 to 0 of the value are all ones, over a Kogge-Stone prefix
  function automatic logic [23:0] trailing_ones(input logic [22:0] value);
    logic [23:0] ones;
    ones = {value, 1'b1};
    for (int span = 1; span < 24; span = span * 2) begin
      for (int index = 23; index >= span; index--) begin
        ones[index] = ones[index] && ones[index-span];
      end
    end
    return ones;
  endfunction

  logic        a_sign;
  logic        b_sign;
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_infinite;
  logic        b_infinite;
  logic        a_nan;
  logic        b_nan;
  logic        a_larger;
  logic [8:0]  a_difference;
  logic [7:0]  b_difference;
  logic        a_first;
  logic [4:0]  a_shift;
  logic [4:0]  b_shift;
  logic [4:0]  shift;
  logic [23:0] first;
  logic [23:0] second;
  logic [23:0] a_sticky_bits;
  logic [23:0] b_sticky_bits;
  logic [25:0] coarse;

  logic        ordered_nan;
  logic        ordered_infinite;
  logic        ordered_zero_sign;
  logic        ordered_sign;
  logic        ordered_subtract;
  logic        ordered_swap;
  logic [7:0]  ordered_exponent;
  logic [23:0] ordered_large;
  logic [25:0] ordered_small;
  logic [2:0]  ordered_fine;
  logic        ordered_sticky;

  logic [25:0] aligned;
  logic [23:0] larger_significand;
  logic [25:0] smaller_significand;
  logic [27:0] total;

  logic        raw_nan;
  logic        raw_infinite;
  logic        raw_zero_sign;
  logic        raw_sign;
  logic [7:0]  raw_exponent;
  logic [27:0] raw_total;

  logic [4:0]  zeros;
  logic [26:0] normalized;
  logic        zero_total;
  logic        special_sign;
  logic [22:0] window;
  logic [23:0] ones;

  logic        normal_special;
  logic        normal_special_sign;
  logic        normal_special_top;
  logic        normal_special_quiet;
  logic        normal_sign;
  logic [22:0] normal_fraction;
  logic        normal_guard;
  logic        normal_sticky;
  logic [23:0] normal_ones;
  logic [9:0]  normal_exponent;

  logic        round_up;
  logic [22:0] rounded;
  logic        carry;
  logic        underflow;
  logic        overflow;
  logic [7:0]  exponent_next;
  logic [31:0] result;

  // stage 1: unpack, order by exponent, sticky bit and coarse alignment
  assign a_sign = a[31];
  assign b_sign = b[31];
  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_significand = (a_exponent == 8'd0) ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = (b_exponent == 8'd0) ? 24'd0 : {1'b1, b[22:0]};
  assign a_infinite = (a_exponent == 8'hFF) && (a[22:0] == 23'd0);
  assign b_infinite = (b_exponent == 8'hFF) && (b[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) && (a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) && (b[22:0] != 23'd0);

  // Raw fields are compared because two operands with a zero exponent field are both zeros,
  // whatever their order.
  assign a_larger = (a[30:0] >= b[30:0]);

  assign a_difference = {1'b0, a_exponent} - {1'b0, b_exponent};
  assign b_difference = b_exponent - a_exponent;
  assign a_first = !a_difference[8];

  // A distance of 26 or more leaves the whole second significand below the round bit, so one of
  // 32 or more is clamped to 31 to keep the shifter at five levels.
  assign a_shift = a_difference[4:0] | {5{a_difference[7:5] != 3'd0}};
  assign b_shift = b_difference[4:0] | {5{b_difference[7:5] != 3'd0}};
  assign shift = a_first ? a_shift : b_shift;
  assign first = a_first ? a_significand : b_significand;
  assign second = a_first ? b_significand : a_significand;

  // sticky bits for either order, chosen late
  always_comb begin
    for (int index = 0; index < 24; index++) begin
      a_sticky_bits[index] = b_significand[index] && (a_shift > 5'(index + 2));
      b_sticky_bits[index] = a_significand[index] && (b_shift > 5'(index + 2));
    end
  end

  assign coarse = {second, 2'b00} >> {shift[4:3], 3'b000};

  // With equal exponents the second operand can be the larger one. The swap then waits for
  // stage 2, where both are still unshifted.
  always_ff @(posedge clk) begin
    ordered_nan <= a_nan || b_nan || (a_infinite && b_infinite && (a_sign != b_sign));
    ordered_infinite <= a_infinite || b_infinite;
    ordered_zero_sign <= a_sign && b_sign;
    ordered_subtract <= a_sign ^ b_sign;
    ordered_sign <= a_larger ? a_sign : b_sign;
    ordered_swap <= a_first && !a_larger;
    ordered_exponent <= a_first ? a_exponent : b_exponent;
    ordered_large <= first;
    ordered_small <= coarse;
    ordered_fine <= shift[2:0];
    ordered_sticky <= a_first ? (|a_sticky_bits) : (|b_sticky_bits);
  end

  // stage 2: fine alignment and the significand sum
  assign aligned = ordered_small >> ordered_fine;
  assign larger_significand = ordered_swap ? ordered_small[25:2] : ordered_large;
  assign smaller_significand = ordered_swap ? {ordered_large, 2'b00} : aligned;
  assign total = {1'b0, larger_significand, 3'b000} + ({1'b0, smaller_significand, ordered_sticky} ^ {28{ordered_subtract}}) + {27'd0, ordered_subtract};

  always_ff @(posedge clk) begin
    raw_nan <= ordered_nan;
    raw_infinite <= ordered_infinite;
    raw_zero_sign <= ordered_zero_sign;
    raw_sign <= ordered_sign;
    raw_exponent <= ordered_exponent;
    raw_total <= total;
  end

  // stage 3: normalize so that bit 27 leads
  assign zeros = leading_zeros({raw_total, 4'b1000});
  assign normalized = 27'(raw_total << zeros);
  assign zero_total = (raw_total == 28'd0);

  always_comb begin
    if (raw_nan) begin
      special_sign = 1'b0;
    end else if (zero_total && !raw_infinite) begin
      special_sign = raw_zero_sign;
    end else begin
      special_sign = raw_sign;
    end
  end

  // A rounding carry needs the leading one at bit 27, 26 or 25, because a longer shift follows a
  // cancellation that left no bits below the round position. The carry chain of the rounding is
  // therefore taken from the sum before the shift, so that stage 4 has none.
  always_comb begin
    if (raw_total[27]) begin
      window = raw_total[26:4];
    end else if (raw_total[26]) begin
      window = raw_total[25:3];
    end else begin
      window = raw_total[24:2];
    end
  end

  assign ones = trailing_ones(window) & {24{raw_total[27] || raw_total[26] || raw_total[25]}};

  always_ff @(posedge clk) begin
    normal_special <= raw_nan || raw_infinite || zero_total;
    normal_special_sign <= special_sign;
    normal_special_top <= raw_nan || raw_infinite;
    normal_special_quiet <= raw_nan;
    normal_sign <= raw_sign;
    normal_fraction <= normalized[26:4];
    normal_guard <= normalized[3];
    normal_sticky <= |normalized[2:0];
    normal_ones <= ones;
    normal_exponent <= {2'b00, raw_exponent} + 10'd1 - {5'd0, zeros};
  end

  // stage 4: round to nearest even and pack
  // A result below the normal range comes only from cancellation and is exact, so underflow
  // does not depend on the rounding.
  assign round_up = normal_guard && (normal_sticky || normal_fraction[0]);
  assign rounded = normal_fraction ^ ({23{round_up}} & normal_ones[22:0]);
  assign carry = round_up && normal_ones[23];
  assign exponent_next = normal_exponent[7:0] + 8'd1;

  // the exponent is signed here, from -26 to 255
  assign underflow = normal_exponent[9] || (normal_exponent == 10'd0);
  assign overflow = (normal_exponent == 10'd255) || (carry && (normal_exponent == 10'd254));

  always_comb begin
    if (normal_special) begin
      result = {normal_special_sign, {8{normal_special_top}}, normal_special_quiet, 22'd0};
    end else if (underflow) begin
      result = {normal_sign, 31'd0};
    end else if (overflow) begin
      result = {normal_sign, 8'hFF, 23'd0};
    end else if (carry) begin
      result = {normal_sign, exponent_next, 23'd0};
    end else begin
      result = {normal_sign, normal_exponent[7:0], rounded};
    end
  end

  always_ff @(posedge clk) begin
    sum <= result;
  end

endmodule
