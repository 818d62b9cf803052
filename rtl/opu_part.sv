module opu_part #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [159:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,

  output logic [159:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,

  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,

  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  localparam int WIDTH = 64 * LANES;

  // chains are stitched by the flow
  assign scan_out = '0;

  // boundary reset register
  logic reset_n;
  logic ports_enable;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ready and valid registers fall with the reset they are about to see
  assign ports_enable = rst_n && reset_n;

  // ingress
  logic                  advance;
  logic                  step_room;
  logic                  norm_total_valid;
  logic                  step_pass2;
  logic                  step_last;
  logic [7:0]            step_scale;
  logic [LANES-1:0]      step_mark;
  logic [LANES-1:0][7:0] step_code;
  logic [LANES-1:0][63:0] step_fill;
  logic                  step_bank;
  logic [LANES-1:0]      elem_valid;
  logic                  pass_end;
  logic [1:0][31:0]      cfg_lr;
  logic [1:0][31:0]      cfg_beta1;
  logic [1:0][31:0]      cfg_one_minus_beta1;
  logic [1:0][31:0]      cfg_beta2;
  logic [1:0][31:0]      cfg_one_minus_beta2;
  logic [1:0][31:0]      cfg_eps;
  logic [1:0][31:0]      cfg_wd;
  logic [1:0][31:0]      cfg_bc1;
  logic [1:0][31:0]      cfg_bc2;
  logic [1:0][31:0]      cfg_coef;
  logic [1:0]            cfg_skip;
  logic [1:0][7:0]       cfg_out_scale;
  logic [1:0][5:0]       cfg_tensor;
  logic                  ack_event;
  logic [5:0]            ack_tensor;

  opu_part_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk                 (clk),
    .rst_n               (reset_n),
    .ports_enable        (ports_enable),
    .test_enable         (scan_en),
    .bist_mode           (bist_mode),
    .in_data             (in_data),
    .in_valid            (in_valid),
    .in_ready            (in_ready),
    .step_room           (step_room),
    .norm_total_valid    (norm_total_valid),
    .advance             (advance),
    .step_pass2          (step_pass2),
    .step_last           (step_last),
    .step_scale          (step_scale),
    .step_mark           (step_mark),
    .step_code           (step_code),
    .step_fill           (step_fill),
    .step_bank           (step_bank),
    .elem_valid          (elem_valid),
    .pass_end            (pass_end),
    .cfg_lr              (cfg_lr),
    .cfg_beta1           (cfg_beta1),
    .cfg_one_minus_beta1 (cfg_one_minus_beta1),
    .cfg_beta2           (cfg_beta2),
    .cfg_one_minus_beta2 (cfg_one_minus_beta2),
    .cfg_eps             (cfg_eps),
    .cfg_wd              (cfg_wd),
    .cfg_bc1             (cfg_bc1),
    .cfg_bc2             (cfg_bc2),
    .cfg_coef            (cfg_coef),
    .cfg_skip            (cfg_skip),
    .cfg_out_scale       (cfg_out_scale),
    .cfg_tensor          (cfg_tensor),
    .ack_event           (ack_event),
    .ack_tensor          (ack_tensor)
  );

  // lanes
  logic [WIDTH-1:0]       read_data;
  logic [WIDTH-1:0]       writeback_data;
  logic [LANES-1:0][31:0] total;
  logic [LANES-1:0][31:0] gradient_amax;
  logic [LANES-1:0][7:0]  weight_code;
  logic [LANES-1:0]       weight_valid;
  logic [LANES-1:0][31:0] weight_amax;

  // lane 1 repeats the timing flags of lane 0, which alone are used
  /* verilator lint_off UNUSEDSIGNAL */
  logic [LANES-1:0]       total_valid;
  logic [LANES-1:0]       weight_last;
  logic [LANES-1:0]       weight_bank;
  logic [LANES-1:0]       weight_amax_valid;
  /* verilator lint_on UNUSEDSIGNAL */

  opu_norm_lane u_norm_lane0 (
    .clk         (clk),
    .rst_n       (reset_n),
    .elem_valid  (elem_valid[0]),
    .elem_code   (step_code[0]),
    .elem_scale  (step_scale),
    .pass_end    (pass_end),
    .test_enable (scan_en),
    .total_valid (total_valid[0]),
    .total       (total[0]),
    .amax        (gradient_amax[0])
  );

  opu_update_lane u_update_lane0 (
    .clk                 (clk),
    .rst_n               (reset_n),
    .test_enable         (scan_en),
    .advance             (advance),
    .step_code           (step_code[0]),
    .step_scale          (step_scale),
    .step_update         (step_pass2 && !step_mark[0]),
    .step_last           (step_pass2 && step_last),
    .step_bank           (step_bank),
    .read_data           (read_data[63:0]),
    .cfg_lr              (cfg_lr),
    .cfg_beta1           (cfg_beta1),
    .cfg_one_minus_beta1 (cfg_one_minus_beta1),
    .cfg_beta2           (cfg_beta2),
    .cfg_one_minus_beta2 (cfg_one_minus_beta2),
    .cfg_eps             (cfg_eps),
    .cfg_wd              (cfg_wd),
    .cfg_bc1             (cfg_bc1),
    .cfg_bc2             (cfg_bc2),
    .cfg_coef            (cfg_coef),
    .cfg_skip            (cfg_skip),
    .cfg_out_scale       (cfg_out_scale),
    .writeback_data      (writeback_data[63:0]),
    .weight_code         (weight_code[0]),
    .weight_valid        (weight_valid[0]),
    .weight_last         (weight_last[0]),
    .weight_bank         (weight_bank[0]),
    .amax_value          (weight_amax[0]),
    .amax_valid          (weight_amax_valid[0])
  );

  // partition partial and weight amax
  logic        partial_event;
  logic [31:0] partial_sum;
  logic [31:0] partial_amax;
  logic [31:0] amax_value;

  assign norm_total_valid = total_valid[0];

  if (LANES == 1) begin : g_one_lane
    assign partial_event = total_valid[0];
    assign partial_sum = total[0];
    assign partial_amax = gradient_amax[0];
    assign amax_value = weight_amax[0];
  end else begin : g_two_lanes
    opu_norm_lane u_norm_lane1 (
      .clk         (clk),
      .rst_n       (reset_n),
      .elem_valid  (elem_valid[1]),
      .elem_code   (step_code[1]),
      .elem_scale  (step_scale),
      .pass_end    (pass_end),
      .test_enable (scan_en),
      .total_valid (total_valid[1]),
      .total       (total[1]),
      .amax        (gradient_amax[1])
    );

    opu_update_lane u_update_lane1 (
      .clk                 (clk),
      .rst_n               (reset_n),
      .test_enable         (scan_en),
      .advance             (advance),
      .step_code           (step_code[1]),
      .step_scale          (step_scale),
      .step_update         (step_pass2 && !step_mark[1]),
      .step_last           (step_pass2 && step_last),
      .step_bank           (step_bank),
      .read_data           (read_data[127:64]),
      .cfg_lr              (cfg_lr),
      .cfg_beta1           (cfg_beta1),
      .cfg_one_minus_beta1 (cfg_one_minus_beta1),
      .cfg_beta2           (cfg_beta2),
      .cfg_one_minus_beta2 (cfg_one_minus_beta2),
      .cfg_eps             (cfg_eps),
      .cfg_wd              (cfg_wd),
      .cfg_bc1             (cfg_bc1),
      .cfg_bc2             (cfg_bc2),
      .cfg_coef            (cfg_coef),
      .cfg_skip            (cfg_skip),
      .cfg_out_scale       (cfg_out_scale),
      .writeback_data      (writeback_data[127:64]),
      .weight_code         (weight_code[1]),
      .weight_valid        (weight_valid[1]),
      .weight_last         (weight_last[1]),
      .weight_bank         (weight_bank[1]),
      .amax_value          (weight_amax[1]),
      .amax_valid          (weight_amax_valid[1])
    );

    // lane 0 total first, then lane 1
    logic [1:0]  sum_pending;
    logic        sum_clk;
    logic [31:0] larger_amax;
    logic [31:0] amax_stage;

    always_ff @(posedge clk) begin
      if (!reset_n)
        sum_pending <= 2'b00;
      else
        sum_pending <= {sum_pending[0], total_valid[0]};
    end

    opu_clock_gate u_sum_gate (
      .clk         (clk),
      .enable      (total_valid[0] || sum_pending[0] || !reset_n),
      .test_enable (scan_en),
      .gated_clk   (sum_clk)
    );

    opu_fp32_add u_lane_sum (
      .clk (sum_clk),
      .a   (total[0]),
      .b   (total[1]),
      .y   (partial_sum)
    );

    // amax values are magnitudes, and the quiet NaN compares above every other value
    assign larger_amax = gradient_amax[1][30:0] > gradient_amax[0][30:0] ? gradient_amax[1] : gradient_amax[0];

    always_ff @(posedge sum_clk) begin
      amax_stage <= larger_amax;
      partial_amax <= amax_stage;
    end

    assign partial_event = sum_pending[1];
    assign amax_value = weight_amax[1][30:0] > weight_amax[0][30:0] ? weight_amax[1] : weight_amax[0];
  end

  // state memories
  logic             bist_ce;
  logic             bist_we;
  logic [7:0]       bist_addr;
  logic [WIDTH-1:0] bist_wdata;
  logic [3:0][WIDTH-1:0] bist_rdata;
  logic [WIDTH-1:0] drain_data;
  logic             drain_empty;

  opu_state_banks #(
    .LANES (LANES)
  ) u_banks (
    .clk            (clk),
    .rst_n          (reset_n),
    .advance        (advance),
    .step_pass2     (step_pass2),
    .fill_data      (step_fill),
    .writeback_data (writeback_data),
    .read_data      (read_data),
    .drain_data     (drain_data),
    .drain_empty    (drain_empty),
    .bist_mode      (bist_mode),
    .bist_ce        (bist_ce),
    .bist_we        (bist_we),
    .bist_addr      (bist_addr),
    .bist_wdata     (bist_wdata),
    .bist_rdata     (bist_rdata)
  );

  // egress
  opu_part_egress #(
    .LANES (LANES)
  ) u_egress (
    .clk           (clk),
    .rst_n         (reset_n),
    .ports_enable  (ports_enable),
    .test_enable   (scan_en),
    .advance       (advance),
    .step_room     (step_room),
    .weight_code   (weight_code),
    .weight_valid  (weight_valid),
    .weight_last   (weight_last[0]),
    .weight_bank   (weight_bank[0]),
    .cfg_out_scale (cfg_out_scale),
    .cfg_tensor    (cfg_tensor),
    .drain_data    (drain_data),
    .drain_empty   (drain_empty),
    .partial_event (partial_event),
    .partial_sum   (partial_sum),
    .partial_amax  (partial_amax),
    .ack_event     (ack_event),
    .ack_tensor    (ack_tensor),
    .amax_event    (advance && weight_amax_valid[0]),
    .amax_value    (amax_value),
    .out_data      (out_data),
    .out_valid     (out_valid),
    .out_ready     (out_ready)
  );

  // memory test
  opu_part_bist #(
    .LANES (LANES)
  ) u_bist (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_mode    (bist_mode),
    .bist_start   (bist_start),
    .bist_done    (bist_done),
    .bist_fail    (bist_fail),
    .memory_ce    (bist_ce),
    .memory_we    (bist_we),
    .memory_addr  (bist_addr),
    .memory_wdata (bist_wdata),
    .memory_rdata (bist_rdata)
  );

endmodule
