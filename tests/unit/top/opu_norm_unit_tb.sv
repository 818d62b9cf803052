module opu_norm_unit_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic start = 1'b0;
  logic [7:0][31:0] partials;
  logic non_finite;
  logic [31:0] threshold;
  logic [31:0] coefficient;
  logic skip;
  logic done;

  always #1 clk = !clk;

  opu_norm_unit u_norm_unit (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (start),
    .partials    (partials),
    .non_finite  (non_finite),
    .threshold   (threshold),
    .coefficient (coefficient),
    .skip        (skip),
    .done        (done)
  );

  // eight partials, threshold, non-finite flag, then coefficient and skip
  logic [327:0] vectors [4096];
  int count;
  int errors = 0;
  int latency;
  string path;

  initial begin
    if (!$value$plusargs("count=%d", count)) count = 0;
    if ($value$plusargs("vectors=%s", path)) $readmemh(path, vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);
    if (done) begin
      $display("BENCH FAIL done after reset");
      errors++;
    end
    for (int i = 0; i < count; i++) begin
      partials = vectors[i][327:72];
      threshold = vectors[i][71:40];
      non_finite = vectors[i][36];
      start = 1'b1;
      @(negedge clk);
      start = 1'b0;
      latency = 1;
      while (!done && latency < 100) begin
        // the partials stay in their capture registers only until the tree has read them
        if (latency == 2) partials = {8{$urandom}};
        @(negedge clk);
        latency++;
      end
      if (latency != 26) begin
        $display("BENCH FAIL latency %0d", latency);
        errors++;
      end
      if (coefficient !== vectors[i][35:4] || skip !== vectors[i][0]) begin
        if (errors < 20)
          $display("BENCH FAIL vector %0d: coefficient %h skip %b, expected %h %b", i, coefficient, skip,
                   vectors[i][35:4], vectors[i][0]);
        errors++;
      end
      threshold = $urandom;
      @(negedge clk);
      if (done) begin
        $display("BENCH FAIL done held");
        errors++;
      end
      repeat ($urandom_range(0, 3)) @(negedge clk);
    end
    $display("checked %0d coefficients, latency 26 cycles from start, %0d errors", count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
