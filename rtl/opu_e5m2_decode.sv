module opu_e5m2_decode (
  input  logic [7:0]  code,
  input  logic [7:0]  scale,
  output logic [31:0] value
);

  logic       sign;
  logic [4:0] code_exponent;
  logic [1:0] code_fraction;
  logic [1:0] fraction;
  logic [9:0] exponent;

  assign sign = code[7];
  assign code_exponent = code[6:2];
  assign code_fraction = code[1:0];

  // normalize the code's subnormals: 0.01 x 2^-14 and 0.1x x 2^-14
  always_comb begin
    if (code_exponent != 5'd0) begin
      fraction = code_fraction;
      exponent = {5'd0, code_exponent} + {2'b00, scale} - 10'd15;
    end else if (code_fraction[1]) begin
      fraction = {code_fraction[0], 1'b0};
      exponent = {2'b00, scale} - 10'd15;
    end else begin
      fraction = 2'b00;
      exponent = {2'b00, scale} - 10'd16;
    end
  end

  always_comb begin
    if (scale == 8'd255 || (code_exponent == 5'd31 && code_fraction != 2'd0)) begin
      value = 32'h7FC00000;
    end else if (code_exponent == 5'd31) begin
      value = {sign, 8'hFF, 23'd0};
    end else if (code[6:0] == 7'd0 || exponent[9] || exponent == 10'd0) begin
      value = {sign, 31'd0};
    end else if (exponent >= 10'd255) begin
      value = {sign, 8'hFF, 23'd0};
    end else begin
      value = {sign, exponent[7:0], fraction, 21'd0};
    end
  end

endmodule
