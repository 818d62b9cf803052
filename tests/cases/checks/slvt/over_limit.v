module slvt_heavy(clk, a, b, y);
  input clk;
  input a;
  input b;
  output y;
  wire [8:0] n;

  // three of ten logic cells are SLVT (30 %); with the taps and fill counted it would be 20 %
  NAND2xp5_ASAP7_75t_SL g0 (.Y(n[0]), .A(a), .B(b));
  NOR2xp33_ASAP7_75t_SL g1 (.Y(n[1]), .A(n[0]), .B(b));
  INVx1_ASAP7_75t_SL g2 (.Y(n[2]), .A(n[1]));
  INVx1_ASAP7_75t_R g3 (.Y(n[3]), .A(n[2]));
  INVx1_ASAP7_75t_R g4 (.Y(n[4]), .A(n[3]));
  INVx1_ASAP7_75t_L g5 (.Y(n[5]), .A(n[4]));
  INVx1_ASAP7_75t_L g6 (.Y(n[6]), .A(n[5]));
  BUFx2_ASAP7_75t_R g7 (.Y(n[7]), .A(n[6]));
  BUFx2_ASAP7_75t_R g8 (.Y(n[8]), .A(n[7]));
  DFFHQNx1_ASAP7_75t_R g9 (.QN(y), .D(n[8]), .CLK(clk));
  TAPCELL_ASAP7_75t_R tap0 ();
  TAPCELL_ASAP7_75t_R tap1 ();
  FILLER_ASAP7_75t_R fill0 ();
  DECAPx1_ASAP7_75t_R decap0 ();
  FILLERxp5_ASAP7_75t_R fill1 ();
  fakeram_256x64 memory ();
endmodule
