`timescale 1ns/1ps
module opu_cluster_unit_tb;

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [1279:0] fab_in_data = '0;
  logic          fab_in_valid = 1'b0;
  logic          fab_in_ready;
  logic [1279:0] fab_out_data;
  logic          fab_out_valid;
  logic          fab_out_ready = 1'b0;
  logic          tck = 1'b0;
  logic          tms = 1'b1;
  logic          tdi = 1'b0;
  logic          tdo;
  logic          trst_n = 1'b0;
  logic [7:0]    scan_out;

  always #0.5555 clk = !clk;

  opu_cluster dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .fab_in_data   (fab_in_data),
    .fab_in_valid  (fab_in_valid),
    .fab_in_ready  (fab_in_ready),
    .fab_out_data  (fab_out_data),
    .fab_out_valid (fab_out_valid),
    .fab_out_ready (fab_out_ready),
    .tck           (tck),
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .trst_n        (trst_n),
    .test_mode     (1'b0),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  logic [1279:0] inputs [8192];
  logic [1279:0] expected [8192];
  int input_count;
  int output_count;
  int valid_percent;
  int ready_percent;
  int reset_at;
  int errors = 0;
  int sent = 0;
  int received = 0;
  longint cycle = 0;
  string path;

  always @(posedge clk) cycle <= cycle + 1;

  // measurements at fab_in
  longint last_pass1_cycle = -1;
  longint pass1_first_cycle = -1;
  int pass1_beats = 0;
  int worst_latency = 0;
  int slow_passes = 0;
  logic checking = 1'b0;

  always @(posedge clk) begin
    if (checking && fab_in_valid && fab_in_ready) begin
      if (fab_in_data[2:0] == 3'd2) begin
        if (pass1_first_cycle < 0) pass1_first_cycle = cycle;
        pass1_beats++;
        if (fab_in_data[3]) begin
          last_pass1_cycle = cycle;
          if (cycle - pass1_first_cycle != pass1_beats - 1) slow_passes++;
          pass1_first_cycle = -1;
          pass1_beats = 0;
        end
      end
      if (fab_in_data[2:0] == 3'd3 && last_pass1_cycle >= 0) begin
        if (cycle - last_pass1_cycle > worst_latency) worst_latency = int'(cycle - last_pass1_cycle);
        last_pass1_cycle = -1;
      end
    end
  end

  // output check
  always @(posedge clk) begin
    if (checking && fab_out_valid && fab_out_ready) begin
      if (received >= output_count) begin
        $display("BENCH FAIL extra output beat");
        errors++;
      end else if (fab_out_data !== expected[received]) begin
        if (errors < 10) begin
          for (int p = 0; p < 8; p++) begin
            if (fab_out_data[160 * p +: 160] !== expected[received][160 * p +: 160])
              $display("BENCH FAIL beat %0d slice %0d: %h expected %h", received, p, fab_out_data[160 * p +: 160],
                       expected[received][160 * p +: 160]);
          end
        end
        errors++;
      end
      received++;
    end
  end

  always @(negedge clk) begin
    fab_out_ready <= $urandom_range(99) < ready_percent;
  end

  // no transfer is offered or accepted from the edge after rst_n is seen low until the registered reset has
  // been released for one edge
  logic [1:0] reset_seen = 2'b11;
  always @(posedge clk) begin
    reset_seen <= {reset_seen[0], rst_n};
    if (reset_seen != 2'b11 && (fab_in_ready || fab_out_valid)) begin
      $display("BENCH FAIL transfer offered in reset at cycle %0d", cycle);
      errors++;
    end
  end

  // the source changes on the falling edge and learns of a handshake from the rising edge before it
  logic accepted = 1'b0;
  always @(posedge clk) accepted <= fab_in_valid && fab_in_ready;

  task automatic drive_stream(input int stop_after);
    int index = 0;
    int limit;
    limit = stop_after < input_count ? stop_after : input_count;
    @(negedge clk);
    fab_in_data = inputs[0];
    fab_in_valid = $urandom_range(99) < valid_percent;
    while (index < limit) begin
      @(negedge clk);
      if (accepted) index++;
      if (index < limit) begin
        fab_in_data = inputs[index];
        if (!fab_in_valid || accepted) fab_in_valid = $urandom_range(99) < valid_percent;
      end else begin
        fab_in_valid = 1'b0;
      end
    end
  endtask

  // test access port
  task automatic tck_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    tms = tms_value;
    tdi = tdi_value;
    #10 tck = 1'b1;
    tdo_value = tdo;
    #10 tck = 1'b0;
  endtask

  task automatic tap_shift(input logic instruction_register, input logic [31:0] data_in, input int length,
                           output logic [31:0] data_out);
    logic bit_out;
    tck_cycle(1'b1, 1'b0, bit_out);
    if (instruction_register) tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    data_out = '0;
    for (int i = 0; i < length; i++) begin
      tck_cycle(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
  endtask

  task automatic memory_test;
    logic [31:0] value;
    logic        bit_out;
    int          polls = 0;
    trst_n = 1'b1;
    for (int i = 0; i < 5; i++) tck_cycle(1'b1, 1'b0, bit_out);
    tck_cycle(1'b0, 1'b0, bit_out);
    tap_shift(1'b0, 32'd0, 32, value);
    if (value !== 32'h0f0a1001) begin
      $display("BENCH FAIL idcode %h", value);
      errors++;
    end
    tap_shift(1'b1, 32'h2, 4, value);
    if (value[3:0] !== 4'b0001) begin
      $display("BENCH FAIL instruction capture %b", value[3:0]);
      errors++;
    end
    tap_shift(1'b0, 32'h1, 1, value);
    tap_shift(1'b0, 32'h1, 1, value);
    if (value[0] !== 1'b1) begin
      $display("BENCH FAIL run read back %b", value[0]);
      errors++;
    end
    if (!dut.bist_mode || fab_in_ready) begin
      $display("BENCH FAIL bist_mode %b fab_in_ready %b after run", dut.bist_mode, fab_in_ready);
      errors++;
    end
    tap_shift(1'b1, 32'h3, 4, value);
    do begin
      tap_shift(1'b0, 32'h0, 10, value);
      polls++;
    end while (!value[0] && polls < 100);
    $display("memory test status %b after %0d polls", value[9:0], polls);
    if (!value[0] || value[1] !== $test$plusargs("bist_fault") || value[9:2] !== {8{1'($test$plusargs("part_bist_fail"))}}) begin
      $display("BENCH FAIL memory test status %b", value[9:0]);
      errors++;
    end
    if ($test$plusargs("bist_trst")) begin
      trst_n = 1'b0;
      #10;
      trst_n = 1'b1;
      repeat (4) @(posedge clk);
      if (dut.bist_mode) begin
        $display("BENCH FAIL bist_mode after trst_n");
        errors++;
      end
    end else begin
      tap_shift(1'b1, 32'h2, 4, value);
      tap_shift(1'b0, 32'h0, 1, value);
      repeat (4) @(posedge clk);
      if (dut.bist_mode) begin
        $display("BENCH FAIL bist_mode after run cleared");
        errors++;
      end
      tap_shift(1'b1, 32'h3, 4, value);
      tap_shift(1'b0, 32'h0, 10, value);
      if (value[9:0] !== 10'd0) begin
        $display("BENCH FAIL status not cleared %b", value[9:0]);
        errors++;
      end
    end
    trst_n = 1'b0;
  endtask

  initial begin
    if (!$value$plusargs("inputs_count=%d", input_count)) input_count = 0;
    if (!$value$plusargs("outputs_count=%d", output_count)) output_count = 0;
    if (!$value$plusargs("valid=%d", valid_percent)) valid_percent = 100;
    if (!$value$plusargs("ready=%d", ready_percent)) ready_percent = 100;
    if (!$value$plusargs("reset_at=%d", reset_at)) reset_at = 0;
    if ($value$plusargs("inputs=%s", path)) $readmemh(path, inputs);
    if ($value$plusargs("expected=%s", path)) $readmemh(path, expected);

    repeat (4) @(negedge clk);
    trst_n = 1'b1;
    #1 trst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);

    // memory test, then the core reset that must follow it
    if ($test$plusargs("bist")) begin
      if ($test$plusargs("bist_fault"))
        force dut.u_history.u_sram.rdata[77] = 1'b0;
      memory_test();
      release dut.u_history.u_sram.rdata[77];
      @(negedge clk);
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
    end

    // part of the stream, then a core reset with the source still valid
    if (reset_at > 0) begin
      drive_stream(reset_at);
      fab_in_data = inputs[0];
      fab_in_valid = 1'b1;
      rst_n = 1'b0;
      repeat (2) @(negedge clk);
      rst_n = 1'b1;
    end

    checking = 1'b1;
    drive_stream(input_count);
    for (int i = 0; i < 2000 && received < output_count; i++) @(posedge clk);
    repeat (20) @(posedge clk);
    if (received != output_count) begin
      $display("BENCH FAIL received %0d of %0d beats", received, output_count);
      errors++;
    end
    if (valid_percent == 100 && ready_percent == 100 && slow_passes != 0) begin
      $display("BENCH FAIL %0d passes below one beat a cycle", slow_passes);
      errors++;
    end
    $display("inputs %0d, outputs %0d, passes below full rate %0d, worst last-pass-1 to first-pass-2 %0d cycles",
             input_count, received, slow_passes, worst_latency);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL");
    $finish;
  end

  initial begin
    #2ms;
    $display("BENCH FAIL watchdog");
    $finish;
  end

endmodule
