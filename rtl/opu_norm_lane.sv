module opu_norm_lane (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        elem_valid,
  input  logic [7:0]  elem_code,
  input  logic [7:0]  elem_scale,
  input  logic        pass_end,
  input  logic        test_enable,
  output logic        total_valid,
  output logic [31:0] total,
  output logic [31:0] amax
);

  // occupancy: from the first element or pass end until the total leaves
  logic busy;
  logic lane_enable;
  logic clk_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (elem_valid || pass_end) begin
      busy <= 1'b1;
    end else if (total_valid) begin
      busy <= 1'b0;
    end
  end

  assign lane_enable = busy || elem_valid || pass_end || !rst_n;

  opu_clock_gate u_gate (
    .clk        (clk),
    .enable     (lane_enable),
    .test_enable(test_enable),
    .gated_clk  (clk_lane)
  );

  // element parity within the pass
  logic parity;
  logic input_valid;
  logic input_parity;
  logic input_end;
  logic [7:0] input_code;
  logic [7:0] input_scale;

  always_ff @(posedge clk_lane) begin
    if (!rst_n) begin
      parity <= 1'b0;
      input_valid <= 1'b0;
      input_parity <= 1'b0;
      input_end <= 1'b0;
    end else begin
      parity <= pass_end ? 1'b0 : parity ^ elem_valid;
      input_valid <= elem_valid;
      input_parity <= parity;
      input_end <= pass_end;
    end
  end

  always_ff @(posedge clk_lane) begin
    input_code <= elem_code;
    input_scale <= elem_scale;
  end

  // decode
  logic [31:0] gradient;
  logic [31:0] gradient_stage;
  logic        decode_valid;
  logic        decode_parity;
  logic        decode_end;

  opu_e5m2_decode u_decode (
    .code (input_code),
    .scale(input_scale),
    .value(gradient)
  );

  always_ff @(posedge clk_lane) begin
    if (!rst_n) begin
      decode_valid <= 1'b0;
      decode_parity <= 1'b0;
      decode_end <= 1'b0;
    end else begin
      decode_valid <= input_valid;
      decode_parity <= input_parity;
      decode_end <= input_end;
    end
  end

  always_ff @(posedge clk_lane) begin
    gradient_stage <= gradient;
  end

  // square; g has three significant bits, so g * g is exact up to the range limits
  logic [2:0]  root;
  logic [5:0]  square_significand;
  logic [9:0]  square_exponent;
  logic [31:0] square;

  assign root = {1'b1, gradient_stage[22:21]};
  assign square_significand = root * root;
  assign square_exponent = {1'b0, gradient_stage[30:23], 1'b0} - 10'd127 + {9'd0, square_significand[5]};

  always_comb begin
    if (gradient_stage[30:23] == 8'hFF && gradient_stage[22:0] != 23'd0) begin
      square = 32'h7FC00000;
    end else if (gradient_stage[30:23] == 8'hFF) begin
      square = 32'h7F800000;
    end else if (gradient_stage[30:23] == 8'd0 || square_exponent[9] || square_exponent == 10'd0) begin
      square = 32'h00000000;
    end else if (square_exponent >= 10'd255) begin
      square = 32'h7F800000;
    end else if (square_significand[5]) begin
      square = {1'b0, square_exponent[7:0], square_significand[4:0], 18'd0};
    end else begin
      square = {1'b0, square_exponent[7:0], square_significand[3:0], 19'd0};
    end
  end

  logic        square_valid;
  logic        square_parity;
  logic        square_end;
  logic [31:0] square_stage;
  logic [31:0] magnitude_stage;

  always_ff @(posedge clk_lane) begin
    if (!rst_n) begin
      square_valid <= 1'b0;
      square_parity <= 1'b0;
      square_end <= 1'b0;
    end else begin
      square_valid <= decode_valid;
      square_parity <= decode_parity;
      square_end <= decode_end;
    end
  end

  always_ff @(posedge clk_lane) begin
    square_stage <= square;
    magnitude_stage <= {1'b0, gradient_stage[30:0]};
  end

  // accumulation: the sum of the element's parity, or the adder result that is about to become it
  logic        adder_valid;
  logic        adder_parity;
  logic        adder_end;
  logic        result_valid;
  logic        result_parity;
  logic        result_end;
  logic        final_add;
  logic [31:0] sum_even;
  logic [31:0] sum_odd;
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] result;

  always_ff @(posedge clk_lane) begin
    if (!rst_n) begin
      adder_valid <= 1'b0;
      adder_parity <= 1'b0;
      adder_end <= 1'b0;
      result_valid <= 1'b0;
      result_parity <= 1'b0;
      result_end <= 1'b0;
      final_add <= 1'b0;
      total_valid <= 1'b0;
    end else begin
      adder_valid <= square_valid;
      adder_parity <= square_parity;
      adder_end <= square_end;
      result_valid <= adder_valid;
      result_parity <= adder_parity;
      result_end <= adder_end;
      final_add <= result_end;
      total_valid <= final_add;
    end
  end

  // operand selects are registered a cycle ahead to keep them off the accumulation loop;
  // at the pass end S0 + S1 goes through the same adder
  logic select_parity;
  logic select_bypass;
  logic select_partner;
  logic select_final;
  logic next_parity;

  assign next_parity = adder_end ? 1'b0 : decode_parity;

  always_ff @(posedge clk_lane) begin
    if (!rst_n) begin
      select_parity <= 1'b0;
      select_bypass <= 1'b0;
      select_partner <= 1'b0;
      select_final <= 1'b0;
    end else begin
      select_parity <= next_parity;
      select_bypass <= adder_valid && adder_parity == next_parity;
      select_partner <= adder_valid && adder_parity;
      select_final <= adder_end;
    end
  end

  assign operand_a = select_bypass ? result : (select_parity ? sum_odd : sum_even);
  assign operand_b = select_final ? (select_partner ? result : sum_odd) : square_stage;

  opu_fp32_add u_add (
    .clk(clk_lane),
    .a  (operand_a),
    .b  (operand_b),
    .y  (result)
  );

  always_ff @(posedge clk_lane) begin
    if (!rst_n || result_end) begin
      sum_even <= 32'd0;
      sum_odd <= 32'd0;
    end else if (result_valid && result_parity) begin
      sum_odd <= result;
    end else if (result_valid) begin
      sum_even <= result;
    end
  end

  // gradient amax, NaN sticky
  logic        amax_nan;
  logic [30:0] amax_magnitude;
  logic        magnitude_nan;

  logic [31:0] amax_difference;
  logic        magnitude_greater;

  assign magnitude_nan = magnitude_stage[30:23] == 8'hFF && magnitude_stage[22:0] != 23'd0;

  // the carry of amax - magnitude is clear exactly when the magnitude is the larger
  opu_prefix_adder #(
    .WIDTH(31)
  ) u_compare (
    .a       (amax_magnitude),
    .b       (~magnitude_stage[30:0]),
    .carry_in(1'b1),
    .sum     (amax_difference)
  );

  assign magnitude_greater = !amax_difference[31];

  always_ff @(posedge clk_lane) begin
    if (!rst_n || total_valid) begin
      amax_nan <= 1'b0;
      amax_magnitude <= 31'd0;
    end else if (square_valid) begin
      amax_nan <= amax_nan || magnitude_nan;
      if (magnitude_greater) begin
        amax_magnitude <= magnitude_stage[30:0];
      end
    end
  end

  assign amax = amax_nan ? 32'h7FC00000 : {1'b0, amax_magnitude};
  assign total = result;

endmodule
