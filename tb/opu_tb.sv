`timescale 1ns/1ps

module opu_tb;

  localparam int BEAT_BITS = 1280;
  localparam int SLICE_BITS = 160;
  localparam int PARTS = 8;
  localparam int MAX_BEATS = 24576;
  localparam int META_WORDS = 64;
  localparam int MAX_SEGMENTS = 8;
  localparam int PRINTED_MISMATCHES = 4;
  localparam int MAX_ERRORS = 12;
  localparam int NORM_TO_CLIP_LIMIT = 60;
  localparam int NORM_TO_CLIP_FLOOR = 8;
  localparam int RESUME_LIMIT = 32;
  localparam int PROGRESS_LIMIT = 3000;
  localparam int DRAIN_CYCLES = 96;
  localparam int READY_RETURN_LIMIT = 64;
  localparam int ARM_LIMIT = 400;
  localparam int L = 41;
  localparam int FABRIC_LATENCY = 8;
  localparam int AMAX_SLIP_STEPS = 3;
  localparam real MODE_SETTLE_CYCLES = 24.0;
  localparam real TCK_HALF_NS = 10.0;
  localparam logic [31:0] IDCODE_VALUE = 32'h0F0A1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;
  localparam logic [3:0] IR_BYPASS = 4'b1111;
  localparam logic [2:0] KIND_IDLE = 3'd0;
  localparam logic [2:0] KIND_PASS1 = 3'd2;
  localparam logic [2:0] KIND_PASS2 = 3'd3;

  // meta.hex word positions
  localparam int META_SEGMENTS = 0;
  localparam int META_GAP_PERCENT = 1;
  localparam int META_STALL_PERCENT = 2;
  localparam int META_STALL_AT = 3;
  localparam int META_STALL_LENGTH = 4;
  localparam int META_FIGURES = 5;
  localparam int META_TAP_MODE = 6;
  localparam int META_TAP_TRIGGER = 7;
  localparam int META_STALL2_AT = 8;
  localparam int META_STALL2_LENGTH = 9;
  localparam int META_SEGMENT_BASE = 16;
  localparam int META_SEGMENT_WORDS = 8;
  localparam logic [31:0] NONE = 32'hFFFF_FFFF;

  localparam int TAP_TRST_IN_TRAFFIC = 1;
  localparam int TAP_MEMORY_TEST = 2;
  localparam int TAP_ACROSS_CORE_RESET = 3;

  // where a core reset falls: after a fixed delay, or on the edge of a pending handshake
  localparam int RESET_PLAIN = 0;
  localparam int RESET_IN_TRANSFER = 1;
  localparam int RESET_OUT_TRANSFER = 2;
  localparam int RESET_OUT_HELD = 3;
  localparam int RESET_BOTH = 4;

  // ports
  logic clk;
  logic rst_n;
  logic [BEAT_BITS-1:0] fab_in_data;
  logic fab_in_valid;
  logic fab_in_ready;
  logic [BEAT_BITS-1:0] fab_out_data;
  logic fab_out_valid;
  logic fab_out_ready;
  logic tck;
  logic tms;
  logic tdi;
  logic tdo;
  logic trst_n;
  logic test_mode;
  logic scan_en;
  logic [7:0] scan_in;
  logic [7:0] scan_out;

  opu_cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .fab_in_data(fab_in_data),
    .fab_in_valid(fab_in_valid),
    .fab_in_ready(fab_in_ready),
    .fab_out_data(fab_out_data),
    .fab_out_valid(fab_out_valid),
    .fab_out_ready(fab_out_ready),
    .tck(tck),
    .tms(tms),
    .tdi(tdi),
    .tdo(tdo),
    .trst_n(trst_n),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // run data
  logic [BEAT_BITS-1:0] stim [MAX_BEATS];
  logic [BEAT_BITS-1:0] expect_beats [MAX_BEATS];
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
  int expect_start [MAX_SEGMENTS];
  int expect_count [MAX_SEGMENTS];
  logic [31:0] reset_at [MAX_SEGMENTS];
  int reset_delay [MAX_SEGMENTS];
  int reset_length [MAX_SEGMENTS];
  int reset_when [MAX_SEGMENTS];
  int gap_percent;
  int stall_percent;
  logic [31:0] stall_at [2];
  int stall_length [2];
  int tap_mode;
  logic [31:0] tap_trigger;
  bit figures;

  // bench state, all of it advanced by tick() at the falling edge of clk
  int errors;
  int mismatches;
  longint unsigned cycle;
  bit reset_drive;
  bit reset_driven_1;
  bit reset_driven_2;
  bit source_active;
  int source_position;
  int source_end;
  int source_accepted;
  bit offer_pending;
  int sink_position;
  int sink_start;
  int sink_end;
  int stall_left;
  bit force_ready;
  bit hold_pending;
  logic [BEAT_BITS-1:0] hold_data;
  int steps_in;
  int beats_out;
  longint unsigned last_progress;
  bit resume_pending;
  longint unsigned resume_cycle;
  bit resume_ready_check;
  bit progress_watch;
  int current_segment;
  int reset_arm;
  int discarded_beats;
  bit segments_done;

  // pass and latency figures
  bit pass1_open;
  bit pass2_open;
  longint unsigned pass1_first;
  longint unsigned pass1_last;
  longint unsigned pass2_first;
  longint unsigned pass2_last;
  int pass1_beats;
  int pass2_beats;
  int passes_seen;
  real virus_start_ns;
  real virus_end_ns;
  bit latency_open;
  bit latency_clean;
  longint unsigned latency_start;
  int latency_first;
  int latency_max;
  int latency_count;

  // fab_in to fab_out timing, checked in runs that keep fab_out_ready high
  bit fabric_timing;
  longint unsigned step_edges [$];
  int slip_steps [$];
  int amax_steps [$];
  int fabric_offers;
  longint unsigned previous_offer_edge;
  bit step_taken_last;
  bit after_non_step;
  int fabric_on_time;
  int fabric_slipped;

  // shared with the TAP process
  bit tap_done;
  bit tap_trigger_hit;
  bit memory_test_busy;
  bit ready_return_pending;
  longint unsigned ready_return_deadline;

  function automatic logic [31:0] random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[47:16];
  endfunction

  function automatic logic [BEAT_BITS-1:0] random_beat();
    logic [BEAT_BITS-1:0] value;
    for (int i = 0; i < BEAT_BITS / 32; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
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

  // mismatch report, slice by slice
  task automatic report_mismatch(int index, logic [BEAT_BITS-1:0] got, logic [BEAT_BITS-1:0] want);
    logic [SLICE_BITS-1:0] got_slice;
    logic [SLICE_BITS-1:0] want_slice;
    mismatches++;
    if (mismatches <= PRINTED_MISMATCHES) begin
      $display("MISMATCH fab_out beat %0d of the segment (expect line %0d) at cycle %0d",
               index - sink_start, index, cycle);
      for (int p = 0; p < PARTS; p++) begin
        got_slice = got[SLICE_BITS*p +: SLICE_BITS];
        want_slice = want[SLICE_BITS*p +: SLICE_BITS];
        if (got_slice != want_slice) begin
          $display("  slice %0d header got %04h want %04h, byte got %02h want %02h, word got %016h want %016h",
                   p, got_slice[15:0], want_slice[15:0], got_slice[23:16], want_slice[23:16],
                   got_slice[87:24], want_slice[87:24]);
          if (got_slice[159:88] != want_slice[159:88]) begin
            $display("  slice %0d slot 1 got %018h want %018h", p, got_slice[159:88], want_slice[159:88]);
          end
        end
      end
    end
    fail($sformatf("fab_out beat %0d differs from the model", index - sink_start));
  endtask

  // pass rates and the norm-to-clip figure, from the beats accepted at fab_in
  task automatic note_accepted(logic [BEAT_BITS-1:0] beat);
    logic [2:0] kind;
    kind = beat[2:0];
    if (latency_open) begin
      latency_open = 0;
      if (int'(cycle - latency_start) < NORM_TO_CLIP_FLOOR) begin
        fail($sformatf("beat accepted %0d cycles after the last pass-1 beat", cycle - latency_start));
      end
      if (latency_clean) begin
        if (latency_count == 0) begin
          latency_first = int'(cycle - latency_start);
        end
        latency_count++;
        if (int'(cycle - latency_start) > latency_max) begin
          latency_max = int'(cycle - latency_start);
        end
        if (int'(cycle - latency_start) > NORM_TO_CLIP_LIMIT) begin
          fail($sformatf("norm to clip took %0d cycles", cycle - latency_start));
        end
      end
    end
    if (kind == KIND_PASS1) begin
      if (!pass1_open && passes_seen == 0) begin
        pass1_open = 1;
        pass1_first = cycle;
      end
      if (pass1_open) begin
        pass1_beats++;
        pass1_last = cycle;
      end
      if (beat[3]) begin
        pass1_open = 0;
        latency_open = 1;
        latency_clean = 1;
        latency_start = cycle;
      end
    end
    if (kind == KIND_PASS2) begin
      if (!pass2_open && passes_seen == 0) begin
        pass2_open = 1;
        pass2_first = cycle;
        virus_start_ns = $realtime + clk_low_ns;
      end
      if (pass2_open) begin
        pass2_beats++;
        pass2_last = cycle;
        virus_end_ns = $realtime + clk_low_ns;
      end
      if (beat[3]) begin
        if (pass2_open) begin
          passes_seen++;
        end
        pass2_open = 0;
      end
    end
  endtask

  // fab_out offer time: the step beat's transfer edge plus FABRIC_LATENCY, or the edge after the previous
  // offer; a weight amax beat or a non-step beat behind a step beat can push one offer a cycle later
  task automatic check_offer(longint unsigned offer_edge);
    longint unsigned step_edge;
    longint unsigned earliest;
    bit allowed;

    step_edge = step_edges.pop_front();
    earliest = step_edge + FABRIC_LATENCY;
    if (fabric_offers > 0 && previous_offer_edge + 1 > earliest) begin
      earliest = previous_offer_edge + 1;
    end
    while (slip_steps.size() > 0 && slip_steps[0] < fabric_offers) begin
      void'(slip_steps.pop_front());
    end
    while (amax_steps.size() > 0 && amax_steps[0] <= fabric_offers) begin
      void'(amax_steps.pop_front());
    end

    if (offer_edge < earliest) begin
      fail($sformatf("fab_out beat %0d offered %0d cycles after its step beat, earlier than the pipeline allows",
                     fabric_offers, offer_edge - step_edge));
    end else if (fabric_timing && offer_edge == earliest) begin
      fabric_on_time++;
    end else if (fabric_timing && offer_edge == earliest + 1) begin
      allowed = 0;
      if (slip_steps.size() > 0 && slip_steps[0] == fabric_offers) begin
        void'(slip_steps.pop_front());
        allowed = 1;
      end else if (amax_steps.size() > 0 && fabric_offers + AMAX_SLIP_STEPS >= amax_steps[0]) begin
        void'(amax_steps.pop_front());
        allowed = 1;
      end
      if (allowed) begin
        fabric_slipped++;
      end else begin
        fail($sformatf("fab_out beat %0d offered %0d cycles after its step beat, one cycle late with no cause",
                       fabric_offers, offer_edge - step_edge));
      end
    end else if (fabric_timing) begin
      fail($sformatf("fab_out beat %0d offered %0d cycles after its step beat, %0d cycles late", fabric_offers,
                     offer_edge - step_edge, offer_edge - earliest));
    end
    previous_offer_edge = offer_edge;
    fabric_offers++;
  endtask

  // one clock cycle: sample at the falling edge, check, drive the next inputs, resolve the handshakes
  // that the next rising edge makes
  task automatic tick();
    logic ready_sample;
    logic out_valid_sample;
    logic [BEAT_BITS-1:0] out_data_sample;
    logic valid_next;
    logic [BEAT_BITS-1:0] data_next;
    logic ready_next;
    bit accepted;
    bit delivered;
    bit reset_edge;

    @(negedge clk);
    cycle++;
    ready_sample = fab_in_ready;
    out_valid_sample = fab_out_valid;
    out_data_sample = fab_out_data;

    // ready and valid are low from the first rising edge that samples rst_n low until the second one that
    // samples it high again
    if (cycle > 3 && !(reset_driven_1 && reset_driven_2)) begin
      if (ready_sample !== 1'b0) begin
        fail("fab_in_ready high while in reset");
      end
      if (out_valid_sample !== 1'b0) begin
        fail("fab_out_valid high while in reset");
      end
    end
    if (cycle > 3 && reset_driven_1 && reset_driven_2) begin
      if ($isunknown(ready_sample) || $isunknown(out_valid_sample)) begin
        fail("fab_in_ready or fab_out_valid unknown");
      end
    end
    if (resume_ready_check && reset_driven_1 && reset_driven_2) begin
      resume_ready_check = 0;
      if (!memory_test_busy && ready_sample !== 1'b1) begin
        fail("fab_in_ready low in the first cycle after reset");
      end
    end
    if (hold_pending && reset_driven_1 && reset_driven_2) begin
      if (!out_valid_sample) begin
        fail("fab_out_valid fell before fab_out_ready");
      end else if (out_data_sample != hold_data) begin
        fail("fab_out_data changed before fab_out_ready");
      end
    end
    if (out_valid_sample && !hold_pending && reset_driven_1 && reset_driven_2 && step_edges.size() > 0) begin
      check_offer(cycle - 1);
    end
    if (out_valid_sample && reset_driven_1 && reset_driven_2 && cycle > 3 && beats_out >= steps_in) begin
      fail($sformatf("fab_out beat offered with %0d step beats accepted and %0d data beats sent",
                     steps_in, beats_out));
    end
    if (memory_test_busy && ready_sample) begin
      fail("fab_in_ready high during the memory test");
    end
    if (ready_return_pending && ready_sample) begin
      ready_return_pending = 0;
    end
    if (ready_return_pending && cycle > ready_return_deadline) begin
      ready_return_pending = 0;
      fail("fab_in_ready did not return after the memory test");
    end

    // fab_in source; it keeps its beat valid through a core reset
    if (source_active && source_position < source_end) begin
      if (offer_pending) begin
        valid_next = 1;
        data_next = fab_in_data;
      end else if (gap_percent > 0 && random_word() % 100 < gap_percent) begin
        valid_next = 0;
        data_next = random_beat();
      end else begin
        valid_next = 1;
        data_next = stim[source_position];
      end
    end else begin
      valid_next = 0;
      data_next = (gap_percent > 0) ? random_beat() : '0;
    end

    // fab_out sink
    if (force_ready) begin
      ready_next = 1;
    end else if (stall_left > 0) begin
      ready_next = 0;
      stall_left--;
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

    // core reset
    reset_edge = reset_driven_1 && !reset_drive;
    rst_n = reset_drive;
    reset_driven_2 = reset_driven_1;
    reset_driven_1 = reset_drive;
    fab_in_valid = valid_next;
    fab_in_data = data_next;
    fab_out_ready = ready_next;

    if (latency_open && (!valid_next || !ready_next)) begin
      latency_clean = 0;
    end

    // handshakes of the next rising edge
    accepted = valid_next && ready_sample;
    delivered = out_valid_sample && ready_next;
    offer_pending = valid_next && !accepted;
    hold_pending = out_valid_sample && !ready_next;
    hold_data = out_data_sample;

    // a beat taken on the first edge that samples rst_n low is discarded with the beats in flight; the next
    // segment's model starts from reset, so the beat must leave no trace in later traffic
    if (accepted && reset_edge) begin
      discarded_beats++;
      $display("fab_in beat %0d (kind %0d) taken at the first edge of the core reset, discarded",
               source_position - stim_start[current_segment], data_next[2:0]);
      source_position++;
      source_accepted++;
    end else if (accepted) begin
      last_progress = cycle;
      if (resume_pending) begin
        $display("first beat after reset accepted at the rising edge %0d cycles after rst_n rose", cycle - resume_cycle);
      end
      resume_pending = 0;
      if (data_next[2:0] == KIND_IDLE || data_next[2:0] == KIND_PASS1 || data_next[2:0] == KIND_PASS2) begin
        step_edges.push_back(cycle);
        if (after_non_step) begin
          slip_steps.push_back(steps_in);
        end
        if (data_next[2:0] == KIND_PASS2 && data_next[3]) begin
          amax_steps.push_back(steps_in + L);
        end
        after_non_step = 0;
        step_taken_last = 1;
        steps_in++;
      end else begin
        after_non_step = after_non_step || step_taken_last;
        step_taken_last = 0;
      end

      note_accepted(data_next);
      for (int i = 0; i < 2; i++) begin
        if (stall_at[i] != NONE && source_position == int'(stall_at[i])) begin
          stall_left = stall_length[i];
        end
      end
      if (tap_trigger != NONE && source_position == int'(tap_trigger)) begin
        tap_trigger_hit = 1;
      end
      source_position++;
      source_accepted++;
    end

    if (delivered) begin
      last_progress = cycle;
      beats_out++;
      if (reset_edge) begin
        $display("fab_out beat %0d delivered at the first edge of the core reset", sink_position - sink_start);
      end

      if (sink_position >= sink_end) begin
        fail("fab_out beat beyond the expected count");
      end else begin
        if (out_data_sample !== expect_beats[sink_position]) begin
          report_mismatch(sink_position, out_data_sample, expect_beats[sink_position]);
        end
        sink_position++;
      end
    end

    if (resume_pending && cycle > resume_cycle + RESUME_LIMIT) begin
      resume_pending = 0;
      fail($sformatf("no fab_in beat accepted within %0d cycles after reset", RESUME_LIMIT));
    end
    if (progress_watch && cycle > last_progress + PROGRESS_LIMIT) begin
      fail($sformatf("no handshake for %0d cycles: %0d of %0d beats in, %0d of %0d beats out",
                     PROGRESS_LIMIT, source_accepted, stim_count[current_segment],
                     sink_position - sink_start, sink_end - sink_start));
      finish_run();
    end
  endtask

  task automatic start_source(int segment);
    current_segment = segment;
    source_position = stim_start[segment];
    source_end = stim_start[segment] + stim_count[segment];
    source_accepted = 0;
    steps_in = 0;
    offer_pending = 0;
    source_active = 1;
  endtask

  task automatic start_sink(int segment);
    sink_start = expect_start[segment];
    sink_position = expect_start[segment];
    sink_end = expect_start[segment] + expect_count[segment];
    beats_out = 0;
    step_edges.delete();
    slip_steps.delete();
    amax_steps.delete();
    fabric_offers = 0;
    step_taken_last = 0;
    after_non_step = 0;
  endtask

  // rst_n low for length rising edges, the first of them made by this task unless an armed tick() has
  // already lowered it; the source offers the next segment's first beat from the cycle in which rst_n rises
  task automatic core_reset(int length, int next_segment);
    if (reset_drive) begin
      reset_drive = 0;
      tick();
    end
    latency_open = 0;
    for (int i = 1; i < length; i++) begin
      tick();
      if (i == 1) begin
        start_sink(next_segment);
      end
    end
    start_source(next_segment);
    reset_drive = 1;
    resume_pending = 1;
    resume_ready_check = 1;
    resume_cycle = cycle;
    last_progress = cycle;
  endtask

  // test access port, driven at the falling edge of tck and sampled just before the rising edge
  task automatic tap_cycle(input logic tms_value, input logic tdi_value, output logic tdo_value);
    @(negedge tck);
    tms = tms_value;
    tdi = tdi_value;
    #(TCK_HALF_NS - 1.0);
    tdo_value = tdo;
    @(posedge tck);
  endtask

  task automatic tap_ir(input logic [3:0] code);
    logic unused;
    logic [3:0] captured;
    tap_cycle(1, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, code[i], captured[i]);
    end
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    if (captured !== IR_CAPTURE) begin
      fail($sformatf("TAP instruction register captured %b", captured));
    end
  endtask

  task automatic tap_dr(input int length, input logic [63:0] data, output logic [63:0] captured);
    logic unused;
    captured = '0;
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, 0, unused);
    for (int i = 0; i < length; i++) begin
      tap_cycle(i == length - 1, data[i], captured[i]);
    end
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
  endtask

  task automatic tap_release();
    @(posedge tck);
    #2.0;
    trst_n = 1;
  endtask

  task automatic tap_assert_reset(real length_ns);
    @(posedge tck);
    #(TCK_HALF_NS / 2.0);
    memory_test_busy = 0;
    trst_n = 0;
    #(length_ns);
  endtask

  // the first rising edge of tck after trst_n rises moves the TAP to Run-Test/Idle
  task automatic tap_first_access();
    logic unused;
    logic [63:0] captured;
    logic [63:0] pattern;
    tap_cycle(0, 0, unused);
    pattern = {32'h0, random_word()};
    tap_dr(64, pattern, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after trst_n read %08h", captured[31:0]));
    end
    if (captured[63:32] !== pattern[31:0]) begin
      fail($sformatf("IDCODE register passed %08h for %08h", captured[63:32], pattern[31:0]));
    end
  endtask

  task automatic tap_check_bypass(logic [3:0] code);
    logic [63:0] pattern;
    logic [63:0] captured;
    tap_ir(code);
    pattern = {32'h0, random_word()};
    tap_dr(24, pattern, captured);
    if (captured[23:0] !== {pattern[22:0], 1'b0}) begin
      fail($sformatf("bypass under instruction %b passed %06h for %06h", code, captured[23:0], pattern[23:0]));
    end
  endtask

  task automatic tap_read(logic [3:0] code, int length, logic [63:0] data, output logic [63:0] captured);
    tap_ir(code);
    tap_dr(length, data, captured);
  endtask

  task automatic tap_check_idle_registers();
    logic [63:0] captured;
    tap_read(IR_BIST_CONTROL, 1, 64'h0, captured);
    if (captured[0] !== 1'b0) begin
      fail("BIST_CONTROL.run reads 1 after trst_n");
    end
    tap_read(IR_BIST_STATUS, 10, 64'h3FF, captured);
    if (captured[9:0] !== 10'h0) begin
      fail($sformatf("BIST_STATUS reads %03h with no memory test", captured[9:0]));
    end
    tap_read(IR_IDCODE, 32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %08h", captured[31:0]));
    end
  endtask

  // scans through the pause states, a capture with no shift, and Test-Logic-Reset by tms alone
  task automatic tap_check_paths();
    logic unused;
    logic [3:0] captured_ir;
    logic [31:0] captured_dr;
    logic [63:0] captured;

    tap_ir(IR_BYPASS);
    tap_cycle(1, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, IR_IDCODE[0], captured_ir[0]);
    tap_cycle(1, IR_IDCODE[1], captured_ir[1]);
    tap_cycle(0, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, IR_IDCODE[2], captured_ir[2]);
    tap_cycle(1, IR_IDCODE[3], captured_ir[3]);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    if (captured_ir !== IR_CAPTURE) begin
      fail($sformatf("TAP instruction register captured %b in a paused scan", captured_ir));
    end

    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, 0, unused);
    for (int i = 0; i < 32; i++) begin
      tap_cycle(i == 9 || i == 31, 1'b1, captured_dr[i]);
      if (i == 9) begin
        tap_cycle(0, 0, unused);
        tap_cycle(0, 0, unused);
        tap_cycle(0, 0, unused);
        tap_cycle(1, 0, unused);
        tap_cycle(0, 0, unused);
      end
    end
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    if (captured_dr !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %08h in a paused scan", captured_dr));
    end

    // an instruction scan left through Exit2-IR keeps the shifted bits
    tap_cycle(1, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, 0, unused);
    for (int i = 0; i < 4; i++) begin
      tap_cycle(i == 3, IR_BIST_STATUS[i], captured_ir[i]);
    end
    tap_cycle(0, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_dr(10, 64'h2AA, captured);
    if (captured[9:0] !== 10'h0) begin
      fail($sformatf("BIST_STATUS reads %03h after an Exit2-IR update", captured[9:0]));
    end

    // Capture-DR straight to Exit1-DR, then Exit2-DR to Update-DR
    tap_ir(IR_BIST_CONTROL);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_dr(1, 64'h0, captured);
    if (captured[0] !== 1'b0) begin
      fail("BIST_CONTROL.run set by a scan with no shift");
    end

    // Capture-IR straight to Exit1-IR, so Update-IR loads the captured 0001, which is IDCODE
    tap_ir(IR_BYPASS);
    tap_cycle(1, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after an instruction scan with no shift read %08h", captured[31:0]));
    end

    // five ones reach Test-Logic-Reset from Run-Test/Idle, which selects IDCODE
    tap_ir(IR_BYPASS);
    repeat (5) tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE after Test-Logic-Reset by tms read %08h", captured[31:0]));
    end
  endtask

  task automatic tap_in_traffic();
    logic unused;

    #50.0;
    tap_release();
    tap_first_access();
    tap_check_bypass(IR_BYPASS);
    tap_check_idle_registers();
    tap_check_paths();
    tap_ir(IR_BYPASS);
    wait (tap_trigger_hit);
    tap_assert_reset(35.0);
    tap_release();
    tap_first_access();
    tap_check_bypass(4'b0101);
    tap_check_idle_registers();

    // trst_n in the middle of a data scan, away from both tck edges
    tap_ir(IR_IDCODE);
    tap_cycle(1, 0, unused);
    tap_cycle(0, 0, unused);
    tap_cycle(0, 0, unused);
    repeat (12) tap_cycle(0, 1, unused);
    #(TCK_HALF_NS * 0.73);
    trst_n = 0;
    #(TCK_HALF_NS * 3.0);
    tap_release();
    tap_first_access();
    trst_n = 0;
    tap_done = 1;
  endtask

  task automatic tap_memory_test();
    logic [63:0] captured;
    bit seen_busy;
    int polls;

    #50.0;
    tap_release();
    tap_first_access();
    tap_check_bypass(IR_BYPASS);
    tap_check_bypass(4'b1000);
    tap_check_idle_registers();

    // full memory test
    tap_read(IR_BIST_CONTROL, 1, 64'h1, captured);
    if (captured[0] !== 1'b0) begin
      fail("BIST_CONTROL.run captured 1 before it was set");
    end
    #(MODE_SETTLE_CYCLES * period_ns);
    memory_test_busy = 1;
    tap_dr(1, 64'h1, captured);
    if (captured[0] !== 1'b1) begin
      fail("BIST_CONTROL.run does not read back 1");
    end
    tap_ir(IR_BIST_STATUS);
    seen_busy = 0;
    polls = 0;
    do begin
      tap_dr(10, 64'h0, captured);
      if (!captured[0]) begin
        seen_busy = 1;
      end
      polls++;
    end while (!captured[0] && polls < 60);
    if (!captured[0]) begin
      fail("memory test not done after 60 polls");
    end else if (captured[9:1] !== 9'h0) begin
      fail($sformatf("memory test failed, BIST_STATUS %03h", captured[9:0]));
    end
    if (!seen_busy) begin
      fail("BIST_STATUS.done high at the first poll");
    end
    tap_ir(IR_BIST_CONTROL);
    tap_dr(1, 64'h0, captured);
    memory_test_busy = 0;
    ready_return_deadline = cycle + READY_RETURN_LIMIT;
    ready_return_pending = 1;
    if (captured[0] !== 1'b1) begin
      fail("BIST_CONTROL.run lost during the memory test");
    end
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_dr(10, 64'h0, captured);
      polls++;
    end while (captured[9:0] != 10'h0 && polls < 4);
    if (captured[9:0] !== 10'h0) begin
      fail($sformatf("BIST_STATUS reads %03h after run was cleared", captured[9:0]));
    end

    // a second memory test, ended by trst_n
    tap_ir(IR_BIST_CONTROL);
    tap_dr(1, 64'h1, captured);
    #(MODE_SETTLE_CYCLES * period_ns);
    memory_test_busy = 1;
    #600.0;
    tap_assert_reset(25.0);
    ready_return_deadline = cycle + READY_RETURN_LIMIT;
    ready_return_pending = 1;
    tap_release();
    tap_first_access();
    tap_check_idle_registers();
    trst_n = 0;
    tap_done = 1;
  endtask

  // bypass scans for the whole run, across every core reset, with no instruction scan between them
  task automatic tap_across_core_reset();
    logic [63:0] pattern;
    logic [63:0] captured;
    int scans;

    #50.0;
    tap_release();
    tap_first_access();
    tap_ir(IR_BYPASS);
    scans = 0;
    while (!segments_done) begin
      pattern = {32'h0, random_word()};
      tap_dr(24, pattern, captured);
      if (captured[23:0] !== {pattern[22:0], 1'b0}) begin
        fail($sformatf("bypass scan %0d across core resets passed %06h for %06h", scans, captured[23:0],
                       pattern[23:0]));
      end
      scans++;
    end
    $display("TAP: %0d bypass scans across the core resets", scans);
    trst_n = 0;
    tap_done = 1;
  endtask

  // clocks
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

  initial begin
    tck = 0;
    #3.3;
    forever begin
      #(TCK_HALF_NS);
      tck = ~tck;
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
  int expect_total;
  initial begin
    // inputs at rest, every bench variable set before the first edge
    rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    fab_in_valid = 0;
    fab_in_data = '0;
    fab_out_ready = 0;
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
    sink_position = 0;
    sink_start = 0;
    sink_end = 0;
    stall_left = 0;
    force_ready = 0;
    hold_pending = 0;
    hold_data = '0;
    steps_in = 0;
    beats_out = 0;
    last_progress = 0;
    resume_pending = 0;
    resume_cycle = 0;
    resume_ready_check = 0;
    progress_watch = 0;
    current_segment = 0;
    reset_arm = RESET_PLAIN;
    discarded_beats = 0;
    segments_done = 0;


    pass1_open = 0;
    pass2_open = 0;
    pass1_first = 0;
    pass1_last = 0;
    pass2_first = 0;
    pass2_last = 0;
    pass1_beats = 0;
    pass2_beats = 0;
    passes_seen = 0;
    virus_start_ns = 0.0;
    virus_end_ns = 0.0;
    latency_open = 0;
    latency_clean = 0;
    latency_start = 0;
    latency_first = 0;
    latency_max = 0;
    latency_count = 0;
    fabric_timing = 0;
    fabric_offers = 0;
    previous_offer_edge = 0;
    step_taken_last = 0;
    after_non_step = 0;
    fabric_on_time = 0;
    fabric_slipped = 0;
    tap_done = 0;
    tap_trigger_hit = 0;
    memory_test_busy = 0;
    ready_return_pending = 0;
    ready_return_deadline = 0;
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
    random_state = {32'h9E3779B9, seed} ^ 64'h5851F42D4C957F2D;
    for (int i = 0; i < MAX_BEATS; i++) begin
      stim[i] = '1;
      expect_beats[i] = '1;
    end
    $readmemh({"tests/cases/", test_name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", test_name, "/stim.hex"}, stim);
    $readmemh({"tests/cases/", test_name, "/expect.hex"}, expect_beats);

    segment_count = int'(meta[META_SEGMENTS]);
    if (segment_count < 1 || segment_count > MAX_SEGMENTS) begin
      $display("tests/cases/%s/meta.hex: %0d segments", test_name, segment_count);
      $display("BENCH FAIL");
      $finish;
    end
    gap_percent = int'(meta[META_GAP_PERCENT]);
    stall_percent = int'(meta[META_STALL_PERCENT]);
    stall_at[0] = meta[META_STALL_AT];
    stall_length[0] = int'(meta[META_STALL_LENGTH]);
    stall_at[1] = meta[META_STALL2_AT];
    stall_length[1] = int'(meta[META_STALL2_LENGTH]);
    figures = meta[META_FIGURES][0];
    fabric_timing = stall_percent == 0 && stall_at[0] == NONE && stall_at[1] == NONE;
    tap_mode = int'(meta[META_TAP_MODE]);
    tap_trigger = meta[META_TAP_TRIGGER];
    stim_total = 0;
    expect_total = 0;
    for (int s = 0; s < segment_count; s++) begin
      stim_start[s] = stim_total;
      expect_start[s] = expect_total;
      stim_count[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s]);
      expect_count[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 1]);
      reset_at[s] = meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 2];
      reset_delay[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 3]);
      reset_length[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 4]);
      reset_when[s] = int'(meta[META_SEGMENT_BASE + META_SEGMENT_WORDS * s + 5]);
      stim_total += stim_count[s];
      expect_total += expect_count[s];
    end
    if (stim_total >= MAX_BEATS || expect_total >= MAX_BEATS) begin
      $display("run %s has more than %0d beats", test_name, MAX_BEATS);
      $display("BENCH FAIL");
      $finish;
    end
    // every line of both files read, and nothing beyond them
    if (stim[stim_total - 1] === '1 || expect_beats[expect_total - 1] === '1 || stim[stim_total] !== '1
        || expect_beats[expect_total] !== '1) begin
      $display("tests/cases/%s: stim.hex or expect.hex is not as long as meta.hex says", test_name);
      $display("BENCH FAIL");
      $finish;
    end
    watchdog_ns = (8.0 * (stim_total + expect_total) + 20000.0) * period_ns + 40000.0;
    $display("run %s: %0d segments, %0d beats in, %0d beats out, clk %0.3f ns", test_name, segment_count,
             stim_total, expect_total, period_ns);

    if (tap_mode == TAP_TRST_IN_TRAFFIC) begin
      fork
        tap_in_traffic();
      join_none
    end else if (tap_mode == TAP_MEMORY_TEST) begin
      fork
        tap_memory_test();
      join_none
    end else if (tap_mode == TAP_ACROSS_CORE_RESET) begin
      fork
        tap_across_core_reset();
      join_none
    end else begin
      tap_done = 1;
    end

    // memory test ahead of traffic
    if (tap_mode == TAP_MEMORY_TEST) begin
      reset_drive = 0;
      repeat (2) tick();
      reset_drive = 1;
      repeat (4) tick();
      ready_return_deadline = cycle + READY_RETURN_LIMIT;
      ready_return_pending = 1;
      while (!tap_done) begin
        tick();
      end
      repeat (40) tick();
    end

    // segments, each after a core reset
    last_progress = cycle;
    progress_watch = 1;
    core_reset(reset_drive ? 2 : 3, 0);
    for (int s = 0; s < segment_count; s++) begin
      if (reset_at[s] == NONE) begin
        while (source_position < source_end || sink_position < sink_end) begin
          tick();
        end
        if (s + 1 < segment_count) begin
          $display("tests/cases/%s/meta.hex: segment %0d has no reset after it", test_name, s);
          $display("BENCH FAIL");
          $finish;
        end
      end else begin
        while (source_accepted <= int'(reset_at[s])) begin
          tick();
        end
        repeat (reset_delay[s]) tick();
        if (s + 1 >= segment_count) begin
          $display("tests/cases/%s/meta.hex: a reset with no segment after it", test_name);
          $display("BENCH FAIL");
          $finish;
        end
        if (reset_when[s] != RESET_PLAIN) begin
          reset_arm = reset_when[s];
          for (int i = 0; i < ARM_LIMIT && reset_arm != RESET_PLAIN; i++) begin
            tick();
          end
          if (reset_arm != RESET_PLAIN) begin
            fail($sformatf("no handshake of kind %0d for the core reset within %0d cycles", reset_arm, ARM_LIMIT));
            reset_arm = RESET_PLAIN;
          end
        end
        $display("core reset at cycle %0d: %0d of %0d beats in, %0d of %0d beats out", cycle,
                 source_accepted, stim_count[s], sink_position - sink_start, expect_count[s]);
        core_reset(reset_length[s], s + 1);
      end
    end
    segments_done = 1;

    // no beat beyond the expected ones
    force_ready = 1;
    stall_left = 0;
    progress_watch = 0;
    repeat (DRAIN_CYCLES) tick();
    while (!tap_done) begin
      tick();
    end
    if (ready_return_pending) begin
      fail("fab_in_ready did not return");
    end
    if (sink_position != sink_end) begin
      fail($sformatf("%0d fab_out beats of %0d", sink_position - sink_start, sink_end - sink_start));
    end

    $display("run %s: %0d cycles, %0d beats in, %0d beats out, %0d beats discarded at a core reset", test_name,
             cycle, stim_total, sink_position, discarded_beats);
    if (fabric_timing) begin
      $display("fab_in to fab_out: %0d fabric beats on time, %0d a cycle later behind a weight amax or non-step beat",
               fabric_on_time, fabric_slipped);
    end
    if (latency_count > 0) begin
      $display("norm to clip: first %0d cycles, largest %0d cycles over %0d tensors", latency_first,
               latency_max, latency_count);
    end
    if (figures) begin
      $display("FIGURE virus_start_ns %0.3f", virus_start_ns);
      $display("FIGURE virus_end_ns %0.3f", virus_end_ns);
      if (pass1_beats == 0 || pass2_beats == 0 || latency_count == 0) begin
        fail("the virus run saw no complete tensor");
      end else begin
        $display("FIGURE pass1_rate %0.4f", real'(pass1_beats) / real'(pass1_last - pass1_first + 1));
        $display("FIGURE pass2_rate %0.4f", real'(pass2_beats) / real'(pass2_last - pass2_first + 1));
        $display("FIGURE norm_to_clip_cycles %0d", latency_first);
        if (pass1_beats != int'(pass1_last - pass1_first + 1)) begin
          fail("pass 1 below one beat a cycle");
        end
        if (pass2_beats != int'(pass2_last - pass2_first + 1)) begin
          fail("pass 2 below one beat a cycle");
        end
      end
    end
    finish_run();
  end

endmodule

