`timescale 1ns/1ps

module opu_fault_tb;

  localparam int BEAT_BITS = 1280;
  localparam int PARTS = 8;
  localparam int STATUS_BITS = 10;
  localparam int MAX_ERRORS = 12;
  localparam int RESET_CYCLES = 4;
  localparam int MAX_POLLS = 60;
  localparam int LAG_DEPTH = 8;
  localparam int MODE_SETTLE_CYCLES = 8;
  localparam real TCK_HALF_NS = 10.0;
  localparam real WATCHDOG_NS = 40000.0;
  localparam int MAX_BEATS = 4096;
  localparam int META_WORDS = 64;
  localparam int META_SEGMENT_BASE = 16;
  localparam int TRAFFIC_LIMIT = 8000;
  localparam int QUIET_SETTLE_CYCLES = 32;
  localparam int QUIET_CYCLES = 64;
  localparam logic [2:0] KIND_PASS2 = 3'd3;
  localparam logic [31:0] IDCODE_VALUE = 32'h0F0A1001;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_BIST_CONTROL = 4'b0010;
  localparam logic [3:0] IR_BIST_STATUS = 4'b0011;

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

  // stuck cells, read by the fault modules bound into the memory models
  bit faults_armed;
  bit stuck_part [PARTS];
  int stuck_bank [PARTS];
  int stuck_address [PARTS];
  int stuck_bit [PARTS];
  bit stuck_value [PARTS];
  bit stuck_history;
  int history_address;
  int history_bit;
  bit history_value;

  // bist_mode held back at the partitions by the modules bound into them, and the cycles in which a partition's
  // pin and the controller's register differ
  int bist_mode_lag;
  int lagged_parts = 0;
  int lag_cycles = 0;

  // traffic after the memory tests: a stream of the main bench's cases, with the history memory's accesses
  // counted and the clock gates watched
  logic [BEAT_BITS-1:0] stim [MAX_BEATS];
  logic [31:0] meta [META_WORDS];
  int history_reads = 0;
  int history_writes = 0;
  bit history_counting = 0;
  int gates_watched = 0;
  int gate_openings = 0;
  bit gates_quiet = 0;
  bit norm_quiet = 0;

  string test_name;
  real period_ns;
  real clk_high_ns;
  real clk_low_ns;
  int errors;
  bit memory_test_busy;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  task automatic fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors >= MAX_ERRORS) begin
      $display("too many errors, run stopped");
      finish_run();
    end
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

  task automatic clear_faults();
    faults_armed = 0;
    stuck_history = 0;
    history_address = 0;
    history_bit = 0;
    history_value = 0;
    for (int p = 0; p < PARTS; p++) begin
      stuck_part[p] = 0;
      stuck_bank[p] = 0;
      stuck_address[p] = 0;
      stuck_bit[p] = 0;
      stuck_value[p] = 0;
    end
  endtask

  task automatic stick_part(int part, int bank, int address, int bit_index, bit value);
    stuck_part[part] = 1;
    stuck_bank[part] = bank;
    stuck_address[part] = address;
    stuck_bit[part] = bit_index;
    stuck_value[part] = value;
  endtask

  task automatic stick_history(int address, int bit_index, bit value);
    stuck_history = 1;
    history_address = address;
    history_bit = bit_index;
    history_value = value;
  endtask

  function automatic logic [STATUS_BITS-1:0] expected_status();
    logic [STATUS_BITS-1:0] status;
    status = '0;
    status[0] = 1'b1;
    status[1] = stuck_history;
    for (int p = 0; p < PARTS; p++) begin
      status[2 + p] = stuck_part[p];
    end
    return status;
  endfunction

  // one memory test through the TAP, its status against the cells held stuck
  task automatic memory_test(string label);
    logic [63:0] captured;
    logic [STATUS_BITS-1:0] want;
    bit seen_busy;
    int polls;
    int lag_start;

    want = expected_status();
    lag_start = lag_cycles;
    tap_ir(IR_BIST_CONTROL);
    tap_dr(1, 64'h1, captured);
    if (captured[0] !== 1'b0) begin
      fail($sformatf("%s: BIST_CONTROL.run captured 1 before it was set", label));
    end
    repeat (MODE_SETTLE_CYCLES) @(posedge clk);
    memory_test_busy = 1;

    tap_ir(IR_BIST_STATUS);
    seen_busy = 0;
    polls = 0;
    do begin
      tap_dr(STATUS_BITS, 64'h0, captured);
      if (!captured[0]) begin
        seen_busy = 1;
      end
      polls++;
    end while (captured[0] !== 1'b1 && polls < MAX_POLLS);
    if (captured[0] !== 1'b1) begin
      fail($sformatf("%s: memory test not done after %0d polls", label, MAX_POLLS));
      finish_run();
    end else if (captured[STATUS_BITS-1:0] !== want) begin
      fail($sformatf("%s: BIST_STATUS %03h, expected %03h", label, captured[STATUS_BITS-1:0], want));
    end else begin
      $display("%s: BIST_STATUS %03h after %0d polls", label, captured[STATUS_BITS-1:0], polls);
    end
    if (!seen_busy) begin
      fail($sformatf("%s: BIST_STATUS.done high at the first poll", label));
    end

    // run cleared, status back to zero
    tap_ir(IR_BIST_CONTROL);
    tap_dr(1, 64'h0, captured);
    memory_test_busy = 0;
    tap_ir(IR_BIST_STATUS);
    polls = 0;
    do begin
      tap_dr(STATUS_BITS, 64'h0, captured);
      polls++;
    end while (captured[STATUS_BITS-1:0] != '0 && polls < 4);
    if (captured[STATUS_BITS-1:0] !== '0) begin
      fail($sformatf("%s: BIST_STATUS reads %03h after run was cleared", label, captured[STATUS_BITS-1:0]));
    end

    // the rise and the fall each held back at every lagged partition
    if (lag_cycles - lag_start != 2 * bist_mode_lag * lagged_parts) begin
      fail($sformatf("%s: partition bist_mode apart from the controller's in %0d cycles, expected %0d", label,
                     lag_cycles - lag_start, 2 * bist_mode_lag * lagged_parts));
    end else if (lagged_parts > 0) begin
      $display("%s: partition bist_mode apart from the controller's in %0d cycles", label, lag_cycles - lag_start);
    end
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

  initial begin
    #(WATCHDOG_NS);
    $display("watchdog: the run did not end within %0.0f ns", WATCHDOG_NS);
    $display("BENCH FAIL");
    $finish;
  end

  // one stream from reset, fab_out always ready; the main bench compares its beats, this one counts the history
  // memory's accesses against one read per scale request and per update and one write per update, and holds the
  // clock gates closed where their logic is idle
  task automatic traffic(string case_name);
    int stim_count;
    int expect_count;
    int position;
    int received;
    int cycles;
    bit offered;
    bit quiet_next;

    for (int i = 0; i < MAX_BEATS; i++) begin
      stim[i] = '1;
    end
    $readmemh({"tests/cases/", case_name, "/meta.hex"}, meta);
    $readmemh({"tests/cases/", case_name, "/stim.hex"}, stim);
    stim_count = int'(meta[META_SEGMENT_BASE]);
    expect_count = int'(meta[META_SEGMENT_BASE + 1]);
    if (meta[0] != 32'd1 || stim_count < 1 || stim_count >= MAX_BEATS || stim[stim_count - 1] === '1) begin
      fail($sformatf("tests/cases/%s is not a one-segment stream of at most %0d beats", case_name, MAX_BEATS));
      return;
    end

    // core reset, which also follows every memory test
    @(negedge clk);
    rst_n = 0;
    repeat (3) @(negedge clk);
    history_reads = 0;
    history_writes = 0;
    history_counting = 1;
    rst_n = 1;

    // handshakes of the next rising edge, resolved at the falling edge
    position = 0;
    received = 0;
    cycles = 0;
    quiet_next = 0;
    while ((position < stim_count || received < expect_count) && cycles < TRAFFIC_LIMIT) begin
      @(negedge clk);
      cycles++;
      norm_quiet = quiet_next;
      if (fab_out_valid === 1'b1) begin
        received++;
      end
      offered = position < stim_count;
      fab_in_valid = offered;
      fab_in_data = offered ? stim[position] : '0;
      if (offered && fab_in_ready === 1'b1) begin
        quiet_next = stim[position][2:0] == KIND_PASS2;
        if (!quiet_next) begin
          norm_quiet = 0;
        end
        position++;
      end
    end
    fab_in_valid = 0;
    norm_quiet = 0;
    if (cycles >= TRAFFIC_LIMIT) begin
      fail($sformatf("%s: %0d of %0d beats in and %0d of %0d out after %0d cycles", case_name, position, stim_count,
                     received, expect_count, TRAFFIC_LIMIT));
    end

    repeat (QUIET_SETTLE_CYCLES) @(negedge clk);
    gates_quiet = 1;
    repeat (QUIET_CYCLES) @(negedge clk);
    gates_quiet = 0;
    history_counting = 0;
    if (history_reads != int'(meta[META_SEGMENT_BASE + 6]) || history_writes != int'(meta[META_SEGMENT_BASE + 7])) begin
      fail($sformatf("%s: %0d history memory reads and %0d writes, expected %0d and %0d", case_name, history_reads,
                     history_writes, meta[META_SEGMENT_BASE + 6], meta[META_SEGMENT_BASE + 7]));
    end
    $display("%s: %0d beats in, %0d out, %0d history memory reads and %0d writes, %0d clock gates watched", case_name,
             position, received, history_reads, history_writes, gates_watched);
  endtask

  // no fabric beat is taken during the memory test
  always @(negedge clk) begin
    if (memory_test_busy && fab_in_ready !== 1'b0) begin
      fail("fab_in_ready high during the memory test");
    end
  end

  // main sequence
  initial begin
    logic unused;
    logic [63:0] captured;

    rst_n = 0;
    trst_n = 0;
    tms = 1;
    tdi = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    fab_in_valid = 0;
    fab_in_data = '0;
    fab_out_ready = 1;
    errors = 0;
    memory_test_busy = 0;
    clear_faults();

    if (!$value$plusargs("test=%s", test_name)) begin
      $display("no +test=NAME given");
      $display("BENCH FAIL");
      $finish;
    end
    bist_mode_lag = 0;
    if ($value$plusargs("bist_mode_lag=%d", bist_mode_lag) && (bist_mode_lag < 0 || bist_mode_lag >= LAG_DEPTH)) begin
      $display("+bist_mode_lag=%0d is outside 0 to %0d", bist_mode_lag, LAG_DEPTH - 1);
      $display("BENCH FAIL");
      $finish;
    end

    // core reset, then the TAP out of reset into Run-Test/Idle
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk);
    rst_n = 1;
    @(posedge tck);
    #2.0;
    trst_n = 1;
    tap_cycle(0, 0, unused);
    tap_dr(32, 64'h0, captured);
    if (captured[31:0] !== IDCODE_VALUE) begin
      fail($sformatf("IDCODE read %08h", captured[31:0]));
    end

    if (bist_mode_lag > 0) begin
      $display("bist_mode held back at %0d partitions by +bist_mode_lag=%0d", lagged_parts, bist_mode_lag);
    end

    if (test_name == "memory_faults") begin
      memory_test("no faults");

      // stuck at 0 in the even partitions, and stuck at 1 in the history memory
      stick_part(0, 0, 0, 0, 0);
      stick_part(2, 1, 255, 63, 0);
      stick_part(4, 2, 128, 31, 0);
      stick_part(6, 3, 77, 40, 0);
      stick_history(63, 255, 1);
      faults_armed = 1;
      memory_test("faults in partitions 0, 2, 4, 6 and the history memory");

      // stuck at 1 in the odd partitions, a fault-free history memory
      clear_faults();
      stick_part(1, 3, 1, 7, 1);
      stick_part(3, 2, 254, 56, 1);
      stick_part(5, 1, 100, 32, 1);
      stick_part(7, 0, 200, 1, 1);
      faults_armed = 1;
      memory_test("faults in partitions 1, 3, 5, 7");
      clear_faults();

      traffic("virus");
    end else begin
      fail($sformatf("unknown test %s", test_name));
    end

    trst_n = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    if (gate_openings > 0) begin
      fail($sformatf("%0d clock gate openings while their logic is idle", gate_openings));
    end
    finish_run();
  end

endmodule

// the stuck value is written back at every falling edge of clk, so every read at the next rising edge returns it
// whatever was written to the cell
module opu_state_memory_fault (
  input logic clk
);

  int part;
  int bank;

  initial begin
    string path;
    path = $sformatf("%m");
    part = -1;
    bank = -1;
    for (int i = 0; i + 6 < path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part") begin
        part = path.substr(i + 6, i + 6).atoi();
      end
      if (path.substr(i, i + 4) == "u_ram") begin
        bank = path.substr(i + 5, i + 5).atoi();
      end
    end
  end

  always @(negedge clk) begin
    if (opu_fault_tb.faults_armed && part >= 0 && bank >= 0 && opu_fault_tb.stuck_part[part]
        && opu_fault_tb.stuck_bank[part] == bank) begin
      fakeram_256x64.memory[opu_fault_tb.stuck_address[part]][opu_fault_tb.stuck_bit[part]] = opu_fault_tb.stuck_value[part];
    end
  end

endmodule

module opu_history_memory_fault (
  input logic clk
);

  always @(negedge clk) begin
    if (opu_fault_tb.faults_armed && opu_fault_tb.stuck_history) begin
      fakeram7_64x256.memory[opu_fault_tb.history_address][opu_fault_tb.history_bit] = opu_fault_tb.history_value;
    end
  end

endmodule

bind fakeram_256x64 opu_state_memory_fault u_fault (.clk(clk));
bind fakeram7_64x256 opu_history_memory_fault u_fault (.clk(clk));

// the constraints give bist_mode two core cycles from the controller's register to every partition, because the
// engine leaves reset on it and takes bist_start one edge later. With +bist_mode_lag=N each partition's pin is
// forced to the value that the controller held N cycles before, and the top's own loads keep the register.
module opu_bist_mode_lag (
  input logic clk
);

  int lag;
  logic [7:0] sent;
  logic delivered;

  // the force names a variable, because Verilator leaves a pin forced to a continuously assigned net at its first value
  initial begin
    lag = 0;
    sent = '0;
    delivered = 1'b0;
    if ($value$plusargs("bist_mode_lag=%d", lag) && lag > 0 && lag < $bits(sent)) begin
      force opu_part.bist_mode = delivered;
      opu_fault_tb.lagged_parts++;
    end else begin
      lag = 0;
    end
  end

  // shifted at the falling edge, so every rising edge samples the value that the controller held lag edges before
  always @(negedge clk) begin
    sent = {sent[$bits(sent)-2:0], opu_cluster.bist_mode};
    delivered = sent[lag];
  end

  always @(posedge clk) begin
    if (lag > 0 && opu_part.bist_mode !== opu_cluster.bist_mode) begin
      opu_fault_tb.lag_cycles++;
    end
  end

endmodule

bind opu_part opu_bist_mode_lag u_bist_mode_lag (.clk(clk));

// history memory accesses, counted at the macro model so that netlist runs count them too
module opu_history_access_count (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  always @(posedge clk) begin
    if (opu_fault_tb.history_counting && ce_in === 1'b1 && we_in === 1'b1) begin
      opu_fault_tb.history_writes++;
    end else if (opu_fault_tb.history_counting && ce_in === 1'b1) begin
      opu_fault_tb.history_reads++;
    end
  end

endmodule

// gated clock edges while the bench holds a gate's logic idle; netlists have no opu_clock_gate instance, so this
// watches RTL runs alone
module opu_clock_gate_watch (
  input logic gated_clk
);

  string path;
  bit norm_side;
  bit reported;

  function automatic bit path_has(string name);
    for (int i = 0; i + name.len() <= path.len(); i++) begin
      if (path.substr(i, i + name.len() - 1) == name) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // the norm lanes, the norm unit, the history's reduction and the partitions' control-beat registers have
  // nothing to do from the coefficient until the next tensor's pass 1
  initial begin
    path = $sformatf("%m");
    norm_side = path_has("u_norm_lane") || path_has("u_norm_unit") || path_has("u_history")
                || path_has("u_control_gate");
    reported = 0;
    opu_fault_tb.gates_watched++;
  end

  always @(posedge gated_clk) begin
    if (opu_fault_tb.gates_quiet || (norm_side && opu_fault_tb.norm_quiet)) begin
      opu_fault_tb.gate_openings++;
      if (!reported) begin
        $display("clock gate %s opened at %0.3f ns while its logic is idle", path, $realtime);
      end
      reported = 1;
    end
  end

endmodule

bind fakeram7_64x256 opu_history_access_count u_access_count (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind opu_clock_gate opu_clock_gate_watch u_watch (.gated_clk(gated_clk));
