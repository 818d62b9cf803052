module opu_e4m3_encode (
  input  logic [31:0] value,
  input  logic [7:0]  scale,
  output logic [7:0]  code
);

  logic        sign;
  logic [7:0]  value_exponent;
  logic        nan;
  logic        infinity;
  logic        zero;
  logic [9:0]  exponent;

  assign sign = value[31];
  assign value_exponent = value[30:23];
  assign nan = value_exponent == 8'hFF && value[22:0] != 23'd0;
  assign infinity = value_exponent == 8'hFF && value[22:0] == 23'd0;
  assign zero = value_exponent == 8'd0;
  assign exponent = {2'b00, value_exponent} - {2'b00, scale};

  // subnormal alignment, at most four places below 2^-6
  logic [2:0]  shift;
  logic [27:0] aligned;
  logic [3:0]  integer_part;
  logic        guard;
  logic        sticky;

  always_comb begin
    if ($signed(exponent) >= -10'sd6) begin
      shift = 3'd0;
    end else begin
      shift = 3'(-10'sd6 - $signed(exponent));
    end
  end

  assign aligned = {1'b1, value[22:0], 4'b0000} >> shift;
  assign integer_part = aligned[27:24];
  assign guard = aligned[23];
  assign sticky = aligned[22:0] != 23'd0;

  // round to nearest even
  logic       round_up;
  logic [4:0] rounded;
  logic [4:0] field_base;
  logic [4:0] exponent_field;
  logic [2:0] fraction;

  assign round_up = guard && (sticky || integer_part[0]);
  assign rounded = {1'b0, integer_part} + {4'd0, round_up};
  assign field_base = shift == 3'd0 ? exponent[4:0] + 5'd7 : 5'd1;

  always_comb begin
    if (rounded[4]) begin
      exponent_field = field_base + 5'd1;
      fraction = 3'd0;
    end else if (rounded[3]) begin
      exponent_field = field_base;
      fraction = rounded[2:0];
    end else begin
      exponent_field = 5'd0;
      fraction = rounded[2:0];
    end
  end

  // saturation and special values
  always_comb begin
    if (nan) begin
      code = {sign, 7'h7F};
    end else if (infinity || ($signed(exponent) > 10'sd8)) begin
      code = {sign, 7'h7E};
    end else if (zero || ($signed(exponent) < -10'sd10)) begin
      code = {sign, 7'h00};
    end else if (exponent_field > 5'd15 || (exponent_field == 5'd15 && fraction == 3'd7)) begin
      code = {sign, 7'h7E};
    end else begin
      code = {sign, exponent_field[3:0], fraction};
    end
  end

endmodule
