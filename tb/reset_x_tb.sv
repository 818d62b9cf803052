`timescale 1ns / 1ps

module reset_x_tb;

  parameter real CLK_PERIOD = 1.111;
  parameter real TCK_PERIOD = 20.0;
  parameter int RESET_CYCLES = 2;
  parameter int WATCH_CYCLES = 40;

  logic clk = 1'b0;
  logic rst_n;
  int   unknown = 0;
  int   watched = 0;

  always #(CLK_PERIOD / 2) clk = !clk;

  // Icarus reads $isunknown of a concatenation wrongly, so unknown bits are found by reduction

`ifdef RESET_X_CLUSTER

  logic          tck = 1'b0;
  logic          trst_n;
  logic          fab_in_ready;
  logic [1279:0] fab_out_data;
  logic          fab_out_valid;
  logic          tdo;
  logic [7:0]    scan_out;

  always #(TCK_PERIOD / 2) tck = !tck;

  // data inputs stay unknown throughout, so that only the controls decide
  opu_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_in_data   ({1280{1'bx}}),
    .fab_in_valid  (1'b0),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (1'b1),
    .tck           (tck),
    .tms           (1'b1),
    .tdi           (1'bx),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'bx),
    .scan_out      (scan_out)
  );

  task automatic watch(string when);
    watched++;
    if ((^{fab_in_ready, fab_out_valid, tdo}) === 1'bx) begin
      unknown++;
      $display("reset_x: %s: unknown control output: fab_in_ready %b fab_out_valid %b tdo %b", when, fab_in_ready,
               fab_out_valid, tdo);
    end
  endtask

`else

  logic         in_ready;
  logic [159:0] out_data;
  logic         out_valid;
  logic         bist_done;
  logic         bist_fail;
  logic [7:0]   scan_out;

  // data inputs stay unknown throughout, so that only the controls decide
  opu_part dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    ({160{1'bx}}),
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
    .scan_in    (8'bx),
    .scan_out   (scan_out)
  );

  task automatic watch(string when);
    watched++;
    if ((^{in_ready, out_valid, bist_done, bist_fail}) === 1'bx) begin
      unknown++;
      $display("reset_x: %s: unknown control output: in_ready %b out_valid %b bist_done %b bist_fail %b", when,
               in_ready, out_valid, bist_done, bist_fail);
    end
  endtask

`endif

  // the resets start unknown and fall before the first clock edge, so that a reset on the edge of trst_n sees one
  initial begin
    #(CLK_PERIOD / 10);
    rst_n = 1'b0;
`ifdef RESET_X_CLUSTER
    trst_n = 1'b0;
`endif
  end

  // outputs are sampled in the middle of the low phase, away from every edge
  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    #(CLK_PERIOD / 4);
    rst_n = 1'b1;
`ifdef RESET_X_CLUSTER
    trst_n = 1'b1;
`endif
    @(negedge clk);
    #(CLK_PERIOD / 4);
    watch("end of reset");
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk);
      #(CLK_PERIOD / 4);
      watch($sformatf("cycle %0d after reset", cycle));
    end

`ifdef RESET_X_PROBE
    if (probe.initialised != 0)
      $display("reset_x: %0d cell models start from a known value, so this run cannot show an unknown start",
               probe.initialised);
`endif
    $display("reset_x: %0d samples over %0d cycles after %0d reset cycles, %0d with an unknown control output",
             watched, WATCH_CYCLES, RESET_CYCLES, unknown);
`ifdef RESET_X_PROBE
    if (unknown == 0 && probe.initialised == 0 && watched == WATCH_CYCLES + 1)
`else
    if (unknown == 0 && watched == WATCH_CYCLES + 1)
`endif
      $display("RESET_X PASS");
    else
      $display("RESET_X FAIL");
    $finish;
  end

`ifdef RESET_X_PROBE
  reset_x_probe probe ();
`endif

endmodule
