`timescale 1ns/1ps
module tb_norm_lane;

  parameter string CYCLES = "cycles.hex";
  parameter int CYCLE_COUNT = 1;

  logic        clk;
  logic        rst_n;
  logic        elem_valid;
  logic [7:0]  elem_code;
  logic [7:0]  elem_scale;
  logic        pass_end;
  logic        total_valid;
  logic [31:0] total;
  logic [31:0] amax;
  logic [23:0] cycles [CYCLE_COUNT];

  opu_norm_lane u_dut (.*, .test_enable(1'b0));

  initial begin
    clk = 0;
    forever #1 clk = ~clk;
  end

  // cycle record: flags (pass end, valid), code, scale
  initial begin
    $readmemh(CYCLES, cycles);
    rst_n = 0;
    elem_valid = 0;
    pass_end = 0;
    elem_code = 0;
    elem_scale = 0;
    repeat (3) @(posedge clk);
    #0.1;
    rst_n = 1;
    for (int c = 0; c < CYCLE_COUNT; c++) begin
      elem_valid = cycles[c][16];
      pass_end = cycles[c][17];
      elem_code = cycles[c][15:8];
      elem_scale = cycles[c][7:0];
      if (total_valid) $display("TOTAL %0d %h %h", c, total, amax);
      @(posedge clk);
      #0.1;
    end
    $display("DONE");
    $finish;
  end

endmodule
