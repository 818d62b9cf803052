module opu_fabric_in #(
  parameter int LANES = 1,
  parameter int DEPTH = 10,
  parameter int SLICE_DEPTH = 4
) (
  input  logic                    clk,
  input  logic                    port_rst_n,
  input  logic                    rst_n,
  input  logic [7:0]              slice_rst_n,
  input  logic                    test_enable,
  input  logic                    bist_mode,

  input  logic [1279:0]           fab_in_data,
  input  logic                    fab_in_valid,
  output logic                    fab_in_ready,

  output logic [7:0][159:0]       part_in_data,
  output logic [7:0]              part_in_valid,
  input  logic [7:0]              part_in_ready,

  input  logic                    released,
  input  logic                    acks_done,

  input  logic                    coefficient_done,
  input  logic [31:0]             coefficient,
  input  logic                    skip,
  input  logic [7:0]              scale_code,
  input  logic                    scale_valid,

  output logic [31:0]             threshold,
  output logic [5:0]              tensor,
  output logic                    pass_end
);

  // slot 1 is not stored at one lane, but a page-0 configuration reaches payload bit 133
  localparam int STORED = LANES == 2 ? 160 : 150;
  localparam int CREDIT = $clog2(DEPTH + 1);
  localparam int SLICE_COUNT = $clog2(SLICE_DEPTH + 1);

  // input port register, sampling every cycle
  logic [7:0][STORED-1:0] input_data;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 8; p++) begin
      input_data[p] <= fab_in_data[160 * p +: STORED];
    end
  end

  // the end of pass 1 is taken from the port, so that ready is already low for the next edge; landed has
  // the same next state as the slices' copies, and keep stops synthesis from merging it into one of them
  logic            ready;
  (* keep *) logic landed;
  logic            last_pass1;

  assign fab_in_ready = ready;
  assign last_pass1 = fab_in_valid && ready && fab_in_data[2:0] == 3'd2 && fab_in_data[3];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landed <= 1'b0;
      pass_end <= 1'b0;
    end else begin
      landed <= fab_in_valid && ready;
      pass_end <= last_pass1;
    end
  end

  // coefficient beat, inserted by every slice once the output scale is known
  logic coefficient_waiting;
  logic coefficient_ready;

  assign coefficient_ready = (coefficient_done || coefficient_waiting) && scale_valid;

  always_ff @(posedge clk) begin
    if (!rst_n)
      coefficient_waiting <= 1'b0;
    else
      coefficient_waiting <= (coefficient_done || coefficient_waiting) && !scale_valid;
  end

  // stream stage beside each partition; landed and insert are copied at the source, one copy a slice, and
  // keep stops synthesis from merging the copies back into one net that crosses the die
  logic [7:0][SLICE_COUNT-1:0] slice_count;

  for (genvar p = 0; p < 8; p++) begin : g_slice
    (* keep *) logic landed_copy;
    (* keep *) logic insert_copy;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        landed_copy <= 1'b0;
        insert_copy <= 1'b0;
      end else begin
        landed_copy <= fab_in_valid && ready;
        insert_copy <= coefficient_ready;
      end
    end

    opu_fabric_slice #(
      .STORED (STORED),
      .DEPTH  (SLICE_DEPTH)
    ) u_slice (
      .clk                (clk),
      .port_rst_n         (port_rst_n),
      .rst_n              (slice_rst_n[p]),
      .test_enable        (test_enable),
      .landed             (landed_copy),
      .beat               (input_data[p]),
      .count              (slice_count[p]),
      .insert             (insert_copy),
      .coefficient_fields ({tensor, skip, scale_code, coefficient}),
      .part_in_data       (part_in_data[p]),
      .part_in_valid      (part_in_valid[p]),
      .part_in_ready      (part_in_ready[p])
    );
  end

  // room in every slice for the landed beat, the beat of this cycle and the next one, from the slices'
  // registered counts
  logic slice_room;

  always_comb begin
    slice_room = 1'b1;
    for (int p = 0; p < 8; p++) begin
      if (SLICE_COUNT'(slice_count[p] + SLICE_COUNT'(landed) + SLICE_COUNT'(ready)) >= SLICE_COUNT'(SLICE_DEPTH))
        slice_room = 1'b0;
    end
  end

  // credits for the data beats of accepted steps not yet taken from the egress buffers; ready assumes that
  // the beat of the current cycle is a step and is taken, and that no egress entry is freed meanwhile
  logic              landed_step;
  logic [CREDIT-1:0] outstanding;
  logic [CREDIT-1:0] outstanding_next;
  logic              waiting_acks;
  logic              waiting_acks_next;
  logic              ready_next;

  assign landed_step = landed && (input_data[0][2:0] == 3'd0 || input_data[0][2:0] == 3'd2
                                  || input_data[0][2:0] == 3'd3);
  assign outstanding_next = outstanding + CREDIT'(landed_step) - CREDIT'(released);
  assign waiting_acks_next = pass_end || (waiting_acks && !acks_done);

  // ready falls on the first edge that samples the port reset, one edge ahead of the logic it guards
  assign ready_next = port_rst_n && !bist_mode && !last_pass1 && !waiting_acks_next && slice_room
                   && outstanding_next + CREDIT'(ready) < CREDIT'(DEPTH);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      waiting_acks <= 1'b0;
      ready <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      waiting_acks <= waiting_acks_next;
      ready <= ready_next;
    end
  end

  // slice 0 configuration for the norm unit and the history
  logic threshold_clk;
  logic tensor_clk;

  opu_clock_gate u_threshold_clock_gate (
    .clk         (clk),
    .enable      ((landed && input_data[0][2:0] == 3'd1 && input_data[0][4]) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (threshold_clk)
  );

  opu_clock_gate u_tensor_clock_gate (
    .clk         (clk),
    .enable      ((landed && input_data[0][2:0] == 3'd1 && !input_data[0][4]) || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (tensor_clk)
  );

  always_ff @(posedge threshold_clk) begin
    if (!rst_n)
      threshold <= 32'd0;
    else
      threshold <= input_data[0][143:112];
  end

  always_ff @(posedge tensor_clk) begin
    if (!rst_n)
      tensor <= 6'd0;
    else
      tensor <= input_data[0][149:144];
  end

endmodule
