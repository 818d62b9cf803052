module slow_top(clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire [1:0] part_out;
  wire joined;

  slow_part u_part0 (.clk(clk), .data_in(data_in), .data_out(part_out[0]));
  slow_part u_part1 (.clk(clk), .data_in(part_out[0]), .data_out(part_out[1]));
  AND2x2_ASAP7_75t_R join_gate (.Y(joined), .A(part_out[0]), .B(part_out[1]));
  DFFHQNx1_ASAP7_75t_R capture_reg (.QN(data_out), .D(joined), .CLK(clk));
endmodule
