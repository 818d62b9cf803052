module opu_bf16_round (
  input  logic [31:0] value,
  output logic [15:0] rounded
);

  logic nan;
  logic round_up;

  assign nan = value[30:23] == 8'hFF && value[22:0] != 23'd0;
  assign round_up = value[15] && (value[14:0] != 15'd0 || value[16]);
  assign rounded = nan ? 16'h7FC0 : value[31:16] + {15'd0, round_up};

endmodule
