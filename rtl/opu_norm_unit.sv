module opu_norm_unit (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            test_enable,
  input  logic            start,
  input  logic [7:0][31:0] partials,
  input  logic            non_finite,
  input  logic [31:0]     threshold,
  output logic [31:0]     coefficient,
  output logic            skip,
  output logic            done
);

  // adder schedule, cycles after start
  logic       tree_busy;
  logic [2:0] phase;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tree_busy <= 1'b0;
      phase <= 3'd0;
    end else if (start) begin
      tree_busy <= 1'b1;
      phase <= 3'd1;
    end else if (tree_busy) begin
      tree_busy <= phase != 3'd7;
      phase <= phase + 3'd1;
    end
  end

  logic tree_clk;

  opu_clock_gate u_tree_clock_gate (
    .clk         (clk),
    .enable      (start || tree_busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tree_clk)
  );

  // ((P0 + P1) + (P2 + P3)) + ((P4 + P5) + (P6 + P7)) on two adders
  logic [31:0] first_a;
  logic [31:0] first_b;
  logic [31:0] second_a;
  logic [31:0] second_b;
  logic [31:0] first_sum;
  logic [31:0] second_sum;
  logic [31:0] held_sum;

  always_comb begin
    first_a = first_sum;
    first_b = second_sum;
    second_a = first_sum;
    second_b = second_sum;
    if (start) begin
      first_a = partials[0];
      first_b = partials[1];
      second_a = partials[2];
      second_b = partials[3];
    end else if (phase == 3'd1) begin
      first_a = partials[4];
      first_b = partials[5];
      second_a = partials[6];
      second_b = partials[7];
    end else if (phase == 3'd5) begin
      first_a = held_sum;
    end
  end

  opu_fp32_add u_first_adder (
    .clk (tree_clk),
    .a   (first_a),
    .b   (first_b),
    .y   (first_sum)
  );

  opu_fp32_add u_second_adder (
    .clk (tree_clk),
    .a   (second_a),
    .b   (second_b),
    .y   (second_sum)
  );

  // the first adder's sum of phase 4 is consumed in phase 5
  always_ff @(posedge tree_clk) begin
    held_sum <= first_sum;
  end

  // norm and quotient
  logic        sqrt_done;
  logic [31:0] norm;
  logic        divide_done;
  logic [31:0] quotient;

  opu_fp32_sqrt u_sqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (tree_busy && phase == 3'd7),
    .a           (first_sum),
    .y           (norm),
    .done        (sqrt_done)
  );

  opu_fp32_div u_div (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (test_enable),
    .start       (sqrt_done),
    .a           (threshold),
    .b           (norm),
    .y           (quotient),
    .done        (divide_done)
  );

  // norm <= threshold, subnormals read as zero
  logic norm_zero;
  logic threshold_zero;
  logic either_nan;
  logic norm_within;

  assign norm_zero = norm[30:23] == 8'd0;
  assign threshold_zero = threshold[30:23] == 8'd0;
  assign either_nan = (norm[30:23] == 8'd255 && norm[22:0] != 23'd0)
                   || (threshold[30:23] == 8'd255 && threshold[22:0] != 23'd0);

  always_comb begin
    if (either_nan)
      norm_within = 1'b0;
    else if (norm_zero && threshold_zero)
      norm_within = 1'b1;
    else if (norm[31] != threshold[31])
      norm_within = norm[31];
    else if (norm[31])
      norm_within = norm[30:0] >= threshold[30:0];
    else
      norm_within = norm[30:0] <= threshold[30:0];
  end

  // per-tensor flags
  logic unclipped;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skip <= 1'b0;
      unclipped <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= divide_done;
      if (start)
        skip <= non_finite;
      if (sqrt_done)
        unclipped <= norm_within;
    end
  end

  // clamp
  logic result_clk;

  opu_clock_gate u_result_clock_gate (
    .clk         (clk),
    .enable      (divide_done || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (skip)
      coefficient <= 32'd0;
    else if (unclipped)
      coefficient <= 32'h3f800000;
    else
      coefficient <= quotient;
  end

endmodule
