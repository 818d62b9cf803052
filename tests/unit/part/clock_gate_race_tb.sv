module clock_gate_race_tb;
  logic clk = 0, enable = 0, gated_clk, gated_edge = 0;
  logic [7:0] source = 0, gated_copy = 0, plain_copy = 0;
  int errors = 0, gated_edges = 0;
  always #5 clk = ~clk;
  opu_clock_gate u_gate (.clk(clk), .enable(enable), .test_enable(1'b0), .gated_clk(gated_clk));
  always_ff @(posedge clk) source <= source + 8'd1;
  always_ff @(posedge clk) enable <= source[1];
  always_ff @(posedge clk) plain_copy <= source;
  always_ff @(posedge gated_clk) gated_copy <= source;
  // both copies must hold the value that source had before the shared edge
  always @(posedge gated_clk) begin gated_edges++; gated_edge = 1; end
  always @(negedge clk) begin if (gated_edge && gated_copy !== plain_copy) errors++; gated_edge = 0; end
  initial begin
    repeat (200) @(posedge clk);
    if (errors == 0 && gated_edges > 90 && gated_edges < 110) $display("BENCH PASS gated edges %0d", gated_edges);
    else $display("BENCH FAIL errors %0d gated edges %0d", errors, gated_edges);
    $finish;
  end
endmodule
