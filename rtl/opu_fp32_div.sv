module opu_fp32_div (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_enable,
  input  logic        start,
  input  logic [31:0] a,
  input  logic [31:0] b,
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
  logic        b_zero;
  logic        a_inf;
  logic        b_inf;
  logic        a_nan;
  logic        b_nan;
  logic        sign;
  logic        special;
  logic [31:0] special_value;

  assign a_zero = a[30:23] == 8'd0;
  assign b_zero = b[30:23] == 8'd0;
  assign a_inf = a[30:23] == 8'd255 && a[22:0] == 23'd0;
  assign b_inf = b[30:23] == 8'd255 && b[22:0] == 23'd0;
  assign a_nan = a[30:23] == 8'd255 && a[22:0] != 23'd0;
  assign b_nan = b[30:23] == 8'd255 && b[22:0] != 23'd0;
  assign sign = a[31] ^ b[31];

  always_comb begin
    special = 1'b1;
    if (a_nan || b_nan || (a_zero && b_zero) || (a_inf && b_inf))
      special_value = 32'h7fc00000;
    else if (a_inf || b_zero)
      special_value = {sign, 31'h7f800000};
    else if (a_zero || b_inf)
      special_value = {sign, 31'd0};
    else begin
      special = 1'b0;
      special_value = 32'd0;
    end
  end

  // two radix-4 quotient digits a cycle, restoring, against eight times the divisor
  logic [26:0] remainder;
  logic [27:0] quotient;
  // the divisor's hidden bit and its three low zeros, and the triple's three low zeros, are constants, not
  // registers: only the fraction and the triple's upper bits are held
  logic [22:0] divisor_fraction;
  logic [25:0] divisor_triple_high;
  logic [26:0] divisor;
  logic [28:0] divisor_triple;
  assign divisor = {1'b1, divisor_fraction, 3'd0};
  assign divisor_triple = {divisor_triple_high, 3'd0};
  logic        result_sign;
  logic        result_special;
  logic [31:0] result_special_value;
  logic [9:0]  exponent_difference;

  typedef struct packed {
    logic [26:0] remainder;
    logic [27:0] quotient;
  } quotient_state_t;

  function automatic quotient_state_t quotient_digit(input quotient_state_t state, input logic [26:0] d1,
                                                     input logic [28:0] d3);
    logic [29:0] partial;
    logic [29:0] trial1;
    logic [29:0] trial2;
    logic [29:0] trial3;
    logic [29:0] kept;
    logic [1:0]  digit;
    quotient_state_t next;
    partial = {1'b0, state.remainder, 2'b00};
    trial1 = partial - {3'b0, d1};
    trial2 = partial - {2'b0, d1, 1'b0};
    trial3 = partial - {1'b0, d3};
    if (!trial3[29]) begin
      digit = 2'd3;
      kept = trial3;
    end else if (!trial2[29]) begin
      digit = 2'd2;
      kept = trial2;
    end else if (!trial1[29]) begin
      digit = 2'd1;
      kept = trial1;
    end else begin
      digit = 2'd0;
      kept = partial;
    end
    next.remainder = kept[26:0];
    next.quotient = {state.quotient[25:0], digit};
    return next;
  endfunction

  quotient_state_t state;
  quotient_state_t first_digit;
  quotient_state_t second_digit;

  assign state = '{remainder: remainder, quotient: quotient};
  assign first_digit = quotient_digit(state, divisor, divisor_triple);
  assign second_digit = quotient_digit(first_digit, divisor, divisor_triple);

  always_ff @(posedge gated_clk) begin
    if (start) begin
      remainder <= {3'd0, 1'b1, a[22:0]};
      quotient <= 28'd0;
      divisor_fraction <= b[22:0];
      divisor_triple_high <= {2'd0, 1'b1, b[22:0]} + {1'd0, 1'b1, b[22:0], 1'd0};
      result_sign <= sign;
      result_special <= special;
      result_special_value <= special_value;
      exponent_difference <= {2'd0, a[30:23]} - {2'd0, b[30:23]};
    end else begin
      remainder <= second_digit.remainder;
      quotient <= second_digit.quotient;
    end
  end

  // normalize, round to nearest even, then flush or overflow
  logic        high;
  logic [23:0] significand;
  logic        round_bit;
  logic        sticky;
  logic [24:0] rounded;
  logic [9:0]  exponent;
  logic [9:0]  exponent_rounded;
  logic [31:0] packed_result;

  assign high = quotient[25];
  assign significand = high ? quotient[25:2] : quotient[24:1];
  assign round_bit = high ? quotient[1] : quotient[0];
  assign sticky = (high && quotient[0]) || remainder != 27'd0;
  assign rounded = {1'b0, significand} + {24'd0, round_bit && (sticky || significand[0])};
  assign exponent = exponent_difference + (high ? 10'd127 : 10'd126);
  assign exponent_rounded = exponent + {9'd0, rounded[24]};

  always_comb begin
    if ($signed(exponent_rounded) < 10'sd1)
      packed_result = {result_sign, 31'd0};
    else if ($signed(exponent_rounded) > 10'sd254)
      packed_result = {result_sign, 31'h7f800000};
    else
      packed_result = {result_sign, exponent_rounded[7:0], rounded[24] ? 23'd0 : rounded[22:0]};
  end

  always_ff @(posedge gated_clk) begin
    y <= result_special ? result_special_value : packed_result;
  end

endmodule
