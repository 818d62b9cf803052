module opu_fp32_sqrt (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] a,
  output logic [31:0] y,
  output logic        done
);

  // control
  logic       busy;
  logic [2:0] count;
  logic       last;

  assign last = count == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
      count <= 3'd0;
      done <= 1'b0;
    end else begin
      done <= busy && last;
      if (start) begin
        busy <= 1'b1;
        count <= 3'd0;
      end else if (busy) begin
        busy <= !last;
        count <= count + 3'd1;
      end
    end
  end

  logic gated_clk;

  opu_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (start || busy || !rst_n),
    .test_enable (test_enable),
    .gated_clk   (gated_clk)
  );

  // operand classes
  logic        a_zero;
  logic        a_nan;
  logic        a_inf;
  logic        special;
  logic [31:0] special_value;
  logic [31:0] radicand;

  assign a_zero = a[30:23] == 8'd0;
  assign a_nan = a[30:23] == 8'd255 && a[22:0] != 23'd0;
  assign a_inf = a[30:23] == 8'd255 && a[22:0] == 23'd0;

  always_comb begin
    special = 1'b1;
    if (a_nan || (a[31] && !a_zero))
      special_value = 32'h7fc00000;
    else if (a_zero)
      special_value = {a[31], 31'd0};
    else if (a_inf)
      special_value = 32'h7f800000;
    else begin
      special = 1'b0;
      special_value = 32'd0;
    end
  end

  // an even unbiased exponent has an odd biased code; the radicand then starts one place lower
  assign radicand = a[23] ? {5'd0, 1'b1, a[22:0], 3'd0} : {4'd0, 1'b1, a[22:0], 4'd0};

  // two radix-4 root digits a cycle, restoring
  logic [27:0] remainder;
  logic [27:0] root;
  logic [29:0] root_triple;
  logic [31:0] radicand_left;
  logic        result_special;
  logic [31:0] result_special_value;
  logic [7:0]  result_exponent;

  typedef struct packed {
    logic [27:0] remainder;
    logic [27:0] root;
    logic [29:0] root_triple;
  } root_state_t;

  function automatic root_state_t root_digit(input root_state_t state, input logic [3:0] bits);
    logic [32:0] partial;
    logic [32:0] trial1;
    logic [32:0] trial2;
    logic [32:0] trial3;
    logic [32:0] kept;
    logic [1:0]  digit;
    root_state_t next;
    partial = {1'b0, state.remainder, bits};
    trial1 = partial - {2'b0, state.root, 3'b001};
    trial2 = partial - {1'b0, state.root, 4'b0100};
    trial3 = partial - ({state.root_triple, 3'b000} + 33'd9);
    if (!trial3[32]) begin
      digit = 2'd3;
      kept = trial3;
    end else if (!trial2[32]) begin
      digit = 2'd2;
      kept = trial2;
    end else if (!trial1[32]) begin
      digit = 2'd1;
      kept = trial1;
    end else begin
      digit = 2'd0;
      kept = partial;
    end
    next.remainder = kept[27:0];
    next.root = {state.root[25:0], digit};
    next.root_triple = {state.root_triple[27:0], 2'b00} + 30'(digit) + 30'({digit, 1'b0});
    return next;
  endfunction

  root_state_t state;
  root_state_t first_digit;
  root_state_t second_digit;

  assign state = '{remainder: remainder, root: root, root_triple: root_triple};
  assign first_digit = root_digit(state, radicand_left[31:28]);
  assign second_digit = root_digit(first_digit, radicand_left[27:24]);

  always_ff @(posedge gated_clk) begin
    if (start) begin
      remainder <= 28'd0;
      root <= 28'd0;
      root_triple <= 30'd0;
      radicand_left <= radicand;
      result_special <= special;
      result_special_value <= special_value;
      result_exponent <= 8'((9'(a[30:23]) + 9'd127) >> 1);
    end else begin
      remainder <= second_digit.remainder;
      root <= second_digit.root;
      root_triple <= second_digit.root_triple;
      radicand_left <= {radicand_left[23:0], 8'd0};
    end
  end

  // round to nearest even
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky;
  logic [24:0] rounded;
  logic [31:0] packed_result;

  assign significand = root[25:2];
  assign round_bit = root[1];
  assign sticky = root[0] || remainder != 28'd0;
  assign rounded = {1'b0, significand} + {24'd0, round_bit && (sticky || significand[0])};
  assign packed_result = rounded[24] ? {1'b0, result_exponent + 8'd1, 23'd0}
                                     : {1'b0, result_exponent, rounded[22:0]};

  always_ff @(posedge gated_clk) begin
    y <= result_special ? result_special_value : packed_result;
  end

endmodule
