module early_memory(clk, data_in, data_out);
  input clk;
  input data_in;
  output data_out;
  wire [5:0] delayed_clk;
  wire first;

  // both flops sit behind six buffers and the memory clock pin in front of them
  BUFx2_ASAP7_75t_R clock_buffer_0 (.Y(delayed_clk[0]), .A(clk));
  BUFx2_ASAP7_75t_R clock_buffer_1 (.Y(delayed_clk[1]), .A(delayed_clk[0]));
  BUFx2_ASAP7_75t_R clock_buffer_2 (.Y(delayed_clk[2]), .A(delayed_clk[1]));
  BUFx2_ASAP7_75t_R clock_buffer_3 (.Y(delayed_clk[3]), .A(delayed_clk[2]));
  BUFx2_ASAP7_75t_R clock_buffer_4 (.Y(delayed_clk[4]), .A(delayed_clk[3]));
  BUFx2_ASAP7_75t_R clock_buffer_5 (.Y(delayed_clk[5]), .A(delayed_clk[4]));
  DFFHQNx1_ASAP7_75t_R first_reg (.QN(first), .D(data_in), .CLK(delayed_clk[5]));
  DFFHQNx1_ASAP7_75t_R second_reg (.QN(data_out), .D(first), .CLK(delayed_clk[5]));
  fakeram_256x64 memory (.clk(clk), .ce_in(1'b0), .we_in(1'b0));
endmodule
