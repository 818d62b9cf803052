module opu_part_ingress #(
  parameter int LANES = 1
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        ports_enable,
  input  logic                        test_enable,
  input  logic                        bist_mode,

  input  logic [159:0]                in_data,
  input  logic                        in_valid,
  output logic                        in_ready,

  input  logic                        step_room,
  input  logic                        norm_total_valid,

  output logic                        advance,
  output logic                        step_pass2,
  output logic                        step_last,
  output logic [7:0]                  step_scale,
  output logic [LANES-1:0]            step_mark,
  output logic [LANES-1:0][7:0]       step_code,
  output logic [LANES-1:0][63:0]      step_fill,
  output logic                        step_bank,

  output logic [LANES-1:0]            elem_valid,
  output logic                        pass_end,

  output logic [1:0][31:0]            cfg_lr,
  output logic [1:0][31:0]            cfg_beta1,
  output logic [1:0][31:0]            cfg_one_minus_beta1,
  output logic [1:0][31:0]            cfg_beta2,
  output logic [1:0][31:0]            cfg_one_minus_beta2,
  output logic [1:0][31:0]            cfg_eps,
  output logic [1:0][31:0]            cfg_wd,
  output logic [1:0][31:0]            cfg_bc1,
  output logic [1:0][31:0]            cfg_bc2,
  output logic [1:0][31:0]            cfg_coef,
  output logic [1:0]                  cfg_skip,
  output logic [1:0][7:0]             cfg_out_scale,
  output logic [1:0][5:0]             cfg_tensor,

  output logic                        ack_event,
  output logic [5:0]                  ack_tensor
);

  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_CONFIG = 3'd1;
  localparam logic [2:0] KIND_PASS1 = 3'd2;
  localparam logic [2:0] KIND_PASS2 = 3'd3;
  localparam logic [2:0] KIND_COEFFICIENT = 3'd4;
  localparam logic [31:0] FP32_ONE = 32'h3F80_0000;

  // input register, skid buffer and head register
  // step beats wait in the head register so that advance is computed from registered state alone
  // configuration and coefficient beats are consumed from the input register once the head is empty
  logic         input_valid;
  logic [159:0] input_data;
  logic         skid_valid;
  logic [159:0] skid_data;
  logic         head_valid;
  logic         in_ready_q;
  logic         step_pass1;

  logic [2:0]   input_kind;
  logic         input_step;
  logic         head_free;
  logic         input_to_head;
  logic         input_consume;
  logic         input_free;
  logic         in_fire;
  logic         input_load;
  logic         skid_load;
  logic         head_valid_next;
  logic         skid_valid_next;

  assign input_kind = input_data[2:0];
  assign input_step = input_kind == KIND_IDLE || input_kind == KIND_PASS1 || input_kind == KIND_PASS2;
  assign head_free = !head_valid || advance;
  assign input_to_head = input_valid && input_step && head_free;
  assign input_consume = input_valid && !input_step && !head_valid;
  assign input_free = !input_valid || input_to_head || input_consume;
  assign in_fire = in_valid && in_ready_q;
  assign input_load = input_free && (skid_valid || in_fire);
  assign skid_load = in_fire && !input_free;
  assign head_valid_next = (head_valid && !advance) || input_to_head;
  assign skid_valid_next = (skid_valid && !input_free) || skid_load;
  assign in_ready = in_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      head_valid <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      input_valid <= (input_valid && !input_free) || input_load;
      skid_valid <= skid_valid_next;
      head_valid <= head_valid_next;
      in_ready_q <= ports_enable && !bist_mode && !skid_valid_next;
    end
  end

  logic input_clk;
  logic skid_clk;
  logic head_clk;

  opu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (input_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (input_clk)
  );

  opu_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (skid_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  opu_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (input_to_head || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= skid_valid ? skid_data : in_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_data <= in_data;
  end

  // head fields, step beats only
  always_ff @(posedge head_clk) begin
    if (!rst_n) begin
      step_pass1 <= 1'b0;
      step_pass2 <= 1'b0;
      step_last <= 1'b0;
    end else begin
      step_pass1 <= input_kind == KIND_PASS1;
      step_pass2 <= input_kind == KIND_PASS2;
      step_last <= input_data[3];
    end
    step_scale <= input_data[11:4];
    step_mark <= input_data[12 +: LANES];
    for (int lane = 0; lane < LANES; lane++) begin
      step_code[lane] <= input_data[16 + 72 * lane +: 8];
      step_fill[lane] <= input_data[24 + 72 * lane +: 64];
    end
  end

  // step advance
  logic norm_busy;
  logic head_pass1_next;
  logic norm_hold;

  // the norm lanes are not given a new pass 1 before their totals are out
  assign head_pass1_next = input_to_head ? input_kind == KIND_PASS1 : step_pass1;
  assign norm_hold = head_pass1_next && (norm_busy || pass_end);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      advance <= 1'b0;
      norm_busy <= 1'b0;
    end else begin
      advance <= head_valid_next && step_room && !norm_hold;
      norm_busy <= (norm_busy && !norm_total_valid) || pass_end;
    end
  end

  // pass-1 elements
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      elem_valid[lane] = advance && step_pass1 && !step_mark[lane];
  end

  assign pass_end = advance && step_pass1 && step_last;

  // tensor start and bank switching
  logic config_seen;
  logic write_bank;
  logic tensor_bank;
  logic tensor_start;
  logic config_write;
  logic coefficient_write;

  assign tensor_start = advance && step_pass1 && config_seen;
  assign config_write = input_consume && input_kind == KIND_CONFIG;
  assign coefficient_write = input_consume && input_kind == KIND_COEFFICIENT;
  assign step_bank = config_seen && step_pass1 ? write_bank : tensor_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_seen <= 1'b0;
      write_bank <= 1'b0;
      tensor_bank <= 1'b0;
    end else begin
      if (tensor_start) begin
        config_seen <= 1'b0;
        write_bank <= !write_bank;
        tensor_bank <= write_bank;
      end else if (config_write) begin
        config_seen <= 1'b1;
      end
    end
  end

  assign ack_event = coefficient_write;
  assign ack_tensor = input_data[62:57];

  // one minus beta, formed while the page is written
  logic       beta_sample;
  logic [1:0] beta_pending;
  logic [1:0] beta_pending_bank;
  logic       beta_clk;
  logic [31:0] one_minus_beta1;
  logic [31:0] one_minus_beta2;

  assign beta_sample = config_write && !input_data[4];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beta_pending <= 2'b00;
      beta_pending_bank <= 2'b00;
    end else begin
      beta_pending <= {beta_pending[0], beta_sample};
      beta_pending_bank <= {beta_pending_bank[0], write_bank};
    end
  end

  opu_clock_gate u_beta_gate (
    .clk         (clk),
    .enable      (beta_sample || beta_pending[0] || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (beta_clk)
  );

  opu_fp32_add u_one_minus_beta1 (
    .clk (beta_clk),
    .a   (FP32_ONE),
    .b   ({!input_data[79], input_data[78:48]}),
    .y   (one_minus_beta1)
  );

  opu_fp32_add u_one_minus_beta2 (
    .clk (beta_clk),
    .a   (FP32_ONE),
    .b   ({!input_data[111], input_data[110:80]}),
    .y   (one_minus_beta2)
  );

  // configuration and coefficient banks
  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    logic page0_clk;
    logic page1_clk;
    logic beta_clk_bank;
    logic coefficient_clk;

    opu_clock_gate u_page0_gate (
      .clk         (clk),
      .enable      ((config_write && !input_data[4] && write_bank == bank) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (page0_clk)
    );

    opu_clock_gate u_page1_gate (
      .clk         (clk),
      .enable      ((config_write && input_data[4] && write_bank == bank) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (page1_clk)
    );

    opu_clock_gate u_beta_bank_gate (
      .clk         (clk),
      .enable      ((beta_pending[1] && beta_pending_bank[1] == bank) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (beta_clk_bank)
    );

    opu_clock_gate u_coefficient_gate (
      .clk         (clk),
      .enable      ((coefficient_write && tensor_bank == bank) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (coefficient_clk)
    );

    logic [31:0] learning_rate;
    logic [31:0] beta1;
    logic [31:0] beta2;
    logic [31:0] epsilon;
    logic [5:0]  tensor;
    logic [31:0] weight_decay;
    logic [31:0] bias_correction1;
    logic [31:0] bias_correction2;
    logic [31:0] beta1_complement;
    logic [31:0] beta2_complement;
    logic [31:0] coefficient;
    logic [7:0]  out_scale;
    logic        skip;

    always_ff @(posedge page0_clk) begin
      if (!rst_n) begin
        learning_rate <= '0;
        beta1 <= '0;
        beta2 <= '0;
        epsilon <= '0;
        tensor <= '0;
      end else begin
        learning_rate <= input_data[47:16];
        beta1 <= input_data[79:48];
        beta2 <= input_data[111:80];
        epsilon <= input_data[143:112];
        tensor <= input_data[149:144];
      end
    end

    always_ff @(posedge page1_clk) begin
      if (!rst_n) begin
        weight_decay <= '0;
        bias_correction1 <= '0;
        bias_correction2 <= '0;
      end else begin
        weight_decay <= input_data[47:16];
        bias_correction1 <= input_data[79:48];
        bias_correction2 <= input_data[111:80];
      end
    end

    always_ff @(posedge beta_clk_bank) begin
      if (!rst_n) begin
        beta1_complement <= '0;
        beta2_complement <= '0;
      end else begin
        beta1_complement <= one_minus_beta1;
        beta2_complement <= one_minus_beta2;
      end
    end

    always_ff @(posedge coefficient_clk) begin
      if (!rst_n) begin
        coefficient <= '0;
        out_scale <= '0;
        skip <= 1'b0;
      end else begin
        coefficient <= input_data[47:16];
        out_scale <= input_data[55:48];
        skip <= input_data[56];
      end
    end
  end

  assign cfg_lr = {g_bank[1].learning_rate, g_bank[0].learning_rate};
  assign cfg_beta1 = {g_bank[1].beta1, g_bank[0].beta1};
  assign cfg_beta2 = {g_bank[1].beta2, g_bank[0].beta2};
  assign cfg_eps = {g_bank[1].epsilon, g_bank[0].epsilon};
  assign cfg_tensor = {g_bank[1].tensor, g_bank[0].tensor};
  assign cfg_wd = {g_bank[1].weight_decay, g_bank[0].weight_decay};
  assign cfg_bc1 = {g_bank[1].bias_correction1, g_bank[0].bias_correction1};
  assign cfg_bc2 = {g_bank[1].bias_correction2, g_bank[0].bias_correction2};
  assign cfg_one_minus_beta1 = {g_bank[1].beta1_complement, g_bank[0].beta1_complement};
  assign cfg_one_minus_beta2 = {g_bank[1].beta2_complement, g_bank[0].beta2_complement};
  assign cfg_coef = {g_bank[1].coefficient, g_bank[0].coefficient};
  assign cfg_out_scale = {g_bank[1].out_scale, g_bank[0].out_scale};
  assign cfg_skip = {g_bank[1].skip, g_bank[0].skip};

endmodule
