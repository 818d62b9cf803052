module opu_fp32_sqrt_div_tb;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic sqrt_start = 1'b0;
  logic div_start = 1'b0;
  logic [31:0] sqrt_a;
  logic [31:0] div_a;
  logic [31:0] div_b;
  logic [31:0] sqrt_y;
  logic [31:0] div_y;
  logic sqrt_done;
  logic div_done;

  always #1 clk = !clk;

  opu_fp32_sqrt u_sqrt (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (sqrt_start),
    .a           (sqrt_a),
    .y           (sqrt_y),
    .done        (sqrt_done)
  );

  opu_fp32_div u_div (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_enable (1'b0),
    .start       (div_start),
    .a           (div_a),
    .b           (div_b),
    .y           (div_y),
    .done        (div_done)
  );

  logic [63:0] sqrt_vectors [16384];
  logic [95:0] div_vectors [16384];
  int sqrt_count;
  int div_count;
  int errors = 0;
  string path;

  initial begin
    if (!$value$plusargs("sqrt_count=%d", sqrt_count)) sqrt_count = 0;
    if (!$value$plusargs("div_count=%d", div_count)) div_count = 0;
    if ($value$plusargs("sqrt=%s", path)) $readmemh(path, sqrt_vectors);
    if ($value$plusargs("div=%s", path)) $readmemh(path, div_vectors);
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    // square root, with a gap of random length between operations
    for (int i = 0; i < sqrt_count; i++) begin
      sqrt_a = sqrt_vectors[i][63:32];
      sqrt_start = 1'b1;
      @(negedge clk);
      sqrt_start = 1'b0;
      sqrt_a = $urandom;
      for (int c = 0; c < 7; c++) begin
        @(negedge clk);
        if (sqrt_done) begin
          $display("BENCH FAIL sqrt done early at %0d", c);
          errors++;
        end
      end
      @(negedge clk);
      if (!sqrt_done || sqrt_y !== sqrt_vectors[i][31:0]) begin
        if (errors < 20)
          $display("BENCH FAIL sqrt(%h) = %h done %b, expected %h", sqrt_vectors[i][63:32], sqrt_y, sqrt_done,
                   sqrt_vectors[i][31:0]);
        errors++;
      end
      repeat ($urandom_range(0, 2)) @(negedge clk);
      if (sqrt_y !== sqrt_vectors[i][31:0]) begin
        $display("BENCH FAIL sqrt result not held");
        errors++;
      end
    end

    // divide, started back to back with the result
    for (int i = 0; i < div_count; i++) begin
      div_a = div_vectors[i][95:64];
      div_b = div_vectors[i][63:32];
      div_start = 1'b1;
      @(negedge clk);
      div_start = 1'b0;
      div_a = $urandom;
      div_b = $urandom;
      repeat (7) @(negedge clk);
      @(negedge clk);
      if (!div_done || div_y !== div_vectors[i][31:0]) begin
        if (errors < 20)
          $display("BENCH FAIL %h / %h = %h done %b, expected %h", div_vectors[i][95:64], div_vectors[i][63:32],
                   div_y, div_done, div_vectors[i][31:0]);
        errors++;
      end
    end

    $display("checked %0d square roots and %0d quotients, %0d errors", sqrt_count, div_count, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

endmodule
