module opu_cluster #(
  // must equal the default of opu_part, which is hardened and takes no override
  parameter int LANES = 1
) (
  input  logic          clk,
  input  logic          rst_n,

  input  logic [1279:0] fab_in_data,
  input  logic          fab_in_valid,
  output logic          fab_in_ready,

  output logic [1279:0] fab_out_data,
  output logic          fab_out_valid,
  input  logic          fab_out_ready,

  input  logic          tck,
  input  logic          tms,
  input  logic          tdi,
  output logic          tdo,
  input  logic          trst_n,

  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // egress entries per partition, and credits; a step beat holds its credit for 10 cycles from acceptance
  // (input register 1, stream stage 1, partition handshake to out_valid 4, egress write 1, move to the output
  // register 1, credit return to the ready register 1, ready to the next transfer 1)
  localparam int DEPTH = 10;

  // entries of each slice's stream stage: the beat in the input register, the beat of the current cycle
  // and the next one, and the one the partition takes at the next edge, which the counts see a cycle late
  localparam int SLICE_DEPTH = 4;

  // registered reset, one copy for each region of the die, all sampling rst_n on the same edge; keep stops
  // synthesis from merging the copies
  (* keep *) logic west_rst_n;
  (* keep *) logic east_rst_n;
  (* keep *) logic spine_rst_n;
  logic [7:0]      part_rst_n;

  always_ff @(posedge clk) begin
    west_rst_n <= rst_n;
    east_rst_n <= rst_n;
    spine_rst_n <= rst_n;
  end

  for (genvar p = 0; p < 8; p++) begin : g_part_reset
    (* keep *) logic copy;

    always_ff @(posedge clk) begin
      copy <= rst_n;
    end

    assign part_rst_n[p] = copy;
  end

  // partitions
  logic [7:0][159:0] part_in_data;
  logic [7:0]        part_in_valid;
  logic [7:0]        part_in_ready;
  logic [7:0][159:0] part_out_data;
  logic [7:0]        part_out_valid;
  logic [7:0]        part_out_ready;
  logic [7:0]        part_bist_done;
  logic [7:0]        part_bist_fail;
  logic [7:0][7:0]   part_scan_in;
  logic [7:0][7:0]   part_scan_out;
  logic              bist_mode;
  logic              bist_start;

  // scan lockup latches in front of every partition; the flow puts the top's own segment of chain i
  // between scan_in[i] and the latch in front of partition 0
  for (genvar p = 0; p < 8; p++) begin : g_scan
    for (genvar chain = 0; chain < 8; chain++) begin : g_chain
      opu_lockup_latch u_lockup (
        .clk (clk),
        .d   (p == 0 ? scan_in[chain] : part_scan_out[p - 1][chain]),
        .q   (part_scan_in[p][chain])
      );
    end
  end

  assign scan_out = part_scan_out[7];

  opu_part u_part0 (
    .clk        (clk),
    .rst_n      (part_rst_n[0]),
    .in_data    (part_in_data[0]),
    .in_valid   (part_in_valid[0]),
    .in_ready   (part_in_ready[0]),
    .out_data   (part_out_data[0]),
    .out_valid  (part_out_valid[0]),
    .out_ready  (part_out_ready[0]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[0]),
    .bist_fail  (part_bist_fail[0]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[0]),
    .scan_out   (part_scan_out[0])
  );

  opu_part u_part1 (
    .clk        (clk),
    .rst_n      (part_rst_n[1]),
    .in_data    (part_in_data[1]),
    .in_valid   (part_in_valid[1]),
    .in_ready   (part_in_ready[1]),
    .out_data   (part_out_data[1]),
    .out_valid  (part_out_valid[1]),
    .out_ready  (part_out_ready[1]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[1]),
    .bist_fail  (part_bist_fail[1]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[1]),
    .scan_out   (part_scan_out[1])
  );

  opu_part u_part2 (
    .clk        (clk),
    .rst_n      (part_rst_n[2]),
    .in_data    (part_in_data[2]),
    .in_valid   (part_in_valid[2]),
    .in_ready   (part_in_ready[2]),
    .out_data   (part_out_data[2]),
    .out_valid  (part_out_valid[2]),
    .out_ready  (part_out_ready[2]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[2]),
    .bist_fail  (part_bist_fail[2]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[2]),
    .scan_out   (part_scan_out[2])
  );

  opu_part u_part3 (
    .clk        (clk),
    .rst_n      (part_rst_n[3]),
    .in_data    (part_in_data[3]),
    .in_valid   (part_in_valid[3]),
    .in_ready   (part_in_ready[3]),
    .out_data   (part_out_data[3]),
    .out_valid  (part_out_valid[3]),
    .out_ready  (part_out_ready[3]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[3]),
    .bist_fail  (part_bist_fail[3]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[3]),
    .scan_out   (part_scan_out[3])
  );

  opu_part u_part4 (
    .clk        (clk),
    .rst_n      (part_rst_n[4]),
    .in_data    (part_in_data[4]),
    .in_valid   (part_in_valid[4]),
    .in_ready   (part_in_ready[4]),
    .out_data   (part_out_data[4]),
    .out_valid  (part_out_valid[4]),
    .out_ready  (part_out_ready[4]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[4]),
    .bist_fail  (part_bist_fail[4]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[4]),
    .scan_out   (part_scan_out[4])
  );

  opu_part u_part5 (
    .clk        (clk),
    .rst_n      (part_rst_n[5]),
    .in_data    (part_in_data[5]),
    .in_valid   (part_in_valid[5]),
    .in_ready   (part_in_ready[5]),
    .out_data   (part_out_data[5]),
    .out_valid  (part_out_valid[5]),
    .out_ready  (part_out_ready[5]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[5]),
    .bist_fail  (part_bist_fail[5]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[5]),
    .scan_out   (part_scan_out[5])
  );

  opu_part u_part6 (
    .clk        (clk),
    .rst_n      (part_rst_n[6]),
    .in_data    (part_in_data[6]),
    .in_valid   (part_in_valid[6]),
    .in_ready   (part_in_ready[6]),
    .out_data   (part_out_data[6]),
    .out_valid  (part_out_valid[6]),
    .out_ready  (part_out_ready[6]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[6]),
    .bist_fail  (part_bist_fail[6]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[6]),
    .scan_out   (part_scan_out[6])
  );

  opu_part u_part7 (
    .clk        (clk),
    .rst_n      (part_rst_n[7]),
    .in_data    (part_in_data[7]),
    .in_valid   (part_in_valid[7]),
    .in_ready   (part_in_ready[7]),
    .out_data   (part_out_data[7]),
    .out_valid  (part_out_valid[7]),
    .out_ready  (part_out_ready[7]),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .bist_done  (part_bist_done[7]),
    .bist_fail  (part_bist_fail[7]),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (part_scan_in[7]),
    .scan_out   (part_scan_out[7])
  );

  // the top never back-pressures a partition
  assign part_out_ready = part_rst_n;

  // fabric input and output
  logic             released;
  logic             acks_done;
  logic             pass_end;
  logic [31:0]      threshold;
  logic [5:0]       tensor;
  logic [7:0][31:0] values;
  logic             partials_done;
  logic             partials_non_finite;
  logic             amax_done;
  logic [5:0]       amax_tensor;
  logic [31:0]      coefficient;
  logic             skip;
  logic             coefficient_done;
  logic [7:0]       scale_code;
  logic             scale_valid;

  opu_fabric_in #(
    .LANES       (LANES),
    .DEPTH       (DEPTH),
    .SLICE_DEPTH (SLICE_DEPTH)
  ) u_fabric_in (
    .clk              (clk),
    .port_rst_n       (rst_n),
    .rst_n            (west_rst_n),
    .slice_rst_n      (part_rst_n),
    .test_enable      (scan_en),
    .bist_mode        (bist_mode),
    .fab_in_data      (fab_in_data),
    .fab_in_valid     (fab_in_valid),
    .fab_in_ready     (fab_in_ready),
    .part_in_data     (part_in_data),
    .part_in_valid    (part_in_valid),
    .part_in_ready    (part_in_ready),
    .released         (released),
    .acks_done        (acks_done),
    .coefficient_done (coefficient_done),
    .coefficient      (coefficient),
    .skip             (skip),
    .scale_code       (scale_code),
    .scale_valid      (scale_valid),
    .threshold        (threshold),
    .tensor           (tensor),
    .pass_end         (pass_end)
  );

  opu_fabric_out #(
    .LANES (LANES),
    .DEPTH (DEPTH)
  ) u_fabric_out (
    .clk                 (clk),
    .port_rst_n          (rst_n),
    .rst_n               (east_rst_n),
    .test_enable         (scan_en),
    .part_out_data       (part_out_data),
    .part_out_valid      (part_out_valid),
    .fab_out_data        (fab_out_data),
    .fab_out_valid       (fab_out_valid),
    .fab_out_ready       (fab_out_ready),
    .released            (released),
    .values              (values),
    .partials_done       (partials_done),
    .partials_non_finite (partials_non_finite),
    .acks_done           (acks_done),
    .amax_done           (amax_done),
    .amax_tensor         (amax_tensor)
  );

  // clip coefficient and output scale
  opu_norm_unit u_norm_unit (
    .clk         (clk),
    .rst_n       (spine_rst_n),
    .test_enable (scan_en),
    .start       (partials_done),
    .partials    (values),
    .non_finite  (partials_non_finite),
    .threshold   (threshold),
    .coefficient (coefficient),
    .skip        (skip),
    .done        (coefficient_done)
  );

  logic         history_ce;
  logic         history_we;
  logic [5:0]   history_addr;
  logic         history_data;
  logic [255:0] history_rdata;

  opu_amax_history u_history (
    .clk           (clk),
    .rst_n         (spine_rst_n),
    .test_enable   (scan_en),
    .values        (values),
    .amax_done     (amax_done),
    .amax_tensor   (amax_tensor),
    .scale_request (pass_end),
    .scale_tensor  (tensor),
    .scale_code    (scale_code),
    .scale_valid   (scale_valid),
    .bist_mode     (bist_mode),
    .bist_ce       (history_ce),
    .bist_we       (history_we),
    .bist_addr     (history_addr),
    .bist_data     (history_data),
    .rdata         (history_rdata)
  );

  // test access port and memory test
  logic       run;
  logic [9:0] status;

  opu_tap u_tap (
    .tck    (tck),
    .trst_n (trst_n),
    .tms    (tms),
    .tdi    (tdi),
    .tdo    (tdo),
    .run    (run),
    .status (status)
  );

  opu_bist_ctrl u_bist_ctrl (
    .clk        (clk),
    .rst_n      (spine_rst_n),
    .run        (run),
    .status     (status),
    .bist_mode  (bist_mode),
    .bist_start (bist_start),
    .part_done  (part_bist_done),
    .part_fail  (part_bist_fail),
    .mem_ce     (history_ce),
    .mem_we     (history_we),
    .mem_addr   (history_addr),
    .mem_data   (history_data),
    .mem_rdata  (history_rdata)
  );

  // norm-to-clip bound; pass_end follows the last pass-1 handshake and acks_done the last acknowledge, each
  // by one cycle
  logic       acks_waiting;
  logic [5:0] acks_elapsed;

  always_ff @(posedge clk) begin
    if (!spine_rst_n) begin
      acks_waiting <= 1'b0;
      acks_elapsed <= 6'd0;
    end else if (pass_end) begin
      acks_waiting <= 1'b1;
      acks_elapsed <= 6'd2;
    end else if (acks_done) begin
      acks_waiting <= 1'b0;
    end else if (acks_waiting && acks_elapsed != 6'd63) begin
      acks_elapsed <= acks_elapsed + 6'd1;
    end
  end

  // the port reset also disables these checks, since the registered copies hold no defined value before the
  // first edge
  assert property (@(posedge clk) disable iff (!rst_n || !spine_rst_n) acks_waiting && !acks_done |-> acks_elapsed <= 6'd60);

  // the credits at the input keep every egress buffer from overflowing
  for (genvar p = 0; p < 8; p++) begin : g_egress_check
    assert property (@(posedge clk) disable iff (!rst_n || !east_rst_n)
      u_fabric_out.data_arriving[p] |-> u_fabric_out.g_buffer[p].count != 4'(DEPTH) || u_fabric_out.load);
  end

  // the run bit crosses in two clk edges and bist_mode follows on the third
  /* verilator lint_off SYNCASYNCNET */
  assert property (@(posedge clk) !trst_n && $past(!trst_n) && $past(!trst_n, 2) && $past(!trst_n, 3) |-> !bist_mode);
  /* verilator lint_on SYNCASYNCNET */

endmodule
