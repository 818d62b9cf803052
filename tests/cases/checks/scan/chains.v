module scan_pair(clk, rst_n, data_in, data_out, test_mode, scan_en, scan_in, scan_out);
  input clk;
  input rst_n;
  input [1:0] data_in;
  output [1:0] data_out;
  input test_mode;
  input scan_en;
  input [1:0] scan_in;
  output [1:0] scan_out;
  wire gated_clk;
  wire enable;
  wire a0;
  wire a1;
  wire a1_inverted;
  wire a2;
  wire a0_next;
  wire b0;
  wire b0_latched;
  wire b1;
  wire b2;
  wire b1_next;

  // chain 0: three flops, an inverter between the second and third, a buffer to the output
  SDFHx1_ASAP7_75t_R a0_reg (.QN(a0), .D(a0_next), .SE(scan_en), .SI(scan_in[0]), .CLK(clk));
  SDFHx1_ASAP7_75t_R a1_reg (.QN(a1), .D(a0), .SE(scan_en), .SI(a0), .CLK(clk));
  INVx1_ASAP7_75t_R a1_inverter (.Y(a1_inverted), .A(a1));
  SDFHx2_ASAP7_75t_L a2_reg (.QN(a2), .D(data_in[0]), .SE(scan_en), .SI(a1_inverted), .CLK(clk));
  BUFx2_ASAP7_75t_R a2_buffer (.Y(scan_out[0]), .A(a2));
  NAND2xp5_ASAP7_75t_R a0_gate (.Y(a0_next), .A(a2), .B(rst_n));
  INVx1_ASAP7_75t_SL data_0_inverter (.Y(data_out[0]), .A(a1));

  // chain 1: three flops behind a clock gate that only the scan enable opens, a lockup latch after the first
  ICGx1_ASAP7_75t_R clock_gate (.GCLK(gated_clk), .ENA(enable), .SE(scan_en), .CLK(clk));
  TIELOx1_ASAP7_75t_R enable_tie (.L(enable));
  SDFHx1_ASAP7_75t_SL b0_reg (.QN(b0), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .CLK(gated_clk));
  DLLx1_ASAP7_75t_L b0_lockup (.Q(b0_latched), .D(b0), .CLK(clk));
  SDFHx1_ASAP7_75t_R b1_reg (.QN(b1), .D(b1_next), .SE(scan_en), .SI(b0_latched), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R b2_reg (.QN(b2), .D(b1), .SE(scan_en), .SI(b1), .CLK(gated_clk));
  AND2x2_ASAP7_75t_R b1_gate (.Y(b1_next), .A(a2), .B(test_mode));
  assign scan_out[1] = b2;
  assign data_out[1] = b1;
endmodule
