`timescale 1ns / 1ps

module opu_part_reset_tb;

  parameter int LANES = 1;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_ready;
  logic         out_valid;
  logic         bist_done;
  logic         bist_fail;
  logic [159:0] out_data;
  logic [7:0]   scan_out;
  int           errors = 0;

  always #0.5 clk = !clk;

  opu_part #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (160'bx),
    .in_valid   (1'b0),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (1'b1),
    .bist_mode  (1'b0),
    .bist_start (1'b0),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  task automatic expect_outputs(string when, logic ready);
    if (in_ready !== ready || out_valid !== 1'b0 || bist_done !== 1'b0 || bist_fail !== 1'b0 || scan_out !== 8'd0) begin
      $display("ERROR %s: in_ready %b out_valid %b bist_done %b bist_fail %b scan_out %b", when, in_ready, out_valid,
               bist_done, bist_fail, scan_out);
      errors++;
    end
  endtask

  initial begin
    repeat (2) @(posedge clk);
    #0.1 expect_outputs("after two reset cycles", 1'b0);
    rst_n = 1'b1;
    @(posedge clk);
    #0.1 expect_outputs("after the release edge", 1'b0);
    @(posedge clk);
    #0.1 expect_outputs("one edge later", 1'b1);
    repeat (600) begin
      @(posedge clk);
      #0.1 expect_outputs("idle", 1'b1);
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
