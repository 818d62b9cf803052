module opu_rsqrt (
  input  logic        clk,
  input  logic [31:0] x,
  output logic [31:0] y
);

  localparam logic [1:0] KIND_NUMBER = 2'd0;
  localparam logic [1:0] KIND_NAN = 2'd1;
  localparam logic [1:0] KIND_INFINITY = 2'd2;
  localparam logic [1:0] KIND_ZERO = 2'd3;

  // operand classes and reduction to Y in [1, 4)
  logic [7:0]  x_exponent;
  logic [1:0]  kind;
  logic [24:0] reduced;
  logic [7:0]  result_exponent;
  logic [9:0]  seed;
  logic [19:0] seed_square;

  assign x_exponent = x[30:23];

  always_comb begin
    if (x_exponent == 8'hFF && x[22:0] != 23'd0) begin
      kind = KIND_NAN;
    end else if (x_exponent == 8'd0) begin
      kind = KIND_INFINITY;
    end else if (x[31]) begin
      kind = KIND_NAN;
    end else if (x_exponent == 8'hFF) begin
      kind = KIND_ZERO;
    end else begin
      kind = KIND_NUMBER;
    end
  end

  // an even biased exponent is an odd unbiased one, which doubles the significand
  assign reduced = x_exponent[0] ? {1'b0, 1'b1, x[22:0]} : {1'b1, x[22:0], 1'b0};
  assign result_exponent = 8'd190 - {1'b0, x_exponent[7:1]} - {7'd0, x_exponent[0]};

  opu_rsqrt_table u_table (
    .index      (reduced[24:19]),
    .seed       (seed),
    .seed_square(seed_square)
  );

  // delay lines of the operand, seed, first step and exponent
  logic [24:0] reduced_line [1:7];
  logic [9:0]  seed_line [1:3];
  logic [15:0] first_line [5:9];
  logic [1:0]  kind_line [1:10];
  logic [7:0]  exponent_line [1:10];

  logic [19:0] seed_square_stage;

  always_ff @(posedge clk) begin
    seed_square_stage <= seed_square;
  end

  // first step: B1 = (Y * A1) >> 27, C1 = 3 * 2^16 - B1
  logic [44:0] b1_sum;
  logic [44:0] b1_carry;
  logic [44:0] b1_sum_stage;
  logic [44:0] b1_carry_stage;
  logic [44:0] b1_product;
  logic [17:0] c1;
  logic [17:0] c1_stage;

  opu_carry_save_multiplier #(
    .A_WIDTH(25),
    .B_WIDTH(20)
  ) u_b1 (
    .a    (reduced_line[1]),
    .b    (seed_square_stage),
    .sum  (b1_sum),
    .carry(b1_carry)
  );

  always_ff @(posedge clk) begin
    b1_sum_stage <= b1_sum;
    b1_carry_stage <= b1_carry;
  end

  assign b1_product = b1_sum_stage + b1_carry_stage;
  assign c1 = 18'd196608 - b1_product[44:27];

  always_ff @(posedge clk) begin
    c1_stage <= c1;
  end

  // R1 = (R0 * C1) >> 11
  logic [27:0] r1_sum;
  logic [27:0] r1_carry;
  logic [27:0] r1_sum_stage;
  logic [27:0] r1_carry_stage;
  logic [27:0] r1_product;

  opu_carry_save_multiplier #(
    .A_WIDTH(18),
    .B_WIDTH(10)
  ) u_r1 (
    .a    (c1_stage),
    .b    (seed_line[3]),
    .sum  (r1_sum),
    .carry(r1_carry)
  );

  always_ff @(posedge clk) begin
    r1_sum_stage <= r1_sum;
    r1_carry_stage <= r1_carry;
  end

  assign r1_product = r1_sum_stage + r1_carry_stage;

  // second step: A2 = (R1 * R1) >> 8
  logic [31:0] a2_sum;
  logic [31:0] a2_carry;
  logic [31:0] a2_sum_stage;
  logic [31:0] a2_carry_stage;
  logic [31:0] a2_product;
  logic [23:0] a2_stage;

  opu_carry_save_multiplier #(
    .A_WIDTH(16),
    .B_WIDTH(16)
  ) u_a2 (
    .a    (first_line[5]),
    .b    (first_line[5]),
    .sum  (a2_sum),
    .carry(a2_carry)
  );

  always_ff @(posedge clk) begin
    a2_sum_stage <= a2_sum;
    a2_carry_stage <= a2_carry;
  end

  assign a2_product = a2_sum_stage + a2_carry_stage;

  always_ff @(posedge clk) begin
    a2_stage <= a2_product[31:8];
  end

  // B2 = (Y * A2) >> 21, C2 = 3 * 2^26 - B2
  logic [48:0] b2_sum;
  logic [48:0] b2_carry;
  logic [48:0] b2_sum_stage;
  logic [48:0] b2_carry_stage;
  logic [48:0] b2_product;
  logic [27:0] c2;
  logic [27:0] c2_stage;

  opu_carry_save_multiplier #(
    .A_WIDTH(25),
    .B_WIDTH(24)
  ) u_b2 (
    .a    (reduced_line[7]),
    .b    (a2_stage),
    .sum  (b2_sum),
    .carry(b2_carry)
  );

  always_ff @(posedge clk) begin
    b2_sum_stage <= b2_sum;
    b2_carry_stage <= b2_carry;
  end

  assign b2_product = b2_sum_stage + b2_carry_stage;
  assign c2 = 28'd201326592 - b2_product[48:21];

  always_ff @(posedge clk) begin
    c2_stage <= c2;
  end

  // R2 = (R1 * C2) >> 17, always in [2^25, 2^26)
  logic [43:0] r2_sum;
  logic [43:0] r2_carry;
  logic [43:0] r2_sum_stage;
  logic [43:0] r2_carry_stage;
  logic [43:0] r2_product;

  opu_carry_save_multiplier #(
    .A_WIDTH(28),
    .B_WIDTH(16)
  ) u_r2 (
    .a    (c2_stage),
    .b    (first_line[9]),
    .sum  (r2_sum),
    .carry(r2_carry)
  );

  always_ff @(posedge clk) begin
    r2_sum_stage <= r2_sum;
    r2_carry_stage <= r2_carry;
  end

  assign r2_product = r2_sum_stage + r2_carry_stage;

  // shift the delay lines
  always_ff @(posedge clk) begin
    reduced_line[1] <= reduced;
    seed_line[1] <= seed;
    kind_line[1] <= kind;
    exponent_line[1] <= result_exponent;
    first_line[5] <= r1_product[26:11];
    for (int k = 2; k <= 7; k++) begin
      reduced_line[k] <= reduced_line[k-1];
    end
    for (int k = 2; k <= 3; k++) begin
      seed_line[k] <= seed_line[k-1];
    end
    for (int k = 2; k <= 10; k++) begin
      kind_line[k] <= kind_line[k-1];
      exponent_line[k] <= exponent_line[k-1];
    end
    for (int k = 6; k <= 9; k++) begin
      first_line[k] <= first_line[k-1];
    end
  end

  // pack, significand cut to 24 bits
  logic [31:0] result;

  always_comb begin
    case (kind_line[10])
      KIND_NAN: result = 32'h7FC00000;
      KIND_INFINITY: result = 32'h7F800000;
      KIND_ZERO: result = 32'h00000000;
      default: result = {1'b0, exponent_line[10], r2_product[41:19]};
    endcase
  end

  always_ff @(posedge clk) begin
    y <= result;
  end

endmodule
