module opu_part_bist #(
  parameter int LANES = 1
) (
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     bist_mode,
  input  logic                     bist_start,
  output logic                     bist_done,
  output logic                     bist_fail,

  output logic                     memory_ce,
  output logic                     memory_we,
  output logic [7:0]               memory_addr,
  output logic [64*LANES-1:0]      memory_wdata,
  input  logic [3:0][64*LANES-1:0] memory_rdata
);

  // march C-: up(w0); up(r0, w1); up(r1, w0); down(r0, w1); down(r1, w0); up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic       start_sampled;
  logic       start;
  logic       running;
  logic [2:0] element;
  logic       second;
  logic [7:0] address;

  logic       descending;
  logic       pair_element;
  logic       read_now;
  logic       read_value;
  logic       write_value;
  logic       element_end;
  logic       march_end;

  assign start = bist_mode && bist_start && !start_sampled;
  assign descending = element == 3'd3 || element == 3'd4;
  assign pair_element = element != 3'd0 && element != LAST_ELEMENT;
  assign read_now = element != 3'd0 && !second;
  assign read_value = element == 3'd2 || element == 3'd4;
  assign write_value = element == 3'd1 || element == 3'd3;
  assign element_end = descending ? address == 8'd0 : address == 8'd255;
  assign march_end = element == LAST_ELEMENT && element_end;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      start_sampled <= 1'b0;
      running <= 1'b0;
      element <= '0;
      second <= 1'b0;
      address <= '0;
    end else begin
      start_sampled <= bist_start;
      if (start) begin
        running <= 1'b1;
        element <= '0;
        second <= 1'b0;
        address <= '0;
      end else if (running) begin
        if (pair_element && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (march_end) begin
            running <= 1'b0;
          end else if (element_end) begin
            element <= element + 3'd1;
            address <= element == 3'd2 || element == 3'd3 ? 8'd255 : 8'd0;
          end else begin
            address <= descending ? address - 8'd1 : address + 8'd1;
          end
        end
      end
    end
  end

  assign memory_ce = running;
  assign memory_we = running && !read_now;
  assign memory_addr = address;
  assign memory_wdata = {64 * LANES{write_value}};

  // compare in the cycle after each read
  logic check;
  logic expected;
  logic finishing;
  logic mismatch;
  logic failed;

  always_comb begin
    mismatch = 1'b0;
    for (int memory = 0; memory < 4; memory++)
      mismatch = mismatch || memory_rdata[memory] != {64 * LANES{expected}};
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      check <= 1'b0;
      expected <= 1'b0;
      finishing <= 1'b0;
      failed <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      check <= running && read_now && !start;
      expected <= read_value;
      finishing <= running && march_end && !start;
      if (start) begin
        failed <= 1'b0;
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
      end else begin
        if (check && mismatch)
          failed <= 1'b1;
        if (finishing) begin
          bist_done <= 1'b1;
          bist_fail <= failed || (check && mismatch);
        end
      end
    end
  end

endmodule
