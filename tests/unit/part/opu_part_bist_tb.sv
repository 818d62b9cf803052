`timescale 1ns / 1ps

module opu_part_bist_tb;

  parameter int LANES = 1;
  localparam int WIDTH = 64 * LANES;
  localparam int MARCH_CYCLES = 10 * 256;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic bist_mode = 1'b0;
  logic bist_start = 1'b0;
  logic bist_done;
  logic bist_fail;
  logic memory_ce;
  logic memory_we;
  logic [7:0] memory_addr;
  logic [WIDTH-1:0] memory_wdata;
  logic [3:0][WIDTH-1:0] memory_rdata;
  logic [WIDTH-1:0] unused_read;
  logic [WIDTH-1:0] unused_drain;
  logic unused_empty;
  int errors = 0;
  int accesses = 0;

  always #0.5 clk = !clk;

  opu_part_bist #(.LANES(LANES)) u_bist (
    .clk (clk), .rst_n (rst_n), .bist_mode (bist_mode), .bist_start (bist_start), .bist_done (bist_done),
    .bist_fail (bist_fail), .memory_ce (memory_ce), .memory_we (memory_we), .memory_addr (memory_addr),
    .memory_wdata (memory_wdata), .memory_rdata (memory_rdata)
  );

  opu_state_banks #(.LANES(LANES)) u_banks (
    .clk (clk), .rst_n (rst_n), .advance (1'b0), .step_pass2 (1'b0), .fill_data ('0), .writeback_data ('0),
    .read_data (unused_read), .drain_data (unused_drain), .drain_empty (unused_empty), .bist_mode (bist_mode),
    .bist_ce (memory_ce), .bist_we (memory_we), .bist_addr (memory_addr), .bist_wdata (memory_wdata),
    .bist_rdata (memory_rdata)
  );

  always @(posedge clk) if (memory_ce) accesses++;

  task automatic check(string what, logic done, logic fail);
    if (bist_done !== done || bist_fail !== fail) begin
      $display("ERROR %s: done %b fail %b, expected %b %b", what, bist_done, bist_fail, done, fail);
      errors++;
    end
  endtask

  task automatic start_march();
    @(posedge clk);
    bist_start <= 1'b1;
    @(posedge clk);
    bist_start <= 1'b0;
  endtask

  initial begin
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);

    // clean march
    bist_mode <= 1'b1;
    accesses = 0;
    start_march();
    repeat (MARCH_CYCLES + 2) @(posedge clk);
    check("clean march", 1'b1, 1'b0);
    if (accesses != MARCH_CYCLES) begin
      $display("ERROR %0d accesses, expected %0d", accesses, MARCH_CYCLES);
      errors++;
    end
    repeat (20) @(posedge clk);
    check("done held", 1'b1, 1'b0);

    // a flipped bit in memory 2 between w0 and r0
    start_march();
    check("restart clears done", 1'b0, 1'b0);
    repeat (300) @(posedge clk);
    if (LANES == 1)
      u_banks.g_ram.u_ram2.u_macro.memory[100][17] = 1'b1;
    else
      u_banks.g_ram.u_ram2.u_macro.memory[100][100] = 1'b1;
    repeat (MARCH_CYCLES) @(posedge clk);
    check("faulty memory", 1'b1, 1'b1);

    // mode falls in mid-run
    start_march();
    repeat (500) @(posedge clk);
    bist_mode <= 1'b0;
    @(posedge clk);
    @(posedge clk);
    check("abort", 1'b0, 1'b0);
    if (memory_ce !== 1'b0) begin
      $display("ERROR engine still running after abort");
      errors++;
    end

    // core reset in mid-run
    bist_mode <= 1'b1;
    start_march();
    repeat (700) @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    rst_n <= 1'b1;
    repeat (MARCH_CYCLES) @(posedge clk);
    check("reset in mid-run", 1'b0, 1'b0);
    start_march();
    repeat (MARCH_CYCLES + 2) @(posedge clk);
    check("march after reset", 1'b1, 1'b0);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

endmodule
