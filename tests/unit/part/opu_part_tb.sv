`timescale 1ns / 1ps

module opu_part_tb;

  parameter int LANES = 1;
  localparam int MAX_IN = 40000;
  localparam int MAX_OUT = 40000;
  localparam logic [2:0] KIND_PASS1 = 3'd2;
  localparam logic [2:0] KIND_PASS2 = 3'd3;
  localparam logic [2:0] KIND_COEFFICIENT = 3'd4;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic [159:0] in_data = '0;
  logic         in_valid = 1'b0;
  logic         in_ready;
  logic [159:0] out_data;
  logic         out_valid;
  logic         out_ready = 1'b0;
  logic         bist_mode = 1'b0;
  logic         bist_start = 1'b0;
  logic         bist_done;
  logic         bist_fail;
  logic [7:0]   scan_out;

  always #0.5 clk = !clk;

  opu_part #(
    .LANES (LANES)
  ) dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .in_data    (in_data),
    .in_valid   (in_valid),
    .in_ready   (in_ready),
    .out_data   (out_data),
    .out_valid  (out_valid),
    .out_ready  (out_ready),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (bist_done),
    .bist_fail  (bist_fail),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out)
  );

  // vectors
  logic [163:0] in_beats [MAX_IN];
  logic [159:0] data_beats [MAX_OUT];
  logic [159:0] control_beats [64];
  int in_count;
  int data_count;
  int control_count;
  int in_gap;
  int out_stall;
  int reset_at;
  logic driving = 1'b0;
  logic reset_previous = 1'b0;
  logic reset_before = 1'b0;
  int errors = 0;
  longint cycle = 0;
  string directory;

  always @(posedge clk) cycle <= cycle + 1;

  int data_seen = 0;
  int control_seen = 0;
  int partials_seen = 0;
  int acks_seen = 0;
  logic         held = 1'b0;
  logic [159:0] held_data;
  longint last_pass1_cycle = -1;
  longint coefficient_cycle = -1;
  longint partial_latency = 0;
  longint ack_latency = 0;
  longint pass2_first = -1;
  longint pass2_last = -1;
  longint first_step_cycle = -1;
  longint first_data_cycle = -1;
  int pass1_run = 0;
  int pass1_best = 0;
  longint pass1_last = -1;
  int pass2_count = 0;
  int pass2_run = 0;
  int pass2_best = 0;
  longint pass2_run_start = 0;

  // no transfer is offered or accepted while the registered reset is low, nor in the cycle after
  always @(posedge clk) begin
    reset_previous <= rst_n;
    reset_before <= reset_previous;
    if ((!reset_previous || !reset_before) && cycle > 1 && (in_ready !== 1'b0 || out_valid !== 1'b0)) begin
      $display("ERROR cycle %0d: in_ready %b out_valid %b in reset", cycle, in_ready, out_valid);
      errors++;
    end
  end

  // monitor
  always @(posedge clk) begin
    if (rst_n) begin
      if (held && (!out_valid || out_data !== held_data)) begin
        $display("ERROR cycle %0d: out beat changed while stalled", cycle);
        errors++;
      end
      held <= out_valid && !out_ready;
      held_data <= out_data;
      if (out_valid && out_ready) begin
        if (out_data[2:0] == 3'd0) begin
          if (data_seen >= data_count || out_data !== data_beats[data_seen]) begin
            if (errors < 100)
              $display("ERROR cycle %0d: data beat %0d is %h, expected %h", cycle, data_seen, out_data,
                       data_beats[data_seen]);
            errors++;
          end
          data_seen++;
        end else begin
          if (control_seen >= control_count || out_data !== control_beats[control_seen]) begin
            $display("ERROR cycle %0d: control beat %0d is %h, expected %h", cycle, control_seen, out_data,
                     control_beats[control_seen]);
            errors++;
          end
          if (out_data[2:0] == 3'd1) begin
            partials_seen++;
            partial_latency = cycle - last_pass1_cycle;
            $display("partial beat %0d cycles after the last pass-1 handshake", partial_latency);
          end
          if (out_data[2:0] == 3'd2) begin
            acks_seen++;
            ack_latency = cycle - coefficient_cycle;
            $display("acknowledge beat %0d cycles after the coefficient handshake", ack_latency);
          end
          control_seen++;
        end
      end
    end else begin
      held <= 1'b0;
    end
  end

  // stream timing
  always @(posedge clk) begin
    if (out_valid && out_data[2:0] == 3'd0 && first_data_cycle < 0)
      first_data_cycle = cycle;
    if (in_valid && in_ready) begin
      if ((in_data[2:0] == 3'd0 || in_data[2:0] == KIND_PASS1 || in_data[2:0] == KIND_PASS2) && first_step_cycle < 0)
        first_step_cycle = cycle;
      if (in_data[2:0] == KIND_PASS1 && in_data[3])
        last_pass1_cycle = cycle;
      if (in_data[2:0] == KIND_COEFFICIENT)
        coefficient_cycle = cycle;
      if (in_data[2:0] == KIND_PASS1) begin
        pass1_run = pass1_last == cycle - 1 ? pass1_run + 1 : 1;
        if (pass1_run > pass1_best)
          pass1_best = pass1_run;
        pass1_last = cycle;
      end
      if (in_data[2:0] == KIND_PASS2) begin
        if (pass2_count == 0 || pass2_last != cycle - 1) begin
          pass2_run = 0;
          pass2_run_start = cycle;
        end
        pass2_count++;
        pass2_run++;
        if (pass2_run > pass2_best)
          pass2_best = pass2_run;
        pass2_last = cycle;
      end
    end
  end

  // latency trace of the norm path
  always @(posedge clk) begin
    if ($test$plusargs("trace")) begin
      if (in_valid && in_ready && in_data[2:0] == KIND_PASS1 && in_data[3])
        $display("trace %0d last pass-1 handshake", cycle);
      if (dut.pass_end)
        $display("trace %0d pass_end sampled by the lanes", cycle);
      if (dut.total_valid[0])
        $display("trace %0d total_valid sampled", cycle);
      if (out_valid && out_data[2:0] == 3'd1)
        $display("trace %0d partial out_valid sampled, out_ready %b", cycle, out_ready);
      if (in_valid && in_ready && in_data[2:0] == KIND_COEFFICIENT)
        $display("trace %0d coefficient handshake", cycle);
      if (dut.ack_event)
        $display("trace %0d coefficient written to the banks", cycle);
      if (out_valid && out_data[2:0] == 3'd2)
        $display("trace %0d acknowledge out_valid sampled", cycle);
    end
  end

  // driver
  int coefficients_sent = 0;
  int sent = 0;

  function automatic logic may_send(logic [3:0] hold);
    if (hold == 4'd1)
      return partials_seen > coefficients_sent;
    if (hold == 4'd2)
      return acks_seen >= coefficients_sent;
    return 1'b1;
  endfunction

  initial begin
    if (!$value$plusargs("vectors=%s", directory))
      directory = "build/part/vectors/skip1";
    if (!$value$plusargs("in_gap=%d", in_gap))
      in_gap = 0;
    if (!$value$plusargs("out_stall=%d", out_stall))
      out_stall = 0;
    if (!$value$plusargs("reset_at=%d", reset_at))
      reset_at = 0;
    begin
      int handle;
      handle = $fopen({directory, "/counts.txt"}, "r");
      if (handle == 0) begin
        $display("BENCH FAIL no vectors in %s", directory);
        $finish;
      end
      void'($fscanf(handle, "%d %d %d", in_count, data_count, control_count));
      $fclose(handle);
    end
    $readmemh({directory, "/in.hex"}, in_beats);
    $readmemh({directory, "/data.hex"}, data_beats);
    $readmemh({directory, "/control.hex"}, control_beats);

    repeat (3) @(posedge clk);
    rst_n <= 1'b1;

    // memory test through the partition's ports, then the core reset that must follow it
    if ($test$plusargs("bist_first")) begin
      repeat (5) @(posedge clk);
      bist_mode <= 1'b1;
      @(posedge clk);
      bist_start <= 1'b1;
      @(posedge clk);
      bist_start <= 1'b0;
      repeat (2) @(posedge clk);
      if (in_ready !== 1'b0) begin
        $display("ERROR in_ready high in memory test");
        errors++;
      end
      repeat (2600) @(posedge clk);
      if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
        $display("ERROR memory test: done %b fail %b", bist_done, bist_fail);
        errors++;
      end
      bist_mode <= 1'b0;
      @(posedge clk);
      rst_n <= 1'b0;
      repeat (2) @(posedge clk);
      rst_n <= 1'b1;
      @(posedge clk);
      if (bist_done !== 1'b0) begin
        $display("ERROR bist_done still high");
        errors++;
      end
    end
    driving = 1'b1;

    // a reset in mid-traffic, then the whole stream again from its first beat
    if (reset_at > 0) begin
      wait (sent >= reset_at);
      driving = 1'b0;
      repeat (3) @(posedge clk);
      rst_n <= 1'b0;
      repeat (2) @(posedge clk);
      rst_n <= 1'b1;
      in_valid <= 1'b1;
      in_data <= in_beats[0][159:0];
      sent = 0;
      data_seen = 0;
      control_seen = 0;
      partials_seen = 0;
      acks_seen = 0;
      coefficients_sent = 0;
      first_step_cycle = -1;
      first_data_cycle = -1;
      driving = 1'b1;
      $display("reset in mid-traffic done at cycle %0d", cycle);
    end
    wait (sent == in_count);
    repeat (200) @(posedge clk);
    if (data_seen != data_count || control_seen != control_count) begin
      $display("ERROR %0d of %0d data beats and %0d of %0d control beats seen", data_seen, data_count, control_seen,
               control_count);
      errors++;
    end
    $display("FIGURE pass1_longest_full_rate_run %0d", pass1_best);
    $display("FIGURE pass2_longest_full_rate_run %0d", pass2_best);
    $display("FIGURE step_to_data_latency %0d", first_data_cycle - first_step_cycle);
    $display("FIGURE partial_latency %0d", partial_latency);
    $display("FIGURE ack_latency %0d", ack_latency);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  always @(posedge clk) begin
    out_ready <= rst_n && $urandom_range(99) >= out_stall;
  end

  always @(posedge clk) begin
    if (!driving) begin
    end else if (rst_n && sent < in_count) begin
      logic next_valid;
      int next;
      next = sent;
      if (in_valid && in_ready) begin
        if (in_data[2:0] == KIND_COEFFICIENT)
          coefficients_sent++;
        next = sent + 1;
        sent <= next;
      end
      next_valid = in_valid && !in_ready;
      if (!next_valid && next < in_count && may_send(in_beats[next][163:160]) && $urandom_range(99) >= in_gap) begin
        next_valid = 1'b1;
        in_data <= in_beats[next][159:0];
      end
      in_valid <= next_valid;
    end else begin
      in_valid <= 1'b0;
    end
  end

  initial begin
    #400000;
    $display("BENCH FAIL watchdog: %0d of %0d in beats sent, %0d data beats seen", sent, in_count, data_seen);
    $finish;
  end

endmodule
