module opu_fp32_add (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // operand classes, subnormals read as zero
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic        a_special;
  logic        b_special;
  logic        a_nan;
  logic        b_nan;
  logic        subtract;

  assign a_exponent = a[30:23];
  assign b_exponent = b[30:23];
  assign a_significand = a_exponent == 8'd0 ? 24'd0 : {1'b1, a[22:0]};
  assign b_significand = b_exponent == 8'd0 ? 24'd0 : {1'b1, b[22:0]};
  assign a_special = a_exponent == 8'd255;
  assign b_special = b_exponent == 8'd255;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign subtract = a[31] ^ b[31];

  // order by exponent
  logic [8:0]  difference_ab;
  logic [8:0]  difference_ba;
  logic        swap;
  logic [7:0]  difference;
  logic [7:0]  bigger_exponent;
  logic [23:0] bigger_significand;
  logic [23:0] smaller_significand;
  logic        bigger_sign;
  logic        smaller_sign;

  logic [9:0]  difference_ab_sum;
  logic [9:0]  difference_ba_sum;

  opu_prefix_adder #(
    .WIDTH(9)
  ) u_difference_ab (
    .a       ({1'b0, a_exponent}),
    .b       ({1'b1, ~b_exponent}),
    .carry_in(1'b1),
    .sum     (difference_ab_sum)
  );

  opu_prefix_adder #(
    .WIDTH(9)
  ) u_difference_ba (
    .a       ({1'b0, b_exponent}),
    .b       ({1'b1, ~a_exponent}),
    .carry_in(1'b1),
    .sum     (difference_ba_sum)
  );

  assign difference_ab = difference_ab_sum[8:0];
  assign difference_ba = difference_ba_sum[8:0];
  assign swap = difference_ab[8];
  assign difference = swap ? difference_ba[7:0] : difference_ab[7:0];
  assign bigger_exponent = swap ? b_exponent : a_exponent;
  assign bigger_significand = swap ? b_significand : a_significand;
  assign smaller_significand = swap ? a_significand : b_significand;
  assign bigger_sign = swap ? b[31] : a[31];
  assign smaller_sign = swap ? a[31] : b[31];

  // far path: addition, or subtraction with exponents two or more apart
  logic [26:0] smaller_extended;
  logic [26:0] smaller_shifted;
  logic [26:0] smaller_lost;
  logic        smaller_sticky;
  logic [26:0] smaller_aligned;

  assign smaller_extended = {smaller_significand, 3'b000};
  assign smaller_lost = smaller_extended & ~(27'h7FFFFFF << difference[4:0]);

  always_comb begin
    if (difference > 8'd26) begin
      smaller_shifted = 27'd0;
      smaller_sticky = smaller_extended != 27'd0;
    end else begin
      smaller_shifted = smaller_extended >> difference[4:0];
      smaller_sticky = smaller_lost != 27'd0;
    end
  end

  assign smaller_aligned = {smaller_shifted[26:1], smaller_shifted[0] | smaller_sticky};

  // near path: subtraction with exponents at most one apart that cancels two or more leading bits, exact;
  // all four differences are formed from the unswapped operands to keep the swap off this path
  logic        exponent_equal;
  logic        a_above;
  logic        b_above;
  logic [26:0] equal_ab_sum;
  logic [26:0] equal_ba_sum;
  logic [26:0] above_a_sum;
  logic [26:0] above_b_sum;
  logic        near;
  logic [24:0] near_difference;
  logic        near_sign;

  assign exponent_equal = a_exponent == b_exponent;
  assign a_above = difference_ab == 9'd1;
  assign b_above = difference_ba == 9'd1;

  opu_prefix_adder #(
    .WIDTH(26)
  ) u_equal_ab (
    .a       ({1'b0, a_significand, 1'b0}),
    .b       (~{1'b0, b_significand, 1'b0}),
    .carry_in(1'b1),
    .sum     (equal_ab_sum)
  );

  opu_prefix_adder #(
    .WIDTH(26)
  ) u_equal_ba (
    .a       ({1'b0, b_significand, 1'b0}),
    .b       (~{1'b0, a_significand, 1'b0}),
    .carry_in(1'b1),
    .sum     (equal_ba_sum)
  );

  opu_prefix_adder #(
    .WIDTH(26)
  ) u_above_a (
    .a       ({1'b0, a_significand, 1'b0}),
    .b       (~{2'b00, b_significand}),
    .carry_in(1'b1),
    .sum     (above_a_sum)
  );

  opu_prefix_adder #(
    .WIDTH(26)
  ) u_above_b (
    .a       ({1'b0, b_significand, 1'b0}),
    .b       (~{2'b00, a_significand}),
    .carry_in(1'b1),
    .sum     (above_b_sum)
  );

  always_comb begin
    if (exponent_equal) begin
      near_difference = equal_ab_sum[25] ? equal_ba_sum[24:0] : equal_ab_sum[24:0];
      near_sign = equal_ab_sum[25] ? b[31] : a[31];
    end else if (a_above) begin
      near_difference = above_a_sum[24:0];
      near_sign = a[31];
    end else begin
      near_difference = above_b_sum[24:0];
      near_sign = b[31];
    end
  end

  assign near = subtract && (exponent_equal || (a_above && above_a_sum[24:23] == 2'b00) || (b_above && above_b_sum[24:23] == 2'b00));

  // first stage register
  logic        stage_near;
  logic        stage_subtract;
  logic [26:0] stage_bigger;
  logic [26:0] stage_smaller;
  logic [24:0] stage_near_difference;
  logic [7:0]  stage_exponent;
  logic        stage_near_sign;
  logic        stage_far_sign;
  logic        stage_zero_sign;
  logic        stage_nan;
  logic        stage_infinity;
  logic        stage_infinity_sign;

  always_ff @(posedge clk) begin
    stage_near <= near;
    stage_subtract <= subtract;
    stage_bigger <= {bigger_significand, 3'b000};
    stage_smaller <= smaller_aligned;
    stage_near_difference <= near_difference;
    stage_exponent <= bigger_exponent;
    stage_near_sign <= near_sign;
    stage_far_sign <= bigger_sign;
    stage_zero_sign <= a[31] & b[31];
    stage_nan <= a_nan || b_nan || (a_special && b_special && subtract);
    stage_infinity <= a_special || b_special;
    stage_infinity_sign <= a_special ? a[31] : b[31];
  end

  // near path: leading zeros from the zero flags of aligned groups, then one shift
  logic [31:0] near_padded;
  logic [4:0]  near_zeros;
  logic [31:0] near_shifted;
  logic [22:0] near_fraction;
  logic [10:0] near_exponent_sum;
  logic        near_flush;

  assign near_padded = {stage_near_difference, 7'd0};

  logic [31:0] group_zero [5];

  for (genvar j = 0; j < 5; j++) begin : g_zeros
    for (genvar g = 0; g < 32; g++) begin : g_group
      if (g < (32 >> j)) begin : g_used
        assign group_zero[j][g] = near_padded[g*(1<<j) +: (1<<j)] == '0;
      end else begin : g_unused
        assign group_zero[j][g] = 1'b0;
      end
    end
  end

  assign near_zeros[4] = group_zero[4][1];
  assign near_zeros[3] = group_zero[3][3 - 2 * near_zeros[4]];
  assign near_zeros[2] = group_zero[2][7 - 2 * near_zeros[4:3]];
  assign near_zeros[1] = group_zero[1][15 - 2 * near_zeros[4:2]];
  assign near_zeros[0] = group_zero[0][31 - 2 * near_zeros[4:1]];

  assign near_shifted = near_padded << near_zeros;
  assign near_fraction = near_shifted[30:8];
  assign near_flush = stage_exponent <= {3'd0, near_zeros};

  opu_prefix_adder #(
    .WIDTH(10)
  ) u_near_exponent (
    .a       ({2'b00, stage_exponent}),
    .b       (~{5'd0, near_zeros}),
    .carry_in(1'b1),
    .sum     (near_exponent_sum)
  );

  // far path: add, at most one place of normalization, then round to nearest even
  logic [28:0] far_total;
  logic [27:0] stage_far_sum;

  opu_prefix_adder #(
    .WIDTH(28)
  ) u_far (
    .a       ({1'b0, stage_bigger}),
    .b       (stage_subtract ? ~{1'b0, stage_smaller} : {1'b0, stage_smaller}),
    .carry_in(stage_subtract),
    .sum     (far_total)
  );

  assign stage_far_sum = far_total[27:0];

  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [7:0]  far_exponent;
  logic [7:0]  far_exponent_carry;
  logic        round_up;
  logic [24:0] rounded;
  logic        exponent_254;
  logic        exponent_253;
  logic        exponent_1;
  logic        exponent_0;
  logic        far_overflow;
  logic        far_flush;

  always_comb begin
    if (stage_far_sum[27]) begin
      significand = stage_far_sum[27:4];
      guard = stage_far_sum[3];
      sticky = stage_far_sum[2:0] != 3'd0;
      far_exponent = stage_exponent + 8'd1;
      far_exponent_carry = stage_exponent + 8'd2;
    end else if (stage_far_sum[26]) begin
      significand = stage_far_sum[26:3];
      guard = stage_far_sum[2];
      sticky = stage_far_sum[1:0] != 2'd0;
      far_exponent = stage_exponent;
      far_exponent_carry = stage_exponent + 8'd1;
    end else begin
      significand = stage_far_sum[25:2];
      guard = stage_far_sum[1];
      sticky = stage_far_sum[0];
      far_exponent = stage_exponent - 8'd1;
      far_exponent_carry = stage_exponent;
    end
  end

  assign round_up = guard && (sticky || significand[0]);

  opu_increment #(
    .WIDTH(24)
  ) u_round (
    .value   (significand),
    .carry_in(round_up),
    .sum     (rounded)
  );

  // range flags from the exponent register, so that only the rounding carry arrives late
  assign exponent_254 = stage_exponent >= 8'd254;
  assign exponent_253 = stage_exponent >= 8'd253;
  assign exponent_1 = stage_exponent <= 8'd1;
  assign exponent_0 = stage_exponent == 8'd0;

  always_comb begin
    if (stage_far_sum[27]) begin
      far_overflow = exponent_254 || (rounded[24] && exponent_253);
      far_flush = 1'b0;
    end else if (stage_far_sum[26]) begin
      far_overflow = rounded[24] && exponent_254;
      far_flush = exponent_0 && !rounded[24];
    end else begin
      far_overflow = 1'b0;
      far_flush = exponent_0 || (exponent_1 && !rounded[24]);
    end
  end

  // range and special values
  logic        result_zero;
  logic [31:0] result;

  assign result_zero = stage_near ? stage_near_difference == 25'd0 : stage_far_sum == 28'd0;

  always_comb begin
    if (stage_nan) begin
      result = 32'h7FC00000;
    end else if (stage_infinity) begin
      result = {stage_infinity_sign, 8'hFF, 23'd0};
    end else if (result_zero) begin
      result = {stage_zero_sign, 31'd0};
    end else if (stage_near) begin
      result = near_flush ? {stage_near_sign, 31'd0} : {stage_near_sign, near_exponent_sum[7:0], near_fraction};
    end else if (far_flush) begin
      result = {stage_far_sign, 31'd0};
    end else if (far_overflow) begin
      result = {stage_far_sign, 8'hFF, 23'd0};
    end else begin
      result = {stage_far_sign, rounded[24] ? far_exponent_carry : far_exponent, rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
