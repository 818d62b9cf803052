module opu_lockup_latch (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stored;

  always_latch begin
    if (!clk)
      stored = d;
  end

  assign q = stored;

endmodule
