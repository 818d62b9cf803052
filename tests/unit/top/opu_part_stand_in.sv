// Behavioural partition for the top's unit bench: input register and skid, five cycles from a step handshake
// to its data beat, control beats ahead of data, egress reservation of five beats. A data beat returns the
// step's slot with the held coefficient fields mixed into the state word, so the bench can check both.
module opu_part #(
  parameter int LANES = 1
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [159:0] in_data,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [159:0] out_data,
  output logic         out_valid,
  input  logic         out_ready,
  input  logic         bist_mode,
  input  logic         bist_start,
  output logic         bist_done,
  output logic         bist_fail,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out
);

  assign scan_out = '0;

  logic reset_n;
  always_ff @(posedge clk) reset_n <= rst_n;

  // input register and skid
  logic [159:0] held [2];
  logic [1:0]   held_count;
  logic         consume;
  logic         ready_q;
  logic [159:0] head;
  logic [2:0]   head_kind;
  logic         head_step;

  assign in_ready = ready_q && rst_n && reset_n;
  assign head = held[0];
  assign head_kind = head[2:0];
  assign head_step = head_kind == 3'd0 || head_kind == 3'd2 || head_kind == 3'd3;

  // egress
  logic [159:0] queue [$];
  logic [159:0] control [$];
  logic [159:0] stage [2];
  logic [1:0]   stage_valid;
  int           reserved;
  logic [46:0]  coefficient_fields;
  int           partial_delay;
  int           ack_delay;
  int           amax_delay;
  logic [63:0]  partial_word;
  logic [31:0]  amax_word;
  int           bist_count;
  int           stall_seed;

  assign reserved = queue.size() + stage_valid[0] + stage_valid[1] + (out_valid ? 1 : 0);
  assign consume = held_count != 0 && (!head_step || reserved < 5) && !bist_mode;

  always_ff @(posedge clk) begin
    logic [159:0] beat;
    if (!reset_n) begin
      held_count <= 0;
      ready_q <= 1'b0;
      stage_valid <= '0;
      queue.delete();
      control.delete();
      out_valid <= 1'b0;
      partial_delay <= 0;
      ack_delay <= 0;
      amax_delay <= 0;
      coefficient_fields <= '0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
      bist_count <= 0;
    end else begin
      // consume the head, then accept
      if (consume) begin
        if (head_step) begin
          beat = '0;
          beat[3] = head[3];
          beat[11:4] = head[11:4];
          beat[12] = head[12];
          beat[14] = !head[12];
          beat[23:16] = head[23:16];
          beat[87:24] = head[87:24] ^ {coefficient_fields[31:0], 16'd0, coefficient_fields[39:32], 1'b0,
                                       coefficient_fields[40], coefficient_fields[46:41]};
          stage[0] <= beat;
        end
        if (head_kind == 3'd2 && head[3]) begin
          partial_delay <= 9;
          partial_word <= head[87:24];
        end
        if (head_kind == 3'd3 && head[3]) begin
          amax_delay <= 20;
          amax_word <= head[87:56];
        end
        if (head_kind == 3'd4) begin
          coefficient_fields <= head[62:16];
          ack_delay <= $test$plusargs("late_ack") ? 40 : 2;
        end
      end
      stage_valid[0] <= consume && head_step;
      stage[1] <= stage[0];
      stage_valid[1] <= stage_valid[0];
      if (stage_valid[1])
        queue.push_back(stage[1]);

      begin
        logic [1:0] next_count;
        next_count = held_count - (consume ? 1 : 0);
        if (consume)
          held[0] <= held[1];
        if (in_valid && in_ready) begin
          if (next_count == 0) held[0] <= in_data;
          else held[1] <= in_data;
          next_count = next_count + 1;
        end
        held_count <= next_count;
        ready_q <= next_count < 2;
      end

      // control beats
      if (partial_delay == 1) begin
        beat = '0;
        beat[2:0] = 3'd1;
        beat[79:16] = {partial_word[31:0], partial_word[63:32]};
        control.push_back(beat);
      end
      if (partial_delay != 0) partial_delay <= partial_delay - 1;
      if (ack_delay == 1) begin
        beat = '0;
        beat[2:0] = 3'd2;
        beat[21:16] = coefficient_fields[46:41];
        control.push_back(beat);
      end
      if (ack_delay != 0) ack_delay <= ack_delay - 1;
      if (amax_delay == 1) begin
        beat = '0;
        beat[2:0] = 3'd3;
        beat[53:16] = {coefficient_fields[46:41], amax_word};
        control.push_back(beat);
      end
      if (amax_delay != 0) amax_delay <= amax_delay - 1;

      // output register, control beats first
      if (!out_valid || out_ready) begin
        if (control.size() != 0) begin
          out_data <= control.pop_front();
          out_valid <= 1'b1;
        end else if (queue.size() != 0) begin
          out_data <= queue.pop_front();
          out_valid <= 1'b1;
        end else begin
          out_valid <= 1'b0;
        end
      end

      // memory test: done a while after the start, fail from a plusarg
      if (!bist_mode) begin
        bist_done <= 1'b0;
        bist_fail <= 1'b0;
        bist_count <= 0;
      end else if (bist_start) begin
        bist_done <= 1'b0;
        bist_count <= 2560;
      end else if (bist_count == 1) begin
        bist_done <= 1'b1;
        bist_fail <= $test$plusargs("part_bist_fail");
        bist_count <= 0;
      end else if (bist_count != 0) begin
        bist_count <= bist_count - 1;
      end
    end
  end

endmodule
