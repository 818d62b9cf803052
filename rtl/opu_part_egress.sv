module opu_part_egress #(
  parameter int LANES = 1,
  parameter int DEPTH = 5
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   ports_enable,
  input  logic                   test_enable,

  input  logic                   advance,
  output logic                   step_room,

  input  logic [LANES-1:0][7:0]  weight_code,
  input  logic [LANES-1:0]       weight_valid,
  input  logic                   weight_last,
  input  logic                   weight_bank,
  input  logic [1:0][7:0]        cfg_out_scale,
  input  logic [1:0][5:0]        cfg_tensor,
  input  logic [64*LANES-1:0]    drain_data,
  input  logic                   drain_empty,

  input  logic                   partial_event,
  input  logic [31:0]            partial_sum,
  input  logic [31:0]            partial_amax,
  input  logic                   ack_event,
  input  logic [5:0]             ack_tensor,
  input  logic                   amax_event,
  input  logic [31:0]            amax_value,

  output logic [159:0]           out_data,
  output logic                   out_valid,
  input  logic                   out_ready
);

  localparam logic [2:0] KIND_DATA = 3'd0;
  localparam logic [2:0] KIND_PARTIAL = 3'd1;
  localparam logic [2:0] KIND_ACK = 3'd2;
  localparam logic [2:0] KIND_AMAX = 3'd3;
  localparam int ENTRY_BITS = 16 + 72 * LANES;
  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(DEPTH - 1);
  localparam logic [COUNT_BITS-1:0] FULL = COUNT_BITS'(DEPTH);

  // weight fields of the step, staged until its drained word arrives
  logic                  stage_valid;
  logic [LANES-1:0][7:0] stage_code;
  logic [LANES-1:0]      stage_mark;
  logic                  stage_last;
  logic [7:0]            stage_scale;
  logic                  stage_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      stage_valid <= 1'b0;
    else
      stage_valid <= advance;
  end

  opu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (advance || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int lane = 0; lane < LANES; lane++)
      stage_code[lane] <= weight_valid[lane] ? weight_code[lane] : 8'd0;
    stage_mark <= weight_valid;
    stage_last <= weight_last;
    stage_scale <= |weight_valid ? cfg_out_scale[weight_bank] : 8'd0;
  end

  // data beat queue
  logic [ENTRY_BITS-1:0]            queue_data [DEPTH];
  logic [POINTER_BITS-1:0]          write_pointer;
  logic [POINTER_BITS-1:0]          read_pointer;
  logic [COUNT_BITS-1:0]            queue_count;
  logic [COUNT_BITS-1:0]            reserved;
  logic [ENTRY_BITS-1:0]            data_beat;
  logic                             data_pop;

  always_comb begin
    data_beat = '0;
    data_beat[2:0] = KIND_DATA;
    data_beat[3] = stage_last;
    data_beat[11:4] = stage_scale;
    data_beat[12 +: LANES] = stage_mark;
    data_beat[14 +: LANES] = {LANES{drain_empty}};
    for (int lane = 0; lane < LANES; lane++) begin
      data_beat[16 + 72 * lane +: 8] = stage_code[lane];
      data_beat[24 + 72 * lane +: 64] = drain_data[64 * lane +: 64];
    end
  end

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;

    opu_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((stage_valid && write_pointer == entry) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    logic [ENTRY_BITS-1:0] entry_data;

    always_ff @(posedge entry_clk) begin
      entry_data <= data_beat;
    end

    always_comb queue_data[entry] = entry_data;
  end

  // a step advances only while its data beat has a place, counting beats in flight
  // the pop of the current cycle is left out, which keeps out_ready off the advance path at the cost
  // of one queue entry
  assign step_room = advance ? reserved < FULL - 1'b1 : reserved < FULL;

  // both outcomes of the pop are formed ahead, so that out_ready only selects between them
  logic [COUNT_BITS-1:0] queue_count_kept;
  logic [COUNT_BITS-1:0] reserved_kept;

  assign queue_count_kept = queue_count + COUNT_BITS'(stage_valid);
  assign reserved_kept = reserved + COUNT_BITS'(advance);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
      reserved <= '0;
    end else begin
      if (stage_valid)
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      if (data_pop)
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      queue_count <= data_pop ? queue_count_kept - 1'b1 : queue_count_kept;
      reserved <= data_pop ? reserved_kept - 1'b1 : reserved_kept;
    end
  end

  // partial, acknowledge and weight amax beats, held until the output register takes them
  logic        partial_pending;
  logic        ack_pending;
  logic        amax_pending;
  logic [63:0] partial_payload;
  logic [5:0]  ack_payload;
  logic [37:0] amax_payload;
  logic        control_clk;

  opu_clock_gate u_control_gate (
    .clk         (clk),
    .enable      (partial_event || ack_event || amax_event || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (partial_event)
      partial_payload <= {partial_amax, partial_sum};
    if (ack_event)
      ack_payload <= ack_tensor;
    if (amax_event)
      amax_payload <= {cfg_tensor[weight_bank], amax_value};
  end

  logic        partial_available;
  logic        ack_available;
  logic        amax_available;
  logic        data_available;
  logic [63:0] partial_now;
  logic [5:0]  ack_now;
  logic [37:0] amax_now;

  assign partial_available = partial_pending || partial_event;
  assign ack_available = ack_pending || ack_event;
  assign amax_available = amax_pending || amax_event;
  assign data_available = queue_count != '0;
  assign partial_now = partial_pending ? partial_payload : {partial_amax, partial_sum};
  assign ack_now = ack_pending ? ack_payload : ack_tensor;
  assign amax_now = amax_pending ? amax_payload : {cfg_tensor[weight_bank], amax_value};

  // output register
  logic         out_free;
  logic         out_load;
  logic [159:0] out_next;
  logic         take_partial;
  logic         take_ack;
  logic         take_amax;
  logic         out_clk;

  assign out_free = !out_valid || out_ready;
  assign take_partial = partial_available;
  assign take_ack = ack_available && !partial_available;
  assign take_amax = amax_available && !partial_available && !ack_available;
  assign out_load = out_free && (partial_available || ack_available || amax_available || data_available);
  assign data_pop = out_free && data_available && !partial_available && !ack_available && !amax_available;

  always_comb begin
    out_next = '0;
    if (take_partial) begin
      out_next[2:0] = KIND_PARTIAL;
      out_next[16 +: 64] = partial_now;
    end else if (take_ack) begin
      out_next[2:0] = KIND_ACK;
      out_next[16 +: 6] = ack_now;
    end else if (take_amax) begin
      out_next[2:0] = KIND_AMAX;
      out_next[16 +: 38] = amax_now;
    end else begin
      out_next[ENTRY_BITS-1:0] = queue_data[read_pointer];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_pending <= 1'b0;
      ack_pending <= 1'b0;
      amax_pending <= 1'b0;
      out_valid <= 1'b0;
    end else begin
      partial_pending <= partial_available && !(out_free && take_partial);
      ack_pending <= ack_available && !(out_free && take_ack);
      amax_pending <= amax_available && !(out_free && take_amax);
      out_valid <= ports_enable && (out_load || !out_free);
    end
  end

  opu_clock_gate u_out_gate (
    .clk         (clk),
    .enable      (out_load || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    out_data <= out_next;
  end

endmodule
