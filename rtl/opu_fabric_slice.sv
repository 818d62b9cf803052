module opu_fabric_slice #(
  parameter int STORED = 150,
  parameter int DEPTH = 4
) (
  input  logic                       clk,
  input  logic                       port_rst_n,
  input  logic                       rst_n,
  input  logic                       test_enable,

  input  logic                       landed,
  input  logic [STORED-1:0]          beat,
  output logic [$clog2(DEPTH+1)-1:0] count,

  input  logic                       insert,
  input  logic [46:0]                coefficient_fields,

  output logic [159:0]               part_in_data,
  output logic                       part_in_valid,
  input  logic                       part_in_ready
);

  localparam int COUNT = $clog2(DEPTH + 1);

  // handshake with the partition
  logic             offer_coefficient;
  logic             coefficient_pending;
  logic             coefficient_pending_next;
  logic             delivered;
  logic             offer_free;
  logic             pop;
  logic [COUNT-1:0] count_next;

  assign delivered = part_in_valid && part_in_ready;
  assign offer_free = !part_in_valid || part_in_ready;
  assign pop = delivered && !offer_coefficient;
  assign count_next = count + COUNT'(landed) - COUNT'(pop);
  assign coefficient_pending_next = insert || (coefficient_pending && !(delivered && offer_coefficient));

  logic [DEPTH-1:0] write_select;
  logic [DEPTH-1:0] read_select;

  // part_in_valid falls on the first edge that samples the port reset, one edge ahead of this logic's own
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      count <= '0;
      coefficient_pending <= 1'b0;
      offer_coefficient <= 1'b0;
      part_in_valid <= 1'b0;
    end else begin
      count <= count_next;
      coefficient_pending <= coefficient_pending_next;
      if (landed)
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      if (pop)
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      if (offer_free)
        offer_coefficient <= coefficient_pending_next;
      part_in_valid <= port_rst_n && (!offer_free || coefficient_pending_next || count_next != '0);
    end
  end

  // entries, one clock-gated bank each
  logic [DEPTH-1:0][STORED-1:0] entries;

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic              entry_clk;
    logic [STORED-1:0] stored;

    opu_clock_gate u_clock_gate (
      .clk         (clk),
      .enable      ((landed && write_select[e]) || !rst_n),
      .test_enable (test_enable),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= beat;
    end

    assign entries[e] = stored;
  end

  // coefficient beat, sent ahead of every queued beat
  logic        coefficient_clk;
  logic [46:0] coefficient_stored;

  opu_clock_gate u_coefficient_clock_gate (
    .clk         (clk),
    .enable      (insert || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (coefficient_clk)
  );

  always_ff @(posedge coefficient_clk) begin
    coefficient_stored <= coefficient_fields;
  end

  // bits that a coefficient beat does not use keep the head's contents
  logic [STORED-1:0] head;

  always_comb begin
    head = '0;
    for (int e = 0; e < DEPTH; e++) begin
      head = head | (entries[e] & {STORED{read_select[e]}});
    end
  end

  assign part_in_data[62:0] = offer_coefficient ? {coefficient_stored, 16'h0004} : head[62:0];
  assign part_in_data[STORED-1:63] = head[STORED-1:63];
  if (STORED < 160) begin : g_unused
    assign part_in_data[159:STORED] = '0;
  end

endmodule
