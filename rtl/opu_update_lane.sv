module opu_update_lane (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             test_enable,
  input  logic             advance,
  input  logic [7:0]       step_code,
  input  logic [7:0]       step_scale,
  input  logic             step_update,
  input  logic             step_last,
  input  logic             step_bank,
  input  logic [63:0]      read_data,
  input  logic [1:0][31:0] cfg_lr,
  input  logic [1:0][31:0] cfg_beta1,
  input  logic [1:0][31:0] cfg_one_minus_beta1,
  input  logic [1:0][31:0] cfg_beta2,
  input  logic [1:0][31:0] cfg_one_minus_beta2,
  input  logic [1:0][31:0] cfg_eps,
  input  logic [1:0][31:0] cfg_wd,
  input  logic [1:0][31:0] cfg_bc1,
  input  logic [1:0][31:0] cfg_bc2,
  input  logic [1:0][31:0] cfg_coef,
  input  logic [1:0]       cfg_skip,
  input  logic [1:0][7:0]  cfg_out_scale,
  output logic [63:0]      writeback_data,
  output logic [7:0]       weight_code,
  output logic             weight_valid,
  output logic             weight_last,
  output logic             weight_bank,
  output logic [31:0]      amax_value,
  output logic             amax_valid
);

  // stage k holds the element that entered k advances ago; stage 40 is at the outputs and is written
  // back at the next advance, which makes the read-to-write-back latency 41 steps.
  localparam int LAST_STAGE = 40;

  // clock gates
  logic step_enable;
  logic advanced;
  logic capture_enable;
  logic clk_control;
  logic clk_front;
  logic clk_middle;
  logic clk_back;
  logic clk_capture;

  assign step_enable = advance || !rst_n;
  assign capture_enable = advanced || !rst_n;

  opu_clock_gate u_gate_control (
    .clk        (clk),
    .enable     (step_enable),
    .test_enable(test_enable),
    .gated_clk  (clk_control)
  );

  opu_clock_gate u_gate_front (
    .clk        (clk),
    .enable     (step_enable),
    .test_enable(test_enable),
    .gated_clk  (clk_front)
  );

  opu_clock_gate u_gate_middle (
    .clk        (clk),
    .enable     (step_enable),
    .test_enable(test_enable),
    .gated_clk  (clk_middle)
  );

  opu_clock_gate u_gate_back (
    .clk        (clk),
    .enable     (step_enable),
    .test_enable(test_enable),
    .gated_clk  (clk_back)
  );

  opu_clock_gate u_gate_capture (
    .clk        (clk),
    .enable     (capture_enable),
    .test_enable(test_enable),
    .gated_clk  (clk_capture)
  );

  // read data capture
  logic [63:0] captured_word;
  logic [63:0] state_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advanced <= 1'b0;
    end else begin
      advanced <= advance;
    end
  end

  always_ff @(posedge clk_capture) begin
    captured_word <= read_data;
  end

  assign state_word = advanced ? read_data : captured_word;

  // element flags
  logic [LAST_STAGE:0] update;
  logic [LAST_STAGE:1] modify;
  logic [LAST_STAGE:0] last;
  logic [LAST_STAGE:0] bank;

  always_ff @(posedge clk_control) begin
    if (!rst_n) begin
      update <= '0;
      modify <= '0;
      last <= '0;
      bank <= '0;
    end else begin
      update <= {update[LAST_STAGE-1:0], step_update};
      modify <= {modify[LAST_STAGE-1:1], update[0] && !cfg_skip[bank[0]]};
      last <= {last[LAST_STAGE-1:0], step_last};
      bank <= {bank[LAST_STAGE-1:0], step_bank};
    end
  end

  // decode
  logic [7:0]  code_stage;
  logic [7:0]  scale_stage;
  logic [31:0] gradient;
  logic [31:0] gradient_stage;

  opu_e5m2_decode u_decode (
    .code (code_stage),
    .scale(scale_stage),
    .value(gradient)
  );

  // front: stages 0 to 9
  logic [31:0] weight_front [1:9];
  logic [15:0] first_moment [1:7];
  logic [15:0] second_moment [1:9];
  logic [15:0] first_moment_out [8:9];

  logic [31:0] clipped;
  logic [31:0] first_decay;
  logic [31:0] first_gradient;
  logic [31:0] clipped_square;
  logic [31:0] first_sum;
  logic [31:0] second_decay;
  logic [31:0] second_gradient;
  logic [31:0] second_sum;
  logic [15:0] first_rounded;

  // scalars of the element's bank, selected one step ahead of their use
  logic [31:0] coef_stage;
  logic [31:0] beta1_stage;
  logic [31:0] one_minus_beta1_stage;
  logic [31:0] beta2_stage;
  logic [31:0] one_minus_beta2_stage;

  always_ff @(posedge clk_front) begin
    coef_stage <= cfg_coef[bank[0]];
    beta1_stage <= cfg_beta1[bank[2]];
    one_minus_beta1_stage <= cfg_one_minus_beta1[bank[2]];
    beta2_stage <= cfg_beta2[bank[4]];
    one_minus_beta2_stage <= cfg_one_minus_beta2[bank[4]];
  end

  always_ff @(posedge clk_front) begin
    code_stage <= step_code;
    scale_stage <= step_scale;
    gradient_stage <= gradient;
    weight_front[1] <= state_word[63:32];
    first_moment[1] <= state_word[31:16];
    second_moment[1] <= state_word[15:0];
    for (int k = 2; k <= 9; k++) begin
      weight_front[k] <= weight_front[k-1];
      second_moment[k] <= second_moment[k-1];
    end
    for (int k = 2; k <= 7; k++) begin
      first_moment[k] <= first_moment[k-1];
    end
    first_moment_out[8] <= modify[7] ? first_rounded : first_moment[7];
    first_moment_out[9] <= first_moment_out[8];
  end

  // clip: gc = g * C, with g of three significant bits
  opu_fp32_mul #(
    .B_FRACTION(2)
  ) u_clip (
    .clk(clk_front),
    .a  (coef_stage),
    .b  (gradient_stage),
    .y  (clipped)
  );

  // first moment
  opu_fp32_mul #(
    .B_FRACTION(7)
  ) u_first_decay (
    .clk(clk_front),
    .a  (beta1_stage),
    .b  ({first_moment[3], 16'd0}),
    .y  (first_decay)
  );

  opu_fp32_mul u_first_gradient (
    .clk(clk_front),
    .a  (one_minus_beta1_stage),
    .b  (clipped),
    .y  (first_gradient)
  );

  opu_fp32_add u_first_sum (
    .clk(clk_front),
    .a  (first_decay),
    .b  (first_gradient),
    .y  (first_sum)
  );

  opu_bf16_round u_first_round (
    .value  (first_sum),
    .rounded(first_rounded)
  );

  // second moment
  opu_fp32_mul u_square (
    .clk(clk_front),
    .a  (clipped),
    .b  (clipped),
    .y  (clipped_square)
  );

  opu_fp32_mul #(
    .B_FRACTION(7)
  ) u_second_decay (
    .clk(clk_front),
    .a  (beta2_stage),
    .b  ({second_moment[5], 16'd0}),
    .y  (second_decay)
  );

  opu_fp32_mul u_second_gradient (
    .clk(clk_front),
    .a  (one_minus_beta2_stage),
    .b  (clipped_square),
    .y  (second_gradient)
  );

  opu_fp32_add u_second_sum (
    .clk(clk_front),
    .a  (second_decay),
    .b  (second_gradient),
    .y  (second_sum)
  );

  // middle: stages 10 to 25
  logic [31:0] weight_middle [10:25];
  logic [15:0] first_moment_middle [10:25];
  logic [15:0] second_moment_out [10:25];
  logic [15:0] second_rounded;
  logic [31:0] second_corrected;
  logic [31:0] root_operand;
  logic [31:0] root;
  logic [31:0] first_corrected;

  opu_bf16_round u_second_round (
    .value  (second_sum),
    .rounded(second_rounded)
  );

  logic [31:0] bc2_stage;
  logic [31:0] eps_stage;
  logic [31:0] bc1_stage;
  logic [31:0] wd_stage;

  always_ff @(posedge clk_middle) begin
    bc2_stage <= cfg_bc2[bank[9]];
    eps_stage <= cfg_eps[bank[11]];
    bc1_stage <= cfg_bc1[bank[22]];
    wd_stage <= cfg_wd[bank[24]];
  end

  always_ff @(posedge clk_middle) begin
    weight_middle[10] <= weight_front[9];
    first_moment_middle[10] <= first_moment_out[9];
    second_moment_out[10] <= modify[9] ? second_rounded : second_moment[9];
    for (int k = 11; k <= 25; k++) begin
      weight_middle[k] <= weight_middle[k-1];
      first_moment_middle[k] <= first_moment_middle[k-1];
      second_moment_out[k] <= second_moment_out[k-1];
    end
  end

  // bias correction and rsqrt(vh + eps)
  opu_fp32_mul #(
    .B_FRACTION(7)
  ) u_second_correct (
    .clk(clk_middle),
    .a  (bc2_stage),
    .b  ({second_moment_out[10], 16'd0}),
    .y  (second_corrected)
  );

  opu_fp32_add u_epsilon (
    .clk(clk_middle),
    .a  (second_corrected),
    .b  (eps_stage),
    .y  (root_operand)
  );

  opu_rsqrt u_rsqrt (
    .clk(clk_middle),
    .x  (root_operand),
    .y  (root)
  );

  opu_fp32_mul #(
    .B_FRACTION(7)
  ) u_first_correct (
    .clk(clk_middle),
    .a  (bc1_stage),
    .b  ({first_moment_middle[23], 16'd0}),
    .y  (first_corrected)
  );

  // back: stages 26 to 40
  logic [31:0] weight_back [26:33];
  logic [15:0] first_moment_back [26:LAST_STAGE];
  logic [15:0] second_moment_back [26:LAST_STAGE];
  logic [31:0] weight_out [34:LAST_STAGE];
  logic [7:0]  code_out [35:LAST_STAGE];
  logic [31:0] step_size;
  logic [31:0] weight_decay;
  logic [31:0] direction;
  logic [31:0] weight_step;
  logic [31:0] weight_new;
  logic [31:0] weight_selected;
  logic [7:0]  weight_encoded;

  logic [31:0] lr_stage;
  logic [7:0]  out_scale_stage;

  always_ff @(posedge clk_back) begin
    lr_stage <= cfg_lr[bank[28]];
    out_scale_stage <= cfg_out_scale[bank[33]];
  end

  always_ff @(posedge clk_back) begin
    weight_back[26] <= weight_middle[25];
    first_moment_back[26] <= first_moment_middle[25];
    second_moment_back[26] <= second_moment_out[25];
    for (int k = 27; k <= 33; k++) begin
      weight_back[k] <= weight_back[k-1];
    end
    for (int k = 27; k <= LAST_STAGE; k++) begin
      first_moment_back[k] <= first_moment_back[k-1];
      second_moment_back[k] <= second_moment_back[k-1];
    end
    weight_out[34] <= weight_selected;
    for (int k = 35; k <= LAST_STAGE; k++) begin
      weight_out[k] <= weight_out[k-1];
    end
  end

  // weight: w' = w - lr * (mh * r + wd * w)
  opu_fp32_mul u_step_size (
    .clk(clk_back),
    .a  (first_corrected),
    .b  (root),
    .y  (step_size)
  );

  opu_fp32_mul u_weight_decay (
    .clk(clk_back),
    .a  (wd_stage),
    .b  (weight_middle[25]),
    .y  (weight_decay)
  );

  opu_fp32_add u_direction (
    .clk(clk_back),
    .a  (step_size),
    .b  (weight_decay),
    .y  (direction)
  );

  opu_fp32_mul u_rate (
    .clk(clk_back),
    .a  (lr_stage),
    .b  (direction),
    .y  (weight_step)
  );

  opu_fp32_add u_weight (
    .clk(clk_back),
    .a  (weight_back[31]),
    .b  ({~weight_step[31], weight_step[30:0]}),
    .y  (weight_new)
  );

  // output byte, one step after the weight select
  assign weight_selected = modify[33] ? weight_new : weight_back[33];

  opu_e4m3_encode u_encode (
    .value(weight_out[34]),
    .scale(out_scale_stage),
    .code (weight_encoded)
  );

  // weight bytes are kept at zero outside valid elements, from reset on
  always_ff @(posedge clk_back) begin
    if (!rst_n) begin
      for (int k = 35; k <= LAST_STAGE; k++) begin
        code_out[k] <= '0;
      end
    end else begin
      code_out[35] <= update[34] ? weight_encoded : 8'd0;
      for (int k = 36; k <= LAST_STAGE; k++) begin
        code_out[k] <= code_out[k-1];
      end
    end
  end

  // running weight amax, restarted after the tensor's last element; the comparison runs against
  // the register itself and against zero in parallel, so the restart select stays off the compare
  logic [30:0] amax;
  logic [30:0] candidate;
  logic        candidate_nan;
  logic [31:0] amax_difference;
  logic        candidate_greater;
  logic        candidate_wins;

  assign candidate = weight_out[LAST_STAGE-1][30:0];

  always_ff @(posedge clk_back) begin
    candidate_nan <= weight_out[LAST_STAGE-2][30:23] == 8'hFF && weight_out[LAST_STAGE-2][22:0] != 23'd0;
  end

  // the carry of amax - candidate is clear exactly when the candidate is the larger
  opu_prefix_adder #(
    .WIDTH(31)
  ) u_compare (
    .a       (amax),
    .b       (~candidate),
    .carry_in(1'b1),
    .sum     (amax_difference)
  );

  assign candidate_greater = last[LAST_STAGE] ? candidate != 31'd0 : !amax_difference[31];
  assign candidate_wins = update[LAST_STAGE-1] && !candidate_nan && candidate_greater;

  always_ff @(posedge clk_back) begin
    if (!rst_n) begin
      amax <= '0;
    end else if (candidate_wins) begin
      amax <= candidate;
    end else if (last[LAST_STAGE]) begin
      amax <= '0;
    end
  end

  // outputs
  assign writeback_data = {weight_out[LAST_STAGE], first_moment_back[LAST_STAGE], second_moment_back[LAST_STAGE]};
  assign weight_code = code_out[LAST_STAGE];
  assign weight_valid = update[LAST_STAGE];
  assign weight_last = last[LAST_STAGE];
  assign weight_bank = bank[LAST_STAGE];
  assign amax_value = {1'b0, amax};
  assign amax_valid = last[LAST_STAGE];

endmodule
