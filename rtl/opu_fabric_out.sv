module opu_fabric_out #(
  parameter int LANES = 1,
  parameter int DEPTH = 10
) (
  input  logic                    clk,
  input  logic                    port_rst_n,
  input  logic                    rst_n,
  input  logic                    test_enable,

  input  logic [7:0][159:0]       part_out_data,
  input  logic [7:0]              part_out_valid,

  output logic [1279:0]           fab_out_data,
  output logic                    fab_out_valid,
  input  logic                    fab_out_ready,
  output logic                    released,

  output logic [7:0][31:0]        values,
  output logic                    partials_done,
  output logic                    partials_non_finite,
  output logic                    acks_done,
  output logic                    amax_done,
  output logic [5:0]              amax_tensor
);

  localparam int SLOTS = 72 * LANES;
  localparam int ENTRY = 9 + 2 * LANES + SLOTS;
  localparam int COUNT = $clog2(DEPTH + 1);

  // beat kinds
  logic [7:0] arriving;
  logic [7:0] data_arriving;
  logic [7:0] partial_arriving;
  logic [7:0] ack_arriving;
  logic [7:0] amax_arriving;
  logic [7:0] non_finite_arriving;

  for (genvar p = 0; p < 8; p++) begin : g_kind
    assign arriving[p] = part_out_valid[p] && rst_n;
    assign data_arriving[p] = arriving[p] && part_out_data[p][2:0] == 3'd0;
    assign partial_arriving[p] = arriving[p] && part_out_data[p][2:0] == 3'd1;
    assign ack_arriving[p] = arriving[p] && part_out_data[p][2:0] == 3'd2;
    assign amax_arriving[p] = arriving[p] && part_out_data[p][2:0] == 3'd3;
    assign non_finite_arriving[p] = partial_arriving[p] && part_out_data[p][78:71] == 8'hff;
  end

  // partial sums and weight amax share one capture register per partition
  for (genvar p = 0; p < 8; p++) begin : g_value
    logic        value_clk;
    logic [31:0] value;

    opu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      (partial_arriving[p] || amax_arriving[p] || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (value_clk)
    );

    always_ff @(posedge value_clk) begin
      value <= part_out_data[p][47:16];
    end

    assign values[p] = value;
  end

  // arrival masks, one completion pulse per tensor
  logic [7:0] partial_seen;
  logic [7:0] ack_seen;
  logic [7:0] amax_seen;
  logic       non_finite_seen;
  logic       partials_complete;
  logic       acks_complete;
  logic       amax_complete;
  logic [5:0] arriving_tensor;

  assign partials_complete = (partial_seen | partial_arriving) == 8'hff;
  assign acks_complete = (ack_seen | ack_arriving) == 8'hff;
  assign amax_complete = (amax_seen | amax_arriving) == 8'hff;

  always_comb begin
    arriving_tensor = amax_tensor;
    for (int p = 7; p >= 0; p--) begin
      if (amax_arriving[p])
        arriving_tensor = part_out_data[p][53:48];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      partial_seen <= 8'd0;
      ack_seen <= 8'd0;
      amax_seen <= 8'd0;
      non_finite_seen <= 1'b0;
      partials_done <= 1'b0;
      partials_non_finite <= 1'b0;
      acks_done <= 1'b0;
      amax_done <= 1'b0;
      amax_tensor <= 6'd0;
    end else begin
      partials_done <= partials_complete;
      acks_done <= acks_complete;
      amax_done <= amax_complete;
      amax_tensor <= arriving_tensor;
      partial_seen <= partials_complete ? 8'd0 : partial_seen | partial_arriving;
      ack_seen <= acks_complete ? 8'd0 : ack_seen | ack_arriving;
      amax_seen <= amax_complete ? 8'd0 : amax_seen | amax_arriving;
      non_finite_seen <= partials_complete ? 1'b0 : non_finite_seen || non_finite_arriving != 8'd0;
      if (partials_complete)
        partials_non_finite <= non_finite_seen || non_finite_arriving != 8'd0;
    end
  end

  // output register, loaded when every egress buffer holds a beat and the port's beat leaves or none is
  // there; fab_out_ready reaches only the bank enables, the pops, released and fab_out_valid
  logic [7:0] buffer_filled;
  logic       buffers_filled;
  logic       load;

  assign buffers_filled = buffer_filled == 8'hff;
  assign load = buffers_filled && (!fab_out_valid || fab_out_ready);

  // fab_out_valid falls on the first edge that samples the port reset, one edge ahead of this logic's own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fab_out_valid <= 1'b0;
      released <= 1'b0;
    end else begin
      fab_out_valid <= port_rst_n && (load || (fab_out_valid && !fab_out_ready));
      released <= load;
    end
  end

  // egress buffers, written through one clock gate per entry
  for (genvar p = 0; p < 8; p++) begin : g_buffer
    // each buffer keeps its own copy of the read select, which shortens the select's fanout
    (* keep *) logic [DEPTH-1:0] read_select;
    logic [DEPTH-1:0]            write_select;
    logic [COUNT-1:0]            count;
    logic [COUNT-1:0]            count_kept;
    logic                        filled;
    logic [ENTRY-1:0]            written;
    logic [DEPTH-1:0][ENTRY-1:0] entries;
    logic [ENTRY-1:0]            head;

    assign written = {part_out_data[p][16 +: SLOTS], part_out_data[p][14 +: LANES], part_out_data[p][12 +: LANES],
                      part_out_data[p][11:3]};
    assign count_kept = count + COUNT'(data_arriving[p]);

    // both outcomes of the pop are formed ahead, so that fab_out_ready only selects between them
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        read_select <= DEPTH'(1);
        write_select <= DEPTH'(1);
        count <= '0;
        filled <= 1'b0;
      end else begin
        count <= load ? count_kept - 1'b1 : count_kept;
        filled <= load ? count_kept > COUNT'(1) : count_kept != '0;
        if (load)
          read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
        if (data_arriving[p])
          write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
    end

    for (genvar e = 0; e < DEPTH; e++) begin : g_entry
      logic             entry_clk;
      logic [ENTRY-1:0] stored;

      opu_clock_gate u_clock_gate (
        .clk         (clk),
        .enable      ((data_arriving[p] && write_select[e]) || !rst_n),
        .test_enable (test_enable),
        .gated_clk   (entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        stored <= written;
      end

      assign entries[e] = stored;
    end

    always_comb begin
      head = '0;
      for (int e = 0; e < DEPTH; e++) begin
        head = head | (entries[e] & {ENTRY{read_select[e]}});
      end
    end

    assign buffer_filled[p] = filled;

    // output bank of slice p, holding its beat while fab_out_ready is low
    logic             bank_clk;
    logic [ENTRY-1:0] bank;
    logic [159:0]     slice;

    opu_clock_gate u_bank_clock_gate (
      .clk         (clk),
      .enable      (load || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      bank <= head;
    end

    // header fields back in place, kind data, unused lane bits zero
    always_comb begin
      slice = '0;
      slice[11:3] = bank[8:0];
      slice[12 +: LANES] = bank[9 +: LANES];
      slice[14 +: LANES] = bank[9 + LANES +: LANES];
      slice[16 +: SLOTS] = bank[9 + 2 * LANES +: SLOTS];
    end

    assign fab_out_data[160 * p +: 160] = slice;
  end

endmodule
