`timescale 1ns/1ps

module opu_part_tb;

  localparam int BEAT_BITS = 160;
  localparam int MAX_BEATS = 12288;
  localparam int META_WORDS = 64;
  localparam int MAX_SEGMENTS = 8;
  localparam int PRINTED_MISMATCHES = 4;
  localparam int MAX_ERRORS = 12;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int DRAIN_CYCLES = 96;
  localparam int MARCH_CYCLES = 2562;
  localparam int ARM_LIMIT = 400;
  localparam int QUIET_SETTLE_CYCLES = 32;
  localparam logic [2:0] KIND_DATA = 3'd0;

  // meta.hex word positions
  localparam int META_SEGMENTS = 0;
  localparam int META_STALL_PERCENT = 1;
  localparam int META_MEMORY_TEST = 2;
  localparam int META_SEGMENT_BASE = 16;
  localparam int META_SEGMENT_WORDS = 8;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  // where a core reset falls: with out_ready held low ahead of it, or on the edge of a pending handshake
  localparam int RESET_PLAIN = 0;
  localparam int RESET_IN_TRANSFER = 1;
  localparam int RESET_OUT_TRANSFER = 2;
  localparam int RESET_OUT_HELD = 3;
  localparam int RESET_BOTH = 4;

  // ports
  logic clk;
  logic rst_n;
  logic [BEAT_BITS-1:0] in_data;
  logic in_valid;
  logic in_ready;
  logic [BEAT_BITS-1:0] out_data;
  logic out_valid;
  logic out_ready;
  logic bist_mode;
  logic bist_start;
  logic bist_done;
  logic bist_fail;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  opu_part dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_data(in_data),
    .in_valid(in_valid),
    .in_ready(in_ready),
    .out_data(out_data),
    .out_valid(out_valid),
    .out_ready(out_ready),
    .bist_mode(bist_mode),
    .bist_start(bist_start),
    .bist_done(bist_done),
    .bist_fail(bist_fail),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run data
  logic [BEAT_BITS-1:0] stim [MAX_BEATS];
  logic [31:0] gate [MAX_BEATS];
  logic [31:0] hold [MAX_BEATS];
  logic [BEAT_BITS-1:0] expect_data [MAX_BEATS];
  logic [BEAT_BITS-1:0] expect_control [MAX_BEATS];
  logic [31:0] meta [META_WORDS];
  string test_name;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  int unsigned seed;
  logic [63:0] random_state;

  int segment_count;
  int stim_start [MAX_SEGMENTS];
  int stim_count [MAX_SEGMENTS];
  int data_start [MAX_SEGMENTS];
  int data_count [MAX_SEGMENTS];
  int control_start [MAX_SEGMENTS];
  int control_count [MAX_SEGMENTS];
  logic [31:0] reset_at [MAX_SEGMENTS];
  int reset_delay [MAX_SEGMENTS];
  int reset_length [MAX_SEGMENTS];
  int reset_when [MAX_SEGMENTS];
  int stall_percent;

  // bench state, advanced by tick() at the falling edge of clk
  int errors;
  int mismatches;
  longint unsigned cycle;
  bit reset_drive;
  bit reset_driven_1;
  bit reset_driven_2;
  bit source_active;
  int source_position;
  int source_base;
  int source_end;
  int source_accepted;
  bit offer_pending;
  int data_position;
  int data_end;
  int control_position;
  int control_base;
  int control_end;
  bit hold_ready_low;
  int hold_left;
  int drain_left;
  bit hold_pending;
  logic [BEAT_BITS-1:0] hold_data;
  bit resume_pending;
  longint unsigned resume_cycle;
  longint unsigned last_progress;
  bit progress_watch;
  int steps_in;
  int data_out;
  int reset_arm;
  int discarded_beats;

  // bist_mode as the bench sets it, and the pin that follows it bist_mode_lag cycles later
  logic bist_mode_sent;
  logic [7:0] bist_mode_history;
  int bist_mode_lag;
  int bist_mode_lead;

  // written by the modules bound into the clock gates, so set at declaration
  int gates_watched = 0;
  int gate_openings = 0;
  bit gates_quiet = 0;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors, %0d mismatching beats", errors, mismatches);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns (cycle %0d): %s", $realtime, cycle, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
  endtask

  task automatic compare_beat(string stream, int index, logic [BEAT_BITS-1:0] got, logic [BEAT_BITS-1:0] want);
    if (got !== want) begin
      mismatches++;
      if (mismatches <= PRINTED_MISMATCHES) begin
        $display("MISMATCH %s beat %0d: header got %04h want %04h, payload got %036h want %036h", stream, index,
                 got[15:0], want[15:0], got[159:16], want[159:16]);
      end
      fail($sformatf("%s beat %0d differs from the model", stream, index));
    end
  endtask

  // one clock cycle: sample at the falling edge, check, drive the next inputs, resolve the handshakes
  // that the next rising edge makes
  task automatic tick();
    logic ready_sample;
    logic out_valid_sample;
    logic [BEAT_BITS-1:0] out_data_sample;
    logic valid_next;
    logic ready_next;
    bit accepted;
    bit delivered;
    bit reset_edge;

    bist_mode_history = {bist_mode_history[$bits(bist_mode_history)-2:0], bist_mode_sent};
    bist_mode = bist_mode_history[bist_mode_lag];

    @(negedge clk);
    cycle++;
    ready_sample = in_ready;
    out_valid_sample = out_valid;
    out_data_sample = out_data;

    // ready and valid are low from the first rising edge that samples rst_n low until the second one that
    // samples it high again
    if (cycle > 3 && !(reset_driven_1 && reset_driven_2)) begin
      if (ready_sample !== 1'b0) begin
        fail("in_ready high while in reset");
      end
      if (out_valid_sample !== 1'b0) begin
        fail("out_valid high while in reset");
      end
    end
    if (cycle > 3 && reset_driven_1 && reset_driven_2) begin
      if ($isunknown(ready_sample) || $isunknown(out_valid_sample)) begin
        fail("in_ready or out_valid unknown");
      end
    end
    if (bist_mode && reset_driven_1 && ready_sample) begin
      fail("in_ready high while bist_mode is high");
    end
    if (hold_pending && reset_driven_1 && reset_driven_2) begin
      if (!out_valid_sample) begin
        fail("out_valid fell before out_ready");
      end else if (out_data_sample != hold_data) begin
        fail("out_data changed before out_ready");
      end
    end

    // the first beat after reset is offered from the cycle in which rst_n rises and is taken at the
    // second rising edge that samples rst_n high
    if (resume_pending && reset_driven_1 && reset_driven_2) begin
      resume_pending = 0;
      if (ready_sample !== 1'b1) begin
        fail("in_ready low in the first cycle after reset");
      end
    end

    // in source, held back until the partition has sent the control beats that the beat waits for; it keeps
    // its beat valid through a core reset
    if (offer_pending) begin
      valid_next = 1;
    end else if (source_active && source_position < source_end
                 && control_position - control_base >= int'(gate[source_position])) begin
      valid_next = 1;
      in_data = stim[source_position];
    end else begin
      valid_next = 0;
      in_data = {random_word(), random_word(), random_word(), random_word(), random_word()};
    end

    // out sink
    if (hold_ready_low) begin
      ready_next = 0;
    end else if (drain_left > 0) begin
      ready_next = 1;
      drain_left--;
    end else if (hold_left > 0) begin
      ready_next = 0;
      hold_left--;
    end else if (stall_percent > 0) begin
      ready_next = (random_word() % 100) >= stall_percent;
    end else begin
      ready_next = 1;
    end

    // an armed core reset falls on the next edge that makes its handshake
    if (reset_arm == RESET_IN_TRANSFER && valid_next && ready_sample) begin
      reset_drive = 0;
    end
    if (reset_arm == RESET_OUT_TRANSFER && out_valid_sample) begin
      ready_next = 1;
      reset_drive = 0;
    end
    if (reset_arm == RESET_OUT_HELD && out_valid_sample) begin
      ready_next = 0;
      reset_drive = 0;
    end
    if (reset_arm == RESET_BOTH && valid_next && ready_sample && out_valid_sample) begin
      ready_next = 1;
      reset_drive = 0;
    end
    if (!reset_drive) begin
      reset_arm = RESET_PLAIN;
    end

    reset_edge = reset_driven_1 && !reset_drive;
    rst_n = reset_drive;
    reset_driven_2 = reset_driven_1;
    reset_driven_1 = reset_drive;
    in_valid = valid_next;
    out_ready = ready_next;

    accepted = valid_next && ready_sample;
    delivered = out_valid_sample && ready_next;
    offer_pending = valid_next && !accepted;
    hold_pending = out_valid_sample && !ready_next;
    hold_data = out_data_sample;

    // a beat taken on the first edge that samples rst_n low is discarded with the beats in flight; the next
    // segment's model starts from reset, so the beat must leave no trace in later traffic
    if (accepted && reset_edge) begin
      accepted = 0;
      discarded_beats++;
      $display("in beat %0d (kind %0d) taken at the first edge of the core reset, discarded",
               source_position - source_base, in_data[2:0]);
      source_position++;
      source_accepted++;
    end
    if (delivered && reset_edge) begin
      $display("out beat of kind %0d delivered at the first edge of the core reset", out_data_sample[2:0]);
    end

    if (accepted) begin
      last_progress = cycle;
      if (in_data[2:0] == 3'd0 || in_data[2:0] == 3'd2 || in_data[2:0] == 3'd3) begin
        steps_in++;
      end
      if (hold[source_position] != 0) begin
        drain_left = int'(hold[source_position][31:16]);
        hold_left = int'(hold[source_position][15:0]);
      end
      source_position++;
      source_accepted++;
    end

    if (delivered) begin
      last_progress = cycle;
      if (out_data_sample[2:0] == KIND_DATA) begin
        data_out++;
        if (data_out > steps_in) begin
          fail("data beat sent ahead of its step beat");
        end
        if (data_position >= data_end) begin
          fail("data beat beyond the expected count");
        end else begin
          compare_beat("data", data_position, out_data_sample, expect_data[data_position]);
          data_position++;
        end
      end else if (control_position >= control_end) begin
        fail($sformatf("control beat of kind %0d beyond the expected count", out_data_sample[2:0]));
      end else begin
        compare_beat("control", control_position, out_data_sample, expect_control[control_position]);
        control_position++;
      end
    end

    if (progress_watch && cycle > last_progress + PROGRESS_LIMIT) begin
      fail($sformatf("no handshake for %0d cycles: %0d beats in, %0d data and %0d control beats out",
                     PROGRESS_LIMIT, source_accepted, data_out, control_position - control_base));
      finish_run();
    end
    if (gate_openings > 0) begin
      fail($sformatf("%0d clock gate openings while the partition is idle", gate_openings));
      gate_openings = 0;
    end
  endtask

  task automatic start_segment(int segment);
    source_position = stim_start[segment];
    source_base = stim_start[segment];
    source_end = stim_start[segment] + stim_count[segment];
    source_accepted = 0;
    offer_pending = 0;
    source_active = 1;
    data_position = data_start[segment];
    data_end = data_start[segment] + data_count[segment];
    control_position = control_start[segment];
    control_base = control_start[segment];
    control_end = control_start[segment] + control_count[segment];
    steps_in = 0;
    data_out = 0;
  endtask

  // rst_n low for length rising edges, the first of them made by this task unless an armed tick() has
  // already lowered it; the source offers the next segment's first beat from the cycle in which rst_n rises
  task automatic core_reset(int length, int next_segment);
    if (reset_drive) begin
      reset_drive = 0;
      tick();
    end
    for (int i = 1; i < length; i++) begin
      tick();
    end
    hold_ready_low = 0;
    hold_left = 0;
    drain_left = 0;
    start_segment(next_segment);
    reset_drive = 1;
    resume_pending = 1;
    resume_cycle = cycle;
    last_progress = cycle;
  endtask

  // March C- at the partition's own test ports, timed from the cycle in which bist_start is high
  task automatic memory_test();
    int waited;
    bist_mode_sent = 1;
    repeat (bist_mode_lead) tick();
    bist_start = 1;
    tick();
    bist_start = 0;
    waited = 1;
    while (bist_done !== 1'b1 && waited < MARCH_CYCLES + 16) begin
      if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
        fail("bist_done or bist_fail not low while the march runs");
      end
      tick();
      waited++;
    end
    if (bist_done !== 1'b1) begin
      fail($sformatf("bist_done not set %0d cycles after bist_start", waited));
    end else if (waited != MARCH_CYCLES) begin
      fail($sformatf("bist_done rose %0d cycles after bist_start, not %0d", waited, MARCH_CYCLES));
    end
    if (bist_fail !== 1'b0) begin
      fail("bist_fail set with fault-free memories");
    end
    repeat (5) tick();
    if (bist_done !== 1'b1 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail changed before bist_mode fell");
    end
    bist_mode_sent = 0;
    repeat (2 + bist_mode_lag) tick();
    if (bist_done !== 1'b0 || bist_fail !== 1'b0) begin
      fail("bist_done or bist_fail still set after bist_mode fell");
    end
    $display("memory test: bist_done %0d cycles after bist_start", waited);
  endtask

  // clock
  initial begin
    clk = 0;
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end
    clk_high_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    clk_low_ns = period_ns - clk_high_ns;
    forever begin
      #(clk_low_ns);
      clk = 1;
      #(clk_high_ns);
      clk = 0;
    end
  end

  // watchdog
  real watchdog_ns;
  initial begin
    #1.0;
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    $display("watchdog: the run did not end within %0.0f ns", watchdog_ns);
    $display("BENCH FAIL");
    $finish;
  end

  // main sequence
  int stim_total;
  int data_total;
  int control_total;
  initial begin
    rst_n = 0;
    in_valid = 0;
    in_data = '0;
    out_ready = 0;
    bist_mode = 0;
    bist_mode_sent = 0;
    bist_mode_history = '0;
    bist_start = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    errors = 0;
    mismatches = 0;
    cycle = 0;
    reset_drive = 0;
    reset_driven_1 = 0;
    reset_driven_2 = 0;
    source_active = 0;
    source_position = 0;
    source_end = 0;
    source_accepted = 0;
    offer_pending = 0;
    data_position = 0;
    data_end = 0;
    control_position = 0;
    control_base = 0;
    control_end = 0;
    hold_ready_low = 0;
    hold_left = 0;
    drain_left = 0;
    hold_pending = 0;
    hold_data = '0;
    resume_pending = 0;
    resume_cycle = 0;
    last_progress = 0;
    progress_watch = 0;
    steps_in = 0;
    data_out = 0;
    reset_arm = RESET_PLAIN;
    discarded_beats = 0;
    source_base = 0;
    watchdog_ns = 0.0;
    for (int i = 0; i < META_WORDS; i++) begin
      meta[i] = '0;
    end

    // run files
    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    seed = 1;
    if ($value$plusargs("seed=%d", seed)) begin
    end
    period_ns = 1.111;
    if ($value$plusargs("period_ns=%f", period_ns)) begin
    end

    // the constraints give bist_mode two core cycles from the top's controller, which raises it one cycle ahead
    // of the bist_start pulse. +bist_mode_lag=N keeps that order and delivers bist_mode N cycles later, so 1 is
    // the bound, where it meets the pulse. Without it, bist_mode leads the pulse by three cycles.
    bist_mode_lag = 0;
    bist_mode_lead = 3;
    if ($value$plusargs("bist_mode_lag=%d", bist_mode_lag)) begin
      if (bist_mode_lag < 0 || bist_mode_lag >= $bits(bist_mode_history)) begin
        $display("+bist_mode_lag=%0d is outside 0 to %0d", bist_mode_lag, $bits(bist_mode_history) - 1);
        $display("BENCH FAIL");
        $finish;
      end
      bist_mode_lead = 1;
      $display("bist_mode held back from the controller's order by +bist_mode_lag=%0d", bist_mode_lag);
    end
    random_state = {32'h7F4A7C15, seed} ^ 64'h2545F4914F6CDD1D;
    for (int i = 0; i < MAX_BEATS; i++) begin
      stim[i] = '1;
      gate[i] = '1;
      hold[i] = '1;
      expect_data[i] = '1;
      expect_control[i] = '1;
    end
    $readmemh({"tests/cases/", test_name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", test_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, "/gate.hex"}, gate);
    $readmemh({"tests/cases/", test_name, "/hold.hex"}, hold);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_data);
    $readmemh({"tests/cases/", test_name, "/control.hex"}, expect_control);

    segment_count = int'(meta[META_SEGMENTS]);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) begin
      $display("tests/cases/%s/meta.hex: %0d segments", test_name, segment_count);
      $display("BENCH FAIL");
      $finish;
    end
    stall_percent = int'(meta[META_STALL_PERCENT]);
    stim_total = 0;
    data_total = 0;
    control_total = 0;
    for (int s = 0; s < segment_count; s++) begin
      stim_start[s] = stim_total;
      data_start[s] = data_total;
      control_start[s] = control_total;
      stim_count[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s]);
      data_count[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 1]);
      control_count[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 2]);
      reset_at[s] = meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 3];
      reset_delay[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 4]);
      reset_length[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 5]);
      reset_when[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 6]);
      stim_total += stim_count[s];
      data_total += data_count[s];
      control_total += control_count[s];
    end
    if (stim_total >= MAX_BEATS || data_total >= MAX_BEATS || control_total >= MAX_BEATS) begin
      $display("run %s has more than %0d beats", test_name, MAX_BEATS);
      $display("BENCH FAIL");
      $finish;
    end
    // every line of the files read, and nothing beyond them
    if (stim[stim_total - 1] === '1 || stim[stim_total] !== '1 || gate[stim_total - 1] === '1
        || hold[stim_total - 1] === '1
        || expect_data[data_total - 1] === '1 || expect_data[data_total] !== '1
        || expect_control[control_total - 1] === '1 || expect_control[control_total] !== '1) begin
      $display("tests/cases/%s: a file is not as long as meta.hex says", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_ns = (4.0 * (stim_total + data_total) + 20000.0) * period_ns;
    $display("run %s: %0d segments, %0d beats in, %0d data and %0d control beats out, clk %0.3f ns", test_name,
             segment_count, stim_total, data_total, control_total, period_ns);

    // memory test ahead of traffic; a core reset follows it
    if (meta[META_MEMORY_TEST] != 0) begin
      repeat (2) tick();
      reset_drive = 1;
      repeat (4) tick();
      memory_test();
    end

    // segments, each after a core reset
    last_progress = cycle;
    progress_watch = 1;
    core_reset(reset_drive ? 2 : 3, 0);
    for (int s = 0; s < segment_count; s++) begin
      if (reset_at[s] == NONE) begin
        while (source_position < source_end || data_position < data_end || control_position < control_end) begin
          tick();
        end
      end else begin
        while (source_accepted <= int'(reset_at[s])) begin
          tick();
        end
        if (s + 1 >= segment_count) begin
          $display("tests/cases/%s/meta.hex: a reset with no segment after it", test_name);
          $display("BENCH FAIL");
          $finish;
        end
        if (reset_when[s] == RESET_PLAIN) begin
          // out_ready held low ahead of the reset, so that beats wait at the port when it comes
          hold_ready_low = 1;
          repeat (reset_delay[s]) tick();
          if (!out_valid) begin
            fail("no beat waiting at out when the core reset came");
          end
        end else begin
          repeat (reset_delay[s]) tick();
          reset_arm = reset_when[s];
          for (int i = 0; i < ARM_LIMIT && reset_arm != RESET_PLAIN; i++) begin
            tick();
          end
          if (reset_arm != RESET_PLAIN) begin
            fail($sformatf("no handshake of kind %0d for the core reset within %0d cycles", reset_arm, ARM_LIMIT));
            reset_arm = RESET_PLAIN;
          end
        end
        $display("core reset at cycle %0d: %0d of %0d beats in, %0d data and %0d control beats out", cycle,
                 source_accepted, stim_count[s], data_position - data_start[s],
                 control_position - control_start[s]);
        core_reset(reset_length[s], s + 1);
      end
    end

    // no beat beyond the expected ones, and every clock gate closed once the last beats have left
    stall_percent = 0;
    progress_watch = 0;
    repeat (QUIET_SETTLE_CYCLES) tick();
    gates_quiet = 1;
    repeat (DRAIN_CYCLES - QUIET_SETTLE_CYCLES) tick();
    gates_quiet = 0;
    if (data_position != data_end || control_position != control_end) begin
      fail($sformatf("%0d of %0d data and %0d of %0d control beats", data_position - data_start[segment_count - 1],
                     data_count[segment_count - 1], control_position - control_start[segment_count - 1],
                     control_count[segment_count - 1]));
    end
    $display("run %s: %0d cycles, %0d beats discarded at a core reset", test_name, cycle, discarded_beats);
    $display("clock gates watched: %0d", gates_watched);
    finish_run();
  end

endmodule

// gated clock edges once the partition is idle; netlists have no opu_clock_gate instance, so this watches RTL
// runs alone
module opu_part_clock_gate_watch (
  input logic gated_clk
);

  bit reported;

  initial begin
    reported = 0;
    opu_part_tb.gates_watched++;
  end

  always @(posedge gated_clk) begin
    if (opu_part_tb.gates_quiet) begin
      opu_part_tb.gate_openings++;
      if (!reported) begin
        $display("clock gate %m opened at %0.3f ns while the partition is idle", $realtime);
      end
      reported = 1;
    end
  end

endmodule

bind opu_clock_gate opu_part_clock_gate_watch u_watch (.gated_clk(gated_clk));
