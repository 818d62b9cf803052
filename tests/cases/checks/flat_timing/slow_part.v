module slow_part(clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire stored;
  wire [3:0] delayed;

  // a register whose output leaves through four buffers, so that the path into the top is long
  DFFHQNx1_ASAP7_75t_R stored_reg (.QN(stored), .D(data_in), .CLK(clk));
  BUFx2_ASAP7_75t_R buffer_0 (.Y(delayed[0]), .A(stored));
  BUFx2_ASAP7_75t_R buffer_1 (.Y(delayed[1]), .A(delayed[0]));
  BUFx2_ASAP7_75t_R buffer_2 (.Y(delayed[2]), .A(delayed[1]));
  BUFx2_ASAP7_75t_R buffer_3 (.Y(data_out), .A(delayed[2]));
endmodule
