module opu_fp32_mul #(
  parameter int B_FRACTION = 23
) (
  input  logic        clk,
  input  logic [31:0] a,
  input  logic [31:0] b,
  output logic [31:0] y
);

  // operand classes, subnormals read as zero
  logic       a_zero;
  logic       b_zero;
  logic       a_special;
  logic       b_special;
  logic       a_nan;
  logic       b_nan;
  logic       sign;
  logic [9:0] exponent_sum;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_special = a[30:23] == 8'd255;
  assign b_special = b[30:23] == 8'd255;
  assign a_nan = a_special && a[22:0] != 23'd0;
  assign b_nan = b_special && b[22:0] != 23'd0;
  assign sign = a[31] ^ b[31];
  assign exponent_sum = {2'b00, a[30:23]} + {2'b00, b[30:23]} - 10'd127;

  // significand product in carry-save form; with B_FRACTION below 23 the low fraction bits of b must be zero
  localparam int PRODUCT_WIDTH = 25 + B_FRACTION;
  localparam int PADDING = 23 - B_FRACTION;

  logic [PRODUCT_WIDTH-1:0] product_sum;
  logic [PRODUCT_WIDTH-1:0] product_carry;

  opu_carry_save_multiplier #(
    .A_WIDTH(24),
    .B_WIDTH(B_FRACTION + 1)
  ) u_tree (
    .a    ({1'b1, a[22:0]}),
    .b    ({1'b1, b[22:23-B_FRACTION]}),
    .sum  (product_sum),
    .carry(product_carry)
  );

  // first stage register
  logic [PRODUCT_WIDTH-1:0] stage_sum;
  logic [PRODUCT_WIDTH-1:0] stage_carry;
  logic [9:0]  stage_exponent;
  logic        stage_sign;
  logic        stage_nan;
  logic        stage_infinity;
  logic        stage_zero;

  always_ff @(posedge clk) begin
    stage_sum <= product_sum;
    stage_carry <= product_carry;
    stage_exponent <= exponent_sum;
    stage_sign <= sign;
    stage_nan <= a_nan || b_nan || (a_special && b_zero) || (b_special && a_zero);
    stage_infinity <= a_special || b_special;
    stage_zero <= a_zero || b_zero;
  end

  // normalize
  logic [47:0] product;
  logic [23:0] significand;
  logic        guard;
  logic        sticky;
  logic [9:0]  exponent;
  logic [9:0]  exponent_carry;
  logic [PRODUCT_WIDTH:0] product_total;
  logic [47:0]            padded_sum;
  logic [47:0]            padded_carry;

  opu_prefix_adder #(
    .WIDTH(PRODUCT_WIDTH)
  ) u_product (
    .a       (stage_sum),
    .b       (stage_carry),
    .carry_in(1'b0),
    .sum     (product_total)
  );

  assign product = 48'(product_total[PRODUCT_WIDTH-1:0]) << PADDING;
  assign padded_sum = 48'(stage_sum) << PADDING;
  assign padded_carry = 48'(stage_carry) << PADDING;

  // low product bits zero, found from the carry-save pair so that the sticky bit does not wait for the adder
  logic [21:0] low_half_sum;
  logic [21:0] low_carry;
  logic        low_zero;

  assign low_half_sum = padded_sum[21:0] ^ padded_carry[21:0];
  assign low_carry = {padded_sum[20:0] | padded_carry[20:0], 1'b0};
  assign low_zero = low_half_sum == low_carry;

  always_comb begin
    if (product[47]) begin
      significand = product[47:24];
      guard = product[23];
      sticky = product[22] || !low_zero;
      exponent = stage_exponent + 10'd1;
      exponent_carry = stage_exponent + 10'd2;
    end else begin
      significand = product[46:23];
      guard = product[22];
      sticky = !low_zero;
      exponent = stage_exponent;
      exponent_carry = stage_exponent + 10'd1;
    end
  end

  // round to nearest even
  logic        round_up;
  logic [24:0] rounded;
  logic [9:0]  rounded_exponent;

  assign round_up = guard && (sticky || significand[0]);

  opu_increment #(
    .WIDTH(24)
  ) u_round (
    .value   (significand),
    .carry_in(round_up),
    .sum     (rounded)
  );

  assign rounded_exponent = rounded[24] ? exponent_carry : exponent;

  // range and special values
  logic [31:0] result;

  always_comb begin
    if (stage_nan) begin
      result = 32'h7FC00000;
    end else if (stage_infinity) begin
      result = {stage_sign, 8'hFF, 23'd0};
    end else if (stage_zero || rounded_exponent[9] || rounded_exponent == 10'd0) begin
      result = {stage_sign, 31'd0};
    end else if (rounded_exponent >= 10'd255) begin
      result = {stage_sign, 8'hFF, 23'd0};
    end else begin
      result = {stage_sign, rounded_exponent[7:0], rounded[22:0]};
    end
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
