// synthesis view: the kit's latch that is transparent while the clock is low, at its strongest drive, since
// the latch drives the scan input across a channel
module opu_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx3_ASAP7_75t_L u_latch (
    .CLK (clk),
    .D   (d),
    .Q   (q)
  );

endmodule
