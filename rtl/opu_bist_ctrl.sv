module opu_bist_ctrl (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         run,
  output logic [9:0]   status,

  output logic         bist_mode,
  output logic         bist_start,
  input  logic [7:0]   part_done,
  input  logic [7:0]   part_fail,

  output logic         mem_ce,
  output logic         mem_we,
  output logic [5:0]   mem_addr,
  output logic         mem_data,
  input  logic [255:0] mem_rdata
);

  logic run_synced;

  opu_sync u_run_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (run),
    .q     (run_synced)
  );

  // a run bit still set from before a core reset starts nothing until it is cleared and set again
  logic [1:0] settle;
  logic       armed;
  logic       mode_delayed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle <= 2'd0;
      armed <= 1'b0;
      bist_mode <= 1'b0;
      mode_delayed <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (settle[1] && !run_synced)
        armed <= 1'b1;
      bist_mode <= armed && run_synced;
      mode_delayed <= bist_mode;
      bist_start <= bist_mode && !mode_delayed;
    end
  end

  // March C- on the history memory: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  logic       running;
  logic [2:0] element;
  logic [5:0] address;
  logic       second;
  logic       reading;
  logic       expected;
  logic       descending;
  logic       paired;
  logic       element_end;
  logic       compare;
  logic       compare_expected;
  logic       own_done;
  logic       own_fail;

  assign descending = element == 3'd3 || element == 3'd4;
  assign paired = element != 3'd0 && element != 3'd5;
  assign reading = element != 3'd0 && !second;
  assign expected = element == 3'd2 || element == 3'd4;
  assign element_end = descending ? address == 6'd0 : address == 6'd63;

  assign mem_ce = running;
  assign mem_we = running && !reading;
  assign mem_addr = address;
  assign mem_data = element == 3'd0 ? 1'b0 : !expected;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      running <= 1'b0;
      element <= 3'd0;
      address <= 6'd0;
      second <= 1'b0;
      compare <= 1'b0;
      compare_expected <= 1'b0;
      own_done <= 1'b0;
      own_fail <= 1'b0;
    end else begin
      compare <= running && reading;
      compare_expected <= expected;
      if (compare && (compare_expected ? !(&mem_rdata) : |mem_rdata))
        own_fail <= 1'b1;
      if (bist_start) begin
        running <= 1'b1;
        element <= 3'd0;
        address <= 6'd0;
        second <= 1'b0;
        own_done <= 1'b0;
        own_fail <= 1'b0;
      end else if (running) begin
        if (paired && !second) begin
          second <= 1'b1;
        end else begin
          second <= 1'b0;
          if (!element_end) begin
            address <= descending ? address - 6'd1 : address + 6'd1;
          end else if (element == 3'd5) begin
            running <= 1'b0;
          end else begin
            element <= element + 3'd1;
            address <= element == 3'd2 || element == 3'd3 ? 6'd63 : 6'd0;
          end
        end
      end else if (compare) begin
        own_done <= 1'b1;
      end
    end
  end

  // status; done follows the fail bits by a cycle, so a read through the synchronizers never sees done early
  logic [7:0] part_done_seen;
  logic [7:0] part_fail_seen;
  logic       own_done_seen;
  logic       own_fail_seen;
  logic       all_done;

  always_ff @(posedge clk) begin
    if (!rst_n || !bist_mode) begin
      part_done_seen <= 8'd0;
      part_fail_seen <= 8'd0;
      own_done_seen <= 1'b0;
      own_fail_seen <= 1'b0;
      all_done <= 1'b0;
    end else begin
      part_done_seen <= part_done;
      part_fail_seen <= part_fail;
      own_done_seen <= own_done;
      own_fail_seen <= own_fail;
      all_done <= own_done_seen && part_done_seen == 8'hff;
    end
  end

  assign status = {part_fail_seen, own_fail_seen, all_done};

endmodule
