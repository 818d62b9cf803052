`timescale 1ns/1ps
module tb_update_lane;

  parameter string STEPS = "steps.hex";
  parameter string CONFIGS = "configs.hex";
  parameter string GAPS = "gaps.hex";
  parameter int STEP_COUNT = 1;
  parameter int TENSOR_COUNT = 1;

  logic             clk;
  logic             rst_n;
  logic             advance;
  logic [7:0]       step_code;
  logic [7:0]       step_scale;
  logic             step_update;
  logic             step_last;
  logic             step_bank;
  logic [63:0]      read_data;
  logic [1:0][31:0] cfg_lr;
  logic [1:0][31:0] cfg_beta1;
  logic [1:0][31:0] cfg_one_minus_beta1;
  logic [1:0][31:0] cfg_beta2;
  logic [1:0][31:0] cfg_one_minus_beta2;
  logic [1:0][31:0] cfg_eps;
  logic [1:0][31:0] cfg_wd;
  logic [1:0][31:0] cfg_bc1;
  logic [1:0][31:0] cfg_bc2;
  logic [1:0][31:0] cfg_coef;
  logic [1:0]       cfg_skip;
  logic [1:0][7:0]  cfg_out_scale;
  logic [63:0]      writeback_data;
  logic [7:0]       weight_code;
  logic             weight_valid;
  logic             weight_last;
  logic             weight_bank;
  logic [31:0]      amax_value;
  logic             amax_valid;

  logic [103:0] steps [STEP_COUNT];
  logic [335:0] configs [TENSOR_COUNT];
  logic [7:0]   gaps [STEP_COUNT];

  opu_update_lane u_dut (.*, .test_enable(1'b0));

  initial begin
    clk = 0;
    forever #1 clk = ~clk;
  end

  task automatic load_config(input int tensor, input logic bank);
    logic [335:0] c;
    c = configs[tensor];
    cfg_lr[bank] = c[335:304];
    cfg_beta1[bank] = c[303:272];
    cfg_one_minus_beta1[bank] = c[271:240];
    cfg_beta2[bank] = c[239:208];
    cfg_one_minus_beta2[bank] = c[207:176];
    cfg_eps[bank] = c[175:144];
    cfg_wd[bank] = c[143:112];
    cfg_bc1[bank] = c[111:80];
    cfg_bc2[bank] = c[79:48];
    cfg_coef[bank] = c[47:16];
    cfg_skip[bank] = c[8];
    cfg_out_scale[bank] = c[7:0];
  endtask

  // step record: code, scale, flags (start, bank, last, update), tensor, word
  initial begin
    $readmemh(STEPS, steps);
    $readmemh(CONFIGS, configs);
    $readmemh(GAPS, gaps);
    rst_n = 0;
    advance = 0;
    read_data = {$urandom, $urandom};
    step_code = 0;
    step_scale = 0;
    step_update = 0;
    step_last = 0;
    step_bank = 0;
    cfg_skip = 0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1;
    @(posedge clk);
    #0.1;
    for (int s = 0; s < STEP_COUNT; s++) begin
      logic [103:0] record;
      record = steps[s];
      for (int g = 0; g < gaps[s]; g++) begin
        advance = 0;
        @(posedge clk);
        #0.1;
        read_data = {$urandom, $urandom};
      end
      if (record[83]) load_config(int'(record[79:64]), record[82]);
      advance = 1;
      step_code = record[103:96];
      step_scale = record[95:88];
      step_update = record[80];
      step_last = record[81];
      step_bank = record[82];
      $display("OUT %0d %h %h %b %b %b %h %b", s, writeback_data, weight_code, weight_valid, weight_last, weight_bank, amax_value, amax_valid);
      @(posedge clk);
      #0.1;
      advance = 0;
      step_code = $urandom;
      step_scale = $urandom;
      step_update = $urandom;
      step_last = $urandom;
      step_bank = $urandom;
      read_data = record[63:0];
    end
    $display("DONE");
    $finish;
  end

endmodule
