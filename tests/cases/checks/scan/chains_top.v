module scan_top(clk, rst_n, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire [1:0] own;
  wire [1:0] own_latched;
  wire [1:0] first;
  wire [1:0] first_latched;
  wire [1:0] first_data;
  wire [1:0] second_data;

  // each chain: one flop of the top, then both partitions, a lockup latch in front of each
  SDFHx1_ASAP7_75t_R own_0_reg (.QN(own[0]), .D(rst_n), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R own_1_reg (.QN(own[1]), .D(own[0]), .SE(scan_en), .SI(scan_in[1]), .CLK(clk));
  DLLx1_ASAP7_75t_L lockup_0_0 (.Q(own_latched[0]), .D(own[0]), .CLK(clk));
  DLLx1_ASAP7_75t_L lockup_0_1 (.Q(own_latched[1]), .D(own[1]), .CLK(clk));
  scan_pair u_first (.clk(clk), .rst_n(rst_n), .data_in(second_data), .data_out(first_data), .test_mode(test_mode),
    .scan_en(scan_en), .scan_in(own_latched), .scan_out(first));
  DLLx1_ASAP7_75t_L lockup_1_0 (.Q(first_latched[0]), .D(first[0]), .CLK(clk));
  DLLx1_ASAP7_75t_L lockup_1_1 (.Q(first_latched[1]), .D(first[1]), .CLK(clk));
  scan_pair u_second (.clk(clk), .rst_n(rst_n), .data_in(first_data), .data_out(second_data), .test_mode(test_mode),
    .scan_en(scan_en), .scan_in({first_latched[1], first_latched[0]}), .scan_out(scan_out));
endmodule
